source [file join [file dirname [info script]] config.tcl]
set layout $::env(VIEW_LAYOUT)
set views $::env(VIEW_DIR)
set view $::env(VIEW_KIND)
set_thread_count 4
file mkdir $views

# LIBRARIES
if {$view ne "sdc"} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $macro_lef
}

# One corner a session: with several loaded, every view gets the slow corner's clock-to-output
if {$view in {model arrival}} {
  set corner $::env(VIEW_CORNER)
  set lib_dir $platform_dir/lib/NLDM
  foreach vt $flow_vts {
    set vt_name [dict get {L LVT SL SLVT R RVT} $vt]
    foreach group {INVBUF SIMPLE AO OA} {
      read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt_name}_${corner}_nldm_2*.lib.gz]] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt_name}_${corner}_nldm_220123.lib
  }
  # The bank has a typical view only, used at every corner
  read_liberty $macro_lib
}

# ABSTRACT
# The written abstract closes the bounding box on every layer in use. Its obstructions are replaced by the
# outline up to the top signal layer and by the grid's own shapes above it, so that the notch stays free.
if {$view eq "lef"} {
  read_db [file join $layout final.odb]
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set scale [$block getDbUnitsPerMicron]
  proc microns {value} {
    format %.3f [expr {double($value) / $::scale}]
  }

  set box_lef [file join $views txd_box.lef]
  write_abstract_lef -bloat_occupied_layers $box_lef
  set channel [open $box_lef]
  set text [read $channel]
  close $channel
  file delete $box_lef
  set obs_start [string first "\n  OBS\n" $text]
  set obs_end [string first "\n  END\nEND txd\n" $text $obs_start]
  if {$obs_start < 0 || $obs_end < 0} {
    error "views: the written abstract has no obstruction section"
  }
  set occupied [lmap {line name} [regexp -all -inline -line {^    LAYER (\S+) ;} \
    [string range $text $obs_start $obs_end]] {set name}]

  set outline [join [lmap point [[$block getDieAreaPolygon] getPoints] {
    lmap value $point {microns $value}
  }]]
  set top_signal_level [[$tech findLayer [lindex [split $signal_layers -] end]] getRoutingLevel]

  # Supply pins
  set pin_shapes {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend pin_shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  # Grid shapes that are not pins
  set grid_shapes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set name [[$box getTechLayer] getName]
        set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {![dict exists $pin_shapes $name] || $shape ni [dict get $pin_shapes $name]} {
          dict lappend grid_shapes $name $shape
        }
      }
    }
  }

  # An overlap layer gives placers the outline where the technology defines one. The kit's technology LEF has
  # none, so there the obstructions alone tell the outline and SIZE stays the bounding box.
  set obstructions {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "OVERLAP"} {
      lappend obstructions "    LAYER [$layer getName] ;" "      POLYGON $outline ;"
    }
  }
  foreach name $occupied {
    set layer [$tech findLayer $name]
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] <= $top_signal_level} {
      lappend obstructions "    LAYER $name ;" "      POLYGON $outline ;"
    } elseif {[dict exists $grid_shapes $name]} {
      lappend obstructions "    LAYER $name ;"
      set shapes [lsort -unique [dict get $grid_shapes $name]]
      foreach shape [lsort -integer -index 1 [lsort -integer -index 0 $shapes]] {
        lappend obstructions "      RECT [join [lmap value $shape {microns $value}]] ;"
      }
    }
  }

  set channel [open [file join $views txd.lef] w]
  puts -nonewline $channel [string range $text 0 $obs_start]
  puts $channel "  OBS"
  puts $channel [join $obstructions \n]
  puts -nonewline $channel [string range $text [expr {$obs_end + 1}] end]
  close $channel
}

# TIMING MODEL OF ONE MODE AND CORNER
# The writer's own output goes to written/, and make views derates its clock-to-output and clock-tree arcs
if {$view eq "model"} {
  set mode $::env(VIEW_MODE)
  read_db [file join $layout final.odb]
  # The constraints are a copy without set_driving_cell, which would add the port driver into every arc
  set ::txd_corner $corner
  read_sdc $::env(VIEW_SDC)
  # The arcs carry the latency of the built tree
  set_propagated_clock [all_clocks]
  read_spef [file join $layout final.spef]
  write_timing_model -library_name txd_${mode}_$corner -cell_name txd [file join $views written txd_${mode}_$corner.lib]
}

