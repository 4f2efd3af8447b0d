name,figure,value
limestone_rip,bench_idle_end_ns,10792.8
limestone_rip,bench_idle_start_ns,9011
limestone_rip,bench_samples_per_cycle,2
limestone_rip,bench_workload_end_ns,8639.5
limestone_rip,bench_workload_start_ns,1512.5
limestone_rip,cell_area_um2,18199.6
limestone_rip,core_area_um2,55076
limestone_rip,die_area_um2,57165.7
limestone_rip,excepted_endpoints,276
limestone_rip,exceptions,18
limestone_rip,hold_slack_ns,0.012247
limestone_rip,max_delays_ns,0.869
limestone_rip,period_ns,0.869
limestone_rip,power_mw,123.066
limestone_rip,setup_slack_ns,0.016138
limestone_rip,synth_cells,73373
limestone_rip,timed_endpoints,108474
limestone_rip,wire_length_um,866172
limestone_rip_1_1,bench_idle_end_ns,10792.8
limestone_rip_1_1,bench_idle_start_ns,9011
limestone_rip_1_1,bench_samples_per_cycle,2
limestone_rip_1_1,bench_workload_end_ns,8639.5
limestone_rip_1_1,bench_workload_start_ns,1512.5
limestone_rip_1_1,cell_area_um2,18318
limestone_rip_1_1,core_area_um2,55076
limestone_rip_1_1,die_area_um2,57165.7
limestone_rip_1_1,excepted_endpoints,280
limestone_rip_1_1,exceptions,18
limestone_rip_1_1,hold_slack_ns,0.012247
limestone_rip_1_1,max_delays_ns,0.869
limestone_rip_1_1,period_ns,0.869
limestone_rip_1_1,power_mw,123.218
limestone_rip_1_1,setup_slack_ns,0.003444
limestone_rip_1_1,synth_cells,73506
limestone_rip_1_1,timed_endpoints,108576
limestone_rip_1_1,wire_length_um,884273
limestone_rip_1_2,bench_idle_end_ns,10792.8
limestone_rip_1_2,bench_idle_start_ns,9011
limestone_rip_1_2,bench_samples_per_cycle,2
limestone_rip_1_2,bench_workload_end_ns,8639.5
limestone_rip_1_2,bench_workload_start_ns,1512.5
limestone_rip_1_2,cell_area_um2,17660.9
limestone_rip_1_2,core_area_um2,55076
limestone_rip_1_2,die_area_um2,57165.7
limestone_rip_1_2,excepted_endpoints,280
limestone_rip_1_2,exceptions,18
limestone_rip_1_2,hold_slack_ns,0.014263
limestone_rip_1_2,max_delays_ns,0.869
limestone_rip_1_2,period_ns,0.869
limestone_rip_1_2,power_mw,121.968
limestone_rip_1_2,setup_slack_ns,0.018555
limestone_rip_1_2,synth_cells,72995
limestone_rip_1_2,timed_endpoints,108576
limestone_rip_1_2,wire_length_um,790281
limestone_rip_1_3,bench_idle_end_ns,10792.8
limestone_rip_1_3,bench_idle_start_ns,9011
limestone_rip_1_3,bench_samples_per_cycle,2
limestone_rip_1_3,bench_workload_end_ns,8639.5
limestone_rip_1_3,bench_workload_start_ns,1512.5
limestone_rip_1_3,cell_area_um2,17471.5
limestone_rip_1_3,core_area_um2,55076
limestone_rip_1_3,die_area_um2,57165.7
limestone_rip_1_3,excepted_endpoints,280
limestone_rip_1_3,exceptions,17
limestone_rip_1_3,hold_slack_ns,0.012467
limestone_rip_1_3,max_delays_ns,0.869
limestone_rip_1_3,period_ns,0.869
limestone_rip_1_3,power_mw,122.474
limestone_rip_1_3,setup_slack_ns,0.017451
limestone_rip_1_3,synth_cells,73179
limestone_rip_1_3,timed_endpoints,134445
limestone_rip_1_3,wire_length_um,806233
limestone_rip_1_4,bench_idle_end_ns,10792.8
limestone_rip_1_4,bench_idle_start_ns,9011
limestone_rip_1_4,bench_samples_per_cycle,2
limestone_rip_1_4,bench_workload_end_ns,8639.5
limestone_rip_1_4,bench_workload_start_ns,1512.5
limestone_rip_1_4,cell_area_um2,17566.7
limestone_rip_1_4,core_area_um2,55076
limestone_rip_1_4,die_area_um2,57165.7
limestone_rip_1_4,excepted_endpoints,280
limestone_rip_1_4,exceptions,17
limestone_rip_1_4,hold_slack_ns,0.013435
limestone_rip_1_4,max_delays_ns,0.869
limestone_rip_1_4,period_ns,0.869
limestone_rip_1_4,power_mw,121.377
limestone_rip_1_4,setup_slack_ns,0.016509
limestone_rip_1_4,synth_cells,73109
limestone_rip_1_4,timed_endpoints,134445
limestone_rip_1_4,wire_length_um,764540
