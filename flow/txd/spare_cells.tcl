set stage spare
set stage_input start
set stage_clock_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_root flow lib reports.tcl]
set reports [file join $flow_build $stage reports]
file mkdir $reports
if {[lsearch -exact $flow_vts R] < 0} {
  error "spare: the RVT libraries are not read (FLOW_VTS is $flow_vts)"
}
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# PLAN
# Group pitch at most spare_pitch on a grid over each placement area; the kinds of one group, largest first, with
# the tie that each input takes; at most tie_fanout inputs on a tie. Names start with spare_.
set spare_pitch 18.0
set spare_flavour R
set spare_kinds {
  flop SDFHx1 {D lo SE lo SI lo CLK lo}
  buf  BUFx4  {A lo}
  mux  AO22x1 {A1 hi A2 hi B1 hi B2 hi}
  aoi  AOI21x1 {A1 hi A2 hi B hi}
  oai  OAI21x1 {A1 lo A2 lo B lo}
  nand NAND2x1 {A hi B hi}
  nor  NOR2x1 {A lo B lo}
  inv0 INVx1 {A lo}
  inv1 INVx1 {A lo}
}
set tie_kinds {hi TIEHIx1 H lo TIELOx1 L}
set tie_fanout 12
# How far from its grid point a gate or tie of a group may stand, and how far the flop, which looks further for a
# site with no released or clock Metal2 wire over it, from the centre of its group's gates and ties (the plan's
# flop spread), um
set search_reach 12.0
set flop_reach 32.0

proc master_of {base} {
  set master [$::db findMaster ${base}_ASAP7_75t_$::spare_flavour]
  if {$master eq "NULL"} {
    error "spare: no master ${base}_ASAP7_75t_$::spare_flavour"
  }
  return $master
}
foreach {tie base pin} $tie_kinds {
  set loads 0
  foreach {kind cell pins} $spare_kinds {
    foreach {input value} $pins {
      if {$value eq $tie} {
        incr loads
      }
    }
  }
  if {$loads > $tie_fanout} {
    error "spare: $loads inputs on the $tie tie of a group, more than $tie_fanout"
  }
}

# RELEASED LAYOUT
# The margins of release 1.2 in the flow's timing, with its parasitics, for the last step to keep
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] [file join $flow_build $stage_input txd.spef]
}
report_stage released
set channel [open [file join $reports released_margins.tcl] w]
puts $channel "set released_setup [worst_slack_of max {ss_func ss_shift}]"
puts $channel "set released_hold [worst_slack_of min {ff_func ff_shift ss_func ss_shift}]"
puts $channel "set released_tag [worst_slack_of max ss_func -from [registers_with_prefix $tag_loop_from clock] \
  -to [registers_with_prefix $tag_loop_to data]]"
close $channel

