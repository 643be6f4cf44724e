source [file join [file dirname [info script]] .. flow txd config.tcl]

# CHECK_DEF names another DEF than the placed one
set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : [file join $flow_build place txd.def]}]
if {![file exists $def]} {
  puts "FAIL input: no DEF at $def"
  exit 1
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $def
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

# ADDED CELLS
# CHECK_ADDED_DEF and CHECK_BASE_DEF give a change's placed design without a placed stage of its own: every
# standard cell of the first DEF that the second does not hold is added to the checked DEF where the first
# places it. Both DEFs are read as text; a component line that does not parse stops the check.
proc def_components {path} {
  set channel [open $path]
  set inside 0
  set found {}
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      set inside [regexp {^COMPONENTS [0-9]+ ;} $line]
      continue
    }
    if {[regexp {^END COMPONENTS} $line]} {
      close $channel
      return $found
    }
    if {![regexp {^\s*- } $line]} {
      continue
    }
    if {![regexp {^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \) (\S+) ;} $line -> name master x y orient]} {
      close $channel
      puts "FAIL added: unparsed component line in $path: $line"
      exit 1
    }
    dict set found $name [list $master $x $y $orient]
  }
  close $channel
  puts "FAIL added: no COMPONENTS section ends in $path"
  exit 1
}

if {[info exists ::env(CHECK_ADDED_DEF)]} {
  set base [def_components $::env(CHECK_BASE_DEF)]
  set added 0
  dict for {name entry} [def_components $::env(CHECK_ADDED_DEF)] {
    if {[dict exists $base $name]} {
      continue
    }
    lassign $entry master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL" || $master eq ""} {
      puts "FAIL added: no master $master_name for $name"
      exit 1
    }
    if {[string match *FILL* $master_name] || [string match *DECAP* $master_name] || [string match *TAP* $master_name]} {
      continue
    }
    if {![dict exists {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90} $orient]} {
      puts "FAIL added: orientation $orient of $name"
      exit 1
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [dict get {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90} $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr added
  }
  if {$added == 0} {
    puts "FAIL added: [file tail $::env(CHECK_ADDED_DEF)] holds no cell that [file tail $::env(CHECK_BASE_DEF)] lacks"
    exit 1
  }
  puts "added: $added cells of $::env(CHECK_ADDED_DEF) that $::env(CHECK_BASE_DEF) lacks, at their places there"
}

# CHECK_ONLY or CHECK_EXCEPT splits the items between two runs of this script on different DEFs
set judged_only [expr {[info exists ::env(CHECK_ONLY)] ? $::env(CHECK_ONLY) : {}}]
set judged_except [expr {[info exists ::env(CHECK_EXCEPT)] ? $::env(CHECK_EXCEPT) : {}}]
set judged {}
proc verdict {name ok detail} {
  if {([llength $::judged_only] && $name ni $::judged_only) || $name in $::judged_except} {
    puts "NOT JUDGED $name: $detail"
    return
  }
  lappend ::judged $name
  puts [format "%s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc um {value} {
  expr {$value / $::units}
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  expr {$width > 0 && $height > 0 ? $width * $height : 0.0}
}

proc inst_box {inst} {
  set box [$inst getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc plain {name} {
  string map {\\ {}} $name
}

set notch [list $notch_x $notch_y $die_width $die_height]
set core_area [expr {($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin) \
  - ($die_width - $notch_x) * ($die_height - $notch_y)}]

# OUTLINE
# The DEF's DIEAREA, read as text, must be the frozen L of the flow's settings point for point: the bounding
# box and the notch's inner corner
proc def_die_area {path} {
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[regexp {^DIEAREA\s} $line]} {
      close $channel
      if {![regexp {^DIEAREA((?:\s+\(\s*-?[0-9]+\s+-?[0-9]+\s*\))+)\s*;\s*$} $line -> points]} {
        puts "FAIL outline: unparsed DIEAREA line in $path: $line"
        exit 1
      }
      return [regexp -all -inline -- {-?[0-9]+} $points]
    }
  }
  close $channel
  puts "FAIL outline: no DIEAREA in $path"
  exit 1
}
# The writer may start the polygon at any corner and go either way round, so the corners are compared as a set
proc corner_set {values} {
  set corners {}
  foreach {x y} $values {
    lappend corners [list $x $y]
  }
  lsort -unique $corners
}
set frozen_outline [lmap value [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height] {
  expr {round($value * $units)}
}]
set die_points [def_die_area $def]
verdict outline [expr {[llength $die_points] == 12 && [corner_set $die_points] eq [corner_set $frozen_outline]}] \
  [format "DIEAREA %s against the frozen L %s (%.3f x %.3f um, notch corner at (%.3f, %.3f) um)" \
  $die_points $frozen_outline $die_width $die_height $notch_x $notch_y]

# CELLS
set cell_area 0.0
set macro_area_placed 0.0
set in_notch {}
set unplaced 0
set macros {}
set std_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set box [inst_box $inst]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[overlap $box $notch] > 0} {
    lappend in_notch [$inst getName]
  }
  if {$type eq "BLOCK"} {
    set macro_area_placed [expr {$macro_area_placed + [overlap $box $box]}]
    lappend macros $inst
  } elseif {[string match CORE* $type] && ![string match *FILL* [$master getName]] && ![string match *DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + [overlap $box $box]}]
    lappend std_cells $inst
  }
}
verdict placed [expr {$unplaced == 0}] "$unplaced unplaced instances"

