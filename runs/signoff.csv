name,figure,value
rmu,bench_latency_cycles,8
rmu,bench_lookups_per_cycle,1
rmu,bench_workload_end_ns,55751.7
rmu,bench_workload_start_ns,53532.3
rmu,cell_area_um2,3447.34
rmu,core_area_um2,72900
rmu,die_area_um2,74071.1
rmu,excepted_endpoints,182
rmu,exceptions,9
rmu,hold_slack_ns,0.002552
rmu,lookups_per_ns,1.35007
rmu,max_delays_ns,0.74
rmu,period_ns,0.7407
rmu,power_mw,55.8753
rmu,setup_slack_ns,0.047134
rmu,synth_cells,14440
rmu,timed_endpoints,17820
rmu,wire_length_um,449079
rmu_g1500,bench_latency_cycles,8
rmu_g1500,bench_lookups_per_cycle,1
rmu_g1500,bench_workload_end_ns,55529.8
rmu_g1500,bench_workload_start_ns,53532.3
rmu_g1500,cell_area_um2,3489.97
rmu_g1500,core_area_um2,72900
rmu_g1500,die_area_um2,74071.1
rmu_g1500,excepted_endpoints,182
rmu_g1500,exceptions,9
rmu_g1500,hold_slack_ns,0.004033
rmu_g1500,lookups_per_ns,1.50015
rmu_g1500,max_delays_ns,0.666
rmu_g1500,period_ns,0.6666
rmu_g1500,power_mw,65.6954
rmu_g1500,setup_slack_ns,0.009675
rmu_g1500,synth_cells,14440
rmu_g1500,timed_endpoints,17820
rmu_g1500,wire_length_um,433111
rmu_tile,bench_latency_cycles,8
rmu_tile,bench_lookups_per_cycle,1
rmu_tile,bench_workload_end_ns,55751.7
rmu_tile,bench_workload_start_ns,53532.3
rmu_tile,cell_area_um2,3743.74
rmu_tile,core_area_um2,4562.61
rmu_tile,die_area_um2,4876.84
rmu_tile,excepted_endpoints,0
rmu_tile,exceptions,1
rmu_tile,hold_slack_ns,0.005894
rmu_tile,period_ns,0.7407
rmu_tile,power_mw,5.01806
rmu_tile,setup_slack_ns,0.044577
rmu_tile,synth_cells,16345
rmu_tile,timed_endpoints,29593
rmu_tile,wire_length_um,140940
rmu_tile_g1500,bench_latency_cycles,8
rmu_tile_g1500,bench_lookups_per_cycle,1
rmu_tile_g1500,bench_workload_end_ns,55529.8
rmu_tile_g1500,bench_workload_start_ns,53532.3
rmu_tile_g1500,cell_area_um2,3750.36
rmu_tile_g1500,core_area_um2,4562.61
rmu_tile_g1500,die_area_um2,4876.84
rmu_tile_g1500,excepted_endpoints,0
rmu_tile_g1500,exceptions,1
rmu_tile_g1500,hold_slack_ns,0.006042
rmu_tile_g1500,period_ns,0.6666
rmu_tile_g1500,power_mw,6.02899
rmu_tile_g1500,setup_slack_ns,0.025581
rmu_tile_g1500,synth_cells,16345
rmu_tile_g1500,timed_endpoints,29593
rmu_tile_g1500,wire_length_um,141902