# WHITESPACE
# Every site of a row that no cell other than fill covers, outside the placement blockages and the banks' halos
set fill_masters {}
foreach name $fill_cells {
  dict set fill_masters $name 1
}
set row_list {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_list [list [$box yMin] [$box xMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_list [lsort -integer -index 0 $row_list]
set row_height [expr {[lindex $row_list 0 3] - [lindex $row_list 0 0]}]
set row_bottom [lindex $row_list 0 0]
# Rows stand on one grid of row_height from the lowest, with none in the bank row: row_at(k) is the row at grid
# index k, where there is one
proc row_index {y} {
  expr {($y - $::row_bottom) / $::row_height}
}
foreach row $row_list {
  set index [row_index [lindex $row 0]]
  set row_at($index) $row
  set taken($index) {}
}
set row_slots [expr {[row_index [lindex $row_list end 0]] + 1}]
proc take {x1 y1 x2 y2} {
  if {$y2 <= $::row_bottom} {
    return
  }
  set first [expr {max(0, [row_index $y1])}]
  set last [expr {min($::row_slots - 1, [row_index [expr {$y2 - 1}]])}]
  for {set index $first} {$index <= $last} {incr index} {
    if {[info exists ::row_at($index)]} {
      lappend ::taken($index) [list $x1 $x2]
    }
  }
}
set halo [expr {round($bank_halo * $units)}]
set clearance [expr {round($site_width * $units)}]
set fill_insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[dict exists $fill_masters [$master getName]]} {
    lappend fill_insts $inst
    continue
  }
  if {[$master isBlock]} {
    take [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  } else {
    # A site is left free on either side of a released cell, so that the vias to the spares' pins keep their
    # spacing to the vias on its pins
    take [expr {[$box xMin] - $clearance}] [$box yMin] [expr {[$box xMax] + $clearance}] [$box yMax]
  }
}
# The rows run on into the core margin round the notch, whose blockage stands at the die's edge: it is widened
# by the core margin, so that the spares stay in the core
set blocked {}
set margin [expr {round($core_margin * $units)}]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$box xMin] > [lindex $row_list 0 1]} {
    lassign $outline x1 y1 x2 y2
    set outline [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
  }
  take {*}$outline
  lappend blocked $outline
}
# Where the released wires leave a new cell's pins no way in (flow/txd/route_room.py), since the tie nets are
# routed among the held wires
set room_file [file join $flow_build $stage_input room.tsv]
set channel [open $room_file]
set closed 0
while {[gets $channel line] >= 0} {
  lassign [split $line \t] y x1 x2
  take $x1 $y $x2 [expr {$y + $row_height}]
  incr closed
}
close $channel
if {!$closed} {
  error "spare: $room_file closes no range; the wires were not read"
}
puts "spare: $closed ranges closed by released wires"
foreach index [array names row_at] {
  set taken($index) [lsort -integer -index 0 $taken($index)]
}
# The scan flop has pins and shapes of its own on five of a row's Metal2 tracks, so it stands only where no
# released wire takes any of them (route_room.py with the flop's track mask)
foreach index [array names row_at] {
  set strict($index) $taken($index)
}
set channel [open [file join $flow_build $stage_input room_strict.tsv]]
set closed 0
while {[gets $channel line] >= 0} {
  lassign [split $line \t] y x1 x2
  set index [row_index $y]
  if {[info exists row_at($index)]} {
    lappend strict($index) [list $x1 $x2]
  }
  incr closed
}
close $channel
foreach index [array names row_at] {
  set strict($index) [lsort -integer -index 0 $strict($index)]
}
puts "spare: $closed ranges closed by released wires for the flop"
puts "spare: [llength $row_list] rows, [llength $fill_insts] fill cells, [llength $blocked] placement blockages"

# The free site nearest to x in row index for a cell of width, or {} where the row has no room
proc nearest_gap {index x width {table taken}} {
  upvar #0 $table closed
  lassign $::row_at($index) y left right top orient site
  set best {}
  set cursor $left
  foreach interval [concat $closed($index) [list [list $right $right]]] {
    lassign $interval start end
    if {$start > $cursor} {
      # a gap from cursor to start
      set lowest [expr {$cursor + (($site - ($cursor - $left) % $site) % $site)}]
      set highest [expr {$start - $width}]
      if {$highest >= $lowest} {
        set want [expr {$left + round(double($x - $left) / $site) * $site}]
        set at [expr {min(max($want, $lowest), $left + (($highest - $left) / $site) * $site)}]
        if {$at >= $lowest && ($best eq "" || abs($at - $x) < abs($best - $x))} {
          set best $at
        }
      }
    }
    set cursor [expr {max($cursor, $end)}]
  }
  return $best
}

# PLACEMENT AREAS
# The bank row's blockage spans the core. The rows above it form the arm of the L and those under it the strip
# along the south edge; other blockages (the notch) are cut out of the rows.
set rows_left [tcl::mathfunc::min {*}[lmap row $row_list {lindex $row 1}]]
set rows_right [tcl::mathfunc::max {*}[lmap row $row_list {lindex $row 2}]]
set bank_row {}
foreach box $blocked {
  lassign $box x1 y1 x2 y2
  if {$x1 <= $rows_left && $x2 >= $rows_right} {
    lappend bank_row $box
  }
}
if {[llength $bank_row] != 1} {
  error "spare: expected one blockage across the core, the bank row, found [llength $bank_row]"
}
lassign [lindex $bank_row 0] block_left block_bottom block_right block_top
proc usable {row} {
  lassign $row y left right top
  set parts [list [list $left $right]]
  foreach box $::blocked {
    lassign $box x1 y1 x2 y2
    if {$y1 >= $top || $y2 <= $y} {
      continue
    }
    set cut {}
    foreach part $parts {
      lassign $part a b
      if {$x2 <= $a || $x1 >= $b} {
        lappend cut $part
        continue
      }
      if {$x1 > $a} {
        lappend cut [list $a $x1]
      }
      if {$x2 < $b} {
        lappend cut [list $x2 $b]
      }
    }
    set parts $cut
  }
  return $parts
}
set areas {}
foreach {name test} {arm {$y >= $block_top} strip {$top <= $block_bottom}} {
  set box {}
  foreach row $row_list {
    lassign $row y left right top
    if {![expr $test]} {
      continue
    }
    foreach part [usable $row] {
      lassign $part a b
      if {$box eq ""} {
        set box [list $a $y $b $top]
      } else {
        lassign $box x1 y1 x2 y2
        set box [list [expr {min($x1, $a)}] [expr {min($y1, $y)}] [expr {max($x2, $b)}] [expr {max($y2, $top)}]]
      }
    }
  }
  if {$box eq ""} {
    error "spare: no rows in the $name"
  }
  lappend areas $name $box
}

