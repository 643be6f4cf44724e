set stage recovery
set stage_input start
set stage_clock_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_root flow lib reports.tcl]
set reports [file join $flow_build $stage reports]
file mkdir $reports
if {[lsearch -exact $flow_vts R] < 0} {
  error "recovery: the RVT libraries are not read (FLOW_VTS is $flow_vts)"
}

# The database carries the libraries that it was written with, so the RVT cells are added after it is read
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
set block [ord::get_db_block]
set db [ord::get_db]

# RELEASED LAYOUT
extract_for_timing [file join $flow_build $stage start.spef]
report_stage released
write_endpoint_slacks [file join $reports released_endpoint_slacks.tsv]

# The report gives the worst pin of each limit, so an empty one means that the check did not run
proc electrical_violations {file} {
  report_check_types -max_slew -max_capacitance -max_fanout > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach section {{max slew} {max capacitance}} {
    if {[string first $section $text] < 0} {
      error "recovery: no $section section in $file"
    }
  }
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}
set released_violations [electrical_violations [file join $reports released_electrical.rpt]]

# MARGINS
# Setup slack that every swap leaves at every endpoint in the flow's timing, and more on the tag loop. No cell is
# swapped whose input net carries a path within hold_guard of its hold check, because the lighter pin of a
# higher Vt speeds up that net's other paths. The margins are derived in doc/plan.rst.
set setup_keep 12.0
set tag_loop_keep 45.0
set hold_guard 12.0
set hold_step 0.005
# The flow times port paths from the reference register's early clock where sign-off takes the late one, and
# reads them up to 6 ps better. Port paths keep this much more setup, and hold paths from the inputs this much
# more guard.
set port_extra 8.0
set port_keep [expr {$setup_keep + $port_extra}]

proc number_or {value fallback} {
  if {[string is double -strict $value]} {
    return $value
  }
  return $fallback
}

proc cell_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set worst [expr {min($worst, [number_or [get_property $pin slack_max] 1e9])}]
  }
  return $worst
}

proc standard_leakage {} {
  set total 0.0
  set scene [sta::find_scene ss_func]
  foreach inst [sta::network_leaf_instances] {
    if {[string match fakeram* [get_property $inst ref_name]]} {
      continue
    }
    set total [expr {$total + [lindex [sta::instance_power $inst $scene] 2]}]
  }
  return [expr {$total * 1e6}]
}

proc is_register {inst} {
  regexp {^(SDF|DFF|DHL|DLL|ICG|fakeram)} [get_property $inst ref_name]
}

proc net_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "NULL" || $net eq ""} {
    set net [get_nets -quiet [get_full_name $pin]]
  }
  if {$net eq "NULL"} {
    return ""
  }
  return $net
}

# CLOCK AND HOLD NETS
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets [$net getName] 1
  }
}
set hold_nets {}
foreach pin [concat [get_pins -hierarchical * -filter "direction == output"] [all_inputs -no_clocks]] {
  if {[number_or [get_property $pin slack_min] 1e9] < $hold_guard} {
    foreach net [net_of $pin] {
      dict set hold_nets [get_full_name $net] 1
    }
  }
}

