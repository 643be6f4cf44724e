set stage invalidate
set stage_input start
set stage_clock_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_root flow lib reports.tcl]
set reports [file join $flow_build $stage reports]
file mkdir $reports
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# RELEASED LAYOUT
# Every cell of the released layout keeps its place. The fill is taken out and put back afterwards where the
# added cells leave it room, under its old names.
extract_for_timing [file join $flow_build $stage start.spef]
report_stage released

set fill {}
set released_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} {
    lappend fill [list $name [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    continue
  }
  lappend released_insts $name
  set released($name) 1
}
remove_fillers
puts "eco: [llength $released_insts] released cells, [llength $fill] fill cells taken out"

# PATCH
# The edits come from flow/txd/eco_patch.py. New registers become scan flops and join a chain of their own
# clock ahead of a register of their unit, and take that register's clock leaf.
set added {}
set changed {}
set routed_neighbours {}

proc eco_net {name} {
  if {[odb::dbNet_create $::block $name] eq "NULL"} {
    error "eco: net $name exists already"
  }
}

proc eco_target {kind name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no $kind net $name"
  }
  return $net
}

proc eco_cell {name master_name source} {
  if {[regexp {^DFFHQN} $master_name]} {
    set master_name $::scan_flop_master
  }
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "eco: instance $name exists already"
  }
  lappend ::added $name
}

proc eco_pin {name pin kind target} {
  set inst [$::block findInst $name]
  if {$kind eq "const"} {
    error "eco: $name/$pin takes a constant, which the patch does not handle"
  }
  set net [eco_target $kind $target]
  [$inst findITerm $pin] connect $net
  if {$kind eq "routed"} {
    dict lappend ::routed_neighbours $name $net
  }
}

proc eco_reconnect {name pin kind target} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no register $name to reconnect"
  }
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect [eco_target $kind $target]
  lappend ::changed $name
}

set scan_flop_master SDFHx1_ASAP7_75t_L
source $::env(ECO_PATCH)
puts "eco: [llength $added] cells added, [llength $changed] register inputs reconnected"

# PLACEMENT OF THE ADDED CELLS
# Each added cell starts at the mean of the released cells that it connects to, through the routed nets or
# the reconnected registers, and cells that only meet added cells move to their neighbours' mean.
proc net_anchor {net} {
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[lsearch -exact $::added [$inst getName]] < 0 && [$iterm isOutputSignal]} {
      lappend points [$inst getLocation]
    }
  }
  if {![llength $points]} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[lsearch -exact $::added [$inst getName]] < 0} {
        lappend points [$inst getLocation]
        break
      }
    }
  }
  return $points
}

set location {}
foreach name $added {
  set points {}
  if {[dict exists $routed_neighbours $name]} {
    foreach net [dict get $routed_neighbours $name] {
      lappend points {*}[net_anchor $net]
    }
  }
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[lsearch -exact $changed [[$other getInst] getName]] >= 0} {
        lappend points [[$other getInst] getLocation]
      }
    }
  }
  if {[llength $points]} {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    dict set location $name [list $x $y]
  }
}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach name $added {
    if {[dict exists $location $name] && [dict exists $routed_neighbours $name]} {
      continue
    }
    set points {}
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name ne $name && [dict exists $location $other_name]} {
          lappend points [dict get $location $other_name]
        }
      }
    }
    if {[llength $points]} {
      set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
      dict set location $name [list [expr {int($x)}] [expr {int($y)}]]
    }
  }
}
foreach name $added {
  if {![dict exists $location $name]} {
    error "eco: $name meets no placed cell"
  }
  set inst [$block findInst $name]
  $inst setLocation {*}[dict get $location $name]
  $inst setPlacementStatus PLACED
}

# CLOCK AND SCAN OF THE ADDED REGISTERS
# The patch names, for each added register, the released registers of its clock and unit. The nearest one
# gives the clock leaf, and the added register is stitched into the chain right ahead of it.
proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

