name,figure,value
serang_acq,bench_handoff_latency_cycles,16
serang_acq,bench_search_cycles,13845
serang_acq,cell_area_um2,647375
serang_acq,core_area_um2,7.3534e+06
serang_acq,die_area_um2,7.47093e+06
serang_acq,excepted_endpoints,190
serang_acq,exceptions,13
serang_acq,hold_slack_ns,0.045995
serang_acq,max_delays_ns,12.82
serang_acq,period_ns,12.82
serang_acq,power_mw,87.6168
serang_acq,setup_slack_ns,0.098149
serang_acq,synth_cells,73733
serang_acq,timed_endpoints,52743
serang_acq,wire_length_um,3.16887e+06
