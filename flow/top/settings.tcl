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
    # The platform's own release of each group; a later release of one FF group beside it would
    # replace part of its cells' arcs.
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files [lindex [lsort [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
    }
    lappend files $::platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}
set slow_libs [concat [corner_libs SS] [list $lane_lib]]

# The lane's timing views stand side by side, one a corner.
proc lane_view {corner} {
  file join [file dirname $::lane_lib] vsu_lane_[string tolower $corner].lib
}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
set site            asap7sc7p5t
# Outline frozen with the RTL (Noyon-VSU specification, section 8.4), derived there from the lane outline,
# the channels and the aspect of 1.2; the floorplan only checks that the lanes and channels still fit.
set die_width       278.262
set die_height      333.99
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
set signal_layers   M2-M7
set clock_layers    M4-M7

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
set rail_width      0.018
set rail_pitch      0.54
set m7_width        0.544    ;# widest M7 the width table allows
set m7_pitch        10.8
# A lane's four register files draw 39.6 of its 45.4 mW from the M6 stripes above them, so M7 straps
# stand closer over the lanes than over the spine rows.
set lane_m7_pitch   7.2
# Long M8 wires must stand 1.0 um apart, so straps at this pitch are 1.6 um wide.
set m8_width        1.6
set m8_pitch        5.4
set m9_width        2.0
set m9_pitch        10.8
set m6_m7_cut_pitch {0.34 0.08}
# Landings on the lanes' M6 stripes take V6 cuts at the least pitch that keeps the rules' 45 nm apart.
set lane_cut_pitch  {0.08 0.08}
set lane_width      123.12
set centre_m7_gap   0.072    ;# least M7 spacing beside a strap this wide
# The strap nearest each lane's inner edge is left out, so the ring hops that leave the lanes' inner pins
# get a strip of M7 5.9 um wide (R0) and 5.1 um (MY) in place of 2.3 and 1.5 um.
set inner_strip     3.0
set m8_m9_cut_pitch 0.114

# Micro-bumps above the block, each rail's bumps two M9 pitches apart each way and the VSS array shifted by
# half a pitch in both directions. A VSS pad is centred between two VSS straps and feeds both, a VDD pad
# sits on one VDD strap.
set bump_pitch      21.6     ;# two M9 pitches
set bump_pad        16.0
set bump_points     3
set supply_volts    0.7
set ir_limit_pct    2.0

# Each lane's power for the top's own drop estimate, as the lane's sign-off run gives it with 4 mW
# added for each register file
set lane_power_mw   45.4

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
# Spare cells and revision cells
# ---------------------------------------------------------------------------
# Clusters of spare cells for metal-only fixes (Noyon-VSU specification, section 13.1). Most stand in
# the north band, weighted towards the units that the next fixes are expected in, and the rest in the
# spine column and the monitor row. Four-input gates dominate, since counter fixes are built from them.
set spare_prefix     spare_
set spare_clusters   11
set spare_first_area_clusters 7   ;# north band
set spare_mix {
  inv    INVx2_ASAP7_75t_L      1
  buf    BUFx2_ASAP7_75t_L      1
  nand2  NAND2x1_ASAP7_75t_L    1
  nor2   NOR2x1_ASAP7_75t_L     1
  nand4  NAND4xp75_ASAP7_75t_L  3
  nor4   NOR4xp75_ASAP7_75t_L   4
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
# In the spine column the registers crowd its middle, and clusters weighted by their count left the
# column's ends 64 um from a spare; every occupied bin alike spreads them along it.
set spare_weight_power {1.0 0.0}   ;# north band, rest; bin weight is the register count to this power
set spare_objective {mean reach}   ;# north band, rest; reach sets the centres on an even grid
set spare_macro_halo $lane_halo
set spare_region     spine
set spare_focus      {u_csr_ahb.u_core.* u_uop_seq.* u_credit_track.*}
set spare_focus_weight 4

# Revision cells stand against the read multiplexer, with a few sites kept clear on each side.
set revision_pattern {u_csr_ahb.u_core.g_revision*.u_cell.u_*}
set revision_bits    8
set revision_padding 4

# ---------------------------------------------------------------------------
# Ring repeater stations
# ---------------------------------------------------------------------------
# Hops over 60 um, each named by its sending lane (Noyon-VSU specification, section 16.2)
set station_lanes    {u_lane1 u_lane4 u_lane5 u_lane6}
set station_cell     BUFx12f_ASAP7_75t_L
set station_edge_gap 3.0      ;# um from the lane channel's inner side to the first station
# Hop 5 to 6 takes a second station on every bit whose pins lie further apart than every bit that
# had a single buffer in release 3.0 (113.7 um pin to pin), so that no bit has more buffers than then.
set station_split_lanes {u_lane5}
set station_split_um 114.0
set ring_bits        312

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
set clock_wire_layer M5
set trunk_buffer     BUFx16f_ASAP7_75t_L
set trunk_step       60.0     ;# um between trunk buffers down the spine column
set clock_buffers    {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root       BUFx16f_ASAP7_75t_L
set clock_max_skew   25
set clock_sink_slew  45
# Lane tree: the buffer ahead of the root, root, pair and row cells. The last three are chosen again
# from the lists for the lanes' mean; the rows' list keeps the lane pins' slews near the lane view's.
set lane_tree_cells  {BUFx4_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set lane_root_cells  {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set lane_pair_cells  {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set lane_row_cells   {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set lane_mean_limit  2.0      ;# ps between the lanes' and the spine's mean late insertion at SS
set lane_tree_clearance 5.0   ;# um between a trunk cell and a branch point of the lane tree
set lane_tree_rule   lane_tree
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
  M2-M3 0.20
  M4-M7 0.15
}
set lane_cover_layers  {M2 M3 M4 M5 M6}
set lane_pin_strip     2.0      ;# um along each lane's pin edges left open to global routing
set strap_closed_layers {M3 M5}  ;# closed to global routing under the spine column's M7 straps
set strap_route_widening 0.3     ;# um added on each side of a strap, so that its gcell column is closed
set route_bottom_layer M2
set route_top_layer    M7
set route_setup_margin 5
set route_hold_margin  4
set route_recovery_guard 0.5 ;# ps above the margin that a removal must leave on global routes
set filler_cells       {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set lead_route_stretch 1.2      ;# longest route of a net routed first, against its pins' span
set lead_route_slack   5.0      ;# um added to it
set lead_route_lanes   {}       ;# hops whose station nets are routed first, by sending lane

# Ring hops spaced by a non-default rule of double spacing, each named by the lane that drives it. None
# is listed: with hop 5 to 6 spaced its worst connection read 408 ps with the coupling doubled, against
# 322 ps unspaced, and spacing four hops of release 2.0's top left 450 ps (run coupling_02).
set ring_spaced_hops   {}
set ring_spacing_rule  ring_spaced

# The kit gives M8 and M9 no resistance. They take M7's sheet resistance, 0.401 ohm/sq (the platform's
# 1.25311e-2 kohm/um at M7's 0.032 um width), as sign-off's drop check does; the values are per um at
# their own 0.040 um width, in kohm like the platform's.
set upper_layer_rc {
  M8 1.00249e-2
  M9 1.00249e-2
}

# ---------------------------------------------------------------------------
# Ring hop coupling estimate
# ---------------------------------------------------------------------------
# Hop nets' coupling counts twice at SS (neighbours switching the other way) and not at all at FF
# (neighbours switching with the hop). A hop must keep a slack of at least the margin at both, on top
# of the constraints' uncertainty.
set ring_coupling_threshold 0.01     ;# fF, smaller couplings are written to ground
set ring_setup_factor       2.0
set ring_hold_factor        0.0
set ring_margin             0.0      ;# ps

# ---------------------------------------------------------------------------
# Electrical repair
# ---------------------------------------------------------------------------
# The layout timer gives a net behind a port held by case analysis no slew of its own driver, while the
# sign-off times slews on it in every mode, so the scan enable tree read 0.03 to 0.36 of the sign-off's
# slew and was never repaired for it. Repairs of slew and load run with these ports free; the functional
# constraints' value is put back after.
set case_held_ports {scan_en scan_mode}

# The ring coupling estimate judges a hop's slew with its coupling doubled. Hops of 130 to 176 um left
# whole read up to 408 ps at the far lane that way, from 141 ps at the sending lane's pin, so the repairs
# split every net longer than this (run coupling_02).
set max_wire_um 60

proc repair_electrical {args} {
  set held [get_ports $::case_held_ports]
  unset_case_analysis $held
  repair_design -max_wire_length $::max_wire_um {*}$args
  set_case_analysis 0 $held
}

# The lane's timing view asks less of the lane's control, status, reset and scan ports than their
# port budgets (Noyon-VSU specification, section 11): rst_n needs 71 ps before the clock at SS where
# its budget leaves the top 600 ps, and a status output that the view gives late still owes the top
# its budget's hold. The repairs then let such paths run past the edges that flat timing checks, as
# the reset chain to lane 3 did by 21 ps. The layout stages bound each such path: a longest delay into
# or out of the lane ports of its budget less 30 ps for the spine's skew against its mean, and a least
# delay of 10 ps out of the status ports, which covers their -20 ps hold budget against the capturing
# flops' skew. These bounds are the layout's own; the constraints that sign-off reads hold none.
set lane_budget_bounds {
  to   rst_n      max 570
  to   ctl_*      max 570
  to   scan_in*   max 570
  from sts_*      max 570
  from scan_out*  max 620
  from sts_*      min 10
}

proc time_lane_budgets {} {
  foreach {side pattern kind bound} $::lane_budget_bounds {
    set pins [get_pins -quiet u_lane*/$pattern]
    if {![llength $pins]} {
      error "no lane port matches $pattern"
    }
    set_${kind}_delay $bound -ignore_clock_latency -$side $pins
  }
}

# ---------------------------------------------------------------------------
# Loading
# ---------------------------------------------------------------------------
proc read_libraries {} {
  foreach file $::slow_libs {
    read_liberty $file
  }
}

# Settings of the layout tool's own, which its make include provides
proc tool_settings {} {
  if {[info exists ::env(TOP_TOOL_SETTINGS)]} {
    source $::env(TOP_TOOL_SETTINGS)
  }
}

proc read_stage {name} {
  read_db $::build_dir/$name.odb
  tool_settings
  read_libraries
  read_sdc $::sdc_file
  source $::platform/setRC.tcl
}

# Both repair corners, each with the lane's view of that corner
proc read_corner_stage {name} {
  define_corners {*}$::repair_corners
  foreach corner $::repair_corners {
    foreach file [concat [corner_libs [string toupper $corner]] [list [lane_view $corner]]] {
      read_liberty -corner $corner $file
    }
  }
  read_db $::build_dir/$name.odb
  tool_settings
  source $::platform/setRC.tcl
  # Once the tree is built, the port budgets' reference register is taken from the clock arrivals
  # when the constraints are read, so wires are estimated first, as the sign-off extracts them first.
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_wire_rc -clock -layer $::clock_wire_layer
    estimate_parasitics -placement
  }
  read_sdc $::sdc_file
}

# Cells between a lane port and its lane pin belong to the edge channels' group, and every other new cell
# to the spine's. A repair chain on such a path may hold cells that touch neither end, so the edge group
# grows along the nets until it is closed; cells that an earlier step put in the spine's group move over.
proc on_edge_path {inst edge} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach bterm [$net getBTerms] {
      if {[regexp {^lane[0-7]_(opnd|rslt)_} [$bterm getName]]} {
        return 1
      }
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} continue
      if {[[$neighbour getMaster] getName] eq $::lane_master} {
        if {[regexp {^(opnd|rslt)_} [[$other getMTerm] getName]]} {
          return 1
        }
      } elseif {[$neighbour getGroup] eq $edge} {
        return 1
      }
    }
  }
  return 0
}

proc regroup {} {
  set block [ord::get_db_block]
  set spine [$block findGroup spine]
  set edge  [$block findGroup edge]
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [$inst getGroup] ne $edge} {
      lappend cells $inst
    }
  }

  set added 0
  set grown 1
  while {$grown} {
    set grown 0
    set rest {}
    foreach inst $cells {
      if {[on_edge_path $inst $edge]} {
        if {[$inst getGroup] ne "NULL"} {
          [$inst getGroup] removeInst $inst
        }
        $edge addInst $inst
        incr added
        set grown 1
      } else {
        lappend rest $inst
      }
    }
    set cells $rest
  }

  foreach inst $cells {
    if {[$inst getGroup] eq "NULL"} {
      $spine addInst $inst
      incr added
    }
  }
  return $added
}

# Repairs take away some port buffers; an input whose loads are not a lone buffer gets one back beside
# its pin. Ports held by case analysis are buffered as well, since buffer_ports leaves them out.
proc buffer_bare_inputs {cell} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set added 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net  [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $name in {clk hclk} || [$net getSigType] in {POWER GROUND}} continue
    set loads [$net getITerms]
    if {![llength $loads]} continue
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    set box  [$bterm getBBox]
    set step [expr {2 * $units}]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $step), [$core xMax] - $step)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $step), [$core yMax] - $step)}]
    set label [regsub -all {[^A-Za-z0-9_]} $name _]
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects [get_ports $name]] \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name port_$label -net_name portnet_$label
    incr added
  }
  return $added
}

