source [file join [file dirname [info script]] config.tcl]
set_thread_count 4
set corner $::env(PORT_CORNER)
set mode $::env(PORT_MODE)
set out $::env(PORT_OUT)
set count [expr {[info exists ::env(PORT_COUNT)] ? $::env(PORT_COUNT) : 5000}]
if {$corner ni {SS TT FF} || $mode ni {func shift}} {
  error "port_timing: corner $corner or mode $mode is not known"
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef

# One corner a session, as sign-off reads it. With several corners loaded, at_mean_arrival mixes them and the
# fast corner's input hold paths read tens of ps better.
set lib_dir $platform_dir/lib/NLDM
foreach vt $flow_vts {
  set vt_name [dict get {L LVT SL SLVT R RVT} $vt]
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt_name}_${corner}_nldm_2*.lib.gz]] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt_name}_${corner}_nldm_220123.lib
}
# The bank has a typical view only, used at every corner and derated by the constraints
read_liberty $macro_lib

read_def $::env(PORT_DEF)
set ::clock_tree_built 1
read_spef $::env(PORT_SPEF)
read_sdc [expr {$mode eq "func" ? $sdc_func : $sdc_shift}]

# The reference pin of each clock's port budgets, as the SDC chose it for this corner
set references {}
foreach clock {clk ring_clk} {
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  lappend references "$clock=[expr {$at < 0 ? {none} : [get_full_name [lindex $words $at+1]]}]"
}
set reference [join $references ,]

set channel [open $out w]
puts $channel "check\tcorner\tmode\tside\tslack_ps\tendpoint\tstartpoint\treference"
set lines 0
foreach {check delay} {setup max hold min} {
  foreach {side objects} [list from [all_inputs -no_clocks] to [all_outputs]] {
    set paths [find_timing_paths -$side $objects -path_delay $delay -group_path_count $count -endpoint_path_count 1 \
                 -sort_by_slack]
    foreach path $paths {
      set end [get_full_name [get_property $path endpoint]]
      set start [get_full_name [get_property $path startpoint]]
      puts $channel [format "%s\t%s\t%s\t%s\t%.3f\t%s\t%s\t%s" $check $corner $mode \
                       [expr {$side eq "from" ? "input" : "output"}] [get_property $path slack] $end $start $reference]
      incr lines
    }
  }
}
close $channel

# Whole hold and setup paths to the endpoints that PORT_PATHS names, for reading
if {[info exists ::env(PORT_PATHS)] && $::env(PORT_PATHS) ne ""} {
  set report [file rootname $out].paths.rpt
  file delete $report
  foreach pin $::env(PORT_PATHS) {
    foreach delay {min max} {
      report_checks -path_delay $delay -through [get_pins $pin] -fields {input_pin slew cap} -digits 3 >> $report
    }
  }
}
puts "port_timing: $lines paths at $corner in $mode, reference $reference"
