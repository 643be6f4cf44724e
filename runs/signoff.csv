name,figure,value
txd,bench_fill_texels_per_lane_cycle,1
txd,bench_hit_latency_cycles,5
txd,bench_hit_texels_per_cycle,16
txd,cell_area_um2,15355.7
txd,core_area_um2,39122.5
txd,die_area_um2,39994.5
txd,excepted_endpoints,25404
txd,exceptions,21
txd,hold_slack_ns,0.000649
txd,max_delays_ns,0.87
txd,period_ns,0.87
txd,power_mw,97.5635
txd,setup_slack_ns,0.021479
txd,synth_cells,82322
txd,timed_endpoints,111172
txd,wire_length_um,868845
