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
set margin [expr {round($::env(CLEAR_DRC_MARGIN) * $units)}]

# Boxes round the wires of the changed nets, merged where they overlap
set changed [dict create]
set channel [open $::env(CLEAR_NETS)]
foreach name [split [string trim [read $channel]] \n] {
  dict set changed $name 1
}
close $channel
set boxes {}
foreach net [$block getNets] {
  set name [string map {\\ ""} [$net getName]]
  if {![dict exists $changed $name]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] > 1} {
      error "clear drc: $name is not routed"
    }
    continue
  }
  set box [$wire getBBox]
  lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
if {![llength $boxes]} {
  error "clear drc: no changed net has a wire"
}
set merged 1
while {$merged} {
  set merged 0
  set result {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set joined 0
    for {set index 0} {$index < [llength $result]} {incr index} {
      lassign [lindex $result $index] a1 b1 a2 b2
      if {$x1 <= $a2 && $a1 <= $x2 && $y1 <= $b2 && $b1 <= $y2} {
        lset result $index [list [expr {min($x1, $a1)}] [expr {min($y1, $b1)}] [expr {max($x2, $a2)}] [expr {max($y2, $b2)}]]
        set joined 1
        set merged 1
        break
      }
    }
    if {!$joined} {
      lappend result $box
    }
  }
  set boxes $result
}

# RULE CHECK
set report [file rootname $::env(CLEAR_DRC_OUT)].rpt
file delete $report
set index 0
foreach box $boxes {
  set part [file rootname $::env(CLEAR_DRC_OUT)]_$index.rpt
  drt::check_drc -box $box -output_file $part -marker_name clear_$index
  set channel [open $part]
  set text [read $channel]
  close $channel
  file delete $part
  set channel [open $report a]
  puts -nonewline $channel $text
  close $channel
  incr index
}
set channel [open $report]
set text [read $channel]
close $channel

# Only those that name a changed net are the change's; any other stood in the released layout
set out [open $::env(CLEAR_DRC_OUT) w]
set found 0
set others 0
foreach {all kind sources x1 y1 x2 y2 layer} [regexp -all -inline \
    {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
  incr found
  set nets [lmap source $sources {string map {\\ ""} [regsub {^\w+:} $source {}]}]
  set ours 0
  foreach net $nets {
    if {[dict exists $changed $net]} {
      set ours 1
    }
  }
  if {!$ours} {
    incr others
    continue
  }
  puts $out [join [list $layer [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] [expr {round($x2 * $units)}] \
    [expr {round($y2 * $units)}] [join $nets ,] $kind] \t]
}
close $out

# Held signal nets on the cells round each violation on changed nets: the next routing may move them too
set near_margin [expr {round($::env(CLEAR_NEAR_UM) * $units)}]
set near_boxes {}
set channel [open $::env(CLEAR_DRC_OUT)]
foreach line [split [string trim [read $channel]] \n] {
  if {$line eq ""} {
    continue
  }
  lassign [split $line \t] layer x1 y1 x2 y2
  lappend near_boxes [list [expr {$x1 - $near_margin}] [expr {$y1 - $near_margin}] [expr {$x2 + $near_margin}] [expr {$y2 + $near_margin}]]
}
close $channel
set near [dict create]
if {[llength $near_boxes]} {
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set hit 0
    foreach area $near_boxes {
      lassign $area a1 b1 a2 b2
      if {[$box xMin] < $a2 && [$box xMax] > $a1 && [$box yMin] < $b2 && [$box yMax] > $b1} {
        set hit 1
        break
      }
    }
    if {!$hit} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
      }
      set name [string map {\\ ""} [$net getName]]
      if {![dict exists $changed $name]} {
        dict set near $name 1
      }
    }
  }
}
set channel [open [file rootname $::env(CLEAR_DRC_OUT)]_near.txt w]
foreach name [dict keys $near] {
  puts $channel $name
}
close $channel
set counted [regexp -all {violation type:} $text]
if {$counted != $found} {
  error "clear drc: $counted violations in $report, $found read"
}
puts "clear drc: $found violations in [llength $boxes] boxes, [expr {$found - $others}] of them on changed nets"
