set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
set flow_build [file normalize [expr {[info exists ::env(TXD_BUILD)] ? $::env(TXD_BUILD) : [file join $flow_root build txd]}]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flow_threads 8

# LIBRARIES
# Synthesis and the flow of releases 1.0 and 1.1 take LVT and SLVT; the power recovery of release 1.2 adds RVT
# through FLOW_VTS
set flow_vts [expr {[info exists ::env(FLOW_VTS)] && $::env(FLOW_VTS) ne "" ? $::env(FLOW_VTS) : {L SL}}]
set macro_master fakeram7_256x32
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt $flow_vts {string cat $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef}]
set macro_lef $platform_dir/lef/$macro_master.lef
set macro_lib $platform_dir/lib/NLDM/$macro_master.lib
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_*}
# The kit's delay cells are weak and barred with the other xp cells, but they pad hold paths in a quarter of
# the area of a buffer chain
set hold_cells [concat {*}[lmap vt $flow_vts {lmap size {1 2 3 4} {string cat HB${size}xp67_ASAP7_75t_$vt}}]]
set tap_cell TAPCELL_ASAP7_75t_L
set tie_low TIELOx1_ASAP7_75t_L/L
set tie_high TIEHIx1_ASAP7_75t_L/H
set fill_cells [concat {*}[lmap vt $flow_vts {list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx10_ASAP7_75t_$vt}]]
set sdc_func [file join $flow_root constraints txd_func.sdc]
set sdc_shift [file join $flow_root constraints txd_shift.sdc]

# FLOORPLAN
# The outline is frozen (doc/plan.rst, RTL freeze): an L in a bounding box of 4,396 sites by 624 rows,
# 237.384 x 168.480 um, less the notch at the north-east corner, whose inner corner lies at site 2,638 and
# row 312, (142.452, 84.240) um. The regions, the bank row and the pin rows follow from these four figures.
set site_width 0.054
set row_height 0.270
set die_sites 4396
set die_rows 624
set notch_sites 2638
set notch_rows 312
set die_width [expr {$die_sites * $site_width}]
set die_height [expr {$die_rows * $row_height}]
set notch_x [expr {$notch_sites * $site_width}]
set notch_y [expr {$notch_rows * $row_height}]
# The outline holds the synthesized cells, scan flops included, at 62% of the L. Taps, port and slew buffers
# and the first timing repair add about five points at placement.
set target_utilization 0.62
set utilization_margin 0.06
# The regions are sized so that their units' synthesized cells fill region_fill of them. Scan, port buffers,
# the tree and repair come on top, and the placed regions are held to a budget derived from the routed layout
# (doc/plan.rst, Floorplan)
set region_fill 0.70
set region_utilization_limit 0.75
set core_margin 1.08
set scan_flop_growth 0.0729                ;# SDFHx1 over DFFHQNx1, um2
set macro_count 16

# Bank row: eight facing pairs along the top of the south arm, pins toward an 8 um channel
set bank_width 8.36
set bank_height 42.0
set bank_channel 8.0
set bank_row_top [expr {$notch_y - $core_margin - 2 * $row_height}]
set bank_row_bottom [expr {$bank_row_top - $bank_height}]
set bank_halo 0.54

# Regions and the instance path prefixes of their members
set regions {
  west_lanes {u_fe. g_group[0].}
  tag_corner {u_req. u_tag. u_missq.}
  south_lanes {g_group[1].}
}

# PINS
set pin_layer_vertical_edge M4
set pin_layer_horizontal_edge M5
set request_pin_reach 30.0
set notch_pin_inset 0.096
set port_buffer BUFx4_ASAP7_75t_L

# POWER GRID
set rail_width 0.018
set strap_m5_width 0.12
set strap_m5_pitch 10.8
set mesh_width 1.6
set mesh_pitch 21.6
set strap_m8_width 0.6
set strap_m8_pitch 7.2
set via_cut_pitch_m6_m7 0.078
set via_cut_pitch_m8_m9 0.114

# PLACEMENT
set place_density 0.72
set tap_distance 25
set signal_layers M2-M7
set clock_layers M4-M7

# SCAN
set scan_chains 16
set scan_balance 0.05
set scan_band 5.4                          ;# height of the serpentine's bands, um
set scan_output_buffer BUFx2_ASAP7_75t_L
set scan_sync_first_pattern {*stage1*}     ;# first flops of txd_sync and txd_reset_sync

# CLOCK TREE
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_sink_cluster 32
set clock_sink_diameter 25
set clock_buffer_distance 80
set clock_slew_limit 80
set clock_wire_layer M5
set clock_max_skew 30
set bank_clock_buffer BUFx12f_ASAP7_75t_L
set bank_clock_lead 35                      ;# ps at FF ahead of the bank's own registers
set bank_clock_lead_tolerance 5            ;# ps short of the lead that a bank keeps its feed
set bank_clock_slew_margin 10               ;# ps under the clock slew limit that a bank branch keeps

# ROUTING
set layer_adjustment 0.25
set hold_margin 2
# A second round traded 6 ps of setup for hold that the first had already met
set eco_rounds 1

# TOOL OPTIONS
# Extra options of the layout tool go here from a hook, so that the scripts run on stock OpenROAD as well
set repair_design_options {}
set repair_timing_options {}
set hold_repair_options {}
set cts_options {}

# REPORTS
# The tag loop: from the skid buffer's head and the tag state back into the tag state
set tag_loop_from {u_req. u_tag.}
set tag_loop_to {u_tag.}