# GRID
# Each area's box is cut into tiles no wider or taller than the pitch. A tile gets a group at the centre of the
# row area that it holds, and a tile that holds none (in the notch) gets none.
set pitch [expr {round($spare_pitch * $units)}]
set targets {}
foreach {name box} $areas {
  lassign $box x1 y1 x2 y2
  set columns [expr {int(ceil(double($x2 - $x1) / $pitch))}]
  set lines [expr {int(ceil(double($y2 - $y1) / $pitch))}]
  set tile_width [expr {double($x2 - $x1) / $columns}]
  set tile_height [expr {double($y2 - $y1) / $lines}]
  set kept 0
  for {set line 0} {$line < $lines} {incr line} {
    set bottom [expr {$y1 + $line * $tile_height}]
    set top [expr {$y1 + ($line + 1) * $tile_height}]
    for {set column 0} {$column < $columns} {incr column} {
      set left [expr {$x1 + $column * $tile_width}]
      set right [expr {$x1 + ($column + 1) * $tile_width}]
      set area 0.0
      set sum_x 0.0
      set sum_y 0.0
      foreach row $row_list {
        lassign $row y
        set middle [expr {$y + $row_height / 2.0}]
        if {$middle < $bottom || $middle >= $top} {
          continue
        }
        foreach part [usable $row] {
          lassign $part a b
          set a [expr {max($a, $left)}]
          set b [expr {min($b, $right)}]
          if {$b > $a} {
            set piece [expr {($b - $a) * double($row_height)}]
            set area [expr {$area + $piece}]
            set sum_x [expr {$sum_x + $piece * ($a + $b) / 2.0}]
            set sum_y [expr {$sum_y + $piece * $middle}]
          }
        }
      }
      if {$area > 0} {
        lappend targets [list $name [expr {round($sum_x / $area)}] [expr {round($sum_y / $area)}]]
        incr kept
      }
    }
  }
  puts [format "spare: %s %.2f x %.2f um, %d x %d tiles of %.2f x %.2f um, %d with rows" $name \
    [expr {($x2 - $x1) / double($units)}] [expr {($y2 - $y1) / double($units)}] $columns $lines \
    [expr {$tile_width / $units}] [expr {$tile_height / $units}] $kept]
}

# SPARES
set reach [expr {round($search_reach * $units)}]
set far_reach [expr {round($flop_reach * $units)}]
proc place_near {tx ty width {table taken} {limit ""}} {
  if {$limit eq ""} {
    set limit $::reach
  }
  set best {}
  set best_cost 1e18
  set centre [row_index $ty]
  for {set offset 0} {$offset < $::row_slots} {incr offset} {
    set tried 0
    foreach index [lsort -unique [list [expr {$centre - $offset}] [expr {$centre + $offset}]]] {
      if {$index < 0 || $index >= $::row_slots} {
        continue
      }
      incr tried
      if {![info exists ::row_at($index)]} {
        continue
      }
      lassign $::row_at($index) y left right top
      set dy [expr {abs(($y + $top) / 2 - $ty)}]
      if {$dy > $limit || $dy >= $best_cost} {
        continue
      }
      set x [nearest_gap $index [expr {$tx - $width / 2}] $width $table]
      if {$x eq ""} {
        continue
      }
      set cost [expr {abs($x + $width / 2 - $tx) + $dy}]
      if {$cost <= $limit && $cost < $best_cost} {
        set best [list $index $x]
        set best_cost $cost
      }
    }
    if {!$tried || $offset * $::row_height > min($limit, $best_cost)} {
      break
    }
  }
  return $best
}

