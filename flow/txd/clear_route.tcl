source [file join [file dirname [info script]] config.tcl]
set_thread_count $flow_threads
set reports $::env(CLEAR_REPORTS)
file mkdir $reports

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $::env(CLEAR_SCRATCH)
set block [ord::get_db_block]

# Every net left to route must be one that the change touched, or a held neighbour routed anew
set listed [dict create]
set channel [open $::env(CLEAR_NETS)]
foreach name [split [string trim [read $channel]] \n] {
  dict set listed $name 1
}
close $channel
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [string map {\\ ""} [$net getName]]
  if {![dict exists $listed $name]} {
    error "clear route: $name is left to route but the change did not touch it"
  }
  incr routed
}
puts "clear route: $routed nets to route"

# The changed nets stay on Metal2 to Metal4, among the held wires
lassign [split $::env(CLEAR_LAYERS) -] bottom top
set_routing_layers -signal $::env(CLEAR_LAYERS) -clock $::env(CLEAR_LAYERS)
global_route -congestion_report_file [file join $reports congestion.rpt] -verbose
detailed_route -output_drc [file join $reports drc.rpt] -droute_end_iter 64 -verbose 1 \
  -bottom_routing_layer $bottom -top_routing_layer $top
check_antennas -report_file [file join $reports antenna.rpt]
write_def $::env(CLEAR_ROUTED)
