name,figure,value
dfe_cluster,bench_latency_cycles,6
dfe_cluster,bench_symbols_per_cycle,832
dfe_cluster,bench_symbols_per_lane_cycle,64
dfe_cluster,cell_area_um2,4423.76
dfe_cluster,core_area_um2,191798
dfe_cluster,die_area_um2,193115
dfe_cluster,excepted_endpoints,388
dfe_cluster,exceptions,9
dfe_cluster,hold_slack_ns,0.007302
dfe_cluster,max_delays_ns,11.2047
dfe_cluster,period_ns,1.2047
dfe_cluster,power_mw,306.136
dfe_cluster,setup_slack_ns,0.11946
dfe_cluster,synth_cells,14853
dfe_cluster,timed_endpoints,33208
dfe_cluster,wire_length_um,659985
dfe_cluster16,bench_latency_cycles,6
dfe_cluster16,bench_symbols_per_cycle,1024
dfe_cluster16,bench_symbols_per_lane_cycle,64
dfe_cluster16,cell_area_um2,6021.44
dfe_cluster16,core_area_um2,234292
dfe_cluster16,die_area_um2,235856
dfe_cluster16,excepted_endpoints,394
dfe_cluster16,exceptions,9
dfe_cluster16,hold_slack_ns,0.015327
dfe_cluster16,max_delays_ns,11.2047
dfe_cluster16,period_ns,1.2047
dfe_cluster16,power_mw,378.587
dfe_cluster16,setup_slack_ns,0.0966
dfe_cluster16,synth_cells,18173
dfe_cluster16,timed_endpoints,40666
dfe_cluster16,wire_length_um,825481
dfe_lane,bench_latency_cycles,6
dfe_lane,bench_symbols_per_lane_cycle,64
dfe_lane,cell_area_um2,4994.26
dfe_lane,core_area_um2,8489.29
dfe_lane,die_area_um2,8673.12
dfe_lane,excepted_endpoints,0
dfe_lane,exceptions,1
dfe_lane,hold_slack_ns,0.013745
dfe_lane,period_ns,1.2047
dfe_lane,power_mw,18.2819
dfe_lane,setup_slack_ns,0.057624
dfe_lane,synth_cells,31251
dfe_lane,timed_endpoints,16730
dfe_lane,wire_length_um,213412
