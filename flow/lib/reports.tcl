# REGISTERS BY PATH PREFIX
proc registers_with_prefix {prefixes {pins clock}} {
  set found {}
  foreach cell [all_registers -cells] {
    set path [get_full_name $cell]
    foreach prefix $prefixes {
      if {[string first $prefix $path] == 0} {
        lappend found $cell
        break
      }
    }
  }
  if {![llength $found]} {
    error "no register begins with $prefixes"
  }
  if {$pins eq "clock"} {
    return [get_pins -of_objects $found -filter "is_clock"]
  }
  return [get_pins -of_objects $found -filter "direction == input && !is_clock"]
}

# WORST SLACK OF SOME SCENES
proc worst_slack_of {delay scenes args} {
  set slacks [lmap path [find_timing_paths -path_delay $delay -scenes $scenes -group_path_count 1 {*}$args] {$path slack}]
  if {![llength $slacks]} {
    return 0.0
  }
  sta::time_sta_ui [tcl::mathfunc::min {*}$slacks]
}

# STAGE SUMMARY
# One line of figures per stage: functional setup at SS, hold in each mode at both corners, the tag loop,
# cells and area.
proc report_stage {label} {
  set folder [file join $::flow_build $::stage reports]
  file mkdir $folder
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  set units [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" || [$master getType] eq "BLOCK"} {
      incr cells
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
    }
  }
  report_checks -path_delay max -scenes ss_func -group_path_count 20 -fields {slew capacitance fanout} > [file join $folder ${label}_setup_ss.rpt]
  report_checks -path_delay min -scenes ff_func -group_path_count 20 -fields {slew capacitance fanout} > [file join $folder ${label}_hold_ff.rpt]
  report_checks -path_delay min -scenes {ss_shift ff_shift} -group_path_count 20 -fields {slew capacitance fanout} > [file join $folder ${label}_hold_shift.rpt]
  set tag_from [registers_with_prefix $::tag_loop_from clock]
  set tag_to [registers_with_prefix $::tag_loop_to data]
  report_checks -path_delay max -scenes ss_func -from $tag_from -to $tag_to -group_path_count 5 > [file join $folder ${label}_tag_loop.rpt]
  set line [format "%s wns_ss=%.1f tns=%.1f hold_func=%.1f hold_shift=%.1f tag_loop=%.1f cells=%d area_um2=%.1f" \
    $label [worst_slack_of max ss_func] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [worst_slack_of min {ss_func ff_func}] [worst_slack_of min {ss_shift ff_shift}] \
    [worst_slack_of max ss_func -from $tag_from -to $tag_to] $cells $area]
  set ::report_label $label
  stage_hook report
  puts $line
  set channel [open [file join $folder summary.txt] a]
  puts $channel $line
  close $channel
}

# ENDPOINT SLACKS
# The worst endpoints of each kind, one line each: check, scene, slack (ps), endpoint pin, startpoint. Written
# for the comparison with sign-off's timing of the same layout (scripts/slack_compare.py).
proc write_endpoint_slacks {file {count 500}} {
  set channel [open $file w]
  puts $channel "check\tscene\tslack_ps\tendpoint\tstartpoint"
  foreach {check delay scene} {setup max ss_func hold min ff_func setup max ss_shift hold min ff_shift} {
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count $count -endpoint_path_count 1 \
                    -sort_by_slack] {
      set end [get_full_name [get_property $path endpoint]]
      set start [get_full_name [get_property $path startpoint]]
      puts $channel [format "%s\t%s\t%.2f\t%s\t%s" $check $scene [get_property $path slack] $end $start]
    }
  }
  close $channel
}
