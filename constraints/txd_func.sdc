set_units -time ps -capacitance fF

# CLOCKS
create_clock -name clk -period 870 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]
set_max_transition 80 -clock_path [get_clocks {clk ring_clk}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# MODE
# Functional mode: the scan enable is held low, so capture paths alone are timed
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers drive the internal resets
set_case_analysis 0 [get_ports scan_mode]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Request, 40% of clk
set request_in [get_ports {req_valid req_key[*] req_footprint[*] req_x[*] req_y[*] req_mask[*] req_id[*]}]
set_input_delay {*}$core -max 348 $request_in
set_input_delay {*}$core -min 0 $request_in
set_output_delay {*}$core -max 348 [get_ports req_ready]
set_output_delay {*}$core -min 0 [get_ports req_ready]

# L1 fetch and block response, 50% of clk
set fetch_in [get_ports {fetch_ready blk_valid blk_data[*] blk_tag[*]}]
set fetch_out [get_ports {fetch_valid fetch_key[*] fetch_tag[*] blk_ready}]
set_input_delay {*}$core -max 435 $fetch_in
set_input_delay {*}$core -min 0 $fetch_in
set_output_delay {*}$core -max 435 $fetch_out
set_output_delay {*}$core -min 0 $fetch_out

# Texel output, 45% of clk
set texel_out [get_ports {tex_valid tex_data[*] tex_mask[*] tex_id[*]}]
set_input_delay {*}$core -max 391.5 [get_ports tex_ready]
set_input_delay {*}$core -min 0 [get_ports tex_ready]
set_output_delay {*}$core -max 391.5 $texel_out
set_output_delay {*}$core -min 0 $texel_out

# Test ports, 40% of the clock of their chain
set core_chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_chains $chain
}
set test_in [get_ports [concat scan_en scan_mode [lmap chain $core_chains {string cat scan_in\[$chain\]}]]]
set test_out [get_ports [lmap chain $core_chains {string cat scan_out\[$chain\]}]]
set_input_delay {*}$core -max 348 $test_in
set_input_delay {*}$core -min 0 $test_in
set_output_delay {*}$core -max 348 $test_out
set_output_delay {*}$core -min 0 $test_out
set_input_delay {*}$ring -max 1600 [get_ports {scan_in[16]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring -max 1600 [get_ports {scan_out[16]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[16]}]

# Register ring, 40% of ring_clk
set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max 1600 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 1600 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# RESETS
# The reset pins count from the clock edge itself, not from the tree's mean arrival, so that the bound
# below gives the whole period to the way from the pin
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
# rst_n is asynchronous and enters a two-flop synchronizer, so it is only bounded to one core period. Its way
# through the scan bypass gate ends at the gate, which scan_mode = 0 holds at 0.
set_max_delay 870 -ignore_clock_latency -from [get_ports rst_n]
# rst_n is asynchronous: no hold relation exists at the synchronizer
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asynchronous and enters a two-flop synchronizer, so it is only bounded to one core period
set_max_delay 870 -ignore_clock_latency -from [get_ports ring_rst_n]
# ring_rst_n is asynchronous: no hold relation exists at the synchronizer
set_false_path -hold -from [get_ports ring_rst_n]

# CLOCK CROSSINGS
# Core to ring: synchronized levels and the held counter snapshot, bounded to one core period
set_max_delay 870 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Core to ring: the clocks are asynchronous, so no hold relation exists
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Ring to core: synchronized enables and snapshot request, bounded to one core period
set_max_delay 870 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Ring to core: the clocks are asynchronous, so no hold relation exists
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
