# ===========================================================================
# route.tcl : top routing, fillers and final outputs
# ===========================================================================
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. hold_recovery.tcl]
source [file join [file dirname [info script]] .. spare_protect.tcl]
source [file join [file dirname [info script]] lane_tree.tcl]
# The place-and-route tool's own repair and wiring commands come from the hook that ROUTE_HOOK names.
if {![info exists ::env(ROUTE_HOOK)]} {
  error "ROUTE_HOOK names no file with the route stage's repair and wiring procedures"
}
source $::env(ROUTE_HOOK)

set ::clock_tree_built 1
read_corner_stage 6_cts
time_lane_budgets
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
set_extraction_rules_file $platform/rcx_patterns.rules
foreach {layer resistance} $upper_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
protect_spares 1

set block   [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

proc count_markers {file} {
  set count 0
  set markers [open $file]
  foreach line [split [read $markers] \n] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $markers
  return $count
}

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
# Signals stay on M2 to M7, so M8 and M9 carry the supply mesh alone, and the keep-out's blockages on
# M1 to M7 keep every signal out of it.
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# The router has no shielding, so a ring hop that loses its margin to coupling is routed at double
# spacing instead, every net that its lane drives from ring_out. Repairs may later split such a net, and
# the new part is not spaced.
if {[llength $ring_spaced_hops]} {
  create_ndr -name $ring_spacing_rule -spacing *2 -width *1
  set spaced 0
  foreach lane $ring_spaced_hops {
    set inst [$block findInst $lane]
    if {$inst eq "NULL"} {
      error "route: ring hop driver $lane is not in the design"
    }
    foreach iterm [$inst getITerms] {
      if {![string match ring_out_* [[$iterm getMTerm] getName]]} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        error "route: ring pin $lane/[[$iterm getMTerm] getName] has no net to space"
      }
      assign_ndr -ndr $ring_spacing_rule -net [[$iterm getNet] getName]
      incr spaced
    }
  }
  puts "route: $spaced ring hop nets of [llength $ring_spaced_hops] hops at double spacing"
}

# The lane's abstract obstructs only the lane's own wires, so global routes could pass through the lanes'
# free tracks on M2 to M6, where the detailed router meets the lanes' wires off its grid. Those layers
# are closed over each lane but for strips along its pin edges; wires cross the lanes on M7.
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lane_master} continue
  set box [$inst getBBox]
  set cover [list [expr {double([$box xMin]) / $units + $lane_pin_strip}] [expr {double([$box yMin]) / $units}] \
                  [expr {double([$box xMax]) / $units - $lane_pin_strip}] [expr {double([$box yMax]) / $units}]]
  foreach layer $lane_cover_layers {
    set_global_routing_region_adjustment $cover -layer $layer -adjustment 1.0
  }
}

# In the spine column between the lanes, each M7 strap's via stacks to the rails leave three or four
# vertical tracks on M3 and M5 in its gcell column, which global routing counted as free and overflowed
# (run route_grt_01). M3 and M5 are closed there. The router cuts only gcells that lie wholly inside a
# region, so each strap's region is widened on both sides.
set lane_east {}
set lane_west {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lane_master} continue
  set box [$inst getBBox]
  lappend lane_east [$box xMax]
  lappend lane_west [$box xMin]
}
set column_west [tcl::mathfunc::min {*}$lane_east]
set column_east [tcl::mathfunc::max {*}$lane_west]
set straps 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M7"} continue
      if {[$sbox xMin] < $column_west || [$sbox xMax] > $column_east} continue
      if {[$sbox getDY] < [$sbox getDX]} continue
      set region [list [expr {double([$sbox xMin]) / $units - $strap_route_widening}] [expr {double([$sbox yMin]) / $units}] \
                       [expr {double([$sbox xMax]) / $units + $strap_route_widening}] [expr {double([$sbox yMax]) / $units}]]
      foreach layer $strap_closed_layers {
        set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
      }
      incr straps
    }
  }
}
puts "route: $straps M7 strap pieces in the spine column close [join $strap_closed_layers { and }] beneath them"

# The lane tree and the listed hops' station nets are routed first and give way last, each bounded by its
# pins' span with some slack, so that the signal nets route round them and the tree's crossings of the
# hops are taken before the hops' own.
set led 0
set lead_nets [lane_tree_nets]
foreach inst [$block getInsts] {
  if {[regexp {^station_(u_lane[0-7])_} [$inst getName] -> lane] && $lane in $lead_route_lanes} {
    lappend lead_nets [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
  }
}
foreach name [lsort -unique $lead_nets] {
  set net [$block findNet $name]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]
  lead_route $name [expr {$lead_route_stretch * $span + $lead_route_slack}]
  incr led
}
puts "route: $led nets routed first, the lane tree's and the stations' of [llength $lead_route_lanes] hops"
global_route -allow_congestion -congestion_report_file $reports/7_route_congestion.rpt

