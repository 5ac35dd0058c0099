name,figure,value
vsb_sync,bench_estimate_cycles,47196
vsb_sync,bench_mbist_cycles,13844
vsb_sync,bench_mbist_end_ns,1.09777e+06
vsb_sync,bench_mbist_start_ns,980857
vsb_sync,bench_ted_latency_cycles,6
vsb_sync,cell_area_um2,719807
vsb_sync,core_area_um2,1.98209e+06
vsb_sync,die_area_um2,2.02578e+06
vsb_sync,excepted_endpoints,5278
vsb_sync,exceptions,12
vsb_sync,hold_slack_ns,0.092976
vsb_sync,max_delays_ns,24.445
vsb_sync,period_ns,8.445
vsb_sync,power_mw,11.4182
vsb_sync,setup_slack_ns,1.36014
vsb_sync,synth_cells,32495
vsb_sync,timed_endpoints,30778
vsb_sync,wire_length_um,1.84144e+06
vsb_sync_eco,bench_estimate_cycles,47196
vsb_sync_eco,bench_mbist_cycles,13844
vsb_sync_eco,bench_mbist_end_ns,1.09777e+06
vsb_sync_eco,bench_mbist_start_ns,980857
vsb_sync_eco,bench_ted_latency_cycles,6
vsb_sync_eco,cell_area_um2,759408
vsb_sync_eco,core_area_um2,1.98209e+06
vsb_sync_eco,die_area_um2,2.02578e+06
vsb_sync_eco,excepted_endpoints,5278
vsb_sync_eco,exceptions,12
vsb_sync_eco,hold_slack_ns,0.094565
vsb_sync_eco,max_delays_ns,24.445
vsb_sync_eco,period_ns,8.445
vsb_sync_eco,power_mw,11.6188
vsb_sync_eco,setup_slack_ns,1.34568
vsb_sync_eco,synth_cells,31071
vsb_sync_eco,timed_endpoints,30778
vsb_sync_eco,wire_length_um,1.90233e+06
