# ===========================================================================
# image.tcl : picture of a lane layout from DEF
# ===========================================================================
source flow/lane/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(LANE_IMAGE_DEF)

set view {}

# ---------------------------------------------------------------------------
# Units in colour
# ---------------------------------------------------------------------------
# The slide rotation has no register of its own, so its logic is drawn with
# the units whose registers it feeds.
if {[info exists ::env(LANE_IMAGE_UNITS)]} {
  source scripts/unit_picture.tcl
  set block [ord::get_db_block]
  set die_x [micron [[$block getDieArea] xMax]]
  set die_y [micron [[$block getDieArea] yMax]]

  set colour_of [highlight_units $block {
    u_ctrl.*    ctrl    green
    u_read.*    read    yellow
    u_ring.*    ring    cyan
    u_wcb.*     wcb     magenta
    u_rslt.*    rslt    red
    u_opnd.*    opnd    dark_green
    u_status.*  status  dark_magenta
    u_bank*     banks   blue
  } 1]
  label_macros $block {u_bank(\d)\.u_sram_(hi|lo)\.u_macro} {bank \1 \2} 14
  label_areas $block "soft blockage" 14

  # Legend in one row below the die
  add_legend $colour_of {} 1.0 -4.0 [expr {$die_x / 8}] 0 2.5 18
  set view [list -area [list -1 -7 [expr {$die_x + 1}] [expr {$die_y + 1}]]]
}

# Cells and pins only: the grid would hide the placement
save_image -width 1600 {*}$view \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Instances/Physical/* false} \
  $::env(LANE_IMAGE)
