name,figure,value
nfu,bench_children_per_cycle,4
nfu,bench_hit_latency,8
nfu,bench_hit_under_miss_latency,8
nfu,bench_hit_under_miss_outstanding,16
nfu,bench_node_cycles,2
nfu,bench_tri_per_cycle,4
nfu,cell_area_um2,8000.86
nfu,core_area_um2,29315.5
nfu,die_area_um2,30148.4
nfu,excepted_endpoints,366
nfu,exceptions,10
nfu,hold_slack_ns,0.00757
nfu,max_delays_ns,10.833
nfu,node_cycles_over_target,0
nfu,period_ns,0.833
nfu,power_mw,71.841
nfu,setup_slack_ns,0.002955
nfu,standard_cell_power_mw,16.8559
nfu,synth_cells,47197
nfu,timed_endpoints,52865
nfu,wire_length_um,499161
nfu_dense,bench_children_per_cycle,4
nfu_dense,bench_hit_latency,8
nfu_dense,bench_hit_under_miss_latency,8
nfu_dense,bench_hit_under_miss_outstanding,16
nfu_dense,bench_node_cycles,2
nfu_dense,bench_tri_per_cycle,4
nfu_dense,cell_area_um2,8006.94
nfu_dense,core_area_um2,29315.5
nfu_dense,die_area_um2,30148.4
nfu_dense,excepted_endpoints,368
nfu_dense,exceptions,10
nfu_dense,hold_slack_ns,0.003785
nfu_dense,max_delays_ns,10.833
nfu_dense,node_cycles_over_target,0
nfu_dense,period_ns,0.833
nfu_dense,power_mw,71.456
nfu_dense,setup_slack_ns,0.008296
nfu_dense,standard_cell_power_mw,16.2959
nfu_dense,synth_cells,47343
nfu_dense,timed_endpoints,52871
nfu_dense,wire_length_um,462865