# UTILIZATION
set utilization [expr {($cell_area + $macro_area_placed) / $core_area}]
set limit [expr {$target_utilization + $utilization_margin}]
verdict utilization [expr {$utilization <= $limit}] [format "%.1f%% of the L core (%.0f um2 cells, %.0f um2 banks, %.0f um2 core), limit %.1f%%" \
  [expr {100 * $utilization}] $cell_area $macro_area_placed $core_area [expr {100 * $limit}]]

# NOTCH
set rows_in_notch 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[overlap [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] $notch] > 0} {
    incr rows_in_notch
  }
}
verdict notch [expr {![llength $in_notch] && !$rows_in_notch}] "[llength $in_notch] instances and $rows_in_notch rows in the notch"

# BANK ROW
# Pair j: bank j in MY on the west, bank j + 8 in R0 on the east, pins facing a channel of about 8 um
set banks [dict create]
foreach inst $macros {
  if {[regexp {\[(\d+)\][^\[]*$} [plain [$inst getName]] -> index]} {
    dict set banks $index $inst
  }
}
set macro_errors {}
if {[dict size $banks] != $macro_count} {
  lappend macro_errors "[dict size $banks] banks"
}
set previous_centre -1
for {set pair 0} {$pair < 8 && [dict size $banks] == $macro_count} {incr pair} {
  set west [dict get $banks $pair]
  set east [dict get $banks [expr {$pair + 8}]]
  if {[$west getOrient] ne "MY"} {
    lappend macro_errors "bank $pair is [$west getOrient]"
  }
  if {[$east getOrient] ne "R0"} {
    lappend macro_errors "bank [expr {$pair + 8}] is [$east getOrient]"
  }
  lassign [inst_box $west] wx0 wy0 wx1 wy1
  lassign [inst_box $east] ex0 ey0 ex1 ey1
  set channel [expr {$ex0 - $wx1}]
  if {$channel < 0.8 * $bank_channel || $channel > 1.2 * $bank_channel} {
    lappend macro_errors [format "pair %d channel %.2f um" $pair $channel]
  }
  set centre [expr {($wx1 + $ex0) / 2.0}]
  if {$centre <= $previous_centre} {
    lappend macro_errors "pair $pair out of order"
  }
  set previous_centre $centre
  foreach bank [list $west $east] facing [list $wx1 $ex0] {
    set pin [[[$bank getMaster] findMTerm {addr_in[0]}] getBBox]
    lassign [inst_box $bank] bx0 by0 bx1 by1
    switch -- [$bank getOrient] {
      R0 { set pin_x [expr {$bx0 + [um [$pin xMin]]}] }
      MY { set pin_x [expr {$bx1 - [um [$pin xMin]]}] }
      default { set pin_x -1 }
    }
    if {abs($pin_x - $facing) > 0.1} {
      lappend macro_errors "[plain [$bank getName]] pins do not face the channel"
    }
  }
  if {$wy0 < $bank_row_bottom - 2.2 || $wy1 > $notch_y} {
    lappend macro_errors "pair $pair off the row"
  }
}
verdict banks [expr {![llength $macro_errors]}] [expr {[llength $macro_errors] ? [join $macro_errors ", "] : "16 banks in 8 facing pairs, west MY, east R0"}]

# KEEP-OUTS
# The band of the bank row holds no standard cell and no row, and a placement blockage covers it
set band_bottom 1e9
set band_top -1e9
foreach inst $macros {
  lassign [inst_box $inst] x0 y0 x1 y1
  set band_bottom [expr {min($band_bottom, $y0)}]
  set band_top [expr {max($band_top, $y1)}]
}
set band [list $core_margin $band_bottom [expr {$die_width - $core_margin}] $band_top]
set cells_in_band 0
foreach inst $std_cells {
  if {[overlap [inst_box $inst] $band] > 0} {
    incr cells_in_band
  }
}
set rows_in_band 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[overlap [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] $band] > 0} {
    incr rows_in_band
  }
}
set covered 0.0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set covered [expr {$covered + [overlap [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] $band]}]
}
set band_area [overlap $band $band]
verdict keepouts [expr {!$cells_in_band && !$rows_in_band && $covered >= 0.99 * $band_area}] \
  [format "%d cells and %d rows in the bank row, blockage covers %.0f%% of it" $cells_in_band $rows_in_band [expr {100 * $covered / max($band_area, 1e-9)}]]

