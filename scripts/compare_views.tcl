source [file join [file dirname [info script]] .. flow txd config.tcl]
set layout $::env(COMPARE_LAYOUT)
set corner $::env(COMPARE_CORNER)
set kind $::env(COMPARE_KIND)
set_thread_count 4
set channel [open $::env(COMPARE_OUT) w]

proc figure {args} {
  puts $::channel [join $args]
  flush $::channel
}

# LIBRARIES OF ONE CORNER
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
set lib_dir $platform_dir/lib/NLDM
foreach vt $flow_vts {
  set vt_name [dict get {L LVT SL SLVT R RVT} $vt]
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt_name}_${corner}_nldm_2*.lib.gz]] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt_name}_${corner}_nldm_220123.lib
}
read_liberty $macro_lib

# PORT TIMING OF THE ROUTED BLOCK
# Read with the constraints of the timing models, so that port slews are ideal as in the models' first
# table entries. Setup and hold are referred to the clock edge at the clock port. The block is timed as its
# models carry it: with its own derates, and without clock uncertainty, which the top sets. The outputs get
# COMPARE_LOAD, and with 0 each output arc is read at its first load point, the port net's own capacitance.
if {$kind eq "ports"} {
  read_db [file join $layout final.odb]
  set ::txd_corner $corner
  read_sdc $::env(COMPARE_SDC)
  set_propagated_clock [all_clocks]
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
  set_load $::env(COMPARE_LOAD) [all_outputs]
  read_spef [file join $layout final.spef]

  # Insertion of the rising edge, earliest early and latest late over the clock's registers
  foreach clock [all_clocks] {
    set name [get_name $clock]
    with_output_to_variable report [list report_clock_latency -clock $clock -digits 3]
    if {![regexp {rise -> rise\s.*?\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\n} $report -> early late]} {
      error "compare: no rising insertion of $name: $report"
    }
    figure $name insertion_min [format %.2f $early] $name
    figure $name insertion_max [format %.2f $late] $name
  }

  # Every port but the clocks'
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      foreach {delay check} {max setup min hold} {
        set path [lindex [find_timing_paths -from $port -path_delay $delay] 0]
        if {$path eq ""} {
          figure $name $check none
          continue
        }
        set start [get_property [lindex [get_property $path points] 0] arrival]
        set clock [get_property $path endpoint_clock]
        set slack [get_property $path slack]
        if {$check eq "setup"} {
          figure $name $check [format %.2f [expr {[get_property $clock period] - $start - $slack}]] [get_name $clock]
        } else {
          figure $name $check [format %.2f [expr {$start - $slack}]] [get_name $clock]
        }
      }
    } else {
      foreach {delay check} {max output_max min output_min} {
        set path [lindex [find_timing_paths -to $port -path_delay $delay] 0]
        if {$path eq ""} {
          figure $name $check none
          continue
        }
        figure $name $check [format %.2f [get_property $path arrival]] [get_name [get_property $path startpoint_clock]]
      }
    }
  }
}

# WORST SLACK WITH ONE SET OF CONSTRAINTS
# Read from the DEF, as sign-off reads it. The hand-off constraints are read with a watch on source, so that
# one needing an installed file is seen.
if {$kind eq "slack"} {
  read_def [file join $layout final.def]
  read_spef [file join $layout final.spef]
  set sourced {}
  proc note_source {command operation} {
    set file [lindex $command end]
    if {[file normalize $file] ne [file normalize $::env(COMPARE_SDC)]} {
      lappend ::sourced $file
    }
  }
  if {$::env(COMPARE_SET) eq "original"} {
    set ::clock_tree_built 1
  } else {
    set ::txd_corner $corner
    trace add execution source enter note_source
  }
  read_sdc $::env(COMPARE_SDC)
  trace remove execution source enter note_source
  figure sourced [llength $sourced] {*}$sourced
  figure helper [llength [info commands at_mean_arrival]]
  read_spef [file join $layout final.spef]
  foreach {delay check} {max setup min hold} {
    foreach {group selection} [list all {} inputs [list -from [all_inputs]] outputs [list -to [all_outputs]]] {
      set slacks [lmap path [find_timing_paths -path_delay $delay {*}$selection] {get_property $path slack}]
      if {[llength $slacks]} {
        figure ${check}_$group [format %.3f [tcl::mathfunc::min {*}$slacks]]
      } else {
        figure ${check}_$group none
      }
    }
  }
}
figure complete 1
close $channel