# The lanes' operand and result pins crowd one stretch of each outer edge, and the placer spreads their
# port buffers over the channel's length, which fills the channel with wires running along it. Each cell
# of the edge group goes back into line with its port instead: into the row at the port's height, or the
# nearest row with room, filled from the die edge inward.
proc align_edge_buffers {} {
  set block [ord::get_db_block]
  set edge  [$block findGroup edge]
  set core  [$block getCoreArea]
  set die   [$block getDieArea]
  set row   [lindex [$block getRows] 0]
  set row_height [[$row getSite] getHeight]
  set site_width [[$row getSite] getWidth]
  set channel [expr {round($::edge_channel * [$block getDbUnitsPerMicron])}]
  set rows [expr {([$core yMax] - [$core yMin]) / $row_height}]

  # Sites that taps and end caps hold already, by side and row
  set used [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] eq $edge || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach side {west east} {
      set low  [expr {$side eq "west" ? [$die xMin] : [$die xMax] - $channel}]
      set high [expr {$low + $channel}]
      if {[$box xMax] <= $low || [$box xMin] >= $high} continue
      for {set index [expr {([$box yMin] - [$core yMin]) / $row_height}]} \
          {$index * $row_height + [$core yMin] < [$box yMax]} {incr index} {
        dict lappend used $side,$index [list [$box xMin] [$box xMax]]
      }
    }
  }

  set moved 0
  set cells {}
  foreach inst [$edge getInsts] {
    set target ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach bterm [$net getBTerms] {
        set target [$bterm getBBox]
      }
      if {$target eq ""} {
        foreach other [$net getITerms] {
          if {[[[$other getInst] getMaster] getName] eq $::lane_master} {
            set target [$other getBBox]
          }
        }
      }
    }
    if {$target eq ""} continue
    set side [expr {([$target xMin] + [$target xMax]) / 2 < ([$die xMin] + [$die xMax]) / 2 ? "west" : "east"}]
    lappend cells [list $inst $side [expr {([$target yMin] + [$target yMax]) / 2}]]
  }

  foreach cell [lsort -integer -index 2 $cells] {
    lassign $cell inst side y
    set width [[$inst getMaster] getWidth]
    set home  [expr {min(max(($y - [$core yMin]) / $row_height, 0), $rows - 1)}]
    set placed 0
    for {set step 0} {$step < $rows && !$placed} {incr step} {
      foreach index [list [expr {$home - $step}] [expr {$home + $step}]] {
        if {$index < 0 || $index >= $rows || $placed} continue
        set taken [expr {[dict exists $used $side,$index] ? [dict get $used $side,$index] : {}}]
        for {set offset 0} {$offset + $width <= $channel} {incr offset $site_width} {
          set x [expr {$side eq "west" ? [$die xMin] + $offset : [$die xMax] - $offset - $width}]
          set free 1
          foreach span $taken {
            if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
              set free 0
              break
            }
          }
          if {!$free} continue
          $inst setLocation $x [expr {[$core yMin] + $index * $row_height}]
          $inst setPlacementStatus PLACED
          dict lappend used $side,$index [list $x [expr {$x + $width}]]
          set placed 1
          incr moved
          break
        }
      }
    }
  }
  return $moved
}
