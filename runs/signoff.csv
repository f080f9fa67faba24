name,figure,value
acq_bank,bench_cycles_per_sample,32
acq_bank,bench_detect_latency_cycles,73
acq_bank,cell_area_um2,786566
acq_bank,cell_power_mw,25.1222
acq_bank,core_area_um2,2.0045e+06
acq_bank,die_area_um2,2.17486e+06
acq_bank,excepted_endpoints,18870
acq_bank,exceptions,7
acq_bank,hold_slack_ns,0.124494
acq_bank,max_delays_ns,7.35
acq_bank,period_ns,7.35
acq_bank,power_mw,55.272
acq_bank,setup_slack_ns,0.523281
acq_bank,synth_cells,30902
acq_bank,timed_endpoints,38175
acq_bank,wire_length_um,2.50891e+06
