name,figure,value
acq_bank,bench_cycles_per_sample,32
acq_bank,bench_detect_latency_cycles,73
acq_bank,cell_area_um2,893530
acq_bank,core_area_um2,2.21825e+06
acq_bank,die_area_um2,2.38523e+06
acq_bank,hold_slack_ns,0.108663
acq_bank,period_ns,7.35
acq_bank,power_mw,63.9227
acq_bank,setup_slack_ns,0.129946
acq_bank,synth_cells,36602
acq_bank,wire_length_um,2.5984e+06