set stitched {}
foreach {name candidates} $eco_register_peers {
  set inst [$block findInst $name]
  set best ""
  foreach candidate $candidates {
    set peer [$block findInst $candidate]
    if {$peer eq "NULL" || [lsearch -exact $stitched [$peer getName]] >= 0} {
      continue
    }
    if {$best eq "" || [distance $inst $peer] < [distance $inst $best]} {
      set best $peer
    }
  }
  if {$best eq ""} {
    error "eco: no released register of its clock near $name"
  }
  [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  set scan_net [[$best findITerm SI] getNet]
  [$best findITerm SI] disconnect
  [$inst findITerm SI] connect $scan_net
  [$best findITerm SI] connect [[$inst findITerm QN] getNet]
  lappend stitched [$best getName]
  puts "eco: $name clocked and stitched ahead of [$best getName]"
}

global_connect

# LEGALIZATION
# Released cells are locked, so that only the added cells move to legal sites
set status {}
foreach name $released_insts {
  set inst [$block findInst $name]
  dict set status $name [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
check_placement

# Legalization can move an added register by rows, so its clock leaf is chosen again from where it stands:
# that of the nearest released register of its clock in any unit
foreach {name candidates} $eco_clock_peers {
  set inst [$block findInst $name]
  set best ""
  foreach candidate $candidates {
    set peer [$block findInst $candidate]
    if {$peer ne "NULL" && ($best eq "" || [distance $inst $peer] < [distance $inst $best])} {
      set best $peer
    }
  }
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect [[$best findITerm CLK] getNet]
  puts "eco: $name takes the clock leaf of [$best getName], [expr {[distance $inst $best] / double($units)}] um away"
}

# REPAIR OF WHAT THE CHANGE BROKE
# Released cells keep their masters. Repair may size the added cells and buffer any net.
set_dont_touch [get_cells *]
foreach name $added {
  unset_dont_touch [get_cells [string map {\\ {}} [[$block findInst $name] getName]]]
}
estimate_parasitics -placement
report_stage placed
global_route -start_incremental
repair_design {*}$repair_design_options
repair_timing -setup {*}$repair_timing_options
repair_timing -hold -hold_margin $hold_margin {*}$repair_timing_options {*}$hold_repair_options
detailed_placement
global_route -end_incremental -congestion_report_file [file join $reports congestion_incremental.rpt]
foreach name $released_insts {
  [$block findInst $name] setPlacementStatus [dict get $status $name]
}

# ROUTING OF THE CHANGED NETS
detailed_route -output_drc [file join $reports drc.rpt] -droute_end_iter 64 -verbose 1
check_antennas -report_file [file join $reports antenna.rpt]

# FILL
# The released fill returns where nothing covers it, and the gaps left are filled anew
set free {}
set occupied {}
foreach inst [$block getInsts] {
  if {[info exists released([$inst getName])]} {
    continue
  }
  set box [$inst getBBox]
  lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set restored 0
foreach item $fill {
  lassign $item name master_name x y orient
  set master [$db findMaster $master_name]
  set x_max [expr {$x + [$master getWidth]}]
  set y_max [expr {$y + [$master getHeight]}]
  set covered 0
  foreach box $occupied {
    lassign $box left bottom right top
    if {$x < $right && $x_max > $left && $y < $top && $y_max > $bottom} {
      set covered 1
      break
    }
  }
  if {$covered} {
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
puts "eco: [llength $fill] fill cells, $restored put back"
filler_placement -prefix ECOFILL_ $fill_cells
global_connect
check_placement

# FINAL DATABASE
set folder [file join $flow_build layout]
file mkdir $folder
write_db [file join $folder final.odb]
write_def [file join $folder final.def]
write_verilog [file join $folder final.v]
write_verilog -include_pwr_gnd [file join $folder final_pg.v]
extract_for_timing [file join $folder final.spef]
report_stage eco
write_endpoint_slacks [file join $reports endpoint_slacks.tsv]
# The layout's checks read the last stage's summary and endpoints beside the final database
file mkdir [file join $folder reports]
file copy -force [file join $reports summary.txt] [file join $reports endpoint_slacks.tsv] [file join $folder reports]
