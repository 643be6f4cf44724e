source [file join [file dirname [info script]] config.tcl]
set_thread_count $flow_threads
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_db $::env(CLEAR_START)
set block [ord::get_db_block]

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "clear apply: no instance $name"
  }
  return $inst
}
proc find_or_make_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    incr ::created
  }
  return $net
}

# CONNECTIONS
# Every pin named in the list leaves its net and joins the one given. A net that loses or gains a pin loses its
# wires, and is routed again in the next step.
set created 0
set touched [dict create]
set channel [open $::env(CLEAR_EDITS)]
set count 0
while {[gets $channel line] >= 0} {
  if {[string match #* $line] || [string match instance\t* $line] || $line eq ""} {
    continue
  }
  lassign [split $line \t] inst_name pin_name old_name net_name
  set inst [find_inst $inst_name]
  if {![string match spare_* [$inst getName]] && [[$inst getMaster] getName] eq ""} {
    error "clear apply: $inst_name has no master"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "clear apply: $inst_name has no pin $pin_name"
  }
  set old [$iterm getNet]
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $old setDoNotTouch 0
    $iterm disconnect
  }
  set net [find_or_make_net $net_name]
  $net setDoNotTouch 0
  $iterm connect $net
  $inst setDoNotTouch $touch
  dict set touched [$net getName] 1
  incr count
}
close $channel

# Wires of the touched nets. A tie net of the spares that only lost pins keeps its driver and is routed anew
# like the rest.
set destroyed 0
dict for {name _} $touched {
  set net [$block findNet $name]
  if {[$net getSigType] in {POWER GROUND}} {
    error "clear apply: supply net $name among the touched nets"
  }
  if {[$net getSigType] eq "CLOCK" && ![string match clknet_leaf_*_clk $name]} {
    error "clear apply: clock net $name among the touched nets"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
  $net setWireOrdered 0
}
# A net left with its driver alone keeps no wire and is not routed
set out [open $::env(CLEAR_NETS) w]
set single 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    incr single
    continue
  }
  puts $out [string map {\\ ""} $name]
}
close $out
puts "clear apply: $count pins moved, $created nets made, [dict size $touched] nets touched, $destroyed wires removed, $single nets left with one pin"

write_db $::env(CLEAR_DB)
write_def $::env(CLEAR_DEF)
write_verilog $::env(CLEAR_VERILOG)
