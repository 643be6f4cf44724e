proc fail {message} {
  puts "error: $message"
  exit 1
}

proc setting {name {default ""}} {
  set variable CLOCK_SPREAD_$name
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    return $::env($variable)
  }
  if {$default ne ""} {
    return $default
  }
  fail "$variable is not set"
}

proc readable {path what} {
  if {![file readable $path]} {
    fail "$what $path is missing or unreadable"
  }
  return $path
}

proc name {object} {
  return [get_full_name $object]
}

# Some builds of the timer return no net for a top-level port pin, whose net then
# carries the port's name
proc nets_of {pin} {
  if {[catch {get_nets -quiet -of_objects $pin} nets] || $nets eq "NULL" || ![llength $nets]} {
    set nets [get_nets -quiet [name $pin]]
  }
  return $nets
}

# Smallest, mean and largest of a list, and their spread
proc summary {values} {
  if {![llength $values]} {
    return {0 0 0 0 0}
  }
  set minimum [tcl::mathfunc::min {*}$values]
  set maximum [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [llength $values] $minimum $mean $maximum [expr {$maximum - $minimum}]]
}

proc summary_line {label values} {
  lassign [summary $values] count minimum mean maximum spread
  return [format "  %-34s %6d pins  min %7.2f  mean %7.2f  max %7.2f  spread %7.2f ps" $label $count $minimum $mean $maximum $spread]
}

# Walks a clock from its sources through every cell that passes it on. Fills the global
# dicts tree (cell -> kind), output_kind (pin -> kind), level (pin -> {buffers gates}),
# parent (load -> driver, output -> input of the same cell) and sinks (pin -> register or
# bank), and returns the loads that are neither.
proc walk_clock {clock_name bank_pattern} {
  set clock [get_clocks $clock_name]
  set queue {}
  foreach source [get_property $clock sources] {
    dict set ::level $source {0 0}
    dict set ::parent $source ""
    lappend queue $source
  }
  if {![llength $queue]} {
    fail "clock $clock_name has no source"
  }
  set others {}
  set seen_nets [dict create]
  for {set next 0} {$next < [llength $queue]} {incr next} {
    set driver [lindex $queue $next]
    lassign [dict get $::level $driver] buffers gates
    foreach net [nets_of $driver] {
      if {[dict exists $seen_nets $net]} {
        continue
      }
      dict set seen_nets $net 1
      dict set ::clock_drivers [name $driver] 1
      foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        if {[dict exists $::level $load]} {
          continue
        }
        dict set ::level $load [list $buffers $gates]
        dict set ::parent $load $driver
        set cell [get_cells -of_objects $load]
        set master [get_property $cell ref_name]
        set passes 0
        foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
          set carried [lmap carried_clock [get_property $output clocks] {name $carried_clock}]
          if {[lsearch -exact $carried $clock_name] < 0 || [dict exists $::level $output]} {
            continue
          }
          set passes 1
          if {[string match ICG* $master]} {
            set kind gate
            dict set ::level $output [list $buffers [expr {$gates + 1}]]
          } else {
            set kind [expr {[regexp {^(BUF|INV|CKINV|HB)} $master] ? "buffer" : "other"}]
            dict set ::level $output [list [expr {$buffers + 1}] $gates]
          }
          dict set ::tree [name $cell] $kind
          dict set ::output_kind $output $kind
          dict set ::parent $output $load
          lappend queue $output
        }
        if {$passes} {
          continue
        }
        if {[string match $bank_pattern $master]} {
          dict set ::sinks $load bank
        } elseif {[get_property $load is_register_clock]} {
          dict set ::sinks $load register
        } else {
          lappend others [name $load]
        }
      }
    }
  }
  return $others
}

# Driver of the net above the cell that drives a pin, or "" at the clock port
proc driver_above {driver} {
  set input [dict get $::parent $driver]
  if {$input eq ""} {
    return ""
  }
  return [dict get $::parent $input]
}

