name,figure,value
hussar_mgm,bench_cycles_per_pixel,3
hussar_mgm,bench_latency_cycles,20
hussar_mgm,bench_latency_spread_cycles,0
hussar_mgm,bench_outside_both,0
hussar_mgm,bench_outside_changed,0
hussar_mgm,bench_outside_limit,21
hussar_mgm,bench_threshold_changed,0
hussar_mgm,cell_area_um2,660153
hussar_mgm,core_area_um2,7.89138e+06
hussar_mgm,die_area_um2,8.15417e+06
hussar_mgm,excepted_endpoints,2128
hussar_mgm,exceptions,10
hussar_mgm,hold_slack_ns,0.100998
hussar_mgm,max_delays_ns,12.4995
hussar_mgm,period_ns,8.333
hussar_mgm,power_mw,207.314
hussar_mgm,setup_slack_ns,0.596734
hussar_mgm,synth_cells,19560
hussar_mgm,timed_endpoints,31334
hussar_mgm,wire_length_um,4.22225e+06
mgm_tile,bench_cycles_per_pixel,3
mgm_tile,bench_latency_cycles,20
mgm_tile,bench_latency_spread_cycles,0
mgm_tile,bench_outside_both,0
mgm_tile,bench_outside_changed,0
mgm_tile,bench_outside_limit,21
mgm_tile,bench_threshold_changed,0
mgm_tile,cell_area_um2,236425
mgm_tile,core_area_um2,366843
mgm_tile,die_area_um2,383150
mgm_tile,excepted_endpoints,0
mgm_tile,exceptions,1
mgm_tile,hold_slack_ns,0.03644
mgm_tile,period_ns,8.333
mgm_tile,power_mw,14.0329
mgm_tile,setup_slack_ns,0.115543
mgm_tile,synth_cells,11397
mgm_tile,timed_endpoints,8304
mgm_tile,wire_length_um,709060
