# ===========================================================================
# cts.tcl : lane clock tree and repair at SS and FF
# ===========================================================================
source flow/lane/settings.tcl
source flow/hold_recovery.tcl
source flow/spare_protect.tcl
set_thread_count $threads

# ---------------------------------------------------------------------------
# Read placement at both repair corners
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
read_db $build/5_place.odb
read_sdc $func_sdc

source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers -clock $clock_layers
protect_spares 0

# The platform prices clock wires at a thin layer's resistance; the tree is
# routed on M4 to M6, so it is estimated with M5's.
set_wire_rc -clock -layer $clock_wire_layer

# ---------------------------------------------------------------------------
# Register file clock pins
# ---------------------------------------------------------------------------
# The tree builder would give the macros a tree of their own, balanced apart
# from the flops, so their clock pins leave the clock net here and join the
# register tree once it is built.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $clock_net} {
      error "cts: [$inst getName]/$pin is not on the clock net"
    }
    $iterm disconnect
    lappend macro_pins $iterm
  }
}
puts "cts: [llength $macro_pins] macro clock pins taken off the clock net"

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
estimate_parasitics -placement
clock_tree_synthesis \
  -buf_list      $clock_buffers \
  -root_buf      $clock_root \
  -max_skew      $clock_max_skew \
  -max_sink_slew $clock_sink_slew
protect_spares 1

# ---------------------------------------------------------------------------
# Register file clock buffers
# ---------------------------------------------------------------------------
# Each macro gets its own buffer beside its clock pins (two pins of 25 fF), fed
# from the ungated register tree above its nearest leaf. The macro's 55 ps hold
# on its write inputs is far above a flop's, so the feed is taken enough levels
# up that the macro is clocked a little ahead of the flops that launch into it;
# the read path, launched by the macro, gains what the write path gives up.
proc ungated_leaves {net} {
  set leaves {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend leaves {*}[ungated_leaves [[$inst findITerm Y] getNet]]
    } elseif {[string match *DF* $master]} {
      incr sinks
    }
  }
  if {$sinks} {
    lappend leaves $net
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  error "cts: net [$net getName] has no driver"
}

set leaf_drivers [lmap leaf [ungated_leaves $clock_net] { driver_of $leaf }]
if {![llength $leaf_drivers]} {
  error "cts: no leaf of the register tree found"
}

set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set index 0
foreach {read_pin write_pin} $macro_pins {
  set macro [$read_pin getInst]
  lassign [$read_pin getAvgXY] found px py
  set nearest {}
  set nearest_distance 1e30
  foreach driver $leaf_drivers {
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $px) + abs($dy - $py)}]
    if {$distance < $nearest_distance} {
      set nearest $driver
      set nearest_distance $distance
    }
  }
  set feed [[$nearest findITerm A] getNet]
  for {set level 1} {$level < $macro_clock_feed_levels} {incr level} {
    set above [driver_of $feed]
    if {![string match BUF* [[$above getMaster] getName]]} {
      error "cts: [$feed getName] is driven by [$above getName], not a clock buffer, $level levels above [$nearest getName]"
    }
    set feed [[$above findITerm A] getNet]
  }

  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
  set net    [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $read_pin connect $net
  $write_pin connect $net

  # Pins face out of the pair, so the buffer goes to the side the pins are on.
  set side [expr {[$macro getOrient] eq "MY" ? 1 : -1}]
  set bx [expr {$px + $side * int(($macro_halo + 0.5) * $dbu)}]
  if {$side < 0} {
    set bx [expr {$bx - [$buffer_master getWidth]}]
  }
  $buffer setLocation $bx $py
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked by %s from %s" [$macro getName] [$buffer getName] [$feed getName]]
  incr index
}
global_connect
detailed_placement

# ---------------------------------------------------------------------------
# Port budgets against the tree
# ---------------------------------------------------------------------------
# The constraints place port delays at the registers' mean clock arrival, which
# exists only once the tree is built. Its reference register is taken from the
# arrivals when they are read, so wires are estimated first.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------
repair_electrical
repair_timing -setup -setup_margin $cts_setup_margin
# Hold repair may use the delay cells, which the other repairs leave alone.
# Port buffers drive the top's wires, so hold repair leaves them and their
# port nets as they are and puts its delay cells behind them.
set port_cells [port_cells]
set_dont_touch $port_cells
set port_nets [port_nets]
set_dont_touch $port_nets
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $cts_hold_margin
set_dont_use $hold_cells
unset_dont_touch $port_cells
# Recovery runs once the port buffers are free again, because remove_buffers
# refuses a cell that drives a dont_touch buffer. The recovery itself never
# picks a port buffer, and the port nets stay fixed.
puts "cts: [recover_hold_cells $repair_corners $cts_hold_margin $hold_recovery_guard $hold_cells hold* {estimate_parasitics -placement}] hold cells taken out"
unset_dont_touch $port_nets
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_clock_skew > $reports/6_cts_skew.rpt
foreach corner $repair_corners {
  report_checks -path_delay max -corner $corner -group_path_count 10 \
    -format full_clock_expanded -digits 1 > $reports/6_cts_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 10 \
    -format full_clock_expanded -digits 1 > $reports/6_cts_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_cts_electrical.rpt

set figures {}
foreach corner $repair_corners {
  lappend figures [format "%s_wns_ps %.1f" $corner [worst_slack -max -corner $corner]]
  lappend figures [format "%s_hold_ps %.1f" $corner [worst_slack -min -corner $corner]]
}
lappend figures [format "tns_ps %.1f" [total_negative_slack -max]]
lappend figures [format "area_um2 %.1f" [expr {[rsz::design_area] * 1e12}]]
set metrics [open $reports/6_cts.metrics w]
puts $metrics [join $figures \n]
close $metrics
puts "cts: [join $figures {, }]"

# ---------------------------------------------------------------------------
# Save
# ---------------------------------------------------------------------------
write_db  $build/6_cts.odb
write_def $build/6_cts.def
