# ===========================================================================
# pdn.tcl : top power grid over the spine rows and the lanes
# ===========================================================================
source [file join [file dirname [info script]] settings.tcl]

read_stage 2_floorplan

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
# Rails on M1 and M2 in the spine rows, M7 straps over the rows, an M8 and M9 mesh to the bumps.
# M7 stops at the monitor keep-out, whose routing blockages the grid respects; M8 and M9 cross it.
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $m7_pitch -offset [expr {$m7_pitch / 4}]
add_pdn_stripe -grid top -layer M8 -width $m8_width -pitch $m8_pitch -offset [expr {$m8_pitch / 4}]
add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch $m9_pitch -offset [expr {$m9_pitch / 4}]

# The default cut arrays of V6 and V8 stand closer than the rules allow, so they get pitches of their own.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# ---------------------------------------------------------------------------
# Lanes
# ---------------------------------------------------------------------------
# Each lane gets M7 straps of its own, which land on its M6 supply stripes and replace the core straps
# over it. The drop check enters each stripe's share of the lane's current at the lane's centre column, so
# a VDD and a VSS strap straddle that line and the landings take V6 cuts at the least pitch. VDD goes
# west of the line, where the rail's next strap is 5.76 um away, so the node's current splits both ways.
# The strip along each lane's inner edge is closed on M7 while the grid is built, and opened again after.
set block    [ord::get_db_block]
set m7_layer [[ord::get_db_tech] findLayer M7]
set strip_obstructions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lane_master} {
    continue
  }
  set box [$inst getBBox]
  set strip [expr {round($inner_strip * [$block getDbUnitsPerMicron])}]
  if {[$inst getOrient] eq "R0"} {
    set x1 [expr {[$box xMax] - $strip}]
    set x2 [$box xMax]
  } else {
    set x1 [$box xMin]
    set x2 [expr {[$box xMin] + $strip}]
  }
  lappend strip_obstructions [odb::dbObstruction_create $block $m7_layer $x1 [$box yMin] $x2 [$box yMax]]
}

define_pdn_grid -name lanes -macro -cells $lane_master -voltage_domains CORE -halo 0
add_pdn_stripe -grid lanes -layer M7 -width $m7_width -pitch $lane_m7_pitch -offset [expr {$lane_m7_pitch / 4}]
set centre_offset [expr {$lane_width / 2 - $centre_m7_gap / 2 - $m7_width / 2}]
add_pdn_stripe -grid lanes -layer M7 -width $m7_width -spacing $centre_m7_gap -pitch $lane_width \
  -offset $centre_offset -number_of_straps 1 -starts_with POWER
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch $lane_cut_pitch
add_pdn_connect -grid lanes -layers {M7 M8}

pdngen

foreach obstruction $strip_obstructions {
  odb::dbObstruction_destroy $obstruction
}
puts "pdn: M7 strip of $inner_strip um kept free along [llength $strip_obstructions] lanes' inner edges"

# ---------------------------------------------------------------------------
# Save
# ---------------------------------------------------------------------------
write_db  $build_dir/3_pdn.odb
write_def $build_dir/3_pdn.def
