set stage route
set stage_input cts
set stage_clock_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_root flow lib reports.tcl]
set reports [file join $flow_build $stage reports]
file mkdir $reports

# GLOBAL ROUTE
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_iterations 50 -congestion_report_file [file join $reports congestion.rpt] -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup {*}$repair_timing_options
repair_timing -hold -hold_margin $hold_margin {*}$repair_timing_options {*}$hold_repair_options
detailed_placement
global_route -end_incremental -congestion_report_file [file join $reports congestion_incremental.rpt]
estimate_parasitics -global_routing
report_stage groute

# DETAILED ROUTE
detailed_route -output_drc [file join $reports drc.rpt] -droute_end_iter 64 -verbose 1
check_antennas -report_file [file join $reports antenna.rpt]

stage_hook route
report_stage $stage
stage_write $stage