# PORT PATHS
# The cells from each input to its first registers, and from each output back to its last registers, these
# registers included
set input_ports [all_inputs -no_clocks]
set output_ports [all_outputs]
proc port_cone {start direction} {
  set cone {}
  set queue $start
  set toward [expr {$direction eq "forward" ? "input" : "output"}]
  set onward [expr {$direction eq "forward" ? "output" : "input"}]
  while {[llength $queue]} {
    set pin [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach net [net_of $pin] {
      foreach next [get_pins -quiet -of_objects $net -filter "direction == $toward"] {
        set inst [get_property $next instance]
        set name [get_full_name $inst]
        if {[dict exists $cone $name]} {
          continue
        }
        dict set cone $name 1
        if {![is_register $inst]} {
          lappend queue {*}[get_pins -of_objects $inst -filter "direction == $onward"]
        }
      }
    }
  }
  return $cone
}
set input_cone [port_cone $input_ports forward]
set output_cone [port_cone $output_ports backward]
proc input_slack {} {
  worst_slack_of max {ss_func ss_shift} -from $::input_ports
}
proc output_slack {} {
  worst_slack_of max {ss_func ss_shift} -to $::output_ports
}
proc port_cell {name} {
  expr {[dict exists $::input_cone $name] || [dict exists $::output_cone $name]}
}
puts "recovery: [dict size $input_cone] cells after the inputs, [dict size $output_cone] before the outputs"

# Hold paths from the inputs within the wider guard keep their nets as well
set port_hold_paths [find_timing_paths -path_delay min -scenes {ff_func ff_shift ss_func ss_shift} -from $input_ports \
  -slack_max [expr {$hold_guard + $port_extra}] -group_path_count 100000 -endpoint_path_count 10 -unique_paths_to_endpoint]
foreach path $port_hold_paths {
  foreach point [get_property $path points] {
    foreach net [net_of [get_property $point pin]] {
      dict set hold_nets [get_full_name $net] 1
    }
  }
}
puts "recovery: [llength $port_hold_paths] hold paths from the inputs under [expr {$hold_guard + $port_extra}] ps"

# TAG LOOP
# The loop's cells are those between its start and end registers, traced through the netlist
set tag_from [registers_with_prefix $tag_loop_from clock]
set tag_to [registers_with_prefix $tag_loop_to data]
proc tag_slack {} {
  worst_slack_of max ss_func -from $::tag_from -to $::tag_to
}
set ahead {}
set queue {}
foreach pin $tag_to {
  lappend queue $pin
}
while {[llength $queue]} {
  set pin [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  foreach net [net_of $pin] {
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [get_property $driver instance]
      set name [get_full_name $inst]
      if {[dict exists $ahead $name] || [is_register $inst]} {
        continue
      }
      dict set ahead $name 1
      lappend queue {*}[get_pins -of_objects $inst -filter "direction == input"]
    }
  }
}
set tag_cells {}
set queue {}
foreach pin $tag_from {
  lappend queue {*}[get_pins -of_objects [get_property $pin instance] -filter "direction == output"]
}
set seen {}
while {[llength $queue]} {
  set pin [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  foreach net [net_of $pin] {
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set inst [get_property $load instance]
      set name [get_full_name $inst]
      if {[dict exists $seen $name] || [is_register $inst]} {
        continue
      }
      dict set seen $name 1
      if {[dict exists $ahead $name]} {
        dict set tag_cells $name 1
      }
      lappend queue {*}[get_pins -of_objects $inst -filter "direction == output"]
    }
  }
}
set tag_registers {}
foreach pin [concat $tag_from $tag_to] {
  dict set tag_registers [get_full_name [get_property $pin instance]] 1
}

# CANDIDATES
# Combinational cells and registers of LVT and SLVT. Clock gates and clock-tree cells keep their masters.
set candidates {}
set skipped [dict create clock 0 hold 0 other 0]
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> base flavour] || [string match ICG* $master] ||
      [lsearch -exact $fill_cells $master] >= 0 || [string match TAPCELL* $master]} {
    dict incr skipped other
    continue
  }
  set register [is_register $inst]
  set kind candidate
  foreach pin [get_pins -of_objects $inst] {
    set net [net_of $pin]
    if {$net eq ""} {
      continue
    }
    set net_name [get_full_name $net]
    if {[dict exists $clock_nets $net_name] && !($register && [get_property $pin is_register_clock])} {
      set kind clock
      break
    }
    if {[get_property $pin direction] eq "input" && [dict exists $hold_nets $net_name]} {
      set kind hold
    }
  }
  if {$kind ne "candidate"} {
    dict incr skipped $kind
    continue
  }
  lappend candidates [list $name $base $flavour $register]
}
puts "recovery: [llength $candidates] candidates, skipped $skipped, [dict size $tag_cells] cells on the tag loop"
flush stdout
set released_leakage [standard_leakage]
puts [format "recovery: standard-cell leakage at SS %.2f uW before" $released_leakage]
set released_hold [worst_slack_of min {ff_func ff_shift ss_func ss_shift}]
set released_ports [expr {min([input_slack], [output_slack])}]
set port_floor [expr {min($port_keep, $released_ports)}]
puts [format "recovery: port paths %.2f ps before" $released_ports]

# SWAPS
# SLVT to LVT first, since it saves far more leakage per ps of slack than LVT to RVT does. Within a
# pass the cells with the most slack go first. A swap stands when every endpoint keeps its setup margin, the
# tag loop its own, and hold is not lost where it is narrow.
set swapped {}
set original {}
set slacks {}

proc set_master {name master} {
  set dbinst [$::block findInst $name]
  set touch [$dbinst isDoNotTouch]
  $dbinst setDoNotTouch 0
  replace_cell [sta::find_instance $name] $master
  $dbinst setDoNotTouch $touch
}

# A register's clock pin is lighter in a higher Vt, so its leaf clocks every register on it a little earlier.
# The hold of the paths that they launch, and of the register's own inputs, must not drop where it is narrow.
proc leaf_pins {inst} {
  set pins [get_pins -of_objects $inst -filter "direction == input && !is_register_clock"]
  foreach clock_pin [get_pins -of_objects $inst -filter "is_register_clock"] {
    foreach net [net_of $clock_pin] {
      foreach sink [get_pins -quiet -of_objects $net -filter "is_register_clock"] {
        lappend pins {*}[get_pins -of_objects [get_property $sink instance] -filter "direction == output"]
      }
    }
  }
  return $pins
}

proc on_leaf_with {inst members} {
  foreach clock_pin [get_pins -of_objects $inst -filter "is_register_clock"] {
    foreach net [net_of $clock_pin] {
      foreach sink [get_pins -quiet -of_objects $net -filter "is_register_clock"] {
        if {[dict exists $members [get_full_name [get_property $sink instance]]]} {
          return 1
        }
      }
    }
  }
  return 0
}

