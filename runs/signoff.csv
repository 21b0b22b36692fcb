name,figure,value
hussar_mgm,bench_cycles_per_pixel,3
hussar_mgm,bench_latency_cycles,20
hussar_mgm,bench_latency_spread_cycles,0
hussar_mgm,bench_outside_both,0
hussar_mgm,bench_outside_changed,0
hussar_mgm,bench_outside_limit,21
hussar_mgm,cell_area_um2,641029
hussar_mgm,core_area_um2,1.05922e+07
hussar_mgm,die_area_um2,1.08956e+07
hussar_mgm,excepted_endpoints,2022
hussar_mgm,exceptions,10
hussar_mgm,hold_slack_ns,0.011525
hussar_mgm,max_delays_ns,9.8
hussar_mgm,period_ns,9.8
hussar_mgm,power_mw,175.24
hussar_mgm,setup_slack_ns,0.519908
hussar_mgm,synth_cells,19114
hussar_mgm,timed_endpoints,31054
hussar_mgm,wire_length_um,4.57646e+06
hussar_mgm_eco,bench_cycles_per_pixel,3
hussar_mgm_eco,bench_latency_cycles,20
hussar_mgm_eco,bench_latency_spread_cycles,0
hussar_mgm_eco,bench_outside_both,0
hussar_mgm_eco,bench_outside_changed,0
hussar_mgm_eco,bench_outside_limit,21
hussar_mgm_eco,bench_threshold_changed,0
hussar_mgm_eco,cell_area_um2,641029
hussar_mgm_eco,core_area_um2,1.05922e+07
hussar_mgm_eco,die_area_um2,1.08956e+07
hussar_mgm_eco,excepted_endpoints,2022
hussar_mgm_eco,exceptions,10
hussar_mgm_eco,hold_slack_ns,0.011525
hussar_mgm_eco,max_delays_ns,9.8
hussar_mgm_eco,period_ns,9.8
hussar_mgm_eco,power_mw,175.24
hussar_mgm_eco,setup_slack_ns,0.519908
hussar_mgm_eco,synth_cells,19148
hussar_mgm_eco,timed_endpoints,31054
hussar_mgm_eco,wire_length_um,4.57677e+06
mgm_tile,bench_cycles_per_pixel,3
mgm_tile,bench_latency_cycles,20
mgm_tile,bench_latency_spread_cycles,0
mgm_tile,bench_outside_both,0
mgm_tile,bench_outside_changed,0
mgm_tile,bench_outside_limit,21
mgm_tile,cell_area_um2,233629
mgm_tile,core_area_um2,366843
mgm_tile,die_area_um2,383150
mgm_tile,excepted_endpoints,0
mgm_tile,exceptions,1
mgm_tile,hold_slack_ns,0.058333
mgm_tile,period_ns,9.8
mgm_tile,power_mw,11.8365
mgm_tile,setup_slack_ns,0.933149
mgm_tile,synth_cells,11373
mgm_tile,timed_endpoints,8244
mgm_tile,wire_length_um,733920
