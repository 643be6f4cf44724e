set stage place
set stage_input floorplan
set stage_clock_built 0
source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_root flow txd scan.tcl]
source [file join $flow_root flow lib reports.tcl]
source [file join $flow_root flow lib regions.tcl]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
# Stitched by location now that the flops have places, then placed again from where they stand
set chains [scan_stitch $scan_chains $scan_band]
set channel [open [file join $flow_build $stage scan_chains.txt] w]
foreach chain $chains {
  puts $channel [join $chain " "]
}
close $channel
global_placement -timing_driven -incremental -density $place_density

# Buffers of repair and of the clock tree join no region and would be pushed out of them, far from their loads
dissolve_regions

# PORT BUFFERS
# Every port that meets logic other than a buffer or inverter gets a buffer of its own at the pin, so that
# the block's edge is a known drive and load. The buffers are kept through repair, which would otherwise
# take out those on inputs held by case analysis (scan_mode, scan_en).
proc logic_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      lappend pins $iterm
    }
  }
  return $pins
}

set block [ord::get_db_block]
set port_buffers {}
# The clock ports are the roots of their trees, which the clock tree stage builds
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND} || [$bterm getName] in $clock_ports
      || ![llength [logic_pins $net]]} {
    continue
  }
  # The chains end in output buffers of their own, which the stitch after the tree rewires
  if {[string match scan_out* [$bterm getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
  set name [string map {[ _ ] {}} [$bterm getName]]
  if {[$bterm getIoType] eq "INPUT"} {
    lappend port_buffers [insert_buffer -buffer_cell $port_buffer -net [$net getName] -location $location \
      -buffer_name port_buffer_$name -net_name port_net_$name]
    continue
  }
  # An output that the block also reads keeps its driver and pin alone on the net: the internal loads
  # move behind one buffer, and a driver that is logic gets a buffer to the pin
  set loads {}
  set driver ""
  foreach iterm [logic_pins $net] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  if {[llength $loads]} {
    lappend port_buffers [insert_buffer -buffer_cell $port_buffer -load_pins $loads -location $location \
      -buffer_name port_load_buffer_$name -net_name port_load_net_$name]
  }
  if {$driver ne ""} {
    lappend port_buffers [insert_buffer -buffer_cell $port_buffer -net [$net getName] -location $location \
      -buffer_name port_buffer_$name -net_name port_net_$name]
  }
}
set_dont_touch $port_buffers
puts "port buffers: [llength $port_buffers]"
detailed_placement

# REPAIR
estimate_parasitics -placement
repair_design {*}$repair_design_options
repair_tie_fanout -separation 2 $tie_low
repair_tie_fanout -separation 2 $tie_high
detailed_placement
estimate_parasitics -placement
repair_timing -setup {*}$repair_timing_options
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
stage_hook place
report_stage $stage
stage_write $stage