# ---------------------------------------------------------------------------
# Repair on global routes
# ---------------------------------------------------------------------------
estimate_parasitics -global_routing
repair_electrical
repair_timing -setup -setup_margin $route_setup_margin -skip_buffer_removal
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $route_hold_margin
# Recovery prices wires on the global routes, as the repair before it did. On placement estimates it
# took out cells that the repair after detailed routing had to put back.
puts "route: [recover_hold_cells $repair_corners $route_hold_margin $route_recovery_guard $hold_cells hold* {estimate_parasitics -global_routing}] hold cells taken out"
set_dont_use $hold_cells
puts "route: [buffer_bare_inputs $port_buffer] input ports buffered after repair"
puts "route: [regroup] new cells joined their regions"
align_edge_buffers
detailed_placement
check_placement -verbose
global_route -allow_congestion -congestion_report_file $reports/7_route_congestion.rpt
set overflow [count_markers $reports/7_route_congestion.rpt]
puts "route: $overflow global route edges over capacity"

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
detailed_route \
  -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer    $route_top_layer \
  -output_drc           $reports/7_route_drc.rpt

# ---------------------------------------------------------------------------
# Lanes' mean on extracted wires
# ---------------------------------------------------------------------------
# Routing moves the lanes' and the spine's arrivals against the placement estimate, so the lane
# tree's row cell is chosen again on the extracted wires, one cell for all rows.
extract_parasitics -for_timing
write_spef $build_dir/7_route_lanes.spef
read_spef $build_dir/7_route_lanes.spef
global_route -start_incremental
report_lane_tree route_before
puts "route: lane tree takes [match_lane_mean {}]"
puts "route: lane tree pair points take [trim_lane_branches]"
regroup
detailed_placement
global_route -end_incremental
detailed_route \
  -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer    $route_top_layer \
  -output_drc           $reports/7_route_drc.rpt

# ---------------------------------------------------------------------------
# Repair on extracted wires
# ---------------------------------------------------------------------------
unset_dont_use $hold_cells
repair_on_extracted_wires $route_setup_margin $route_hold_margin {-skip_buffer_removal} \
  [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer]
set_dont_use $hold_cells

# ---------------------------------------------------------------------------
# Fillers and checks
# ---------------------------------------------------------------------------
filler_placement $filler_cells
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $reports/7_route_drc.rpt
set violations [count_markers $reports/7_route_drc.rpt]
set wiring [wiring_faults]

set unpowered 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unpowered
    }
  }
}
puts "route: $violations router violations, $wiring wiring faults, $unpowered supply pins without a net"

# ---------------------------------------------------------------------------
# Save
# ---------------------------------------------------------------------------
# The database and DEF are written before extraction, which drops the router's patches.
write_db  $build_dir/7_route.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/6_final.v

# ---------------------------------------------------------------------------
# Reports on extracted wires
# ---------------------------------------------------------------------------
extract_parasitics -for_timing
write_spef $build_dir/6_final.spef
foreach corner $repair_corners {
  report_checks -path_delay max -corner $corner -group_path_count 10 \
    -format full_clock_expanded -digits 1 > $reports/7_route_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 10 \
    -format full_clock_expanded -digits 1 > $reports/7_route_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_route_electrical.rpt
report_clock_latency -include_internal_latency -digits 1 > $reports/7_route_latency.rpt
report_lane_tree route
report_clock_skew -include_internal_latency -digits 1 > $reports/7_route_skew.rpt

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![string match FILLER* [$master getName]]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
  }
}

set figures {}
foreach corner $repair_corners {
  lappend figures [format "%s_wns_ps %.1f" $corner [worst_slack -max -corner $corner]]
  lappend figures [format "%s_hold_ps %.1f" $corner [worst_slack -min -corner $corner]]
}
lappend figures [format "tns_ps %.1f" [total_negative_slack -max]]
lappend figures [format "cell_area_um2 %.1f" $cell_area]
lappend figures "overflow $overflow"
lappend figures "drc $violations"
set metrics [open $reports/7_route.metrics w]
puts $metrics [join $figures \n]
close $metrics
puts "route: [join $figures {, }]"
