# ===========================================================================
# settings.tcl : top-level layout settings by stage
# ===========================================================================

# ---------------------------------------------------------------------------
# Design and inputs
# ---------------------------------------------------------------------------
set design      noyon_vsu
set lane_master vsu_lane
set build_dir   $::env(TOP_BUILD)
set platform    $::env(PLATFORM_DIR)
set netlist     $::env(TOP_NETLIST)
set sdc_file    $::env(TOP_SDC)
set lane_lef    $::env(TOP_LANE_LEF)
set lane_lib    $::env(TOP_LANE_LIB)

set_thread_count $::env(TOP_THREADS)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
set vt_tags   {L R SL}
set vt_names  {LVT RVT SLVT}
set tech_lef  $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap tag $vt_tags { string cat $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef }]

proc corner_libs {corner} {
  set files {}
  foreach vt $::vt_names {
    lappend files {*}[glob $::platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_${corner}_nldm_2*.lib.gz]
    lappend files $::platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}
set slow_libs [concat [corner_libs SS] [list $lane_lib]]

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
set site            asap7sc7p5t
set aspect          1.2      ;# die height over width
set edge_channel    3.0      ;# port buffers along the west and east die edges
set south_channel   3.0
set lane_channel    2.0      ;# between lanes, and between lanes and the spine column
set spine_width     22.0
set monitor_row     34.0
set keepout_width   40.0
set keepout_height  30.0
set lane_halo       1.0      ;# rows kept off the lanes' edges
set least_band      30.0     ;# north band below this means the aspect cannot be kept

# Pins and routing; M1 holds the cells' pins and rails only
set north_hor_layer M4
set north_ver_layer M5
set signal_layers   M2-M7
set clock_layers    M4-M7

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
set rail_width      0.018
set rail_pitch      0.54
set m7_width        0.544
set m7_pitch        10.8
set m8_width        1.6
set m8_pitch        21.6
set m9_width        1.6
set m9_pitch        21.6
set m6_m7_cut_pitch {0.34 0.08}
set m8_m9_cut_pitch 0.114

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# Plain flops and their scan twins; QN polarity is kept.
set scan_swaps {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set sync_first_stage {*_sync.stage1*}   ;# first register of each two-flop synchronizer

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set place_density   0.55
set place_seed      1
set setup_margin    10       ;# ps kept in hand for the clock tree and routes
set port_buffer     BUFx2_ASAP7_75t_L
set dont_use_cells  {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# ---------------------------------------------------------------------------
# Loading
# ---------------------------------------------------------------------------
proc read_libraries {} {
  foreach file $::slow_libs {
    read_liberty $file
  }
}

proc read_stage {name} {
  read_db $::build_dir/$name.odb
  read_libraries
  read_sdc $::sdc_file
  source $::platform/setRC.tcl
}
