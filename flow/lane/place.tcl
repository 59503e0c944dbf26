# ===========================================================================
# place.tcl : lane placement, repair and timing at SS
# ===========================================================================
source flow/lane/settings.tcl
set_thread_count $threads

# ---------------------------------------------------------------------------
# Read scan netlist
# ---------------------------------------------------------------------------
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [corner_libs SS] {
  read_liberty $lib
}
read_db $build/4_scan.odb
read_sdc $func_sdc

source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers -clock $clock_layers

# ---------------------------------------------------------------------------
# Read stage region
# ---------------------------------------------------------------------------
# The read stage takes 128 bits from each bank. Placed beside the west pair,
# its read data from three macros crosses that pair on M6, the only layer that
# runs east and west over the macros, and overflows it. Its registers are held
# in a band just above the macro row, between the pairs' outer edges, where
# every horizontal layer is free.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set row_lx 1e30
set row_ux 0
set row_uy 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set box [$inst getBBox]
  set row_lx [expr {min($row_lx, [$box xMin])}]
  set row_ux [expr {max($row_ux, [$box xMax])}]
  set row_uy [expr {max($row_uy, [$box yMax])}]
}
set band_ly [expr {$row_uy + round($macro_halo * $dbu)}]
set band_uy [expr {$band_ly + round($read_band_height * $dbu)}]
set region [odb::dbRegion_create $block read_stage]
odb::dbBox_create $region $row_lx $band_ly $row_ux $band_uy
set group [odb::dbGroup_create $region read_stage]
set members 0
foreach inst [$block getInsts] {
  if {[string match u_read.* [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}

# The band keeps other cells out, so the gates that feed its registers alone
# and the inverters on their outputs piled up at the band's west end, where
# global routing ran short of horizontal tracks. Those gates join the group.
set neighbours 0
foreach register [$group getInsts] {
  foreach iterm [$register getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set inst [$other getInst]
      set master [[$inst getMaster] getName]
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [string match *DF* $master] || [string match ICG* $master]} continue
      set feeds  [expr {[$iterm isInputSignal] && [$other isOutputSignal] && [llength [$net getITerms]] == 2}]
      set inverts [expr {[$iterm isOutputSignal] && [$other isInputSignal] && [string match INV* $master]}]
      if {$feeds || $inverts} {
        $group addInst $inst
        incr neighbours
      }
    }
  }
}
puts "place: $neighbours read stage gates joined the band"
puts [format "place: %d read stage registers in x %.3f to %.3f, y %.3f to %.3f" $members \
  [expr {double($row_lx) / $dbu}] [expr {double($row_ux) / $dbu}] \
  [expr {double($band_ly) / $dbu}] [expr {double($band_uy) / $dbu}]]

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------
# The ring's inputs meet its outputs and the scan chains' ends at the middle of the east edge, where global
# routing ran one vertical track short. A partial blockage thins the cells there during global placement
# only, since the fixed edge taps under it would fail the legality check.
set crowd [odb::dbBlockage_create $block \
  [expr {round(($die_width - $core_margin - $crowd_width) * $dbu)}] [expr {round(($die_height / 2 - $crowd_height / 2) * $dbu)}] \
  [expr {round(($die_width - $core_margin) * $dbu)}] [expr {round(($die_height / 2 + $crowd_height / 2) * $dbu)}]]
$crowd setMaxDensity $crowd_density

# The logic west of the read band meets the band's west end, and its horizontal wires into the band
# ran short of tracks there, so that end is thinned the same way.
set band_crowd [odb::dbBlockage_create $block \
  [expr {$row_lx - round($band_crowd_width * $dbu)}] $band_ly $row_lx $band_uy]
$band_crowd setMaxDensity $crowd_density
global_placement -timing_driven -routability_driven -density $place_density
odb::dbBlockage_destroy $crowd
odb::dbBlockage_destroy $band_crowd

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# Chains are stitched by place: the flops are cut into bands of equal count
# from north to south, one chain a band. Each chain enters from the east edge,
# runs west along the upper half of its band and back east along the lower
# half to its output. SDFH has only QN, so each stage inverts the shift data.
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 2 -decreasing $flops]
set count [llength $flops]

proc port_net {block name} {
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    error "place: no port $name"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last  [expr {($chain + 1) * $count / $scan_chains - 1}]
  set band  [lrange $flops $first $last]
  set half  [expr {[llength $band] / 2}]
  set order [concat \
    [lsort -integer -index 1 -decreasing [lrange $band 0 [expr {$half - 1}]]] \
    [lsort -integer -index 1 -increasing [lrange $band $half end]]]

  set previous [port_net $block scan_in\[$chain\]]
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }

  # The RTL drives the scan output from a tie cell until the chain exists.
  set out_term [$block findBTerm scan_out\[$chain\]]
  set old_net  [$out_term getNet]
  $out_term connect $previous
  if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]] && [llength [$old_net getITerms]] == 1} {
        odb::dbInst_destroy $tie
      }
    }
    if {![llength [$old_net getITerms]] && ![llength [$old_net getBTerms]]} {
      odb::dbNet_destroy $old_net
    }
  }
  puts "place: scan chain $chain holds [llength $order] flops"
}

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
source flow/spares.tcl

# ---------------------------------------------------------------------------
# Port buffers and design repair
# ---------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports -inputs -outputs

# buffer_ports passes over the scan enable, which case analysis holds in this
# mode, so it gets its buffer here and its tree from repair_design.
insert_buffer -net scan_en -buffer_cell $port_buffer \
  -buffer_name scan_en_port_buffer -net_name scan_en_buffered
repair_electrical

# ---------------------------------------------------------------------------
# Timing repair and detailed placement
# ---------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/5_place_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/5_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_place_electrical.rpt
report_design_area > $reports/5_place_area.rpt

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cells 0
set slvt  0
set used  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set wns  [sta::worst_slack -max]
set tns  [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
set area [expr {[rsz::design_area] * 1e12}]
set figures [format "wns_ps %.1f\ntns_ps %.1f\nhold_ps %.1f\narea_um2 %.1f\ncells %d\nslvt_pct %.1f\nutilization_pct %.1f" \
  $wns $tns $hold $area $cells [expr {100.0 * $slvt / $cells}] [expr {100.0 * $used / $core_area}]]
set metrics [open $reports/5_place.metrics w]
puts $metrics $figures
close $metrics
puts "place: [string map [list \n {, }] $figures]"

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
with_output_to_variable setup_issues { check_setup }
if {[string trim $setup_issues] ne ""} {
  puts $setup_issues
  error "place: check_setup is not clean"
}

set unpowered 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unpowered
    }
  }
}
if {$unpowered} {
  error "place: $unpowered supply pins have no net"
}

# ---------------------------------------------------------------------------
# Save
# ---------------------------------------------------------------------------
write_db  $build/5_place.odb
write_def $build/5_place.def
write_verilog $build/5_place.v
