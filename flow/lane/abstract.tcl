# ===========================================================================
# abstract.tcl : lane LEF and timing view, one corner
# ===========================================================================
source flow/lane/settings.tcl
set_thread_count $threads

set corner   $::env(LANE_CORNER)
set source   $::env(LANE_ABSTRACT_FROM)
set abstract $build/abstract
file mkdir $abstract

# ---------------------------------------------------------------------------
# Read layout at one corner
# ---------------------------------------------------------------------------
# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [corner_libs [string toupper $corner]] {
  read_liberty $lib
}
read_db $build/$source.odb

# Port budgets count from the tree's mean arrival once it is built.
set ::clock_tree_built [expr {$source ni {2_floorplan 3_pdn 4_scan 5_place}}]

# The timing view would count the clock port's driving cell into every arc,
# so the view is written from a copy of the constraints without drivers.
set in  [open $func_sdc]
set sdc $abstract/vsu_lane_$corner.sdc
set out [open $sdc w]
foreach line [split [read $in] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $out $line
  }
}
close $in
close $out
read_sdc $sdc

# A routed lane is extracted, a placed one estimated, and a floorplan is timed
# without wires.
source $platform/setRC.tcl
set unplaced 0
set routed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set_propagated_clock [all_clocks]
  set_extraction_rules_file $platform/rcx_patterns.rules
  extract_parasitics -for_timing
} elseif {$unplaced == 0} {
  estimate_parasitics -placement
}

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
write_timing_model -library_name vsu_lane_$corner $abstract/vsu_lane_$corner.lib

# The view gives the earliest and latest insertion only. The top balances its
# own flops against the lane's mean, which is written beside the view: the
# mean late arrival at the flops behind the clock pin.
set total 0.0
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_property $pin instance] ref_name] eq $macro_master} continue
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
  incr count
}
if {!$count} {
  error "abstract: no clocked flop found"
}
set insertion [open $abstract/vsu_lane_insertion_$corner.txt w]
puts $insertion [format "mean_late_insertion_ps %.1f" [expr {$total / $count}]]
close $insertion
# A hook may write the LEF with the router's own options; without one the
# plain abstract is written.
if {$corner eq "ss"} {
  set lane_abstract_lef $abstract/vsu_lane_raw.lef
  if {[info exists ::env(LANE_ABSTRACT_LEF_HOOK)]} {
    source $::env(LANE_ABSTRACT_LEF_HOOK)
  } else {
    write_abstract_lef $lane_abstract_lef
  }
}