# CLOCK ARRIVAL FOR THE PORT BUDGETS
# The committed constraints count port delays from the register nearest each tree's mean arrival. For each
# clock, that register's clock pin and its early and late arrival (ps) are written for the constraints of VIEW_MODE.
# The session reads the DEF, as sign-off does, so that it can run in sign-off's timer.
if {$view eq "arrival"} {
  set mode $::env(VIEW_MODE)
  read_def [file join $layout final.def]
  read_spef [file join $layout final.spef]
  set ::clock_tree_built 1
  read_sdc [set sdc_$mode]
  set channel [open [file join $views arrival_${mode}_$corner.txt] w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    if {[lsearch $words -reference_pin] < 0} {
      error "views: $name has no reference register; is the tree in the layout?"
    }
    set pin [lindex $words [lsearch $words -reference_pin]+1]
    with_output_to_variable report [list report_arrival -digits 3 $pin]
    if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
      error "views: no rising arrival of $name at [get_full_name $pin]: $report"
    }
    puts $channel "$name [get_full_name $pin] $early $late"
  }
  close $channel
}

# HAND-OFF CONSTRAINTS
# Copies of the committed constraints that need no installed file: each port delay that counts from a
# reference register takes that register's arrival as a number, per corner, from the arrival files.
if {$view eq "sdc"} {
  set corners $::env(VIEW_CORNERS)
  set channel [open [file join $layout stamp]]
  set stamp [string range [string trim [read $channel]] 0 11]
  close $channel
  set checkout unknown
  catch {
    set checkout [exec git -C $flow_root rev-parse --short HEAD]
    if {[exec git -C $flow_root status --porcelain -- constraints] ne ""} {
      append checkout " with changed constraints"
    }
  }
  foreach mode {func shift} {
    set arrival {}
    foreach corner $corners {
      set channel [open [file join $views arrival_${mode}_$corner.txt]]
      foreach line [split [string trim [read $channel]] \n] {
        lassign $line clock pin early late
        dict set arrival $clock $corner [list $pin $early $late]
      }
      close $channel
    }

    set channel [open [set sdc_$mode]]
    set lines [split [read $channel] \n]
    close $channel
    set clock_of {}
    set out {}
    foreach line $lines {
      if {[regexp {^source\s+\S*signoff/sdc\.tcl\s*$} $line]} {
        lappend out "# Port delays count from the clock's arrival at the register nearest the tree's mean, early and"
        lappend out "# late in ps, read off layout [file normalize $layout] (stamp $stamp,"
        lappend out "# checkout $checkout) in one session a corner. ::txd_corner picks the corner, SS when unset. The"
        lappend out "# numbers hold for the built tree, so the clocks are propagated."
        lappend out "if {!\[info exists ::txd_corner\]} {"
        lappend out "  set ::txd_corner SS"
        lappend out "}"
        lappend out "set_propagated_clock \[all_clocks\]"
        continue
      }
      if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]\s*$} $line -> variable clock]} {
        if {![dict exists $arrival $clock]} {
          error "views: no arrival of $clock for $mode"
        }
        dict set clock_of $variable $clock
        set early {}
        set late {}
        foreach corner $corners {
          lassign [dict get $arrival $clock $corner] pin early_time late_time
          lappend out "# $clock at $corner: $pin"
          lappend early $corner $early_time
          lappend late $corner $late_time
        }
        lappend out "set ${variable}_early \[dict get {$early} \$::txd_corner\]"
        lappend out "set ${variable}_late \[dict get {$late} \$::txd_corner\]"
        continue
      }
      if {[regexp {^(set_(input|output)_delay) \{\*\}\$(\w+) (.*)$} $line -> command direction variable rest]} {
        if {![dict exists $clock_of $variable]} {
          error "views: $variable is not a clock arrival in $mode: $line"
        }
        if {![regexp {^(.*)-(max|min) ([-0-9.]+)( .*)$} $rest -> before side value after]} {
          error "views: a port delay without one -max or -min in $mode: $line"
        }
        # The timer takes the reference register's late arrival for -max and its early one for -min, at inputs and outputs
        set edge [dict get {max late min early} $side]
        set sign [expr {$direction eq "input" ? "+" : "-"}]
        set line "$command -clock [dict get $clock_of $variable] $before-$side \[expr {$value $sign \$${variable}_$edge}\]$after"
      }
      if {[string match *at_mean_arrival* $line] || [regexp {^\s*source\s} $line]} {
        error "views: $mode keeps a line that needs an installed file: $line"
      }
      lappend out $line
    }
    set channel [open [file join $views txd_$mode.sdc] w]
    puts -nonewline $channel [join $out \n]
    close $channel
  }
}
