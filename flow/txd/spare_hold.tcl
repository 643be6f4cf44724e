set stage hold
set stage_input hold_in
set stage_clock_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_root flow lib reports.tcl]
set reports [file join $flow_build $stage reports]
file mkdir $reports
if {[lsearch -exact $flow_vts R] < 0} {
  error "spare hold: the RVT libraries are not read (FLOW_VTS is $flow_vts)"
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
extract_for_timing [file join $flow_build $stage start.spef]

# Margins of the start, which the step must keep
set start_setup [worst_slack_of max {ss_func ss_shift}]
set start_hold [worst_slack_of min {ff_func ff_shift ss_func ss_shift}]
set start_tag [worst_slack_of max ss_func -from [registers_with_prefix $tag_loop_from clock] \
  -to [registers_with_prefix $tag_loop_to data]]

# A swap must give the endpoint this much more than it lost, keep this much setup through the cell, and cost no
# other endpoint under hold_guard more than hold_step of hold
set hold_margin 0.05
set setup_keep 20.0
set hold_guard 12.0
set hold_step 0.005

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
proc neighbours {inst} {
  # Every other load of the nets that drive the cell, and every load of the cell itself
  set pins {}
  foreach pin [get_pins -of_objects $inst] {
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[get_property $load instance] ne $inst} {
          lappend pins [get_full_name $load]
        }
      }
    }
  }
  return [lsort -unique $pins]
}

set targets {}
set channel [open $::env(SPARE_HOLD_TARGETS)]
while {[gets $channel line] >= 0} {
  if {[string match #* $line] || $line eq ""} {
    continue
  }
  set fields [split $line \t]
  if {[lindex $fields 0] eq "endpoint"} {
    continue
  }
  if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 4]]} {
    error "spare hold: unparsed line in $::env(SPARE_HOLD_TARGETS): $line"
  }
  lappend targets [list [lindex $fields 0] [lindex $fields 4]]
}
close $channel
if {![llength $targets]} {
  puts "spare hold: $::env(SPARE_HOLD_TARGETS) lists no endpoint; the layout is written unchanged"
}
puts "spare hold: [llength $targets] endpoints to mend"

