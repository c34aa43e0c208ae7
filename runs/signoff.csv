name,figure,value
spmv_engine,bench_cycles,35675
spmv_engine,bench_pull_crowded_edges_per_kcycle,2074
spmv_engine,bench_pull_degree4_edges_per_kcycle,5321
spmv_engine,bench_pull_degree8_edges_per_kcycle,5305
spmv_engine,bench_pull_edges_per_kcycle,5148
spmv_engine,bench_pull_end_ns,34452
spmv_engine,bench_pull_random_order_edges_per_kcycle,3081
spmv_engine,bench_pull_start_ns,9020
spmv_engine,bench_push_edges_per_kcycle,5762
spmv_engine,bench_sweep_results_per_kcycle,5805
spmv_engine,cell_area_um2,8827.43
spmv_engine,core_area_um2,91155.6
spmv_engine,die_area_um2,92469
spmv_engine,excepted_endpoints,20284
spmv_engine,exceptions,28
spmv_engine,hold_slack_ns,-0.002804
spmv_engine,max_delays_ns,3.57498
spmv_engine,multicycles,12
spmv_engine,period_ns,1
spmv_engine,power_mw,248.97
spmv_engine,setup_slack_ns,-0.018201
spmv_engine,synth_cells,54062
spmv_engine,timed_endpoints,74721
spmv_engine,wire_length_um,698894
spmv_partition,bench_cycles,35675
spmv_partition,bench_pull_crowded_edges_per_kcycle,2074
spmv_partition,bench_pull_degree4_edges_per_kcycle,5321
spmv_partition,bench_pull_degree8_edges_per_kcycle,5305
spmv_partition,bench_pull_edges_per_kcycle,5148
spmv_partition,bench_pull_end_ns,34452
spmv_partition,bench_pull_random_order_edges_per_kcycle,3081
spmv_partition,bench_pull_start_ns,9020
spmv_partition,bench_push_edges_per_kcycle,5762
spmv_partition,bench_sweep_results_per_kcycle,5805
spmv_partition,cell_area_um2,3485.14
spmv_partition,core_area_um2,8661.57
spmv_partition,die_area_um2,9081.24
spmv_partition,excepted_endpoints,7216
spmv_partition,exceptions,9
spmv_partition,hold_slack_ns,0.008536
spmv_partition,multicycles,3
spmv_partition,period_ns,1
spmv_partition,power_mw,42.9724
spmv_partition,setup_slack_ns,0.006154
spmv_partition,synth_cells,21663
spmv_partition,timed_endpoints,26364
spmv_partition,wire_length_um,141604
