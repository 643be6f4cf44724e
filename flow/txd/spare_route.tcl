set tie_layers M2-M3
source [file join [file dirname [info script]] config.tcl]
set_thread_count $flow_threads
set reports $::env(SPARE_REPORTS)
file mkdir $reports

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $::env(SPARE_SCRATCH)
set block [ord::get_db_block]

set routed {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    lappend routed [$net getName]
  }
}
if {![llength $routed]} {
  error "spare route: no net left to route"
}
foreach name $routed {
  if {![string match spare_* $name]} {
    error "spare route: $name is left to route but is no tie net of the spares"
  }
}
puts "spare route: [llength $routed] tie nets to route"

# The ties stay on Metal2 and Metal3, in global and in detailed routing: their nets are short, and above Metal3
# the router was seen to cross held wires and to set vias too near held ones
lassign [split $tie_layers -] tie_bottom tie_top
set_routing_layers -signal $tie_layers -clock $clock_layers
global_route -congestion_report_file [file join $reports congestion_ties.rpt] -verbose
detailed_route -output_drc [file join $reports drc.rpt] -droute_end_iter 64 -verbose 1 \
  -bottom_routing_layer $tie_bottom -top_routing_layer $tie_top
check_antennas -report_file [file join $reports antenna.rpt]
write_def $::env(SPARE_ROUTED)
