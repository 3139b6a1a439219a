name,figure,value
cancan_tre,bench_beats_per_kcycle,950
cancan_tre,bench_cycles,34304
cancan_tre,bench_headers_per_kcycle,980
cancan_tre,bench_inorder_latency_cycles,14
cancan_tre,bench_rate_fill_one,248
cancan_tre,bench_rate_fill_ten,319
cancan_tre,bench_rate_groups_30,926
cancan_tre,bench_rate_groups_all,767
cancan_tre,bench_rate_held,1000
cancan_tre,bench_rate_held_append,127
cancan_tre,bench_rate_inorder,1000
cancan_tre,bench_rate_inorder_mixed,1000
cancan_tre,bench_rate_inorder_ten,1000
cancan_tre,bench_rate_long_runs,942
cancan_tre,bench_rate_pairs_1000,886
cancan_tre,bench_rate_pairs_32,228
cancan_tre,bench_rate_pairs_400,758
cancan_tre,bench_rate_pairs_64,365
cancan_tre,bench_rate_repeat_other,76
cancan_tre,bench_rate_repeat_same,75
cancan_tre,bench_rate_repeat_ten,166
cancan_tre,bench_window_end_ns,28922
cancan_tre,bench_window_start_ns,2852
cancan_tre,cell_area_um2,26188.1
cancan_tre,core_area_um2,94568.6
cancan_tre,die_area_um2,98182.1
cancan_tre,excepted_endpoints,0
cancan_tre,exceptions,2
cancan_tre,hold_slack_ns,0.007117
cancan_tre,period_ns,0.869
cancan_tre,power_mw,305.947
cancan_tre,setup_slack_ns,-0.0179
cancan_tre,synth_cells,135052
cancan_tre,timed_endpoints,119808
cancan_tre,wire_length_um,3.12404e+06
cancan_tre_eco,bench_beats_per_kcycle,950
cancan_tre_eco,bench_cycles,34304
cancan_tre_eco,bench_headers_per_kcycle,980
cancan_tre_eco,bench_inorder_latency_cycles,14
cancan_tre_eco,bench_rate_fill_one,248
cancan_tre_eco,bench_rate_fill_ten,319
cancan_tre_eco,bench_rate_groups_30,926
cancan_tre_eco,bench_rate_groups_all,767
cancan_tre_eco,bench_rate_held,1000
cancan_tre_eco,bench_rate_held_append,127
cancan_tre_eco,bench_rate_inorder,1000
cancan_tre_eco,bench_rate_inorder_mixed,1000
cancan_tre_eco,bench_rate_inorder_ten,1000
cancan_tre_eco,bench_rate_long_runs,942
cancan_tre_eco,bench_rate_pairs_1000,886
cancan_tre_eco,bench_rate_pairs_32,228
cancan_tre_eco,bench_rate_pairs_400,758
cancan_tre_eco,bench_rate_pairs_64,365
cancan_tre_eco,bench_rate_repeat_other,76
cancan_tre_eco,bench_rate_repeat_same,75
cancan_tre_eco,bench_rate_repeat_ten,166
cancan_tre_eco,bench_window_end_ns,28922
cancan_tre_eco,bench_window_start_ns,2852
cancan_tre_eco,cell_area_um2,27473.6
cancan_tre_eco,core_area_um2,94568.6
cancan_tre_eco,die_area_um2,98182.1
cancan_tre_eco,excepted_endpoints,0
cancan_tre_eco,exceptions,2
cancan_tre_eco,hold_slack_ns,0.005245
cancan_tre_eco,period_ns,0.869
cancan_tre_eco,power_mw,309.024
cancan_tre_eco,setup_slack_ns,-0.047709
cancan_tre_eco,synth_cells,135052
cancan_tre_eco,timed_endpoints,119808
cancan_tre_eco,wire_length_um,3.13145e+06
