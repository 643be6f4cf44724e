proc setting {name} {
  if {![info exists ::env(TAG_LOOP_$name)] || $::env(TAG_LOOP_$name) eq ""} {
    puts "error: TAG_LOOP_$name is not set"
    puts FAIL
    exit 1
  }
  return $::env(TAG_LOOP_$name)
}

proc fail {message} {
  puts "error: $message"
  puts FAIL
  exit 1
}

set design [setting DESIGN]
set spef [setting SPEF]
set sdc [setting SDC]
set corner [setting CORNER]
set platform $::env(FLOW_HOME)/platforms/asap7
foreach path [list $design $spef $sdc] {
  if {![file readable $path]} {
    fail "$path is missing or unreadable"
  }
}

# LIBRARIES
foreach vt {LVT SLVT RVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
    if {![llength $found]} {
      fail "no $group $vt library at $corner"
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

# LAYOUT AND CONSTRAINTS
read_db $design
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# TAG LOOP
# From the request skid buffer's head and the tag state back into the tag state
proc loop_pins {prefixes kind} {
  set pins {}
  foreach cell [all_registers -cells] {
    set path [get_full_name $cell]
    foreach prefix $prefixes {
      if {[string first $prefix $path] == 0} {
        lappend pins {*}[get_pins -of_objects $cell -filter [expr {$kind eq "clock" ? "is_clock" : "direction == input && !is_clock"}]]
        break
      }
    }
  }
  if {![llength $pins]} {
    fail "no register under $prefixes"
  }
  return $pins
}
set from [loop_pins {u_req. u_tag.} clock]
set to [loop_pins {u_tag.} data]
set paths [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1]
if {![llength $paths]} {
  fail "no timed path in the tag loop"
}
report_checks -path_delay max -from $from -to $to -format full_clock_expanded
set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
puts [format "tag loop: worst setup slack %.1f ps at %s, %s" $slack $corner [file tail $spef]]
puts [expr {$slack >= 0 ? "PASS" : "FAIL"}]
exit [expr {$slack < 0}]
