name,figure,value
vsb_sync,bench_estimate_cycles,47196
vsb_sync,bench_ted_latency_cycles,6
vsb_sync,cell_area_um2,724686
vsb_sync,core_area_um2,1.98209e+06
vsb_sync,die_area_um2,2.02578e+06
vsb_sync,excepted_endpoints,5248
vsb_sync,exceptions,12
vsb_sync,hold_slack_ns,0.067293
vsb_sync,max_delays_ns,24.445
vsb_sync,period_ns,8.445
vsb_sync,power_mw,11.7954
vsb_sync,setup_slack_ns,1.24687
vsb_sync,synth_cells,32321
vsb_sync,timed_endpoints,30688
vsb_sync,wire_length_um,1.83221e+06
vsb_sync_eco,bench_estimate_cycles,47196
vsb_sync_eco,bench_ted_latency_cycles,6
vsb_sync_eco,cell_area_um2,767547
vsb_sync_eco,core_area_um2,1.98209e+06
vsb_sync_eco,die_area_um2,2.02578e+06
vsb_sync_eco,excepted_endpoints,5248
vsb_sync_eco,exceptions,12
vsb_sync_eco,hold_slack_ns,0.064594
vsb_sync_eco,max_delays_ns,24.445
vsb_sync_eco,period_ns,8.445
vsb_sync_eco,power_mw,12.0001
vsb_sync_eco,setup_slack_ns,1.05897
vsb_sync_eco,synth_cells,31131
vsb_sync_eco,timed_endpoints,30688
vsb_sync_eco,wire_length_um,1.89725e+06
