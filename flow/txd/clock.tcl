set stage cts
set stage_input place
set stage_clock_built 0
source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_root flow lib reports.tcl]
source [file join $flow_root flow txd scan.tcl]
set block [ord::get_db_block]

# BANKS OFF THE MACRO TREE
# The banks' clock pins leave clk for the build, so that the tree balances registers alone
set bank_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    set pin [$inst findITerm clk]
    lappend bank_clocks $inst [$pin getNet]
    $pin disconnect
  }
}

# CLOCK TREES
# clk enters at the notch corner and ring_clk on the west edge; each gets its own tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_size $clock_sink_cluster \
  -sink_clustering_max_diameter $clock_sink_diameter -distance_between_buffers $clock_buffer_distance {*}$cts_options

# BANKS ON THE REGISTER TREE
# Each bank gets a strong clock buffer of its own, near its feed. A bank input needs 50 ps of hold at
# every corner, so the bank is clocked ahead of its own registers by the bank lead: the buffer is fed from
# the ancestor of the nearest leaf whose early arrival lies closest to that. A gated branch would gate the
# bank, so only leaves that reach clk through buffers alone are taken.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc ungated_leaf {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc early_arrival {pin} {
  set arrival [get_property [get_pins $pin] arrival_min_rise]
  if {$arrival eq ""} {
    error "no clock arrival at $pin"
  }
  return $arrival
}

set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
    continue
  }
  set feeds_registers 0
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set feeds_registers 1
      break
    }
  }
  if {$feeds_registers && [ungated_leaf $output]} {
    lappend leaves $inst
  }
}
if {![llength $leaves]} {
  error "no ungated leaf buffer on the register tree"
}

set ::clock_tree_built 1
foreach mode {shift func} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
set flops [lsearch -all -inline -glob [lmap inst [$block getInsts] {
  expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : ""}
}] ?*]

# A bank buffer stands halfway between its feed's driver and the bank's clock pin, so that the way to a far
# feed is cut in two: a whole way at either end broke the clock slew limit, at the bank pin (up to 127 ps)
# or at the feed and its other leaves (up to 120 ps)
proc place_between {buffer feed bank} {
  lassign [[net_driver $feed] getLocation] x y
  lassign [[$bank findITerm clk] getAvgXY] found pin_x pin_y
  $buffer setLocation [expr {($x + $pin_x) / 2}] [expr {($y + $pin_y) / 2}]
}

set bank_buffers {}
foreach {bank original} $bank_clocks {
  lassign [[$bank findITerm clk] getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance 1e18
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }

  # The earliest of the bank's own registers, which drive its inputs
  set bank_module [regsub {u_sram\.u_macro$} [string map {\\ {}} [$bank getName]] {}]
  set register_arrival 1e18
  foreach register $flops {
    if {[string first $bank_module [string map {\\ {}} [$register getName]]] == 0} {
      set register_arrival [expr {min($register_arrival, [early_arrival [$register getName]/CLK])}]
    }
  }
  if {$register_arrival == 1e18} {
    error "no registers found under $bank_module"
  }
  set target [expr {$register_arrival - $bank_clock_lead}]

  set feed [[$nearest findITerm A] getNet]
  set feed_arrival [early_arrival [$nearest getName]/A]
  set ancestor [net_driver $feed]
  while {$ancestor ne "" && [regexp {^BUF} [[$ancestor getMaster] getName]]} {
    set arrival [early_arrival [$ancestor getName]/A]
    if {abs($arrival - $target) >= abs($feed_arrival - $target)} {
      break
    }
    set feed [[$ancestor findITerm A] getNet]
    set feed_arrival $arrival
    set ancestor [net_driver $feed]
  }

  regexp {\[(\d+)\][^\[]*$} [string map {\\ {}} [$bank getName]] -> index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $bank_clock_buffer] bank_clock_buffer_$index]
  set bank_net [odb::dbNet_create $block bank_clock_$index]
  $bank_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $bank_net
  [$bank findITerm clk] connect $bank_net
  place_between $buffer $feed $bank
  $buffer setPlacementStatus PLACED
  puts [format "bank %s on %s: feed %.1f ps, registers %.1f ps early at FF" [$bank getName] [$feed getName] \
    $feed_arrival $register_arrival]
  lappend bank_buffers $bank $buffer $bank_module
}
detailed_placement
stage_hook cts_banks

