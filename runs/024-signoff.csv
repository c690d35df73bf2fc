name,figure,value
sgu_tile,bench_conflict_free_words_per_cycle,8
sgu_tile,bench_latency_cycles,7
sgu_tile,bench_workload_end_ns,3305.6
sgu_tile,bench_workload_start_ns,578.9
sgu_tile,bench_workload_words_per_cycle,4.231
sgu_tile,cell_area_um2,4481.05
sgu_tile,core_area_um2,7584.4
sgu_tile,die_area_um2,7878.57
sgu_tile,excepted_endpoints,0
sgu_tile,exceptions,2
sgu_tile,hold_slack_ns,0.005977
sgu_tile,period_ns,0.909
sgu_tile,power_mw,8.26662
sgu_tile,setup_slack_ns,0.021354
sgu_tile,synth_cells,21156
sgu_tile,timed_endpoints,31440
sgu_tile,wire_length_um,179599
sgu_top,bench_conflict_free_words_per_cycle,8
sgu_top,bench_latency_cycles,7
sgu_top,bench_workload_end_ns,3305.6
sgu_top,bench_workload_start_ns,578.9
sgu_top,bench_workload_words_per_cycle,4.231
sgu_top,cell_area_um2,4134.12
sgu_top,core_area_um2,82249.9
sgu_top,die_area_um2,83472.7
sgu_top,excepted_endpoints,476
sgu_top,exceptions,21
sgu_top,hold_slack_ns,0.007006
sgu_top,max_delays_ns,0.909
sgu_top,period_ns,0.909
sgu_top,power_mw,76.5554
sgu_top,setup_slack_ns,0.024977
sgu_top,synth_cells,19077
sgu_top,timed_endpoints,54298
sgu_top,wire_length_um,169026
