source [file join [file dirname [info script]] config.tcl]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $::env(DEF_IN)
write_db $::env(DB_OUT)