# REGIONS
# The region boxes come from the floorplan. Each box is held to the limit by all the cell area that lies in it,
# and its units' cells must lie in it.
set regions_file [file join [file dirname $def] regions.txt]
if {![file exists $regions_file]} {
  set regions_file [file join $flow_build place regions.txt]
}
if {![file exists $regions_file]} {
  verdict regions 0 "no regions.txt beside the DEF or in the placed stage"
} else {
  set channel [open $regions_file]
  set region_lines [split [string trim [read $channel]] \n]
  close $channel
  foreach line $region_lines {
    lassign $line name prefixes boxes
    set free 0.0
    foreach box $boxes {
      set free [expr {$free + [overlap $box $box] - [overlap $box $band]}]
    }
    set used 0.0
    set members 0
    set outside 0
    foreach inst $std_cells {
      set box [inst_box $inst]
      set inside 0.0
      foreach region_box $boxes {
        set inside [expr {$inside + [overlap $box $region_box]}]
      }
      set used [expr {$used + $inside}]
      set path [plain [$inst getName]]
      foreach prefix $prefixes {
        if {[string first $prefix $path] == 0} {
          incr members
          if {$inside < 0.5 * [overlap $box $box]} {
            incr outside
          }
          break
        }
      }
    }
    set fill [expr {$used / max($free, 1e-9)}]
    set stray [expr {$members ? double($outside) / $members : 1.0}]
    verdict region_$name [expr {$fill <= $region_utilization_limit && $stray <= 0.02}] \
      [format "%.1f%% of %.0f um2 (limit %.0f%%), %d of %d unit cells outside" [expr {100 * $fill}] $free \
      [expr {100 * $region_utilization_limit}] $outside $members]
  }
}

