set_units -time ps -capacitance fF

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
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
# Shift mode: the reset synchronizers pass the pins through, and scan_en is timed as an input
set_case_analysis 1 [get_ports scan_mode]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS, 40% OF 10 NS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

set core_chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_chains $chain
}
set core_in [get_ports [concat req_valid {req_key[*]} {req_footprint[*]} {req_x[*]} {req_y[*]} {req_mask[*]} {req_id[*]} \
  fetch_ready blk_valid {blk_data[*]} {blk_tag[*]} tex_ready scan_en scan_mode \
  [lmap chain $core_chains {string cat scan_in\[$chain\]}]]]
set core_out [get_ports [concat req_ready fetch_valid {fetch_key[*]} {fetch_tag[*]} blk_ready tex_valid {tex_data[*]} \
  {tex_mask[*]} {tex_id[*]} [lmap chain $core_chains {string cat scan_out\[$chain\]}]]]
set ring_in [get_ports {ring_in_valid ring_in_data[*] scan_in[16]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*] scan_out[16]}]

set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out
set_input_delay {*}$ring -max 4000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 4000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out
# scan_en also shifts chain 16, so it is timed against ring_clk as well
set_input_delay {*}$ring -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$ring -min 0 -add_delay [get_ports scan_en]
# scan_en is one tester signal for both clocks, and the SE pins of each clock keep their hold check against
# the delay of their own clock. From the ring_clk delay the core flops keep a setup check of one shift cycle,
# and their hold check is cut, since it would set the ring tree's arrival against the core tree.
set_false_path -hold -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]
# From the clk delay the ring flops keep a setup check of one shift cycle, and their hold check is cut for the
# same reason
set_false_path -hold -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]

# CLOCK CROSSINGS
# The same register crossings as in functional mode. They are named by register, since scan_en is timed on both clocks.
set core_registers [all_registers -clock clk]
set ring_registers [all_registers -clock ring_clk]
# Core to ring: synchronized levels and the held counter snapshot, bounded to one core period
set_max_delay 870 -ignore_clock_latency -from $core_registers -to $ring_registers
# Core to ring: the clocks are asynchronous, so no hold relation exists
set_false_path -hold -from $core_registers -to $ring_registers
# Ring to core: synchronized enables and snapshot request, bounded to one core period
set_max_delay 870 -ignore_clock_latency -from $ring_registers -to $core_registers
# Ring to core: the clocks are asynchronous, so no hold relation exists
set_false_path -hold -from $ring_registers -to $core_registers

# RESETS
# The reset pins count from the clock edge at the pin, not from the tree's mean arrival, so that the bound
# below gives the whole period to the way from the pin
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
# In scan mode rst_n reaches the synchronizer and, through the bypass gate, the reset logic of every core flop.
# The test protocol changes it only 1 ns or more after a rising clock edge and 1 ns or more before the next,
# so the way from the pin is bounded to one core period.
set_max_delay 870 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation, because the test protocol holds it stable until 1 ns after each rising clock
# edge, later than the clock reaches any flop.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n reaches the ring flops in the same way, under the same protocol, and is bounded alike
set_max_delay 870 -ignore_clock_latency -from [get_ports ring_rst_n]
# ring_rst_n has no hold relation, for the same reason as rst_n
set_false_path -hold -from [get_ports ring_rst_n]
