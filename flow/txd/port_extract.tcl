# PARASITICS FOR THE PORT READS
# The layout's DEF extracted as sign-off extracts it: the platform's extraction rules at their first model, with
# the platform's via resistances (setRC.tcl) on the cut layers. The flow's own extraction reads some long nets
# a quarter lighter, and port paths then come out tens of ps apart from sign-off's.
#
# Environment: PORT_DEF, PORT_SPEF_OUT, and FLOW_VTS as for the flow.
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
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(PORT_SPEF_OUT)
