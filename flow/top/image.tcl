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

# Region shading would hide the spine's cells.
set view    {-resolution 0.25}
set options {-display_option {Misc/Regions false}}

# ---------------------------------------------------------------------------
# Spine units and lane ports in colour
# ---------------------------------------------------------------------------
# The last group holds the cells that feed the lanes' pins or that the lanes
# drive, mostly port buffers. The lanes themselves stay plain.
if {[info exists ::env(TOP_IMAGE_UNITS)]} {
  source scripts/unit_picture.tcl
  set block [ord::get_db_block]
  set die_x [micron [[$block getDieArea] xMax]]
  set die_y [micron [[$block getDieArea] yMax]]

  set colour_of [highlight_units $block {
    u_lane_fanout.*   lane_fanout   green
    u_uop_seq.*       uop_seq       yellow
    u_credit_track.*  credit_track  cyan
    u_issue_port.*    issue_port    magenta
    u_csr_ahb.*       csr_ahb       red
    u_ring_track.*    ring_track    dark_green
    u_core_reset.*    core_reset    dark_magenta
    u_lane\[0-7\]     lane_ports    blue
  } 0]
  label_macros $block {u_lane(\d)} {lane \1} 22
  set regions [label_areas $block "keep-out" 16]

  # Legend in one column beside the die
  add_legend $colour_of $regions [expr {$die_x + 6}] [expr {$die_y - 6}] 0 -10 8 18

  # Instance pins and the lanes' obstructions would hide the lanes' names.
  set view [list -width 1400 -area [list -2 -2 [expr {$die_x + 70}] [expr {$die_y + 2}]]]
  set options {
    -display_option {Misc/Instances/Names false}
    -display_option {Misc/Instances/Pins false}
    -display_option {Misc/Instances/Blockages false}
    -display_option {Instances/Physical/* false}
  }
}

save_image {*}$view -display_option {Nets/Power false} -display_option {Nets/Ground false} {*}$options \
  $::env(TOP_IMAGE)
