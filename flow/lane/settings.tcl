# ===========================================================================
# settings.tcl : lane layout settings by stage
# ===========================================================================

# ---------------------------------------------------------------------------
# Design and files
# ---------------------------------------------------------------------------
set design        vsu_lane
set platform      $::env(PLATFORM_DIR)
set build         $::env(LANE_BUILD)
set func_sdc      constraints/vsu_lane.func.sdc
set threads       [expr {[info exists ::env(LANE_THREADS)] ? $::env(LANE_THREADS) : 8}]

set tech_lef      $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs     [list \
                    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set macro_lefs    [list $platform/lef/fakeregfile_128x64.lef]

proc corner_libs {corner} {
  set dir $::platform/lib/NLDM
  set libs {}
  foreach vt {LVT SLVT} {
    lappend libs {*}[glob $dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_${corner}_nldm_2*.lib.gz]
    lappend libs $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  lappend libs $dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
  lappend libs $dir/fakeregfile_128x64.lib
  return $libs
}

# Cells kept out of every repair and resize
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*
  *_ASAP7_75t_R
}

# ---------------------------------------------------------------------------
# Electrical repair
# ---------------------------------------------------------------------------
# The layout timer gives a net behind a port held by case analysis no slew of its own driver, while the
# sign-off times slews on it in every mode, so the scan enable tree read 0.03 to 0.36 of the sign-off's
# slew and was never repaired for it. Repairs of slew and load run with these ports free; the functional
# constraints' value is put back after.
set case_held_ports {scan_en}

proc repair_electrical {args} {
  set held [get_ports $::case_held_ports]
  unset_case_analysis $held
  repair_design {*}$args
  set_case_analysis 0 $held
}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# Outline frozen with the RTL (Noyon-VSU specification, section 8.4): 123.12 x 61.56 um, derived once from the
# netlist's area at 52% utilization, twice as wide as tall. The floorplan takes these figures and no longer
# re-derives them, so the lane, its abstract and the top cannot drift with a synthesis change.
set die_width      123.12
set die_height     61.56
set core_margin    1.08
set least_util     0.40   ;# below this, or above max_util, the netlist no longer fits the frozen outline as planned
set max_util       0.60
set site           asap7sc7p5t
set row_height     0.270
set macro_master   fakeregfile_128x64
set macro_channel  12.0
set macro_halo     2.0
set macro_grid     0.432
set macro_phase    0.162

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------
set tap_master     TAPCELL_ASAP7_75t_L
set tap_distance   25

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
set rail_width         0.018
set rail_pitch         0.540
set strap_m5_width     0.120
set strap_m6_width     0.288
set strap_spacing      0.096
set strap_pitch        5.400
# The top's drop check shares the lane's current among its M6 stripes and enters each at the lane's
# centre column, so the stripes stand at the M5 pitch to halve each entry's current.
set strap_m6_pitch     5.400
set strap_m5_offset    0.300
set strap_m6_offset    0.513
# Macro M5 straps carry each macro's 4 mW up to the M6 straps; at 2.7 um the
# drop at the east macro was 1.06%.
set macro_strap_pitch  1.350
set macro_strap_offset 0.800

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
set scan_chains 4

# Plain flop to scan flop of the same drive
set scan_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set routing_layers   M2-M6
set clock_layers     M4-M6
set place_density    0.62
set crowd_width      6.0    ;# east-edge middle thinned in global placement, um
set crowd_height     12.0
set crowd_density    50     ;# percent
set read_band_height 10.0
set band_crowd_width 6.0    ;# west end of the read band thinned in global placement, um
set setup_margin     0
set port_buffer      BUFx4_ASAP7_75t_L

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# Clusters of spare cells for metal-only fixes, in every lane instance (Noyon-VSU specification,
# section 13.1). Drives hold the slew limit over 50 um of routed wire at SS.
set spare_prefix     spare_
set spare_clusters   19
set spare_mix {
  inv    INVx2_ASAP7_75t_L      2
  buf    BUFx2_ASAP7_75t_L      1
  nand2  NAND2x1_ASAP7_75t_L    2
  nor2   NOR2x1_ASAP7_75t_L     2
  nand4  NAND4xp75_ASAP7_75t_L  2
  nor4   NOR4xp75_ASAP7_75t_L   2
  aoi22  AOI22x1_ASAP7_75t_L    1
  oai22  OAI22x1_ASAP7_75t_L    1
  ao22   AO22x1_ASAP7_75t_L     1
  xor2   XOR2x1_ASAP7_75t_L     1
  sdfh   SDFHx1_ASAP7_75t_L     1
}
set spare_tie_high   TIEHIx1_ASAP7_75t_L
set spare_tie_low    TIELOx1_ASAP7_75t_L
set spare_high_kinds {nand2 nand4}
set spare_flop_kind  sdfh
set spare_flop_tied  {D SI SE}
set spare_flop_clock CLK
set spare_clock_port clk
set spare_rows       2
set spare_bin        5.0      ;# um, grid of the register count
set spare_weight_power 1.0      ;# bin weight is the register count to this power
set spare_objective    mean     ;# centres at the weighted mean of their bins
set spare_macro_halo $macro_halo
set spare_region     ""
set spare_first_area_clusters 0
set spare_focus      {}
set spare_focus_weight 1
set revision_pattern ""
set revision_bits    0
set revision_padding 0

# ---------------------------------------------------------------------------
# Clock tree and repair
# ---------------------------------------------------------------------------
set clock_wire_layer M5
set clock_buffers    {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root       BUFx16f_ASAP7_75t_L
set clock_max_skew   25
set clock_sink_slew  45
set macro_clock_pins {rclk wclk}
set macro_clock_buffer BUFx8_ASAP7_75t_L
set macro_clock_feed_levels 2   ;# tree levels above the macro's nearest leaf buffer
set hold_cells       {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set repair_corners   {ss ff}
set cts_setup_margin 10
set cts_hold_margin  6
set hold_recovery_guard 2   ;# ps above the repair margin that a hold cell must leave to be taken out

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# Capacity kept back from global routing for the detailed router, by layer
set route_adjustments {
  M2    0.20
  M3    0.15
  M4-M6 0.10
}
set route_bottom_layer  M2
set route_top_layer     M6
set route_setup_margin  5
set route_hold_margin   4
set filler_cells        {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
