name,figure,value
vsb_sync,bench_estimate_cycles,47196
vsb_sync,bench_ted_latency_cycles,6
vsb_sync,cell_area_um2,683866
vsb_sync,core_area_um2,1.98209e+06
vsb_sync,die_area_um2,2.02578e+06
vsb_sync,excepted_endpoints,4886
vsb_sync,exceptions,12
vsb_sync,hold_slack_ns,0.058085
vsb_sync,max_delays_ns,24.445
vsb_sync,period_ns,8.445
vsb_sync,power_mw,19.3499
vsb_sync,setup_slack_ns,1.20673
vsb_sync,synth_cells,31791
vsb_sync,timed_endpoints,29162
vsb_sync,wire_length_um,1.64176e+06
vsb_sync_eco,bench_estimate_cycles,47196
vsb_sync_eco,bench_ted_latency_cycles,6
vsb_sync_eco,cell_area_um2,722412
vsb_sync_eco,core_area_um2,1.98209e+06
vsb_sync_eco,die_area_um2,2.02578e+06
vsb_sync_eco,excepted_endpoints,4886
vsb_sync_eco,exceptions,12
vsb_sync_eco,hold_slack_ns,0.044375
vsb_sync_eco,max_delays_ns,24.445
vsb_sync_eco,period_ns,8.445
vsb_sync_eco,power_mw,19.6257
vsb_sync_eco,setup_slack_ns,1.03045
vsb_sync_eco,synth_cells,30359
vsb_sync_eco,timed_endpoints,29162
vsb_sync_eco,wire_length_um,1.70121e+06
