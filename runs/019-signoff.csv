name,figure,value
sgu_tile,bench_conflict_free_words_per_cycle,8
sgu_tile,bench_latency_cycles,7
sgu_tile,bench_workload_end_ns,3305.6
sgu_tile,bench_workload_start_ns,578.9
sgu_tile,bench_workload_words_per_cycle,4.231
sgu_tile,cell_area_um2,4393.17
sgu_tile,core_area_um2,7584.4
sgu_tile,die_area_um2,7878.57
sgu_tile,excepted_endpoints,0
sgu_tile,exceptions,2
sgu_tile,hold_slack_ns,0.005494
sgu_tile,period_ns,0.909
sgu_tile,power_mw,7.81388
sgu_tile,setup_slack_ns,0.007569
sgu_tile,synth_cells,21156
sgu_tile,timed_endpoints,31030
sgu_tile,wire_length_um,176521
sgu_top,bench_conflict_free_words_per_cycle,8
sgu_top,bench_latency_cycles,7
sgu_top,bench_workload_end_ns,3305.6
sgu_top,bench_workload_start_ns,578.9
sgu_top,bench_workload_words_per_cycle,4.231
sgu_top,synth_cells,19077
