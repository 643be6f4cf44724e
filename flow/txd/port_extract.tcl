source [file join [file dirname [info script]] config.tcl]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $::env(PORT_DEF)
# Ohms a cut, as the platform's setRC.tcl gives them in kilohms
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  set cut [[ord::get_db_tech] findLayer $layer]
  if {$cut eq "NULL"} {
    error "port_extract: no layer $layer"
  }
  $cut setResistance $ohms
}
# Extracted as sign-off extracts it, because the flow's own extraction reads some long nets a quarter lighter
# and moves port paths by tens of ps
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(PORT_SPEF_OUT)
