# ===========================================================================
# flat_timing.tcl : flat timing of the top and its lanes, one corner
# ===========================================================================
# Each lane copy keeps its own routed netlist and its own extracted parasitics under its instance path,
# so paths that cross a lane's edge are timed through the lane's real cells and wires.

set corner    $::env(FLAT_CORNER)
set platform  $::env(PLATFORM_DIR)
set reports   $::env(FLAT_REPORTS)
set top_netlist  $::env(FLAT_TOP_NETLIST)
set top_spef     $::env(FLAT_TOP_SPEF)
set lane_netlist $::env(FLAT_LANE_NETLIST)
set lane_spef    $::env(FLAT_LANE_SPEF)
file mkdir $reports

proc need {path} {
  if {![file exists $path]} {
    error "flat: $path is missing"
  }
  return $path
}

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
set corner_name [string toupper $corner]
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_name}_nldm_2*.lib.gz]] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner_name}_nldm_220123.lib
}
# The register file has a typical view only, which the constraints derate.
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# ---------------------------------------------------------------------------
# Netlists and parasitics
# ---------------------------------------------------------------------------
read_verilog [need $lane_netlist]
read_verilog [need $top_netlist]
link_design noyon_vsu

read_spef [need $top_spef]
set lanes [lsort [lmap cell [get_cells -filter "ref_name == vsu_lane" *] { get_full_name $cell }]]
if {[llength $lanes] != 8} {
  error "flat: [llength $lanes] lane instances, 8 expected"
}
foreach lane $lanes {
  read_spef -path $lane [need $lane_spef]
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc constraints/noyon_vsu.func.sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 \
  > $reports/flat_setup_$corner.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 \
  > $reports/flat_hold_$corner.rpt

# Paths that cross a lane's edge: lane to lane over the ring, spine to lane and lane to spine
set ring_in  [get_pins u_lane*/ring_in_*]
set ctl_in   [get_pins u_lane*/ctl_*]
set sts_out  [get_pins u_lane*/sts_*]
report_checks -path_delay max -through $ring_in -group_path_count 5 -digits 1 > $reports/flat_ring_setup_$corner.rpt
report_checks -path_delay min -through $ring_in -group_path_count 5 -digits 1 > $reports/flat_ring_hold_$corner.rpt
report_checks -path_delay max -through [concat $ctl_in $sts_out] -group_path_count 5 -digits 1 \
  > $reports/flat_spine_setup_$corner.rpt
report_checks -path_delay min -through [concat $ctl_in $sts_out] -group_path_count 5 -digits 1 \
  > $reports/flat_spine_hold_$corner.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/flat_electrical_$corner.rpt

proc slack_through {kind pins} {
  set path [lindex [find_timing_paths -path_delay $kind -through $pins] 0]
  if {$path eq ""} {
    error "flat: no $kind path through the given pins"
  }
  get_property $path slack
}

set figures [list \
  [format "setup_wns_ps %.1f" [worst_slack -max]] \
  [format "setup_tns_ps %.1f" [total_negative_slack -max]] \
  [format "hold_wns_ps %.1f" [worst_slack -min]] \
  [format "ring_setup_ps %.1f" [slack_through max $ring_in]] \
  [format "ring_hold_ps %.1f" [slack_through min $ring_in]] \
  [format "spine_lane_setup_ps %.1f" [slack_through max [concat $ctl_in $sts_out]]] \
  [format "spine_lane_hold_ps %.1f" [slack_through min [concat $ctl_in $sts_out]]]]
set metrics [open $reports/flat_$corner.metrics w]
puts $metrics [join $figures \n]
close $metrics
puts "flat $corner: [join $figures {, }]"

if {[worst_slack -max] < 0 || [worst_slack -min] < 0} {
  error "flat $corner: timing is missed"
}
