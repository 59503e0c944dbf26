# ===========================================================================
# image.tcl : picture of a lane layout from DEF
# ===========================================================================
source flow/lane/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(LANE_IMAGE_DEF)

# Cells and pins only: the grid would hide the placement
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Instances/Physical/* false} \
  $::env(LANE_IMAGE)
