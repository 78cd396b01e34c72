name,figure,value
dct_slice,bench_cycles,14232
dct_slice,bench_hit_latency_cycles,9
dct_slice,bench_lookups_per_kcycle,3678
dct_slice,bench_sector_miss_pct_x100,146
dct_slice,bench_tag_miss_pct_x100,49
dct_slice,cell_area_um2,6274.72
dct_slice,core_area_um2,19976.6
dct_slice,die_area_um2,20939.3
dct_slice,excepted_endpoints,0
dct_slice,exceptions,2
dct_slice,hold_slack_ns,0.003008
dct_slice,period_ns,1.25
dct_slice,power_mw,45.745
dct_slice,setup_slack_ns,0.021128
dct_slice,synth_cells,39587
dct_slice,timed_endpoints,35538
dct_slice,wire_length_um,342555
dct_top,bench_cycles,14232
dct_top,bench_hit_latency_cycles,9
dct_top,bench_lookups_per_kcycle,3678
dct_top,bench_sector_miss_pct_x100,146
dct_top,bench_tag_miss_pct_x100,49
dct_top,cell_area_um2,10475.5
dct_top,core_area_um2,233533
dct_top,die_area_um2,235754
dct_top,excepted_endpoints,1046
dct_top,exceptions,17
dct_top,hold_slack_ns,0.004222
dct_top,max_delays_ns,11.25
dct_top,period_ns,1.25
dct_top,power_mw,394.641
dct_top,setup_slack_ns,-0.004815
dct_top,synth_cells,42534
dct_top,timed_endpoints,61484
dct_top,wire_length_um,1.27395e+06
