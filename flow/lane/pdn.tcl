# ===========================================================================
# pdn.tcl : lane power grid, rails to M6 pins
# ===========================================================================
source flow/lane/settings.tcl
set_thread_count $threads

# ---------------------------------------------------------------------------
# Read floorplan
# ---------------------------------------------------------------------------
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $build/2_floorplan.odb

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Standard cell grid
# ---------------------------------------------------------------------------
# The M6 straps are the block's supply pins, where the top's M7 straps land.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_m5_offset
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing $strap_spacing \
  -pitch $strap_m6_pitch -offset $strap_m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ---------------------------------------------------------------------------
# Register file macros
# ---------------------------------------------------------------------------
# The macros' supply pins are horizontal M4 stripes, so M5 straps cross each
# macro at a finer pitch than the core grid to tap every stripe pair. The
# grid's halo is half the row halo, so core straps still reach the first rail.
set grid_halo [expr {$macro_halo / 2.0}]
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_master \
  -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_stripe -grid macros -layer M5 -width $strap_m5_width -spacing $strap_spacing \
  -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ---------------------------------------------------------------------------
# Checks and save
# ---------------------------------------------------------------------------
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db  $build/3_pdn.odb
write_def $build/3_pdn.def