# Registers whose outputs reach a cell's data inputs through combinational cells alone
proc input_registers {cell} {
  set queue [get_pins -quiet -of_objects $cell -filter "direction==input && !is_clock"]
  set seen [dict create]
  set registers {}
  for {set next 0} {$next < [llength $queue]} {incr next} {
    foreach net [nets_of [lindex $queue $next]] {
      foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        set driver_cell [get_cells -of_objects $driver]
        set driver_name [name $driver_cell]
        if {[dict exists $seen $driver_name]} {
          continue
        }
        dict set seen $driver_name 1
        if {[llength [get_pins -quiet -of_objects $driver_cell -filter "is_register_clock"]]} {
          lappend registers $driver_name
        } else {
          lappend queue {*}[get_pins -quiet -of_objects $driver_cell -filter "direction==input"]
        }
      }
    }
  }
  return $registers
}

if {[catch {

  # INPUTS
  set design [setting DESIGN]
  set corner [setting CORNER SS]
  set mode [setting MODE func]
  set clock_name [setting CLOCK clk]
  set platform [setting PLATFORM $::env(FLOW_HOME)/platforms/asap7]
  set sink_table [setting SINKS]
  set power_table [readable [setting POWER] "power instance table"]
  set bank_pattern [setting BANK_CELL fakeram7_256x32]

  # LIBRARIES
  set libraries {}
  if {[info exists ::env(CLOCK_SPREAD_LIBS)]} {
    set libraries $::env(CLOCK_SPREAD_LIBS)
  } else {
    foreach vt {LVT SLVT RVT} {
      foreach group {INVBUF SIMPLE AO OA SEQ} {
        set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
        if {![llength $found]} {
          fail "no $group $vt library for corner $corner in $platform"
        }
        # The kit holds two SIMPLE RVT views at FF, and the oldest matches the other groups
        lappend libraries [lindex $found 0]
      }
    }
  }
  # The bank has a typical view only, which stands at every corner
  lappend libraries {*}[setting MACRO_LIBS $platform/lib/NLDM/fakeram7_256x32.lib]
  foreach library $libraries {
    read_liberty [readable $library "library"]
  }

  # LAYOUT
  if {[string match *.odb $design]} {
    read_db [readable $design "design"]
  } else {
    set lefs [setting LEFS [list \
      $platform/lef/asap7_tech_1x_201209.lef \
      $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
      $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
      $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
      $platform/lef/fakeram7_256x32.lef]]
    foreach lef $lefs {
      read_lef [readable $lef "LEF"]
    }
    read_def [readable $design "design"]
  }
  read_spef [readable [setting SPEF] "parasitics"]

  # CONSTRAINTS
  foreach sdc [setting SDC constraints/txd_func.sdc] {
    read_sdc [readable $sdc "constraints"]
  }
  set_propagated_clock [all_clocks]
  if {![llength [get_clocks -quiet $clock_name]]} {
    fail "no clock $clock_name in the constraints"
  }

  # Times print in picoseconds whatever the libraries' unit
  set scale [expr {[sta::unit_scale time] / 1e-12}]

  # CLOCK TREES
  # Every real clock is walked, so that the power share counts the whole tree, but only
  # the clock under study is timed
  set tree [dict create]
  set level [dict create]
  set parent [dict create]
  set output_kind [dict create]
  set sinks [dict create]
  set clock_drivers [dict create]
  set other_loads {}
  foreach clock [all_clocks] {
    if {![llength [get_property $clock sources]]} {
      continue
    }
    if {[name $clock] eq $clock_name} {
      set sinks [dict create]
      set study_tree_start [dict size $tree]
      set other_loads [walk_clock $clock_name $bank_pattern]
      set study_sinks $sinks
      set study_cells [lrange [dict keys $tree] $study_tree_start end]
      set sinks [dict create]
    } else {
      walk_clock [name $clock] $bank_pattern
    }
  }
  set sinks $study_sinks
  if {![dict size $sinks]} {
    fail "clock $clock_name reaches no register or bank"
  }

  # Parasitics on the tree
  set annotation [file rootname $sink_table]_annotation.txt
  report_parasitic_annotation -report_unannotated > $annotation
  set channel [open $annotation]
  set unannotated 0
  foreach line [split [read $channel] \n] {
    if {[string match " *" $line] && [dict exists $clock_drivers [string trim $line]]} {
      incr unannotated
    }
  }
  close $channel
  if {$unannotated} {
    fail "$unannotated clock-tree nets have no parasitics (see $annotation)"
  }

  # SINK ARRIVALS
  set counts [dict create buffer 0 gate 0 other 0]
  foreach cell $study_cells {
    dict incr counts [dict get $tree $cell]
  }
  set rows {}
  foreach {pin kind} $sinks {
    set arrival [expr {[get_property $pin arrival_max_rise] * $scale}]
    lassign [dict get $level $pin] buffers gates
    lappend rows [list [name $pin] $kind [expr {$buffers + $gates}] $buffers $gates $arrival $pin]
  }
  set rows [lsort -real -index 5 $rows]

  set channel [open $sink_table w]
  puts $channel "pin\tkind\tdepth\tbuffers\tgates\tarrival_ps\tleaf_driver"
  foreach row $rows {
    lassign $row pin_name kind depth buffers gates arrival pin
    puts $channel [format "%s\t%s\t%d\t%d\t%d\t%.2f\t%s" $pin_name $kind $depth $buffers $gates $arrival [name [dict get $parent $pin]]]
  }
  close $channel

  puts "clock $clock_name, mode $mode, corner $corner, late arrival at the clock pins ([llength $rows] sinks, table in $sink_table)"
  puts "tree cells: [dict get $counts buffer] buffers and inverters, [dict get $counts gate] clock gates,\
    [dict get $counts other] other cells"
  puts "loads of the tree that are neither registers nor banks: [llength $other_loads] [lrange $other_loads 0 4]"
  puts "earliest sinks:"
  foreach row [lrange $rows 0 19] {
    lassign $row pin_name kind depth buffers gates arrival
    puts [format "  %7.2f ps  %-8s depth %2d (%d gates)  %s" $arrival $kind $depth $gates $pin_name]
  }
  puts "latest sinks:"
  foreach row [lrange $rows end-9 end] {
    lassign $row pin_name kind depth buffers gates arrival
    puts [format "  %7.2f ps  %-8s depth %2d (%d gates)  %s" $arrival $kind $depth $gates $pin_name]
  }

  # SPREAD BY SINK KIND
  set all_arrivals {}
  set register_arrivals {}
  set bank_arrivals {}
  set gated_arrivals {}
  set by_depth [dict create]
  foreach row $rows {
    lassign $row pin_name kind depth buffers gates arrival
    lappend all_arrivals $arrival
    if {$kind eq "bank"} {
      lappend bank_arrivals $arrival
      continue
    }
    lappend register_arrivals $arrival
    dict lappend by_depth $depth $arrival
    if {$gates} {
      lappend gated_arrivals $arrival
      dict lappend gated_by_depth $depth $arrival
    } else {
      dict lappend ungated_by_depth $depth $arrival
    }
  }
  if {![llength $register_arrivals]} {
    fail "clock $clock_name reaches no register"
  }
  puts "spread:"
  puts [summary_line "all sinks" $all_arrivals]
  puts [summary_line "banks" $bank_arrivals]
  puts [summary_line "registers" $register_arrivals]
  puts [summary_line "registers behind a clock gate" $gated_arrivals]

  # Registers under each tree driver, and the nearest clock gate above each register
  set under [dict create]
  set gate_arrivals [dict create]
  set below_gate {}
  foreach row $rows {
    lassign $row pin_name kind depth buffers gates arrival pin
    if {$kind ne "register"} {
      continue
    }
    set gate ""
    for {set driver [dict get $parent $pin]} {$driver ne ""} {set driver [driver_above $driver]} {
      dict lappend under $driver $arrival
      if {$gate eq "" && [dict exists $output_kind $driver] && [dict get $output_kind $driver] eq "gate"} {
        set gate $driver
      }
    }
    if {$gate ne ""} {
      if {![dict exists $gate_arrivals $gate]} {
        dict set gate_arrivals $gate [expr {[get_property $gate arrival_max_rise] * $scale}]
      }
      lappend below_gate [expr {$arrival - [dict get $gate_arrivals $gate]}]
    }
  }
  puts [summary_line "clock gate outputs (per gate)" [dict values $gate_arrivals]]
  puts [summary_line "gate output to register (delay)" $below_gate]

  # BANKS AGAINST THEIR INPUT REGISTERS
  set register_arrival [dict create]
  foreach row $rows {
    if {[lindex $row 1] eq "register"} {
      dict set register_arrival [name [get_cells -of_objects [lindex $row 6]]] [lindex $row 5]
    }
  }
  puts "banks against the registers that drive their inputs:"
  set leads {}
  foreach row $rows {
    lassign $row pin_name kind depth buffers gates arrival pin
    if {$kind ne "bank"} {
      continue
    }
    set own {}
    foreach register [input_registers [get_cells -of_objects $pin]] {
      if {[dict exists $register_arrival $register]} {
        lappend own [dict get $register_arrival $register]
      }
    }
    set branch [driver_above [dict get $parent $pin]]
    set branch_registers [expr {[dict exists $under $branch] ? [llength [dict get $under $branch]] : 0}]
    if {![llength $own]} {
      fail "no register of $clock_name drives bank $pin_name"
    }
    lassign [summary $own] count minimum mean
    lappend leads [expr {$minimum - $arrival}]
    puts [format "  %-46s %7.2f ps  depth %d  %3d input registers min %7.2f mean %7.2f  ahead by %6.2f ps  branch %s (%d registers under it)" \
      $pin_name $arrival $depth $count $minimum $mean [expr {$minimum - $arrival}] [name $branch] $branch_registers]
  }

  # SPREAD BY DEPTH
  puts "registers by depth (buffers, inverters and clock gates from the clock port):"
  set widest 0.0
  set widest_depth -
  foreach depth [lsort -integer [dict keys $by_depth]] {
    lassign [summary [dict get $by_depth $depth]] count minimum mean maximum spread
    set gated [expr {[info exists gated_by_depth] && [dict exists $gated_by_depth $depth] ? [llength [dict get $gated_by_depth $depth]] : 0}]
    puts [format "  depth %2d  %6d registers (%5d gated)  min %7.2f  mean %7.2f  max %7.2f  spread %7.2f ps" \
      $depth $count $gated $minimum $mean $maximum $spread]
    if {$spread > $widest} {
      set widest $spread
      set widest_depth $depth
    }
  }
  set deepest [lindex [lsort -integer [dict keys $by_depth]] end]
  lassign [summary [dict get $by_depth $deepest]] deepest_count deepest_min deepest_mean deepest_max deepest_spread
  if {[info exists gated_by_depth] && [dict exists $gated_by_depth $deepest] && [info exists ungated_by_depth] && [dict exists $ungated_by_depth $deepest]} {
    puts [summary_line "deepest level, behind a gate" [dict get $gated_by_depth $deepest]]
    puts [summary_line "deepest level, no gate" [dict get $ungated_by_depth $deepest]]
  }

  # SPLIT BY CAUSE
  # The banks' part is what they add below the earliest register, depth is what the
  # registers spread beyond the widest group of one depth, and the rest is that group
  lassign [summary $all_arrivals] all_count all_min all_mean all_max all_spread
  lassign [summary $register_arrivals] register_count register_min register_mean register_max register_spread
  set bank_part [expr {$all_spread - $register_spread}]
  set depth_part [expr {$register_spread - $widest}]
  puts "split of the $clock_name spread at $corner:"
  puts [format "  all sinks                 %7.2f ps" $all_spread]
  puts [format "  (a) banks clocked ahead   %7.2f ps" $bank_part]
  puts [format "  (b) tree depth            %7.2f ps" $depth_part]
  puts [format "  (c) rest at equal depth   %7.2f ps  (depth %s)" $widest $widest_depth]
  puts [format "  registers of the deepest level (depth %d) alone spread %.2f ps" $deepest $deepest_spread]
  if {[llength $leads]} {
    lassign [summary $leads] count minimum mean maximum
    puts [format "  banks ahead of their earliest input register by %.2f to %.2f ps" $minimum $maximum]
  }
  set shallowest [lindex [lsort -integer [dict keys $by_depth]] 0]
  lassign [summary [dict get $by_depth $shallowest]] count minimum shallowest_mean
  puts [format "  mean arrival of depth %d less depth %d: %.2f ps" $deepest $shallowest [expr {$deepest_mean - $shallowest_mean}]]

  # CLOCK-TREE POWER
  set channel [open $power_table]
  set header [split [gets $channel] \t]
  set instance_column [lsearch -exact $header instance]
  set cell_column [lsearch -exact $header cell]
  set total_column [lsearch -exact $header total_w]
  if {$instance_column < 0 || $cell_column < 0 || $total_column < 0} {
    close $channel
    fail "$power_table lacks the instance, cell or total_w column"
  }
  set total 0.0
  set bank_power 0.0
  set study_power 0.0
  set study_set [dict create]
  foreach cell $study_cells {
    dict set study_set $cell 1
  }
  set tree_power [dict create buffer 0.0 gate 0.0 other 0.0]
  set found 0
  set line_number 1
  while {[gets $channel line] >= 0} {
    incr line_number
    set fields [split $line \t]
    if {[llength $fields] != [llength $header]} {
      close $channel
      fail "$power_table:$line_number: [llength $fields] fields where the header has [llength $header]"
    }
    set power [lindex $fields $total_column]
    if {![string is double -strict $power]} {
      close $channel
      fail "$power_table:$line_number: total_w '$power' is not a number"
    }
    set total [expr {$total + $power}]
    set instance [lindex $fields $instance_column]
    if {[string match $bank_pattern [lindex $fields $cell_column]]} {
      set bank_power [expr {$bank_power + $power}]
    }
    if {[dict exists $study_set $instance]} {
      set study_power [expr {$study_power + $power}]
    }
    if {[dict exists $tree $instance]} {
      set kind [dict get $tree $instance]
      dict set tree_power $kind [expr {[dict get $tree_power $kind] + $power}]
      incr found
    }
  }
  close $channel
  if {$found != [dict size $tree] || $total <= 0} {
    fail "$power_table holds $found of [dict size $tree] clock-tree cells, total $total W"
  }
  set tree_total [tcl::mathop::+ {*}[dict values $tree_power]]
  puts "clock-tree power of every clock in [file tail [file dirname [file dirname $power_table]]] ([dict size $tree] cells):"
  foreach {kind label} {buffer "buffers and inverters" gate "clock gates" other "other cells"} {
    puts [format "  %-22s %8.3f mW  %5.2f %%" $label [expr {[dict get $tree_power $kind] * 1e3}] \
      [expr {100.0 * [dict get $tree_power $kind] / $total}]]
  }
  puts [format "  %-22s %8.3f mW  %5.2f %% of %.3f mW, the sum of the table" "tree" [expr {$tree_total * 1e3}] [expr {100.0 * $tree_total / $total}] [expr {$total * 1e3}]]
  set standard [expr {$total - $bank_power}]
  puts [format "  %-22s %8.3f mW  %5.2f %% of %.3f mW in standard cells (banks %.3f mW left out)" "tree" [expr {$tree_total * 1e3}] \
    [expr {100.0 * $tree_total / $standard}] [expr {$standard * 1e3}] [expr {$bank_power * 1e3}]]
  puts [format "  %-22s %8.3f mW  %5.2f %% of the table, %5.2f %% of standard cells" "$clock_name tree alone" [expr {$study_power * 1e3}] \
    [expr {100.0 * $study_power / $total}] [expr {100.0 * $study_power / $standard}]]

  # Tree cells whose names do not tell their role
  set unnamed {}
  dict for {cell kind} $tree {
    if {$kind ne "gate" && ![regexp {^(clkbuf|clkload|bank_clock_buffer)} $cell]} {
      lappend unnamed $cell
    }
  }
  puts "tree buffers not named clkbuf*, clkload* or bank_clock_buffer*: [llength $unnamed] [lrange $unnamed 0 9]"

} message]} {
  fail $message
}
puts "clock_spread: DONE"
