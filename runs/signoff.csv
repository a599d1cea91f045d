name,figure,value
talsi_rcu,bench_conversions_per_us,25.65
talsi_rcu,bench_cycles,6631
talsi_rcu,bench_cycles_per_conversion,33.16
talsi_rcu,bench_latency_cycles,39
talsi_rcu,bench_recheck_latency_cycles,73
talsi_rcu,bench_workload_end_ns,14798.2
talsi_rcu,bench_workload_start_ns,6996.6
talsi_rcu,cell_area_um2,10594.1
talsi_rcu,core_area_um2,34583.9
talsi_rcu,die_area_um2,36255.9
talsi_rcu,excepted_endpoints,786
talsi_rcu,exceptions,13
talsi_rcu,hold_slack_ns,0.008687
talsi_rcu,max_delays_ns,11.176
talsi_rcu,period_ns,1.176
talsi_rcu,power_mw,29.9476
talsi_rcu,setup_slack_ns,0.024166
talsi_rcu,synth_cells,80801
talsi_rcu,timed_endpoints,22086
talsi_rcu,wire_length_um,562516
talsi_rcu_eco1,bench_conversions_per_us,25.65
talsi_rcu_eco1,bench_cycles,6631
talsi_rcu_eco1,bench_cycles_per_conversion,33.16
talsi_rcu_eco1,bench_latency_cycles,39
talsi_rcu_eco1,bench_recheck_latency_cycles,73
talsi_rcu_eco1,bench_workload_end_ns,14798.2
talsi_rcu_eco1,bench_workload_start_ns,6996.6
talsi_rcu_eco1,cell_area_um2,9736.14
talsi_rcu_eco1,core_area_um2,34583.9
talsi_rcu_eco1,die_area_um2,36255.9
talsi_rcu_eco1,excepted_endpoints,786
talsi_rcu_eco1,exceptions,13
talsi_rcu_eco1,hold_slack_ns,0.007252
talsi_rcu_eco1,max_delays_ns,11.176
talsi_rcu_eco1,period_ns,1.176
talsi_rcu_eco1,power_mw,29.8777
talsi_rcu_eco1,setup_slack_ns,0.010468
talsi_rcu_eco1,synth_cells,73836
talsi_rcu_eco1,timed_endpoints,22104
talsi_rcu_eco1,wire_length_um,558289
