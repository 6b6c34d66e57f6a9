name,figure,value
hxm_slice,bench_drain_rate_pct,42.86
hxm_slice,bench_merge_rate_pct,100
hxm_slice,bench_release_latency_cycles,11
hxm_slice,cell_area_um2,8570.98
hxm_slice,core_area_um2,26708.7
hxm_slice,die_area_um2,27426.3
hxm_slice,excepted_endpoints,0
hxm_slice,exceptions,4
hxm_slice,hold_slack_ns,0.004638
hxm_slice,period_ns,0.909
hxm_slice,power_mw,78.2438
hxm_slice,setup_slack_ns,0.008483
hxm_slice,synth_cells,55367
hxm_slice,timed_endpoints,35428
hxm_slice,wire_length_um,420796
hxm_top,bench_drain_rate_pct,42.86
hxm_top,bench_merge_rate_pct,100
hxm_top,bench_release_latency_cycles,11
hxm_top,cell_area_um2,5319.54
hxm_top,core_area_um2,290238
hxm_top,die_area_um2,292594
hxm_top,excepted_endpoints,340
hxm_top,exceptions,16
hxm_top,hold_slack_ns,0.002373
hxm_top,max_delays_ns,0.909
hxm_top,period_ns,0.909
hxm_top,power_mw,653.99
hxm_top,setup_slack_ns,-0.050698
hxm_top,synth_cells,21992
hxm_top,timed_endpoints,31572
hxm_top,wire_length_um,953536
