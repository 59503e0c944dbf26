# ===========================================================================
# place.tcl : spine placement, scan stitching and timing repair at SS
# ===========================================================================
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stations.tcl]

read_stage 4_scan
set_dont_use $dont_use_cells

set block   [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The clock port behind a register's clock pin, through clock gates, buffers and inverters
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
        break
      }
    }
    if {$driver eq ""} break
    set inputs {}
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} {
        lappend inputs $term
      }
    }
    set next [$driver findITerm CLK]
    if {$next eq "NULL"} {
      if {[llength $inputs] != 1} break
      set next [lindex $inputs 0]
    }
    set net [$next getNet]
  }
  return ""
}

proc output_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_[$flop getName]"]
    $iterm connect $net
  }
  return $net
}

# No chain segment ends on a synchronizer's first stage, which the crossing check refuses.
proc first_stage_first {flops} {
  lsort -command {apply {{a b} {
    expr {[string match $::sync_first_stage [$b getName]] - [string match $::sync_first_stage [$a getName]]}
  }}} $flops
}

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------
global_placement -timing_driven -density $place_density -random_seed $place_seed

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# Chain j (0 to 31) runs from scan_in[j] through a spine segment of core-domain flops into chain j mod 4
# of lane j div 4; chain 32 holds the fabric-domain flops. Flops go to the nearest lane with room,
# each lane's share is cut into four chains from north to south, and each chain ends nearest its lane.
set core_flops   {}
set fabric_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} continue
  switch -- [clock_source [$inst findITerm CLK]] {
    clk     { lappend core_flops $inst }
    hclk    { lappend fabric_flops $inst }
    default { error "scan: no clock port found behind [$inst getName]" }
  }
}

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lane_master} continue
  regexp {([0-7])\D*$} [$inst getName] -> number
  dict set lanes $number $inst
}

set room [expr {int(ceil([llength $core_flops] / 8.0))}]
set ranked {}
foreach flop $core_flops {
  set place [centre $flop]
  set choices [lsort -integer -index 1 [lmap {number lane} $lanes {
    list $number [distance $place [centre [$lane findITerm {scan_in[0]}]]]
  }]]
  lappend ranked [list $flop [lindex $choices 0 1] [lmap choice $choices { lindex $choice 0 }]]
}
set share [dict create]
foreach entry [lsort -integer -index 1 $ranked] {
  lassign $entry flop nearest order
  foreach number $order {
    if {![dict exists $share $number] || [llength [dict get $share $number]] < $room} {
      dict lappend share $number $flop
      break
    }
  }
}

set stitched 0
dict for {number lane} $lanes {
  set members [expr {[dict exists $share $number] ? [dict get $share $number] : {}}]
  set members [lsort -decreasing -command {apply {{a b} {
    expr {[lindex [centre $a] 1] - [lindex [centre $b] 1]}
  }}} $members]
  set length [expr {int(ceil([llength $members] / 4.0))}]
  for {set chain 0} {$chain < 4} {incr chain} {
    set segment [lrange $members [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set lane_pin [$lane findITerm "scan_in\[$chain\]"]
    set target [centre $lane_pin]
    set segment [first_stage_first [lsort -decreasing -command {apply {{a b} {
      upvar 1 target target
      expr {[distance [centre $a] $target] - [distance [centre $b] $target]}
    }}} $segment]]
    set previous [$lane_pin getNet]
    foreach flop $segment {
      [$flop findITerm SI] connect $previous
      set previous [output_net $flop]
      incr stitched
    }
    $lane_pin connect $previous
  }
}

set scan_out     [$block findBTerm {scan_out[32]}]
set fabric_flops [first_stage_first $fabric_flops]
set previous     [[$block findBTerm {scan_in[32]}] getNet]
foreach flop $fabric_flops {
  [$flop findITerm SI] connect $previous
  set previous [output_net $flop]
  incr stitched
}
set tied [$scan_out getNet]
$scan_out connect $previous
if {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && ![llength [$tied getBTerms]]} {
  odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
  odb::dbNet_destroy $tied
}
puts "scan: [llength $core_flops] core and [llength $fabric_flops] fabric flops, $stitched stitched into 33 chains"

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------
buffer_ports -inputs -outputs -buffer_cell $port_buffer
puts "place: [regroup] port buffers and new cells joined their regions"
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed
puts "place: [align_edge_buffers] edge buffers in line with their ports"

# ---------------------------------------------------------------------------
# Spare cells and revision cells
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] .. spares.tcl]

# ---------------------------------------------------------------------------
# Ring repeater stations
# ---------------------------------------------------------------------------
lassign [place_ring_stations] stations station_nets removed
regroup
detailed_placement
hold_ring_stations $stations $station_nets
puts "place: [llength $stations] ring stations of $station_cell beside lanes [join $station_lanes {, }], in place of $removed placement buffers"

# ---------------------------------------------------------------------------
# Electrical repair
# ---------------------------------------------------------------------------

# Case analysis would hide the scan enable's two thousand loads from the electrical repair, so it is
# lifted for that step alone.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_electrical
set_case_analysis 0 [get_ports scan_en]
regroup
align_edge_buffers
detailed_placement

# Legalization and repair can move a gate a few um from the pair placed beside it before the gate is
# held (6.4 um on release 3.2's first top). Once the gates are held, each pair is placed again beside its
# own gate, clear of every fixed cell but itself.
proc reseat_revision_pairs {} {
  set pairs [dict create]
  foreach inst [$::block getInsts] {
    if {[string match $::revision_pattern [$inst getName]]} {
      dict lappend pairs [regsub {\.[^.]*$} [$inst getName] ""] $inst
    }
  }
  set moved 0
  dict for {pair members} $pairs {
    set anchor ""
    foreach inst $members {
      foreach iterm [[[tie_output $inst] getNet] getITerms] {
        if {[$iterm getInst] ni $members} {
          set anchor [$iterm getInst]
        }
      }
    }
    if {$anchor eq ""} {
      error "spares: revision cell $pair drives no load"
    }
    set taken {}
    foreach inst [$::block getInsts] {
      if {$inst in $members || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
      set box [$inst getBBox]
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set pad [expr {$::revision_padding * $::site_width}]
    set width [expr {2 * $pad}]
    foreach inst $members {
      incr width [[$inst getMaster] getWidth]
    }
    lassign [$anchor getLocation] x y
    lassign [pair_site [expr {$x + [[$anchor getMaster] getWidth]}] $y $width $taken] x y
    incr x $pad
    foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $members] {
      if {[lindex [$inst getLocation] 0] != $x || [lindex [$inst getLocation] 1] != $y} {
        incr moved
      }
      $inst setPlacementStatus PLACED
      $inst setOrient [row_orient $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [[$inst getMaster] getWidth]
    }
  }
  pad_revision_cells
  return $moved
}

# Once legal, the gates that read the revision bits are held, and their tie pairs placed beside them again.
puts "place: [hold_revision_loads] revision bit loads held"
puts "place: [reseat_revision_pairs] revision cells placed again beside their gates"
detailed_placement

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
regroup
align_edge_buffers
detailed_placement
check_placement

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 10 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area > $reports/place_area.rpt
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
}
puts [format "place: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d spine cells, %.1f um2" \
        $setup_wns $setup_tns $hold_wns $cells $cell_area]

# ---------------------------------------------------------------------------
# Save
# ---------------------------------------------------------------------------
write_db  $build_dir/5_place.odb
write_def $build_dir/5_place.def

# ---------------------------------------------------------------------------
# Routability
# ---------------------------------------------------------------------------
# A global route after the save, for its congestion report alone
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt
