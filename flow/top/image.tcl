# ===========================================================================
# image.tcl : picture of a saved top-level stage
# ===========================================================================
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach file $cell_lefs {
  read_lef $file
}
read_lef $lane_lef
read_def $::env(TOP_IMAGE_DEF)

# Supply nets and region shading would hide the spine's cells.
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Regions false} $::env(TOP_IMAGE)
