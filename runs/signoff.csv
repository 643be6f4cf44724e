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
txd-clear,bench_fill_texels_per_lane_cycle,1
txd-clear,bench_hit_latency_cycles,5
txd-clear,bench_hit_texels_per_cycle,16
txd-clear,cell_area_um2,15485.3
txd-clear,core_area_um2,39122.5
txd-clear,die_area_um2,39994.5
txd-clear,excepted_endpoints,24920
txd-clear,exceptions,21
txd-clear,hold_slack_ns,0.000619
txd-clear,max_delays_ns,0.87
txd-clear,period_ns,0.87
txd-clear,power_mw,97.1449
txd-clear,setup_slack_ns,0.008887
txd-clear,synth_cells,82195
txd-clear,timed_endpoints,111293
txd-clear,wire_length_um,874784
txd-eco,bench_fill_texels_per_lane_cycle,1
txd-eco,bench_hit_latency_cycles,5
txd-eco,bench_hit_texels_per_cycle,16
txd-eco,cell_area_um2,15376.7
txd-eco,core_area_um2,39122.5
txd-eco,die_area_um2,39994.5
txd-eco,excepted_endpoints,25568
txd-eco,exceptions,21
txd-eco,hold_slack_ns,0.00063
txd-eco,max_delays_ns,0.87
txd-eco,period_ns,0.87
txd-eco,power_mw,97.6001
txd-eco,setup_slack_ns,0.021479
txd-eco,synth_cells,82529
txd-eco,timed_endpoints,111278
txd-eco,wire_length_um,872000
txd-power,bench_fill_texels_per_lane_cycle,1
txd-power,bench_hit_latency_cycles,5
txd-power,bench_hit_texels_per_cycle,16
txd-power,cell_area_um2,15376.7
txd-power,core_area_um2,39122.5
txd-power,die_area_um2,39994.5
txd-power,excepted_endpoints,25568
txd-power,exceptions,21
txd-power,hold_slack_ns,0.00063
txd-power,max_delays_ns,0.87
txd-power,period_ns,0.87
txd-power,power_mw,97.1386
txd-power,setup_slack_ns,0.012544
txd-power,synth_cells,82476
txd-power,timed_endpoints,111278
txd-power,wire_length_um,871903
txd-spare,bench_fill_texels_per_lane_cycle,1
txd-spare,bench_hit_latency_cycles,5
txd-spare,bench_hit_texels_per_cycle,16
txd-spare,cell_area_um2,15485.3
txd-spare,core_area_um2,39122.5
txd-spare,die_area_um2,39994.5
txd-spare,excepted_endpoints,25568
txd-spare,exceptions,21
txd-spare,hold_slack_ns,0.000638
txd-spare,max_delays_ns,0.87
txd-spare,period_ns,0.87
txd-spare,power_mw,97.1397
txd-spare,setup_slack_ns,0.012498
txd-spare,synth_cells,82476
txd-spare,timed_endpoints,111278
txd-spare,wire_length_um,873645
