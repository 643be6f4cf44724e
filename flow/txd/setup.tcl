source [file join [file dirname [info script]] config.tcl]
source [file join $flow_root flow lib stage.tcl]
set_thread_count $flow_threads
file mkdir [file join $flow_build $stage reports]
file delete -force [file join $flow_build $stage reports summary.txt]

# LIBRARIES
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef

# One scene for each mode and corner: func and shift, at SS (0.63 V, 100 C) and FF
set lib_dir $platform_dir/lib/NLDM
foreach tag {SS FF} {
  set corner_libs($tag) {}
  foreach vt $flow_vts {
    set vt_name [dict get {L LVT SL SLVT R RVT} $vt]
    foreach group {INVBUF SIMPLE AO OA} {
      lappend corner_libs($tag) [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt_name}_${tag}_nldm_2*.lib.gz] 0]
    }
    lappend corner_libs($tag) $lib_dir/asap7sc7p5t_SEQ_${vt_name}_${tag}_nldm_220123.lib
  }
  foreach library $corner_libs($tag) {
    read_liberty $library
  }
}
# The bank has one typical view, shared by both corners and derated by the constraints
read_liberty $macro_lib

# DESIGN
if {$stage_input eq "netlist"} {
  read_verilog [file join $flow_build synth txd.v]
  link_design txd
} else {
  read_db [file join $flow_build $stage_input txd.odb]
}
if {$stage_clock_built} {
  set ::clock_tree_built 1
}
set_mode func
set_mode shift
foreach mode {func shift} {
  foreach {corner tag} {ss SS ff FF} {
    define_scene ${corner}_$mode -mode $mode -liberty [concat $corner_libs($tag) [list $macro_lib]]
  }
}
read_sdc -mode func $sdc_func
read_sdc -mode shift $sdc_shift
set_mode func
set_dont_use $dont_use_cells
unset_dont_use $hold_cells

# PARASITICS
source $platform_dir/setRC.tcl
# The platform leaves M8 and M9 without resistance, which stops the power grid analysis
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_wire_rc -clock -layer $clock_wire_layer
if {$stage_input ne "netlist"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

stage_hook setup
