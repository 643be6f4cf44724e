set stage finish
set stage_input routed
set stage_clock_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_root flow lib reports.tcl]
set reports [file join $flow_build $stage reports]
file mkdir $reports
if {[lsearch -exact $flow_vts R] < 0} {
  error "spare: the RVT libraries are not read (FLOW_VTS is $flow_vts)"
}
set block [ord::get_db_block]
source [file join $flow_build spare reports released_margins.tcl]

# A DEF carries no do-not-touch flag, so the spares and ties are kept from repair again
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spares
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "spare: $spares spare and tie cells kept from repair"

# EXTRACTION
set folder [file join $flow_build layout]
file mkdir $folder
extract_for_timing [file join $folder final.spef]
report_stage routed

# HOLD OF THE NARROW INPUT PATHS
# Input paths count from the registers' mean clock arrival, which release 1.2's register swaps moved. In a
# session of one corner, as sign-off reads them (flow/txd/port_timing.tcl), every input hold path under
# hold_guard in release 1.1 must come out hold_gain above its 1.1 hold. The cells already on such a path, delay
# cells first, take a higher Vt while the setup through them keeps port_keep and no other path under hold_guard
# through their input nets loses hold. The reads of 1.1 and of the start are in ports/ beside the stage.
set hold_guard 12.0
set hold_gain 1.0
set hold_step 0.005
set port_keep 20.0
proc read_port_holds {pattern} {
  set found {}
  set files [lsort [glob -nocomplain $pattern]]
  if {![llength $files]} {
    error "spare: no port reads match $pattern"
  }
  foreach file $files {
    set channel [open $file]
    set header [gets $channel]
    if {[lrange [split $header \t] 0 5] ne {check corner mode side slack_ps endpoint}} {
      error "spare: $file has no header"
    }
    while {[gets $channel line] >= 0} {
      set fields [split $line \t]
      if {[llength $fields] != 8} {
        error "spare: $file: unparsed line $line"
      }
      lassign $fields check corner mode side slack endpoint
      if {$check ne "hold" || $side ne "input"} {
        continue
      }
      if {![dict exists $found $endpoint] || $slack < [dict get $found $endpoint]} {
        dict set found $endpoint $slack
      }
    }
    close $channel
  }
  return $found
}
set port_reads [file join $flow_build ports]
set before_holds [read_port_holds [file join $port_reads before_FF_*.tsv]]
set start_holds [read_port_holds [file join $port_reads start_FF_*.tsv]]
proc number_or {value fallback} {
  if {[string is double -strict $value]} {
    return $value
  }
  return $fallback
}
proc pin_hold {name} {
  number_or [get_property [get_pins $name] slack_min] 1e9
}
proc set_master {inst master} {
  set dbinst [$::block findInst [get_full_name $inst]]
  set touch [$dbinst isDoNotTouch]
  $dbinst setDoNotTouch 0
  replace_cell $inst $master
  $dbinst setDoNotTouch $touch
}
proc net_loads {pin} {
  set loads {}
  foreach net [get_nets -quiet -of_objects $pin] {
    lappend loads {*}[get_pins -quiet -of_objects $net -filter "direction == input"]
  }
  return $loads
}
set targets {}
dict for {endpoint before} $before_holds {
  if {$before >= $hold_guard} {
    continue
  }
  if {![dict exists $start_holds $endpoint]} {
    error "spare: $endpoint has an input hold path in release 1.1 but none in the start"
  }
  set need [expr {$before + $hold_gain - [dict get $start_holds $endpoint]}]
  if {$need > 0} {
    lappend targets [list $need $endpoint $before [dict get $start_holds $endpoint]]
  }
}
set targets [lsort -real -decreasing -index 0 [lsort -index 1 $targets]]
puts "spare: [llength $targets] input hold paths under $hold_guard ps in release 1.1 need up to [format %.2f [lindex $targets 0 0]] ps"
set hold_swaps {}
set hold_table [open [file join $reports input_holds.tsv] w]
puts $hold_table "endpoint\thold_1_1_ps\thold_start_ps\tneed_ps\tgain_ps\tcells"
set unmet 0
# The gains count from the hold before any swap, since one cell can serve several paths
foreach target $targets {
  set base_hold([lindex $target 1]) [pin_hold [lindex $target 1]]
}
foreach target $targets {
  lassign $target need endpoint before start
  set base $base_hold($endpoint)
  set path [lindex [find_timing_paths -to [get_pins $endpoint] -path_delay min -scenes {ff_func ff_shift} \
    -group_path_count 1 -endpoint_path_count 1] 0]
  set candidates {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
      continue
    }
    set inst [get_property $pin instance]
    set master [get_property $inst ref_name]
    if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} $master]} {
      continue
    }
    lappend candidates [list [expr {[string match HB* $master] ? 0 : 1}] [get_full_name $inst] $stem]
  }
  set changed {}
  foreach candidate [lsort -integer -index 0 $candidates] {
    if {[pin_hold $endpoint] - $base >= $need} {
      break
    }
    lassign $candidate order name stem
    set inst [sta::find_instance $name]
    set from [get_property $inst ref_name]
    set inputs [get_pins -of_objects $inst -filter "direction == input"]
    set drivers {}
    foreach pin $inputs {
      foreach net [get_nets -quiet -of_objects $pin] {
        lappend drivers {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
      }
    }
    set watched {}
    foreach driver $drivers {
      foreach load [net_loads $driver] {
        if {[get_property $load instance] ne $inst} {
          lappend watched $load [pin_hold [get_full_name $load]]
        }
      }
    }
    set_master $inst ${stem}R
    set reason ""
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      if {[number_or [get_property $pin slack_max] 1e9] < $port_keep} {
        set reason setup
      }
    }
    foreach {load held} $watched {
      set now [pin_hold [get_full_name $load]]
      if {$now < $held - $hold_step && $now < $hold_guard} {
        set reason "hold at [get_full_name $load]"
      }
    }
    if {$reason ne ""} {
      set_master $inst $from
      puts "spare: $name kept at $from for $endpoint ($reason)"
      continue
    }
    dict set hold_swaps $name [list $from ${stem}R]
    lappend changed $name
  }
  set gain [expr {[pin_hold $endpoint] - $base}]
  if {$gain < $need} {
    incr unmet
  }
  puts $hold_table [format "%s\t%.3f\t%.3f\t%.3f\t%.3f\t%s" $endpoint $before $start $need $gain [join $changed ,]]
}
close $hold_table
puts "spare: [dict size $hold_swaps] cells swapped for input hold, $unmet paths short of their need"
if {$unmet} {
  error "spare: $unmet input hold paths did not regain their release 1.1 hold"
}
set channel [open [file join $reports hold_swaps.tsv] w]
puts $channel "instance\tfrom\tto"
dict for {name masters} $hold_swaps {
  puts $channel "$name\t[join $masters \t]"
}
close $channel

# FINAL DATABASE
write_db [file join $folder final.odb]
write_def [file join $folder final.def]
write_verilog [file join $folder final.v]
write_verilog -include_pwr_gnd [file join $folder final_pg.v]
report_stage spare
write_endpoint_slacks [file join $reports endpoint_slacks.tsv]
file mkdir [file join $folder reports]
file copy -force [file join $reports summary.txt] [file join $reports endpoint_slacks.tsv] [file join $folder reports]

# MARGINS KEPT
# Written first, so that a margin that was not kept leaves the database to read; the stage then fails
set setup [worst_slack_of max {ss_func ss_shift}]
set hold [worst_slack_of min {ff_func ff_shift ss_func ss_shift}]
set tag [worst_slack_of max ss_func -from [registers_with_prefix $tag_loop_from clock] \
  -to [registers_with_prefix $tag_loop_to data]]
puts [format "spare: setup %.2f ps (%.2f before), hold %.2f ps (%.2f before), tag loop %.2f ps (%.2f before)" \
  $setup $released_setup $hold $released_hold $tag $released_tag]
if {$setup < $released_setup - 1.0 || $hold < $released_hold - $hold_step || $tag < $released_tag - 1.0} {
  error "spare: a margin of the released layout was not kept"
}

