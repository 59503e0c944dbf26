# ===========================================================================
# cts.tcl : core clock trunk, clock trees and repair
# ===========================================================================
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. hold_recovery.tcl]
source [file join [file dirname [info script]] .. spare_protect.tcl]
source [file join [file dirname [info script]] lane_tree.tcl]

read_corner_stage 5_place
time_lane_budgets
set_dont_use $dont_use_cells
set_wire_rc -clock -layer $clock_wire_layer
protect_spares 0

set block   [ord::get_db_block]
set units   [$block getDbUnitsPerMicron]
set reports $build_dir/reports
file mkdir $reports

proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------
# scan_mode is held by case analysis, so placement left its six loads on the port.
puts "cts: [buffer_bare_inputs $port_buffer] input ports buffered"

# ---------------------------------------------------------------------------
# Core clock trunk
# ---------------------------------------------------------------------------
# The trunk runs from the clock pin on the north edge down the spine column to the tap at the centre of
# the lane stack, the point equally far from the four lane rows. Every core-clock sink moves to the tap.
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_master} {
    lappend lanes $inst
  }
}
set lane_pins [lmap lane $lanes { $lane findITerm clk }]

set left_edge  0
set right_edge [[$block getDieArea] xMax]
foreach lane $lanes {
  set box [$lane getBBox]
  if {[$lane getOrient] eq "R0"} {
    set left_edge [expr {max($left_edge, [$box xMax])}]
  } else {
    set right_edge [expr {min($right_edge, [$box xMin])}]
  }
}
set tap_x [expr {($left_edge + $right_edge) / 2}]
set tree_points [lane_tree_points]
set tap_y [dict get $tree_points tap]

set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]
set port_y     [expr {[lindex [centre $clock_port] 1] - 2 * $units}]
set stages     [expr {int(ceil(($port_y - $tap_y) / ($trunk_step * $units)))}]

set trunk_master [[ord::get_db] findMaster $trunk_buffer]
set sinks        [$clock_net getITerms]
set feed         $clock_net
set trunk        {}
# A trunk cell must not take the place of a branch point of the lanes' tree.
set tree_ys [concat [lmap point [dict get $tree_points rows] { lindex $point 1 }] \
                    [dict get $tree_points south] [dict get $tree_points north]]
