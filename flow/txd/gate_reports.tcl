source [file join [file dirname [info script]] config.tcl]
source [file join $flow_root flow lib stage.tcl]
set layout $::env(GATE_LAYOUT)
set out $::env(GATE_OUT)
set_thread_count 4
file mkdir $out
set channel [open [file join $out gate.txt] w]

proc figure {key value} {
  puts $::channel "$key $value"
  flush $::channel
}

# LIBRARIES
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
set lib_dir $platform_dir/lib/NLDM
foreach tag {SS FF} {
  set corner_libs($tag) {}
  foreach vt $flow_vts {
    set vt_name [dict get {L LVT SL SLVT R RVT} $vt]
    foreach group {INVBUF SIMPLE AO OA} {
      lappend corner_libs($tag) [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt_name}_${tag}_nldm_2*.lib.gz]] 0]
    }
    lappend corner_libs($tag) $lib_dir/asap7sc7p5t_SEQ_${vt_name}_${tag}_nldm_220123.lib
  }
  foreach library $corner_libs($tag) {
    read_liberty $library
  }
}
read_liberty $macro_lib

# DESIGN AND CONSTRAINTS
read_db [file join $layout final.odb]
set ::clock_tree_built 1
set_mode func
set_mode shift
foreach mode {func shift} {
  foreach {corner tag} {ss SS ff FF} {
    define_scene ${corner}_$mode -mode $mode -liberty [concat $corner_libs($tag) [list $macro_lib]]
  }
}
# Another set of constraints can be judged in place of the committed one
if {[info exists ::env(GATE_SDC_FUNC)]} {
  set sdc_func $::env(GATE_SDC_FUNC)
}
# The markers bound the timer's warnings on each constraint file for the gate to count
foreach {mode sdc} [list func $sdc_func shift $sdc_shift] {
  puts "GATE SDC BEGIN $mode"
  read_sdc -mode $mode $sdc
  puts "GATE SDC END $mode"
}
stage_hook setup
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] [file join $layout final.spef]
}

# SLACK BY MODE AND CORNER
foreach mode {func shift} {
  foreach corner {ss ff} {
    foreach {delay name} {max setup min hold} {
      set slacks [lmap path [find_timing_paths -path_delay $delay -scenes ${corner}_$mode -group_path_count 1] {$path slack}]
      if {[llength $slacks]} {
        figure ${name}_${mode}_$corner [format %.1f [sta::time_sta_ui [tcl::mathfunc::min {*}$slacks]]]
      } else {
        figure ${name}_${mode}_$corner none
      }
    }
  }
}

# UNCONSTRAINED ENDPOINTS AND TIMING SET-UP
foreach mode {func shift} {
  set_mode $mode
  check_setup -verbose > [file join $out check_setup_$mode.rpt]
}
set_mode func

# UNROUTED NETS
set block [ord::get_db_block]
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN ANALOG} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
figure unrouted_nets [llength $unrouted]
foreach name [lrange $unrouted 0 19] {
  figure unrouted_net $name
}

# MACRO PLACEMENT
proc boxes_overlap {a b} {
  expr {[$a xMin] < [$b xMax] && [$a xMax] > [$b xMin] && [$a yMin] < [$b yMax] && [$a yMax] > [$b yMin]}
}

set die [$block getDieArea]
set macros {}
set illegal {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "$name status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend illegal "$name outside the die"
  }
  foreach other $macros {
    if {$other ne $inst && [boxes_overlap $box [$other getBBox]]} {
      lappend illegal "$name overlaps [$other getName]"
    }
  }
}
foreach inst [$block getInsts] {
  if {![string match CORE* [[$inst getMaster] getType]]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    if {[boxes_overlap $box [$macro getBBox]]} {
      lappend illegal "[$inst getName] under [$macro getName]"
    }
  }
}
figure macros [llength $macros]
figure illegal_macros [llength $illegal]
foreach line [lrange $illegal 0 19] {
  figure illegal_macro $line
}

# SUPPLIES
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set supply_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    incr supply_nets
    if {![llength [$net getSWires]]} {
      lappend unconnected "[$net getName] has no grid"
    }
  }
}
figure supply_nets $supply_nets
figure unconnected_supplies [llength $unconnected]
foreach line [lrange $unconnected 0 19] {
  figure unconnected_supply $line
}

figure complete 1
close $channel