# BANK LEAD AFTER THE LAST EVENING OUT
# The bank buffer's own delay and the tree's evening out move each bank's clock after its feed was chosen.
# A bank whose clock now comes less than the lead ahead of its earliest register takes its buffer's input one
# level nearer the root, until the lead holds or the root is reached.
proc bank_lead {bank module flops} {
  set register_arrival 1e18
  foreach register $flops {
    if {[string first $module [string map {\\ {}} [$register getName]]] == 0} {
      set register_arrival [expr {min($register_arrival, [early_arrival [$register getName]/CLK])}]
    }
  }
  return [expr {$register_arrival - [early_arrival [$bank getName]/clk]}]
}

# The worst slew at the inputs on a net
proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# A move is taken back where it brings the new feed or the bank's own branch within the slew margin of the
# clock-path limit: a far feed with several banks on it broke the limit (up to 99 ps) without that guard.
estimate_parasitics -placement
for {set round 1} {$round <= 4} {incr round} {
  set moved 0
  foreach {bank buffer module} $bank_buffers {
    set lead [bank_lead $bank $module $flops]
    set feed [[$buffer findITerm A] getNet]
    set driver [net_driver $feed]
    if {$lead >= $bank_clock_lead - $bank_clock_lead_tolerance || $driver eq ""
        || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      continue
    }
    set upper [[$driver findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $upper
    place_between $buffer $upper $bank
    estimate_parasitics -placement
    set slew [expr {max([net_slew $upper], [net_slew [[$buffer findITerm Y] getNet]])}]
    if {$slew > $clock_slew_limit - $bank_clock_slew_margin} {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $feed
      place_between $buffer $feed $bank
      estimate_parasitics -placement
      puts [format "bank lead round %d: %s %.1f ps ahead, kept on %s (%.1f ps of slew on %s)" $round \
        [$bank getName] $lead [$feed getName] $slew [$upper getName]]
      continue
    }
    puts [format "bank lead round %d: %s %.1f ps ahead, moved to %s" $round [$bank getName] $lead [$upper getName]]
    incr moved
  }
  if {!$moved} {
    break
  }
}
detailed_placement
estimate_parasitics -placement
foreach {bank buffer module} $bank_buffers {
  puts [format "bank lead: %s %.1f ps ahead of its registers at FF, fed by %s, slew %.1f ps" [$bank getName] \
    [bank_lead $bank $module $flops] [[[$buffer findITerm A] getNet] getName] \
    [expr {max([net_slew [[$buffer findITerm A] getNet]], [net_slew [[$buffer findITerm Y] getNet]])}]]
}

# SCAN CHAINS BY LEAF
set chains [scan_restitch $scan_chains $scan_band]
set channel [open [file join $flow_build $stage scan_chains.txt] w]
foreach chain $chains {
  puts $channel [join $chain " "]
}
close $channel

# TIMING REPAIR
# Port budgets follow the tree from here on, so the constraints are read again
set ::clock_tree_built 1
foreach mode {shift func} {
  read_sdc -mode $mode [expr {$mode eq "func" ? $sdc_func : $sdc_shift}]
  set_mode $mode
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
repair_timing -setup {*}$repair_timing_options
repair_timing -hold -hold_margin $hold_margin {*}$repair_timing_options {*}$hold_repair_options
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
file mkdir [file join $flow_build $stage reports]
report_clock_skew > [file join $flow_build $stage reports clock_skew.rpt]
stage_hook cts
report_stage $stage
stage_write $stage
