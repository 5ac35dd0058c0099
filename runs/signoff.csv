name,figure,value
vsb_sync,bench_estimate_cycles,47196
vsb_sync,bench_ted_latency_cycles,6
vsb_sync,cell_area_um2,681369
vsb_sync,core_area_um2,1.98209e+06
vsb_sync,die_area_um2,2.02578e+06
vsb_sync,excepted_endpoints,4886
vsb_sync,exceptions,12
vsb_sync,hold_slack_ns,0.075002
vsb_sync,max_delays_ns,24.445
vsb_sync,period_ns,8.445
vsb_sync,power_mw,19.7211
vsb_sync,setup_slack_ns,1.3803
vsb_sync,synth_cells,31955
vsb_sync,timed_endpoints,29162
vsb_sync,wire_length_um,1.61241e+06
