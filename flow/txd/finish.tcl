set stage layout
set stage_input eco
set stage_clock_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_root flow lib reports.tcl]
set folder [file join $flow_build $stage]
file mkdir $folder

# FILL
filler_placement $fill_cells
global_connect
check_placement

# FINAL DATABASE
# The database and DEF are written before extraction, which drops the router's patches
write_db [file join $folder final.odb]
write_def [file join $folder final.def]
write_verilog [file join $folder final.v]
write_verilog -include_pwr_gnd [file join $folder final_pg.v]

# REPORTS
extract_for_timing [file join $folder final.spef]
stage_hook finish
report_stage $stage
# The worst endpoints of each scene, for the comparison with sign-off's timing of this layout
write_endpoint_slacks [file join $folder reports endpoint_slacks.tsv]