set clearance [expr {round($lane_tree_clearance * $units)}]
for {set stage 0} {$stage <= $stages} {incr stage} {
  set y [expr {round($port_y - double($stage) / $stages * ($port_y - $tap_y))}]
  foreach point $tree_ys {
    if {$stage < $stages && abs($y - $point) < $clearance} {
      set y [expr {$y < $point ? $point - $clearance : $point + $clearance}]
    }
  }
  set buffer [odb::dbInst_create $block $trunk_master clkbuf_trunk_$stage]
  set net    [odb::dbNet_create $block [expr {$stage == $stages ? "clknet_tap" : "clknet_trunk_$stage"}]]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$tap_x - [$trunk_master getWidth] / 2}] [expr {$y - [$trunk_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  lappend trunk $buffer
  set feed $net
}
set tap_net $feed
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $tap_net
}
global_connect
regroup
detailed_placement
foreach buffer $trunk {
  $buffer setPlacementStatus FIRM
}
puts [format "cts: trunk of %d buffers from y %.1f to the tap at %.1f, %.1f um; %d sinks moved to the tap" \
        [llength $trunk] [expr {double($port_y) / $units}] [expr {double($tap_x) / $units}] \
        [expr {double($tap_y) / $units}] [llength $sinks]]

# ---------------------------------------------------------------------------
# Lane clock tree
# ---------------------------------------------------------------------------
# The eight lane clock pins are fed by a tree of their own from the tap, matched by its geometry,
# which the tree builder and the repairs leave alone. Its nets are spaced by a rule of their own.
build_lane_tree $tap_net [lindex $trunk end]
set tree_cells [lane_tree_cells]
set_dont_touch [lmap inst $tree_cells { $inst getName }]
set_dont_touch [lane_tree_nets]
create_ndr -name $lane_tree_rule -spacing *2 -width *1
foreach net [lane_tree_nets] {
  assign_ndr -ndr $lane_tree_rule -net $net
}
regroup
detailed_placement
puts "cts: lane tree of [llength $tree_cells] cells, [join [lmap inst $tree_cells { [$inst getMaster] getName }] {, }]"

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------
# Below the tap one tree reaches the lanes' clock pins, the clock gates and the spine's flops. The builder
# adds each lane's own insertion, from the max_clock_tree_path arcs of its timing view, to the arrival at
# its pin, so the spine's flops are balanced against the lanes' flops rather than against the lane pins.
# The trunk is left as it stands. hclk gets a small tree at its pin.
estimate_parasitics -placement
clock_tree_synthesis \
  -buf_list      $clock_buffers \
  -root_buf      $clock_root \
  -max_skew      $clock_max_skew \
  -max_sink_slew $clock_sink_slew
protect_spares 1
regroup
detailed_placement

# ---------------------------------------------------------------------------
# Lanes' mean against the spine's
# ---------------------------------------------------------------------------
set_propagated_clock [all_clocks]
puts "cts: lane tree takes [match_lane_mean {estimate_parasitics -placement}]"
report_lane_tree cts
regroup
detailed_placement

# ---------------------------------------------------------------------------
# Port budgets against the tree
# ---------------------------------------------------------------------------
# The constraints place port delays at the flops' mean clock arrival, which exists only now. Its
# reference register is taken from the arrivals when they are read, so wires are estimated first.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_file
time_lane_budgets
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Timing repair at SS and FF
# ---------------------------------------------------------------------------
# Setup repair keeps every buffer, so the ports keep theirs.
repair_electrical
repair_timing -setup -setup_margin $cts_setup_margin -skip_buffer_removal
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $cts_hold_margin
puts "cts: [recover_hold_cells $repair_corners $cts_hold_margin $hold_recovery_guard $hold_cells hold* {estimate_parasitics -placement}] hold cells taken out"
set_dont_use $hold_cells
puts "cts: [buffer_bare_inputs $port_buffer] input ports buffered after repair"
puts "cts: [regroup] new cells joined their regions"
align_edge_buffers
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_latency -include_internal_latency -digits 1 > $reports/6_cts_latency.rpt
report_clock_skew -include_internal_latency -digits 1 > $reports/6_cts_skew.rpt
foreach corner $repair_corners {
  report_checks -path_delay max -corner $corner -group_path_count 10 \
    -format full_clock_expanded -digits 1 > $reports/6_cts_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 10 \
    -format full_clock_expanded -digits 1 > $reports/6_cts_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_cts_electrical.rpt

# Latest arrival at the lane pins and at the spine's flops, each over both corners
set lane_arrivals  {}
set spine_arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[string match u_lane?/clk [get_full_name $pin]]} {
    lappend lane_arrivals [get_property $pin arrival_max_rise]
  } else {
    lappend spine_arrivals [get_property $pin arrival_max_rise]
  }
}
set lane_arrivals  [lsort -real $lane_arrivals]
set spine_arrivals [lsort -real $spine_arrivals]

set figures {}
foreach corner $repair_corners {
  lappend figures [format "%s_wns_ps %.1f" $corner [worst_slack -max -corner $corner]]
  lappend figures [format "%s_hold_ps %.1f" $corner [worst_slack -min -corner $corner]]
}
lappend figures [format "tns_ps %.1f" [total_negative_slack -max]]
lappend figures [format "lane_pins_ps %.1f-%.1f" [lindex $lane_arrivals 0] [lindex $lane_arrivals end]]
lappend figures [format "spine_flops_ps %.1f-%.1f" [lindex $spine_arrivals 0] [lindex $spine_arrivals end]]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($units) ** 2}]
  }
}
lappend figures [format "cell_area_um2 %.1f" $cell_area]
set metrics [open $reports/6_cts.metrics w]
puts $metrics [join $figures \n]
close $metrics
puts "cts: [join $figures {, }]"

# ---------------------------------------------------------------------------
# Save
# ---------------------------------------------------------------------------
write_db  $build_dir/6_cts.odb
write_def $build_dir/6_cts.def
