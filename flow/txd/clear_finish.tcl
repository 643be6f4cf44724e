set stage finish
set stage_input routed
set stage_clock_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_root flow lib reports.tcl]
set reports [file join $flow_build $stage reports]
file mkdir $reports
if {[lsearch -exact $flow_vts R] < 0} {
  error "clear: the RVT libraries are not read (FLOW_VTS is $flow_vts)"
}
set block [ord::get_db_block]

# A DEF carries no do-not-touch flag, so the spares and ties are kept from repair again
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# EXTRACTION AND TIMING
set folder [file join $flow_build layout]
file mkdir $folder
extract_for_timing [file join $folder final.spef]
report_stage clear

# The clear register's paths, setup at SS and hold at FF in each mode
set clear_flop [get_cells $::env(CLEAR_FLOP)]
foreach scene {ss_func ss_shift} {
  report_checks -scenes $scene -path_delay max -from $clear_flop -format full_clock_expanded -fields {slew cap fanout} \
    > [file join $reports clear_from_$scene.rpt]
  report_checks -scenes $scene -path_delay max -to $clear_flop -format full_clock_expanded > [file join $reports clear_to_$scene.rpt]
}
foreach scene {ff_func ff_shift} {
  report_checks -scenes $scene -path_delay min -from $clear_flop -format full_clock_expanded > [file join $reports clear_hold_from_$scene.rpt]
  report_checks -scenes $scene -path_delay min -to $clear_flop -format full_clock_expanded > [file join $reports clear_hold_to_$scene.rpt]
}

# FINAL DATABASE
write_db [file join $folder final.odb]
write_def [file join $folder final.def]
write_verilog [file join $folder final.v]
write_verilog -include_pwr_gnd [file join $folder final_pg.v]
write_endpoint_slacks [file join $reports endpoint_slacks.tsv]
file mkdir [file join $folder reports]
file copy -force [file join $reports summary.txt] [file join $reports endpoint_slacks.tsv] [file join $folder reports]
set setup [worst_slack_of max {ss_func ss_shift}]
set hold [worst_slack_of min {ff_func ff_shift ss_func ss_shift}]
set tag [worst_slack_of max ss_func -from [registers_with_prefix $tag_loop_from clock] \
  -to [registers_with_prefix $tag_loop_to data]]
puts [format "clear: setup %.2f ps, hold %.2f ps, tag loop %.2f ps" $setup $hold $tag]