set rejected [dict create slack 0 setup 0 port 0 tag 0 hold 0]
proc try_swap {name from to register} {
  set inst [sta::find_instance $name]
  set before [cell_slack $inst]
  if {$register} {
    set watched [leaf_pins $inst]
    set held [lmap pin $watched {number_or [get_property $pin slack_min] 1e9}]
  }
  set_master $name $to
  set reason ""
  if {[cell_slack $inst] < $::setup_keep} {
    set reason slack
  } elseif {[worst_slack_of max {ss_func ss_shift}] < $::setup_keep} {
    set reason setup
  } elseif {([dict exists $::input_cone $name] || ($register && [on_leaf_with $inst $::input_cone])) &&
            [input_slack] < $::port_floor} {
    set reason port
  } elseif {([dict exists $::output_cone $name] || ($register && [on_leaf_with $inst $::output_cone])) &&
            [output_slack] < $::port_floor} {
    set reason port
  } elseif {([dict exists $::tag_cells $name] || ($register && [on_leaf_with $inst $::tag_registers])) &&
            [tag_slack] < $::tag_loop_keep} {
    set reason tag
  } elseif {$register} {
    set guard [expr {[port_cell $name] ? $::hold_guard + $::port_extra : $::hold_guard}]
    foreach pin $watched slack $held {
      set now [number_or [get_property $pin slack_min] 1e9]
      if {$now < $slack - $::hold_step && $now < $guard} {
        set reason hold
        break
      }
    }
  }
  if {$reason ne ""} {
    set_master $name $from
    dict incr ::rejected $reason
    return 0
  }
  dict set ::swapped $name $to
  if {![dict exists $::original $name]} {
    dict set ::original $name $from
    dict set ::slacks $name $before
  }
  return 1
}

proc by_slack {cells} {
  set keyed {}
  foreach cell $cells {
    lappend keyed [list [cell_slack [sta::find_instance [lindex $cell 0]]] {*}$cell]
  }
  return [lsort -real -decreasing -index 0 [lsort -index 1 $keyed]]
}

proc swap_pass {label cells from to} {
  set accepted 0
  set tried 0
  set start [clock seconds]
  foreach cell [by_slack $cells] {
    lassign $cell slack name base flavour register
    incr tried
    incr accepted [try_swap $name ${base}$from ${base}$to $register]
    if {$tried % 5000 == 0} {
      puts "recovery: $label, $accepted of $tried after [expr {[clock seconds] - $start}] s"
      flush stdout
    }
  }
  puts "recovery: $label, $accepted of $tried cells in [expr {[clock seconds] - $start}] s, rejected $::rejected"
  puts [format "recovery: standard-cell leakage at SS %.2f uW" [standard_leakage]]
  flush stdout
}

swap_pass "SLVT to LVT" [lsearch -all -inline -index 2 $candidates SL] SL L
set lvt {}
foreach cell $candidates {
  lassign $cell name base flavour register
  if {$flavour eq "L" || [dict exists $swapped $name]} {
    lappend lvt [list $name $base L $register]
  }
}
swap_pass "LVT to RVT" $lvt L R

# MARGINS KEPT
set setup [worst_slack_of max {ss_func ss_shift}]
set ports [expr {min([input_slack], [output_slack])}]
set tag [tag_slack]
set hold [worst_slack_of min {ff_func ff_shift ss_func ss_shift}]
puts [format "recovery: setup %.2f ps, ports %.2f ps, tag loop %.2f ps, hold %.2f ps (%.2f ps before)" \
  $setup $ports $tag $hold $released_hold]
if {$setup < $setup_keep || $ports < $port_floor || $tag < $tag_loop_keep ||
    $hold < $released_hold - $hold_step} {
  error "recovery: a margin was not kept"
}

set swaps [open [file join $reports swaps.tsv] w]
puts $swaps "instance\tfrom\tto\tslack_before_ps\tslack_after_ps"
foreach name [lsort [dict keys $swapped]] {
  puts $swaps [format "%s\t%s\t%s\t%.2f\t%.2f" $name [dict get $original $name] [dict get $swapped $name] \
    [dict get $slacks $name] [cell_slack [sta::find_instance $name]]]
}
close $swaps
puts "recovery: [dict size $swapped] cells swapped"

# ELECTRICAL LIMITS
# The released layout's own count is the bar, so that a swap adds none
set violations [electrical_violations [file join $reports electrical.rpt]]
puts "recovery: $violations slew, capacitance and fanout violations, $released_violations before"
if {$violations > $released_violations} {
  error "recovery: the swaps add slew, capacitance or fanout violations"
}

# FINAL DATABASE
set folder [file join $flow_build layout]
file mkdir $folder
write_db [file join $folder final.odb]
write_def [file join $folder final.def]
write_verilog [file join $folder final.v]
write_verilog -include_pwr_gnd [file join $folder final_pg.v]
extract_for_timing [file join $folder final.spef]
report_stage recovered
write_endpoint_slacks [file join $reports endpoint_slacks.tsv]
file mkdir [file join $folder reports]
file copy -force [file join $reports summary.txt] [file join $reports endpoint_slacks.tsv] [file join $folder reports]
