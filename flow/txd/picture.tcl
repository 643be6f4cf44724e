source [file join [file dirname [info script]] config.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $::env(PICTURE_DEF)

# The placement regions steer global placement and are dissolved before repair. Their boxes come back from
# the floorplan's record, for the picture alone.
if {[info exists ::env(PICTURE_REGIONS)] && $::env(PICTURE_REGIONS) ne ""} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set channel [open $::env(PICTURE_REGIONS)]
  foreach line [split [string trim [read $channel]] \n] {
    lassign $line name prefixes boxes
    set region [odb::dbRegion_create $block $name]
    foreach box $boxes {
      lassign [lmap value $box {expr {round($value * $units)}}] x0 y0 x1 y1
      odb::dbBox_create $region $x0 $y0 $x1 $y1
    }
  }
  close $channel
}

# The layout: cells, banks, regions and pins, with the power grid, the signal wires and the fill hidden
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1400}]
set hidden {Nets/Power Nets/Ground {Shape Types/Routing/Segments} {Shape Types/Routing/Vias} {Instances/Physical/Fill cell}}
set options [lmap control $hidden {list -display_option [list $control false]}]
save_image -width $width {*}[join $options] -display_option {Misc/Regions true} $::env(PICTURE_PNG)

# The placement density, with the same wires hidden
if {[info exists ::env(PICTURE_DENSITY_PNG)] && $::env(PICTURE_DENSITY_PNG) ne ""} {
  save_image -width $width {*}[join $options] -display_option {Heat\ Maps/Placement\ Density true} \
    $::env(PICTURE_DENSITY_PNG)
}
