name,figure,value
rmu_tile,bench_latency_cycles,8
rmu_tile,bench_lookups_per_cycle,1
rmu_tile,bench_workload_end_ns,46535.7
rmu_tile,bench_workload_start_ns,44316.3
rmu_tile,cell_area_um2,3764.15
rmu_tile,core_area_um2,4562.61
rmu_tile,die_area_um2,4876.84
rmu_tile,excepted_endpoints,0
rmu_tile,exceptions,1
rmu_tile,hold_slack_ns,0.008042
rmu_tile,period_ns,0.7407
rmu_tile,power_mw,5.12587
rmu_tile,setup_slack_ns,0.037642
rmu_tile,synth_cells,16485
rmu_tile,timed_endpoints,29590
rmu_tile,wire_length_um,141202