# PIN SIDES
proc pin_place {bterm} {
  set found [$bterm getFirstPinLocation]
  if {![lindex $found 0]} {
    return {}
  }
  list [um [lindex $found 1]] [um [lindex $found 2]]
}
set slot_pitch [expr {$die_width / 16.0}]
set pin_errors {}
set checked 0
foreach bterm [$block getBTerms] {
  set name [plain [$bterm getName]]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set place [pin_place $bterm]
  if {![llength $place]} {
    lappend pin_errors "$name unplaced"
    continue
  }
  lassign $place x y
  set on_west [expr {$x < 0.5}]
  set on_south [expr {$y < 0.5}]
  set on_notch_x [expr {abs($x - $notch_x) < 0.5 && $y >= $notch_y && $y <= $notch_y + $request_pin_reach + 2}]
  set on_notch_y [expr {abs($y - $notch_y) < 0.5 && $x >= $notch_x && $x <= $notch_x + $request_pin_reach + 2}]
  incr checked
  if {$name eq "clk"} {
    set ok [expr {hypot($x - $notch_x, $y - $notch_y) < 3.0}]
  } elseif {[string match req_* $name]} {
    set ok [expr {$on_notch_x || $on_notch_y}]
  } elseif {[regexp {^tex_(data|mask)\[(\d+)\]$} $name -> kind bit]} {
    set slot [expr {$kind eq "data" ? $bit / 32 : $bit}]
    set ok [expr {$on_south && abs($x - ($slot + 0.5) * $slot_pitch) <= 0.5 * $slot_pitch}]
  } elseif {[string match tex_* $name]} {
    set ok $on_south
  } elseif {[regexp {^(fetch_|blk_|ring_|scan_|rst_n$)} $name]} {
    set ok $on_west
  } else {
    set ok 0
  }
  if {!$ok} {
    lappend pin_errors [format "%s at (%.2f, %.2f)" $name $x $y]
  }
}
verdict pins [expr {![llength $pin_errors]}] [expr {[llength $pin_errors] ? "[llength $pin_errors] off their edge: [join [lrange $pin_errors 0 4] {, }]" : "$checked ports on their edges"}]

# SCAN CHAINS
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [plain [$bterm getName]]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set cell [$iterm getInst]
        foreach input {CLK A} {
          set term [$cell findITerm $input]
          if {$term ne "NULL"} {
            set next [$term getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# Repairs put buffers between a flop and the next SI, so the search passes buffers and inverters
proc repeater_outputs {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|CKINV)} [[$cell getMaster] getName]]} {
      foreach term [$cell getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          lappend found [$term getNet]
        }
      }
    }
  }
  return $found
}

proc scan_load {net} {
  set loads {}
  set nets [list $net]
  for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
    set next {}
    foreach each $nets {
      foreach iterm [$each getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend loads [$iterm getInst]
        }
      }
      lappend next {*}[repeater_outputs $each]
    }
    set nets $next
  }
  return $loads
}

proc reaches_port {net port} {
  set nets [list $net]
  for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
    set next {}
    foreach each $nets {
      foreach bterm [$each getBTerms] {
        if {[plain [$bterm getName]] eq $port} {
          return 1
        }
      }
      lappend next {*}[repeater_outputs $each]
    }
    set nets $next
  }
  return 0
}

