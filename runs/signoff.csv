name,figure,value
dfe_lane,bench_latency_cycles,6
dfe_lane,bench_symbols_per_lane_cycle,64
dfe_lane,cell_area_um2,4983.06
dfe_lane,core_area_um2,8489.29
dfe_lane,die_area_um2,8673.12
dfe_lane,excepted_endpoints,0
dfe_lane,exceptions,1
dfe_lane,hold_slack_ns,0.013279
dfe_lane,period_ns,1.2047
dfe_lane,power_mw,18.2827
dfe_lane,setup_slack_ns,0.055498
dfe_lane,synth_cells,31251
dfe_lane,timed_endpoints,16730
dfe_lane,wire_length_um,212332
