name,figure,value
stats_engine,bench_cycles,19208
stats_engine,bench_hammer_updates_per_cycle,1
stats_engine,bench_ready_low_pct,0
stats_engine,bench_updates_per_cycle,4
stats_engine,bench_workload_end_ns,17002.2
stats_engine,bench_workload_start_ns,5578.24
stats_engine,cell_area_um2,2334.21
stats_engine,core_area_um2,60477.7
stats_engine,die_area_um2,61054.2
stats_engine,excepted_endpoints,356
stats_engine,exceptions,14
stats_engine,hold_slack_ns,0.010449
stats_engine,max_delays_ns,10.952
stats_engine,period_ns,0.952
stats_engine,power_mw,331.757
stats_engine,setup_slack_ns,0.070006
stats_engine,synth_cells,11731
stats_engine,timed_endpoints,16510
stats_engine,wire_length_um,251272
stats_engine_1200,bench_cycles,19950
stats_engine_1200,bench_hammer_updates_per_cycle,1
stats_engine_1200,bench_ready_low_pct,0
stats_engine_1200,bench_updates_per_cycle,4
stats_engine_1200,bench_workload_end_ns,15494.5
stats_engine_1200,bench_workload_start_ns,5486.47
stats_engine_1200,cell_area_um2,2380.64
stats_engine_1200,core_area_um2,60477.7
stats_engine_1200,die_area_um2,61054.2
stats_engine_1200,excepted_endpoints,356
stats_engine_1200,exceptions,14
stats_engine_1200,hold_slack_ns,0.005066
stats_engine_1200,max_delays_ns,10.833
stats_engine_1200,period_ns,0.833
stats_engine_1200,power_mw,378.635
stats_engine_1200,setup_slack_ns,0.023652
stats_engine_1200,synth_cells,12280
stats_engine_1200,timed_endpoints,16582
stats_engine_1200,wire_length_um,247108
stats_engine_1200_eco,bench_cycles,19950
stats_engine_1200_eco,bench_hammer_updates_per_cycle,1
stats_engine_1200_eco,bench_ready_low_pct,0
stats_engine_1200_eco,bench_updates_per_cycle,4
stats_engine_1200_eco,bench_workload_end_ns,15494.5
stats_engine_1200_eco,bench_workload_start_ns,5486.47
stats_engine_1200_eco,cell_area_um2,2380.64
stats_engine_1200_eco,core_area_um2,60477.7
stats_engine_1200_eco,die_area_um2,61054.2
stats_engine_1200_eco,excepted_endpoints,356
stats_engine_1200_eco,exceptions,14
stats_engine_1200_eco,hold_slack_ns,0.005068
stats_engine_1200_eco,max_delays_ns,10.833
stats_engine_1200_eco,period_ns,0.833
stats_engine_1200_eco,power_mw,378.636
stats_engine_1200_eco,setup_slack_ns,0.023726
stats_engine_1200_eco,synth_cells,12159
stats_engine_1200_eco,timed_endpoints,16598
stats_engine_1200_eco,wire_length_um,247569
stats_engine_1200_lp,bench_cycles,19950
stats_engine_1200_lp,bench_hammer_updates_per_cycle,1
stats_engine_1200_lp,bench_ready_low_pct,0
stats_engine_1200_lp,bench_updates_per_cycle,4
stats_engine_1200_lp,bench_workload_end_ns,15494.5
stats_engine_1200_lp,bench_workload_start_ns,5486.47
stats_engine_1200_lp,cell_area_um2,2355.24
stats_engine_1200_lp,core_area_um2,60477.7
stats_engine_1200_lp,die_area_um2,61054.2
stats_engine_1200_lp,excepted_endpoints,7724
stats_engine_1200_lp,exceptions,20
stats_engine_1200_lp,hold_slack_ns,0.008362
stats_engine_1200_lp,max_delays_ns,10.833
stats_engine_1200_lp,period_ns,0.833
stats_engine_1200_lp,power_mw,170.704
stats_engine_1200_lp,setup_slack_ns,0.033157
stats_engine_1200_lp,synth_cells,12047
stats_engine_1200_lp,timed_endpoints,28528
stats_engine_1200_lp,wire_length_um,244273
stats_engine_eco,bench_cycles,19208
stats_engine_eco,bench_hammer_updates_per_cycle,1
stats_engine_eco,bench_ready_low_pct,0
stats_engine_eco,bench_updates_per_cycle,4
stats_engine_eco,bench_workload_end_ns,17002.2
stats_engine_eco,bench_workload_start_ns,5578.24
stats_engine_eco,cell_area_um2,2340.41
stats_engine_eco,core_area_um2,60477.7
stats_engine_eco,die_area_um2,61054.2
stats_engine_eco,excepted_endpoints,356
stats_engine_eco,exceptions,14
stats_engine_eco,hold_slack_ns,0.009052
stats_engine_eco,max_delays_ns,10.952
stats_engine_eco,period_ns,0.952
stats_engine_eco,power_mw,331.761
stats_engine_eco,setup_slack_ns,0.068823
stats_engine_eco,synth_cells,11745
stats_engine_eco,timed_endpoints,16518
stats_engine_eco,wire_length_um,251726
stats_slice,bench_cycles,19208
stats_slice,bench_hammer_updates_per_cycle,1
stats_slice,bench_ready_low_pct,0
stats_slice,bench_updates_per_cycle,4
stats_slice,bench_workload_end_ns,17002.2
stats_slice,bench_workload_start_ns,5578.24
stats_slice,cell_area_um2,2817.42
stats_slice,core_area_um2,9867.16
stats_slice,die_area_um2,10106.9
stats_slice,excepted_endpoints,0
stats_slice,exceptions,2
stats_slice,hold_slack_ns,0.010207
stats_slice,period_ns,0.952
stats_slice,power_mw,73.0127
stats_slice,setup_slack_ns,0.071309
stats_slice,synth_cells,13359
stats_slice,timed_endpoints,20694
stats_slice,wire_length_um,136385
stats_slice_1200,bench_cycles,19950
stats_slice_1200,bench_hammer_updates_per_cycle,1
stats_slice_1200,bench_ready_low_pct,0
stats_slice_1200,bench_updates_per_cycle,4
stats_slice_1200,bench_workload_end_ns,15494.5
stats_slice_1200,bench_workload_start_ns,5486.47
stats_slice_1200,cell_area_um2,2864.55
stats_slice_1200,core_area_um2,9867.16
stats_slice_1200,die_area_um2,10106.9
stats_slice_1200,excepted_endpoints,0
stats_slice_1200,exceptions,2
stats_slice_1200,hold_slack_ns,0.009751
stats_slice_1200,period_ns,0.833
stats_slice_1200,power_mw,83.3523
stats_slice_1200,setup_slack_ns,0.05272
stats_slice_1200,synth_cells,13668
stats_slice_1200,timed_endpoints,20758
stats_slice_1200,wire_length_um,139495
stats_slice_1200_lp,bench_cycles,19950
stats_slice_1200_lp,bench_hammer_updates_per_cycle,1
stats_slice_1200_lp,bench_ready_low_pct,0
stats_slice_1200_lp,bench_updates_per_cycle,4
stats_slice_1200_lp,bench_workload_end_ns,15494.5
stats_slice_1200_lp,bench_workload_start_ns,5486.47
stats_slice_1200_lp,cell_area_um2,2864.78
stats_slice_1200_lp,core_area_um2,9867.16
stats_slice_1200_lp,die_area_um2,10106.9
stats_slice_1200_lp,excepted_endpoints,0
stats_slice_1200_lp,exceptions,2
stats_slice_1200_lp,hold_slack_ns,0.009753
stats_slice_1200_lp,period_ns,0.833
stats_slice_1200_lp,power_mw,35.6153
stats_slice_1200_lp,setup_slack_ns,0.044939
stats_slice_1200_lp,synth_cells,13611
stats_slice_1200_lp,timed_endpoints,36046
stats_slice_1200_lp,wire_length_um,141276
