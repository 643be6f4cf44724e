source [file join [file dirname [info script]] config.tcl]
set_thread_count $flow_threads
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $::env(DEF_IN)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set margin [expr {round($::env(SPARE_DRC_MARGIN) * $units)}]

# One box a group, round the wires of its tie nets
set boxes {}
foreach net [$block getNets] {
  if {![regexp {^spare_g(\d+)_} [$net getName] -> group]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "spare drc: [$net getName] is not routed"
  }
  set box [$wire getBBox]
  if {$box eq "NULL"} {
    error "spare drc: [$net getName] has no wire box"
  }
  set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $boxes $group]} {
    lassign [dict get $boxes $group] x1 y1 x2 y2
    set edges [list [expr {min($x1, [lindex $edges 0])}] [expr {min($y1, [lindex $edges 1])}] \
      [expr {max($x2, [lindex $edges 2])}] [expr {max($y2, [lindex $edges 3])}]]
  }
  dict set boxes $group $edges
}
if {![dict size $boxes]} {
  error "spare drc: no tie net of the spares"
}
# Rule check round each group. The router, routing among held wires, does not see every spacing to a held via.
set report [file rootname $::env(SPARE_DRC_OUT)].rpt
file delete $report
set found 0
dict for {group edges} $boxes {
  lassign $edges x1 y1 x2 y2
  set part [file rootname $::env(SPARE_DRC_OUT)]_$group.rpt
  drt::check_drc -box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] \
    -output_file $part -marker_name spare_$group
  set channel [open $part]
  set text [read $channel]
  close $channel
  file delete $part
  set channel [open $report a]
  puts -nonewline $channel $text
  close $channel
}
# Violations from the report: type, nets, box in um and layer
set channel [open $report]
set text [read $channel]
close $channel
# Only those that name a tie net are the stage's; any other stood in the released layout and is counted apart
set out [open $::env(SPARE_DRC_OUT) w]
set others 0
foreach {all kind sources x1 y1 x2 y2 layer} [regexp -all -inline \
    {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
  incr found
  set nets [lmap source $sources {regsub {^\w+:} $source {}}]
  if {![llength [lsearch -all -glob $nets spare_*]]} {
    incr others
    continue
  }
  puts $out [join [list $layer [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] [expr {round($x2 * $units)}] \
    [expr {round($y2 * $units)}] [join $nets ,] $kind] \t]
}
close $out
set counted [regexp -all {violation type:} $text]
if {$counted != $found} {
  error "spare drc: $counted violations in $report, $found read"
}
puts "spare drc: $found violations round [dict size $boxes] groups, [expr {$found - $others}] of them on tie nets"