# The spare flops of release 1.3 (spare_gNN_flop) stand on no chain by the plan (doc/plan.rst, Spare cells);
# scripts/spare_check.py holds them to that, and they are counted apart here. A spare flop that a later
# change wires in, its clock no longer on its group's tie, counts as a scan flop.
set scan_flops 0
set spare_flops 0
foreach inst $std_cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set clock_net [[$inst findITerm CLK] getNet]
    if {[string match spare_g*_flop [$inst getName]] && $clock_net ne "NULL" \
        && [string match spare_g* [$clock_net getName]]} {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }
}
set chain_errors {}
set lengths {}
set chained 0
for {set chain 0} {$chain <= $scan_chains} {incr chain} {
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL" || [$in_term getNet] eq "NULL"} {
    lappend chain_errors "chain $chain has no ports"
    continue
  }
  set net [$in_term getNet]
  set flops {}
  while {1} {
    set loads [scan_load $net]
    if {[llength $loads] > 1} {
      lappend chain_errors "chain $chain forks"
      break
    }
    if {![llength $loads] || [llength $flops] > $scan_flops} {
      break
    }
    set flop [lindex $loads 0]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  # The last flop reaches scan_out directly or through buffers
  set reached [reaches_port $net "scan_out\[$chain\]"]
  if {![llength $flops] || !$reached} {
    lappend chain_errors "chain $chain does not reach scan_out\[$chain\]"
    continue
  }
  set roots [lsort -unique [lmap flop $flops {clock_root $flop}]]
  set expected [expr {$chain < $scan_chains ? "clk" : "ring_clk"}]
  if {$roots ne $expected} {
    lappend chain_errors "chain $chain is clocked by $roots"
  }
  foreach end [list [lindex $flops 0] [lindex $flops end]] {
    if {[string match $scan_sync_first_pattern [plain [$end getName]]]} {
      lappend chain_errors "chain $chain ends on [plain [$end getName]]"
    }
  }
  if {$chain < $scan_chains} {
    lappend lengths [llength $flops]
  }
  incr chained [llength $flops]
}
if {[llength $lengths] == $scan_chains} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$longest - $shortest > $scan_balance * $longest} {
    lappend chain_errors "clk chains from $shortest to $longest flops"
  }
}
if {$chained != $scan_flops} {
  lappend chain_errors "$chained of $scan_flops scan flops on chains"
}
verdict scan [expr {![llength $chain_errors]}] [expr {[llength $chain_errors] ? [join $chain_errors ", "] : \
  "[expr {$scan_chains + 1}] chains, $chained flops, clk chains [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths][expr {$spare_flops ? ", $spare_flops spare flops apart" : ""}]"}]

# ROUTING LAYERS
# Signals on M1 to M7, by the flow's settings and by every wire and pin that the DEF holds
set top_signal [lindex [split $signal_layers -] 1]
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_signal] getRoutingLevel]
set layer_errors {}
if {$top_level > [[$tech findLayer M7] getRoutingLevel]} {
  lappend layer_errors "signal_layers reach $top_signal"
}
if {[[$tech findLayer [lindex [split $clock_layers -] 1]] getRoutingLevel] > [[$tech findLayer M7] getRoutingLevel]} {
  lappend layer_errors "clock_layers reach [lindex [split $clock_layers -] 1]"
}
# Routed signal nets are read from the DEF's NETS section, where each wire names its layer
set high_wires 0
set channel [open $def]
set in_nets 0
set net_high 0
while {[gets $channel line] >= 0} {
  if {!$in_nets} {
    if {[regexp {^NETS \d+} $line]} {
      set in_nets 1
    }
    continue
  }
  if {[string match "END NETS*" $line]} {
    break
  }
  if {[string match "- *" $line]} {
    set net_high 0
  }
  if {!$net_high && [regexp {(?:ROUTED|NEW|FIXED)\s+(M[89]|Pad)\M} $line]} {
    incr high_wires
    set net_high 1
  }
}
close $channel
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        lappend layer_errors "port [plain [$bterm getName]] on [[$box getTechLayer] getName]"
      }
    }
  }
}
if {$high_wires} {
  lappend layer_errors "$high_wires signal nets above M7"
}
verdict layers [expr {![llength $layer_errors]}] [expr {[llength $layer_errors] ? [join [lrange $layer_errors 0 4] ", "] : "signals $signal_layers, clocks $clock_layers"}]

foreach name $judged_only {
  if {$name ni $judged} {
    verdict $name 0 "CHECK_ONLY names an item that this script does not have"
  }
}

# The gate reads this line as the sign that every check ran
puts "END check_floorplan: $failures failed"
exit [expr {$failures ? 1 : 0}]
