# ===========================================================================
# eco_image.tcl : north band of the changed top
# ===========================================================================
source [file join [file dirname [info script]] settings.tcl]
source scripts/unit_picture.tcl

read_lef $tech_lef
foreach file $cell_lefs {
  read_lef $file
}
read_lef $lane_lef
read_def $::env(ECO_IMAGE_DEF)
set block [ord::get_db_block]

# Bound spares, free spares and the changed nets
set bound {}
set handle [open $::env(ECO_IMAGE_BINDING)]
while {[gets $handle line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign [split $line "\t"] action instance
  if {$action ne "move" && $instance ni $bound} {
    lappend bound $instance
  }
}
close $handle

set xs {}
set ys {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [string match {spare_*_tie*} $name]} continue
  if {$name in $bound} {
    gui::highlight_inst $name 0
    set box [$inst getBBox]
    lappend xs [micron [$box xMin]] [micron [$box xMax]]
    lappend ys [micron [$box yMin]] [micron [$box yMax]]
  } else {
    gui::highlight_inst $name 2
  }
}
set handle [open $::env(ECO_IMAGE_NETS)]
gets $handle
while {[gets $handle line] >= 0} {
  set net [lindex [split $line "\t"] 0]
  if {[string match spare_*_* $net]} continue
  gui::highlight_net $net 1
}
close $handle

set margin 8.0
set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
               [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
set legend_x [expr {[lindex $area 0] + 1}]
set legend_y [expr {[lindex $area 3] - 1}]
add_legend [dict create "bound spares" green "changed nets" yellow "free spares" cyan] {} $legend_x $legend_y 0 -1.6 1.2 10

# Unchanged nets would hide the changed ones.
save_image -area $area -width 1400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Misc/Instances/Names false} -display_option {Instances/Physical/* false} \
  $::env(ECO_IMAGE)
