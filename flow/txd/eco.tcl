set stage eco
set stage_input route
set stage_clock_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_root flow lib reports.tcl]
set reports [file join $flow_build $stage reports]
file mkdir $reports
# The router's own report goes along, so that the newest DRC report of the layout lies here
file copy -force [file join $flow_build $stage_input reports drc.rpt] [file join $reports drc.rpt]

# EXTRACTED TIMING OF THE ROUTED BLOCK
set spef [file join $flow_build $stage txd.spef]
extract_for_timing $spef
report_stage routed

# REPAIR ROUNDS
# Each round repairs slew, setup and hold on extracted parasitics, and only the nets whose pins changed are
# routed again. The database is written ahead of extraction, which drops the router's patches.
proc electrical_violations {} {
  set file [file join $::reports electrical.rpt]
  report_check_types -max_slew -max_capacitance -violators > $file
  set channel [open $file]
  set text [string trim [read $channel]]
  close $channel
  return [expr {$text ne ""}]
}

# Repair does not size clock buffers. A clock pin over the slew limit gets its net's driver one size up along
# the tree's buffer list.
proc repair_clock_slew {} {
  set block [ord::get_db_block]
  set resized 0
  electrical_violations
  set channel [open [file join $::reports electrical.rpt]]
  set lines [split [read $channel] \n]
  close $channel
  set drivers {}
  foreach line $lines {
    if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name pin]} {
      continue
    }
    set inst [$block findInst [string map {\\ {}} $name]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $name]
    }
    if {$inst eq "NULL"} {
      error "repair_clock_slew: no instance $name"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [lsearch -exact $drivers [[$iterm getInst] getName]] < 0} {
        lappend drivers [[$iterm getInst] getName]
      }
    }
  }
  foreach name $drivers {
    set inst [$block findInst $name]
    set index [lsearch -exact $::clock_buffers [[$inst getMaster] getName]]
    if {$index < 0 || $index == [llength $::clock_buffers] - 1} {
      puts "repair_clock_slew: $name ([[$inst getMaster] getName]) has no larger clock buffer"
      continue
    }
    set master [lindex $::clock_buffers [expr {$index + 1}]]
    puts "repair_clock_slew: $name [[$inst getMaster] getName] to $master"
    replace_cell $inst $master
    incr resized
  }
  return $resized
}

set round 0
while {$round < $eco_rounds && ([sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0 || [electrical_violations])} {
  incr round
  global_route -start_incremental
  repair_design {*}$repair_design_options
  repair_clock_slew
  repair_timing -setup {*}$repair_timing_options
  repair_timing -hold -hold_margin $hold_margin {*}$repair_timing_options {*}$hold_repair_options
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc [file join $reports drc_eco_$round.rpt] -droute_end_iter 64 -verbose 1
  stage_write $stage
  extract_for_timing $spef
  report_stage eco_$round
}
if {!$round} {
  stage_write $stage
}
electrical_violations
stage_hook eco
