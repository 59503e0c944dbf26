# ===========================================================================
# route.tcl : lane global and detailed routing, fillers
# ===========================================================================
source flow/lane/settings.tcl
source flow/hold_recovery.tcl
source flow/spare_protect.tcl
# The place-and-route tool's own repair and wiring commands come from the hook that ROUTE_HOOK names.
if {![info exists ::env(ROUTE_HOOK)]} {
  error "ROUTE_HOOK names no file with the route stage's repair and wiring procedures"
}
source $::env(ROUTE_HOOK)
set_thread_count $threads

# ---------------------------------------------------------------------------
# Read clock tree at both repair corners
# ---------------------------------------------------------------------------
define_corners {*}$repair_corners
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach corner $repair_corners {
  foreach lib [corner_libs [string toupper $corner]] {
    read_liberty -corner $corner $lib
  }
}
read_db $build/6_cts.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# The port budgets' reference register is taken from the clock arrivals when
# the constraints are read, so wires are estimated first, as the sign-off
# extracts them before it reads the constraints.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers -clock $clock_layers
protect_spares 1

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set reports $build/reports
file mkdir $reports
global_route -allow_congestion -congestion_report_file $reports/7_route_congestion.rpt

# ---------------------------------------------------------------------------
# Repair on global routes
# ---------------------------------------------------------------------------
estimate_parasitics -global_routing
repair_electrical
repair_timing -setup -setup_margin $route_setup_margin
# Port buffers drive the top's wires, so hold repair leaves them and their
# port nets as they are and puts its delay cells behind them.
set port_cells [port_cells]
set_dont_touch $port_cells
set port_nets [port_nets]
set_dont_touch $port_nets
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $route_hold_margin
set_dont_use $hold_cells
unset_dont_touch $port_cells
# Recovery runs once the port buffers are free again, because remove_buffers
# refuses a cell that drives a dont_touch buffer. The recovery itself never
# picks a port buffer, and the port nets stay fixed.
puts "route: [recover_hold_cells $repair_corners $route_hold_margin $hold_recovery_guard $hold_cells hold* {estimate_parasitics -placement}] hold cells taken out"
unset_dont_touch $port_nets
detailed_placement
check_placement -verbose
file delete $reports/7_route_congestion.rpt
global_route -allow_congestion -congestion_report_file $reports/7_route_congestion.rpt

# The router writes no report when nothing overflows.
set overflow 0
if {![file exists $reports/7_route_congestion.rpt]} {
  close [open $reports/7_route_congestion.rpt w]
}
set congestion [open $reports/7_route_congestion.rpt]
foreach line [split [read $congestion] \n] {
  if {[string match "violation type:*" $line]} {
    incr overflow
  }
}
close $congestion
puts "route: $overflow global route edges over capacity"

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
detailed_route \
  -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer    $route_top_layer \
  -output_drc           $reports/7_route_drc.rpt

# ---------------------------------------------------------------------------
# Repair on extracted wires
# ---------------------------------------------------------------------------
# Only end points under the hold margin get cells here. Padding the ones that
# meet it narrowly as well had added hundreds of cells for a single miss.
set route_args [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer]
set_dont_touch $port_cells
set_dont_touch $port_nets
unset_dont_use $hold_cells
repair_on_extracted_wires $route_setup_margin $route_hold_margin {} $route_args 1
set_dont_use $hold_cells
unset_dont_touch $port_cells

# ---------------------------------------------------------------------------
# Hold recovery on extracted wires
# ---------------------------------------------------------------------------
puts "route: [recover_routed_hold_cells $repair_corners $route_hold_margin $hold_recovery_guard \
  $hold_cells hold* $route_args] hold cells taken out on extracted wires"
unset_dont_touch $port_nets

# ---------------------------------------------------------------------------
# Fillers and checks
# ---------------------------------------------------------------------------
filler_placement $filler_cells
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $reports/7_route_drc.rpt
set violations 0
set markers [open $reports/7_route_drc.rpt]
foreach line [split [read $markers] \n] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $markers
set wiring [wiring_faults]
puts "route: $violations router violations, $wiring wiring faults"

# ---------------------------------------------------------------------------
# Save
# ---------------------------------------------------------------------------
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db  $build/7_route.odb
write_def $build/7_route.def

# ---------------------------------------------------------------------------
# Reports on extracted wires
# ---------------------------------------------------------------------------
extract_parasitics -for_timing
foreach corner $repair_corners {
  report_checks -path_delay max -corner $corner -group_path_count 10 \
    -format full_clock_expanded -digits 1 > $reports/7_route_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 10 \
    -format full_clock_expanded -digits 1 > $reports/7_route_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_route_electrical.rpt
report_clock_skew > $reports/7_route_skew.rpt

set figures {}
foreach corner $repair_corners {
  lappend figures [format "%s_wns_ps %.1f" $corner [worst_slack -max -corner $corner]]
  lappend figures [format "%s_hold_ps %.1f" $corner [worst_slack -min -corner $corner]]
}
lappend figures [format "tns_ps %.1f" [total_negative_slack -max]]
lappend figures [format "area_um2 %.1f" [expr {[rsz::design_area] * 1e12}]]
lappend figures "hold_cells [llength [hold_cell_names $hold_cells hold*]]"
lappend figures "overflow $overflow"
lappend figures "drc $violations"
set metrics [open $reports/7_route.metrics w]
puts $metrics [join $figures \n]
close $metrics
puts "route: [join $figures {, }]"
