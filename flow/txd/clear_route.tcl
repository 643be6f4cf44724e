source [file join [file dirname [info script]] config.tcl]
set_thread_count $flow_threads
set reports $::env(CLEAR_REPORTS)
file mkdir $reports

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_db $::env(CLEAR_DB_IN)
set block [ord::get_db_block]

# The router loads every sound wire and routes only the nets without one: those that the change touched. Every
# other net is marked do-not-touch, so that it gives way only where a changed pin has no other way in.
set listed [dict create]
set channel [open $::env(CLEAR_NETS)]
foreach name [split [string trim [read $channel]] \n] {
  dict set listed $name 1
}
close $channel
set routed 0
set held 0
foreach net [$block getNets] {
  set name [string map {\\ ""} [$net getName]]
  if {[dict exists $listed $name]} {
    if {[$net getWire] ne "NULL"} {
      error "clear route: $name of the change has wiring already"
    }
    incr routed
  } else {
    $net setDoNotTouch 1
    incr held
  }
}
if {$routed != [dict size $listed]} {
  error "clear route: [dict size $listed] nets listed, $routed found"
}
puts "clear route: $routed nets to route, $held held"

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file [file join $reports congestion.rpt] -verbose
detailed_route -output_drc [file join $reports drc.rpt] -droute_end_iter 64 -verbose 1
check_antennas -report_file [file join $reports antenna.rpt]
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
write_def $::env(CLEAR_DEF_OUT)
write_db $::env(CLEAR_DB_OUT)
