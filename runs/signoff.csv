name,figure,value
acq_bank,bench_cycles_per_sample,32
acq_bank,bench_detect_latency_cycles,73
acq_bank,cell_area_um2,901100
acq_bank,core_area_um2,2.20027e+06
acq_bank,die_area_um2,2.3785e+06
acq_bank,excepted_endpoints,21228
acq_bank,exceptions,7
acq_bank,hold_slack_ns,0.09541
acq_bank,max_delays_ns,7.35
acq_bank,period_ns,7.35
acq_bank,power_mw,64.6468
acq_bank,setup_slack_ns,0.363167
acq_bank,synth_cells,36602
acq_bank,timed_endpoints,42812
acq_bank,wire_length_um,2.60036e+06
acq_bank_eco1,bench_cycles_per_sample,32
acq_bank_eco1,bench_detect_latency_cycles,73
acq_bank_eco1,cell_area_um2,901358
acq_bank_eco1,core_area_um2,2.20027e+06
acq_bank_eco1,die_area_um2,2.3785e+06
acq_bank_eco1,excepted_endpoints,21232
acq_bank_eco1,exceptions,7
acq_bank_eco1,hold_slack_ns,0.095411
acq_bank_eco1,max_delays_ns,7.35
acq_bank_eco1,period_ns,7.35
acq_bank_eco1,power_mw,64.6502
acq_bank_eco1,setup_slack_ns,0.362057
acq_bank_eco1,synth_cells,36729
acq_bank_eco1,timed_endpoints,42822
acq_bank_eco1,wire_length_um,2.60663e+06