set spare_insts {}
set tie_nets {}
set group 0
set spare_table [open [file join $reports spares.tsv] w]
puts $spare_table "group\tarea\tinstance\tmaster\tx_um\ty_um\ttarget_x_um\ttarget_y_um"
proc create_cell {name master index x} {
  lassign $::row_at($index) y left right top orient
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} {
    error "spare: instance $name exists already"
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach table {::taken ::strict} {
    lappend ${table}($index) [list $x [expr {$x + [$master getWidth]}]]
    set ${table}($index) [lsort -integer -index 0 [set ${table}($index)]]
  }
  lappend ::spare_insts $inst
  return $inst
}
foreach target $targets {
  lassign $target area tx ty
  set prefix [format "spare_g%02d" $group]
  # The gates and ties first, round the grid point; the flop last, round the centre of those, as far off as the
  # plan's flop spread
  set members {}
  foreach {kind base pins} $spare_kinds {
    if {$kind ne "flop"} {
      lappend members $kind $base
    }
  }
  foreach {tie base pin} $tie_kinds {
    lappend members tie_$tie $base
  }
  foreach {kind base pins} $spare_kinds {
    if {$kind eq "flop"} {
      lappend members $kind $base
    }
  }
  set cells {}
  set sum_x 0
  set sum_y 0
  foreach {kind base} $members {
    set master [master_of $base]
    if {$kind eq "flop"} {
      set count [expr {[llength $members] / 2 - 1}]
      set cx [expr {round($sum_x / double($count))}]
      set cy [expr {round($sum_y / double($count))}]
      set spot [place_near $cx $cy [$master getWidth] strict $far_reach]
    } else {
      set spot [place_near $tx $ty [$master getWidth]]
    }
    if {$spot eq ""} {
      error "spare: no room for $prefix $kind within [expr {$kind eq "flop" ? "$flop_reach um of its group's centre" : "$search_reach um of its grid point"}]"
    }
    if {$kind ne "flop"} {
      lassign $spot index x
      set sum_x [expr {$sum_x + $x + [$master getWidth] / 2.0}]
      lassign $row_at($index) row_y row_left row_right row_top
      set sum_y [expr {$sum_y + ($row_y + $row_top) / 2.0}]
    }
    lassign $spot index x
    set inst [create_cell ${prefix}_$kind $master $index $x]
    dict set cells $kind $inst
    puts $spare_table [format "%d\t%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $group $area [$inst getName] [$master getName] \
      [expr {$x / double($units)}] [expr {[lindex $row_at($index) 0] / double($units)}] [expr {$tx / double($units)}] \
      [expr {$ty / double($units)}]]
  }
  # Each input is tied through the group's own tie cells; the outputs stay open
  foreach {tie base pin} $tie_kinds {
    set net [odb::dbNet_create $block ${prefix}_$tie]
    if {$net eq "NULL"} {
      error "spare: net ${prefix}_$tie exists already"
    }
    [[dict get $cells tie_$tie] findITerm $pin] connect $net
    dict set tie_nets $tie $net
  }
  foreach {kind base pins} $spare_kinds {
    foreach {input value} $pins {
      [[dict get $cells $kind] findITerm $input] connect [dict get $tie_nets $value]
    }
  }
  # Spares, ties and tie nets are kept from repair and resizing by later steps
  dict for {kind inst} $cells {
    $inst setDoNotTouch 1
  }
  dict for {tie net} $tie_nets {
    $net setDoNotTouch 1
  }
  incr group
}
close $spare_table
puts "spare: $group groups, [llength $spare_insts] cells"

# The fill under the spares is taken out, and the gaps left round them are filled again
set removed 0
array unset spare_boxes
foreach inst $spare_insts {
  set box [$inst getBBox]
  lappend spare_boxes([row_index [$box yMin]]) [list [$box xMin] [$box xMax]]
}
set removed_names {}
foreach inst $fill_insts {
  set box [$inst getBBox]
  set index [row_index [$box yMin]]
  if {![info exists spare_boxes($index)]} {
    continue
  }
  foreach interval $spare_boxes($index) {
    lassign $interval x1 x2
    if {$x1 < [$box xMax] && $x2 > [$box xMin]} {
      lappend removed_names [list [$inst getName] [[$inst getMaster] getName]]
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
set channel [open [file join $reports fill_removed.tsv] w]
puts $channel "instance\tmaster"
foreach item $removed_names {
  puts $channel [join $item \t]
}
close $channel
puts "spare: $removed fill cells taken out under the spares"
filler_placement -prefix SPAREFILL_ $fill_cells
global_connect
check_placement -verbose -report_file [file join $reports placement_spares.rpt]

# The placed layout, with the tie nets unrouted
stage_hook spare
stage_write $stage

