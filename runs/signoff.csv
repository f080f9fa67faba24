name,figure,value
acq_bank,bench_cycles_per_sample,32
acq_bank,bench_detect_latency_cycles,73
acq_bank,cell_area_um2,763013
acq_bank,cell_power_mw,24.2542
acq_bank,core_area_um2,2.0045e+06
acq_bank,die_area_um2,2.17486e+06
acq_bank,excepted_endpoints,18482
acq_bank,exceptions,7
acq_bank,hold_slack_ns,0.049363
acq_bank,max_delays_ns,7.35
acq_bank,period_ns,7.35
acq_bank,power_mw,54.3975
acq_bank,setup_slack_ns,0.575491
acq_bank,synth_cells,30716
acq_bank,timed_endpoints,37591
acq_bank,wire_length_um,2.35637e+06
acq_bank-160,bench_cycles_per_sample,32
acq_bank-160,bench_detect_latency_cycles,73
acq_bank-160,cell_area_um2,763013
acq_bank-160,cell_power_mw,28.4455
acq_bank-160,core_area_um2,2.0045e+06
acq_bank-160,die_area_um2,2.17486e+06
acq_bank-160,excepted_endpoints,18482
acq_bank-160,exceptions,7
acq_bank-160,hold_slack_ns,0.049363
acq_bank-160,max_delays_ns,6.25
acq_bank-160,period_ns,6.25
acq_bank-160,power_mw,63.8547
acq_bank-160,setup_slack_ns,0.225812
acq_bank-160,synth_cells,30716
acq_bank-160,timed_endpoints,37591
acq_bank-160,wire_length_um,2.35637e+06
acq_bank_eco2,bench_cycles_per_sample,32
acq_bank_eco2,bench_detect_latency_cycles,73
acq_bank_eco2,cell_area_um2,763013
acq_bank_eco2,cell_power_mw,24.2538
acq_bank_eco2,core_area_um2,2.0045e+06
acq_bank_eco2,die_area_um2,2.17486e+06
acq_bank_eco2,excepted_endpoints,18482
acq_bank_eco2,exceptions,7
acq_bank_eco2,hold_slack_ns,0.049362
acq_bank_eco2,max_delays_ns,7.35
acq_bank_eco2,period_ns,7.35
acq_bank_eco2,power_mw,54.3971
acq_bank_eco2,setup_slack_ns,0.575501
acq_bank_eco2,synth_cells,30705
acq_bank_eco2,timed_endpoints,37591
acq_bank_eco2,wire_length_um,2.35645e+06
acq_bank_eco2-160,bench_cycles_per_sample,32
acq_bank_eco2-160,bench_detect_latency_cycles,73
acq_bank_eco2-160,cell_area_um2,763013
acq_bank_eco2-160,cell_power_mw,28.445
acq_bank_eco2-160,core_area_um2,2.0045e+06
acq_bank_eco2-160,die_area_um2,2.17486e+06
acq_bank_eco2-160,excepted_endpoints,18482
acq_bank_eco2-160,exceptions,7
acq_bank_eco2-160,hold_slack_ns,0.049362
acq_bank_eco2-160,max_delays_ns,6.25
acq_bank_eco2-160,period_ns,6.25
acq_bank_eco2-160,power_mw,63.8542
acq_bank_eco2-160,setup_slack_ns,0.083634
acq_bank_eco2-160,synth_cells,30705
acq_bank_eco2-160,timed_endpoints,37591
acq_bank_eco2-160,wire_length_um,2.35645e+06
acq_bank_eco3,bench_cycles_per_sample,32
acq_bank_eco3,bench_detect_latency_cycles,73
acq_bank_eco3,cell_area_um2,763013
acq_bank_eco3,cell_power_mw,24.254
acq_bank_eco3,core_area_um2,2.0045e+06
acq_bank_eco3,die_area_um2,2.17486e+06
acq_bank_eco3,excepted_endpoints,18482
acq_bank_eco3,exceptions,7
acq_bank_eco3,hold_slack_ns,0.049363
acq_bank_eco3,max_delays_ns,7.35
acq_bank_eco3,period_ns,7.35
acq_bank_eco3,power_mw,54.3973
acq_bank_eco3,setup_slack_ns,0.575306
acq_bank_eco3,synth_cells,30950
acq_bank_eco3,timed_endpoints,37591
acq_bank_eco3,wire_length_um,2.35672e+06
acq_bank_eco3-160,bench_cycles_per_sample,32
acq_bank_eco3-160,bench_detect_latency_cycles,73
acq_bank_eco3-160,cell_area_um2,763013
acq_bank_eco3-160,cell_power_mw,28.4453
acq_bank_eco3-160,core_area_um2,2.0045e+06
acq_bank_eco3-160,die_area_um2,2.17486e+06
acq_bank_eco3-160,excepted_endpoints,18482
acq_bank_eco3-160,exceptions,7
acq_bank_eco3-160,hold_slack_ns,0.049363
acq_bank_eco3-160,max_delays_ns,6.25
acq_bank_eco3-160,period_ns,6.25
acq_bank_eco3-160,power_mw,63.8545
acq_bank_eco3-160,setup_slack_ns,0.083605
acq_bank_eco3-160,synth_cells,30950
acq_bank_eco3-160,timed_endpoints,37591
acq_bank_eco3-160,wire_length_um,2.35672e+06
acq_bank_h7,bench_cycles_per_sample,32
acq_bank_h7,bench_detect_latency_cycles,73
acq_bank_h7,cell_area_um2,839926
acq_bank_h7,cell_power_mw,27.6723
acq_bank_h7,core_area_um2,2.22469e+06
acq_bank_h7,die_area_um2,2.40393e+06
acq_bank_h7,excepted_endpoints,20202
acq_bank_h7,exceptions,7
acq_bank_h7,hold_slack_ns,0.036136
acq_bank_h7,max_delays_ns,7.35
acq_bank_h7,period_ns,7.35
acq_bank_h7,power_mw,62.8789
acq_bank_h7,setup_slack_ns,0.597803
acq_bank_h7,synth_cells,33860
acq_bank_h7,timed_endpoints,41635
acq_bank_h7,wire_length_um,2.65068e+06
acq_bank_h7_eco1,bench_cycles_per_sample,32
acq_bank_h7_eco1,bench_detect_latency_cycles,73
acq_bank_h7_eco1,cell_area_um2,839926
acq_bank_h7_eco1,cell_power_mw,27.6725
acq_bank_h7_eco1,core_area_um2,2.22469e+06
acq_bank_h7_eco1,die_area_um2,2.40393e+06
acq_bank_h7_eco1,excepted_endpoints,20202
acq_bank_h7_eco1,exceptions,7
acq_bank_h7_eco1,hold_slack_ns,0.036136
acq_bank_h7_eco1,max_delays_ns,7.35
acq_bank_h7_eco1,period_ns,7.35
acq_bank_h7_eco1,power_mw,62.879
acq_bank_h7_eco1,setup_slack_ns,0.597802
acq_bank_h7_eco1,synth_cells,33844
acq_bank_h7_eco1,timed_endpoints,41635
acq_bank_h7_eco1,wire_length_um,2.65265e+06
