# SCAN SWAP
# Each DFFHQN flop becomes the SDFH of the same size and Vt. Both have QN only, so the data polarity stays.
# SE goes to scan_en and SI to the flop's own QN until the chains are stitched.
proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [$block findNet scan_en]
  if {$scan_enable eq "NULL"} {
    error "scan_swap: no scan_en net"
  }
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> size vt]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "scan_swap: no scan twin for $master_name"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    if {$group ne "NULL"} {
      $group addInst $scan_inst
    }
    incr swapped
  }
  foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
      error "scan_swap: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
  }
  puts "scan_swap: $swapped flops"
  return $swapped
}

# CLOCK DOMAIN OF A FLOP
# Follows the clock net back through buffers, inverters and clock gates to a port.
proc scan_clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# SCAN STITCH
# Flops are ordered along a serpentine of horizontal bands and cut into chains of equal length, so each chain
# covers one compact stretch. The ring_clk flops form one chain of their own.
proc scan_order {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

proc scan_is_sync_first {inst} {
  string match $::scan_sync_first_pattern [$inst getName]
}

# A chain must not begin or end on a synchronizer's first stage: move such a flop one place inward.
proc scan_guard_ends {chain} {
  set last [expr {[llength $chain] - 1}]
  foreach {end inward} [list 0 1 $last [expr {$last - 1}]] {
    while {[scan_is_sync_first [lindex $chain $end]] && $inward >= 0 && $inward <= $last} {
      set moved [lindex $chain $end]
      lset chain $end [lindex $chain $inward]
      lset chain $inward $moved
      incr inward [expr {$end == 0 ? 1 : -1}]
    }
  }
  return $chain
}

proc scan_port_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# A chain starts behind the scan input's port buffer where placement gave the port one
proc scan_input_net {block port} {
  set net [scan_port_net $block $port]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match port_buffer_* [$inst getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# The RTL ties scan_out low. The tie or its buffer is taken off, and a buffer from the last flop drives the port.
proc scan_drive_output {block port net buffer_master} {
  set port_net [scan_port_net $block $port]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      set others 0
      foreach other [$driver getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          incr others
        }
      }
      if {!$others} {
        set inputs [lmap term [$driver getITerms] {expr {[$term isInputSignal] ? [$term getNet] : ""}}]
        odb::dbInst_destroy $driver
        foreach input $inputs {
          if {$input ne "" && $input ne "NULL" && [llength [$input getITerms]] == 1} {
            set tie [[lindex [$input getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $input
          } elseif {$input ne "" && $input ne "NULL" && [llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
            odb::dbNet_destroy $input
          }
        }
      }
    }
  }
  set index 0
  while {[$block findInst "scan_out_buffer_$index"] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set bterm [$block findBTerm $port]
  lassign [$bterm getFirstPinLocation] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc scan_stitch {chains band} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $::scan_output_buffer]
  set core {}
  set ring {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set root [scan_clock_root $inst]
    switch -- $root {
      clk { lappend core $inst }
      ring_clk { lappend ring $inst }
      default { error "scan_stitch: [$inst getName] is clocked from '$root'" }
    }
  }
  set units [$block getDbUnitsPerMicron]
  set order [scan_order $core [expr {round($band * $units)}]]
  set total [llength $order]
  set groups {}
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set end [expr {($chain + 1) * $total / $chains}]
    lappend groups [lrange $order $start [expr {$end - 1}]]
    set start $end
  }
  lappend groups [scan_order $ring [expr {round($band * $units)}]]

  set chain 0
  set report {}
  foreach flops $groups {
    set flops [scan_guard_ends $flops]
    set previous [scan_input_net $block "scan_in\[$chain\]"]
    foreach inst $flops {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm QN] connect $previous
      }
    }
    scan_drive_output $block "scan_out\[$chain\]" $previous $buffer_master
    lappend report [list $chain [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    incr chain
  }
  return $report
}

# RESTITCH BY CLOCK LEAF
# Once the tree stands, the chains are stitched again so that neighbours on a chain share a leaf wherever they
# can: a hop between leaves carries the skew between them and needs hold buffers. Leaves are taken along a
# serpentine of their buffers' places, and the flops of each leaf along a serpentine of their own.
proc scan_repeater_path {net} {
  # The cells between a net and the flop or port that it comes from, following buffers and inverters back
  set cells {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return $cells
    }
    lappend cells $driver
    set net [[$driver findITerm A] getNet]
  }
  return $cells
}

proc scan_remove_dead_repeaters {block} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
        continue
      }
      if {$output ne "NULL" && [$output getSigType] eq "CLOCK"} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set again 1
    }
  }
  return $removed
}

proc scan_restitch {chains band} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set band [expr {round($band * $units)}]
  set core {}
  set ring {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    switch -- [scan_clock_root $inst] {
      clk { lappend core $inst }
      ring_clk { lappend ring $inst }
      default { error "scan_restitch: [$inst getName] has no clock root" }
    }
  }

  # Order by leaf, then cut the clk flops into equal chains
  set groups {}
  foreach flops [list $core $ring] {
    set by_leaf [dict create]
    foreach inst $flops {
      dict lappend by_leaf [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set keyed {}
    dict for {leaf members} $by_leaf {
      set driver [lindex [scan_repeater_path [$block findNet $leaf]] 0]
      set anchor [expr {$driver eq "" ? [lindex $members 0] : $driver}]
      lassign [$anchor getLocation] x y
      set row [expr {int($y / (4 * $band))}]
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $members]
    }
    set order {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order {*}[scan_order [lindex $entry 2] $band]
    }
    lappend groups $order
  }
  set core_order [lindex $groups 0]
  set total [llength $core_order]
  set chained {}
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set end [expr {($chain + 1) * $total / $chains}]
    lappend chained [lrange $core_order $start [expr {$end - 1}]]
    set start $end
  }
  lappend chained [lindex $groups 1]

  # Rewire: each SI from the previous flop's QN, the port's own driver from the last flop
  set report {}
  set chain 0
  foreach flops $chained {
    set flops [scan_guard_ends $flops]
    set previous [scan_input_net $block "scan_in\[$chain\]"]
    foreach inst $flops {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set port_net [scan_port_net $block "scan_out\[$chain\]"]
    set driver ""
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      error "scan_restitch: scan_out\[$chain\] has no buffer"
    }
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $previous
    lappend report [list $chain [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    incr chain
  }
  puts "scan_restitch: [scan_remove_dead_repeaters $block] repeaters left without loads removed"
  return $report
}