set swaps {}
set unmet 0
set table [open [file join $reports hold_ecos.tsv] w]
puts $table "endpoint\tlost_ps\tneed_ps\tgain_ps\tcells"
foreach target $targets {
  lassign $target endpoint lost
  if {![llength [get_pins -quiet $endpoint]]} {
    error "spare hold: no pin $endpoint"
  }
  set need [expr {$lost + $hold_margin}]
  set base [pin_hold $endpoint]
  set path [lindex [find_timing_paths -to [get_pins $endpoint] -path_delay min -scenes {ff_func ff_shift} \
    -group_path_count 1 -endpoint_path_count 1] 0]
  # Delay cells first, then other gates, then the launching register
  set candidates {}
  set launch ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
      continue
    }
    set inst [get_property $pin instance]
    set master [get_property $inst ref_name]
    if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem]} {
      continue
    }
    if {[regexp {^(SDF|DFF)} $master]} {
      if {$launch eq ""} {
        set launch [list 2 [get_full_name $inst] $stem]
      }
      continue
    }
    if {[regexp {^(ICG|DHL|DLL)} $master]} {
      continue
    }
    lappend candidates [list [expr {[string match HB* $master] ? 0 : 1}] [get_full_name $inst] $stem]
  }
  if {$launch ne ""} {
    lappend candidates $launch
  }
  # Last, the capturing register itself, whose higher Vt moves its hold check; its own other inputs are watched
  set capture [get_property [get_pins $endpoint] instance]
  if {[regexp {^((?:SDF|DFF).*_ASAP7_75t_)(L|SL)$} [get_property $capture ref_name] -> stem]} {
    lappend candidates [list 3 [get_full_name $capture] $stem]
  }
  set changed {}
  foreach candidate [lsort -integer -index 0 $candidates] {
    if {[pin_hold $endpoint] - $base >= $need} {
      break
    }
    lassign $candidate order name stem
    set inst [sta::find_instance $name]
    set from [get_property $inst ref_name]
    set watched {}
    foreach pin [neighbours $inst] {
      if {$pin ne $endpoint} {
        lappend watched $pin [pin_hold $pin]
      }
    }
    if {$order == 3} {
      foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {[get_full_name $pin] ne $endpoint} {
          lappend watched [get_full_name $pin] [pin_hold [get_full_name $pin]]
        }
      }
    }
    set setups {}
    foreach pin [get_pins -of_objects $inst] {
      lappend setups $pin [number_or [get_property $pin slack_max] 1e9]
    }
    # RVT first; an SLVT cell that cannot take RVT may still take LVT. A pin's setup may not fall below
    # setup_keep, nor fall at all where it was below already.
    set flavours [expr {[string match *_SL $from] ? {R L} : {R}}]
    set to ""
    foreach flavour $flavours {
      set_master $inst ${stem}$flavour
      set reason ""
      foreach {pin before} $setups {
        set now [number_or [get_property $pin slack_max] 1e9]
        if {$now < $setup_keep && $now < $before - 0.01} {
          set reason "setup at [get_full_name $pin]"
        }
      }
      foreach {pin held} $watched {
        set now [pin_hold $pin]
        if {$now < $held - $hold_step && $now < $hold_guard} {
          set reason "hold at $pin"
        }
      }
      set_master $inst $from
      if {$reason eq ""} {
        set to ${stem}$flavour
        break
      }
      puts "spare hold: $name kept from ${stem}$flavour for $endpoint ($reason)"
    }
    if {$to eq ""} {
      continue
    }
    set_master $inst $to
    dict set swaps $name [list $from $to]
    lappend changed $name
  }
  set gain [expr {[pin_hold $endpoint] - $base}]
  if {$gain < $need} {
    incr unmet
  }
  puts $table [format "%s\t%.3f\t%.3f\t%.3f\t%s" $endpoint $lost $need $gain [join $changed ,]]
}
close $table
puts "spare hold: [dict size $swaps] cells swapped, $unmet endpoints short of their need"
if {$unmet} {
  error "spare hold: $unmet endpoints did not get their hold back"
}
set channel [open [file join $reports hold_swaps.tsv] w]
puts $channel "instance\tfrom\tto"
dict for {name masters} $swaps {
  puts $channel "$name\t[join $masters \t]"
}
close $channel

# FINAL DATABASE
set folder [file join $flow_build $::env(SPARE_HOLD_OUT)]
file mkdir $folder
extract_for_timing [file join $folder final.spef]
write_db [file join $folder final.odb]
write_def [file join $folder final.def]
write_verilog [file join $folder final.v]
write_verilog -include_pwr_gnd [file join $folder final_pg.v]
report_stage spare
write_endpoint_slacks [file join $reports endpoint_slacks.tsv]
file mkdir [file join $folder reports]
file copy -force [file join $reports summary.txt] [file join $reports endpoint_slacks.tsv] [file join $folder reports]

set setup [worst_slack_of max {ss_func ss_shift}]
set hold [worst_slack_of min {ff_func ff_shift ss_func ss_shift}]
set tag [worst_slack_of max ss_func -from [registers_with_prefix $tag_loop_from clock] \
  -to [registers_with_prefix $tag_loop_to data]]
puts [format "spare hold: setup %.2f ps (%.2f before), hold %.2f ps (%.2f before), tag loop %.2f ps (%.2f before)" \
  $setup $start_setup $hold $start_hold $tag $start_tag]
if {$setup < $start_setup - 0.5 || $hold < $start_hold - $hold_step || $tag < $start_tag - 0.5} {
  error "spare hold: a margin of the start was not kept"
}
