# ===========================================================================
# check_floorplan.tcl : floorplan, pin and scan targets of a level
# ===========================================================================
# Run in OpenROAD with CHECK_LEVEL (lane or top), CHECK_FLOORPLAN_DEF (the
# floorplan stage) and CHECK_PLACED_DEF (the placed stage). Every target that
# cannot be measured counts as failed.

set level       $::env(CHECK_LEVEL)
set floor_def   $::env(CHECK_FLOORPLAN_DEF)
set placed_def  $::env(CHECK_PLACED_DEF)
set platform    $::env(PLATFORM_DIR)
set extra_lefs  [expr {[info exists ::env(CHECK_EXTRA_LEFS)] ? $::env(CHECK_EXTRA_LEFS) : ""}]

set passed 0
set failed 0

proc result {ok name detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
set lane_aspect          2.0
set lane_utilization     0.52
set lane_macro_channel   12.0
set lane_top_layer       M6
set lane_chains          4
set top_chains           33
set top_aspect           1.2
set top_aspect_tolerance 0.06
set top_top_layer        M7
set top_channel_max      12.0
set keepout_width        40.0
set keepout_height       30.0
set pin_layers           {M4 M5 M6 M7}
set slvt_share_max       0.28

# Spare cells (Noyon-VSU specification, section 13.1): clusters of each level, the mix of one cluster and
# the largest distance from a register to the nearest cluster
set spare_prefix         spare_
set spare_ties           {tiehi TIEHIx1_ASAP7_75t_L tielo TIELOx1_ASAP7_75t_L}
set lane_spare_clusters  19
set lane_spare_mix {
  inv    INVx2_ASAP7_75t_L      2
  buf    BUFx2_ASAP7_75t_L      1
  nand2  NAND2x1_ASAP7_75t_L    2
  nor2   NOR2x1_ASAP7_75t_L     2
  nand4  NAND4xp75_ASAP7_75t_L  2
  nor4   NOR4xp75_ASAP7_75t_L   2
  aoi22  AOI22x1_ASAP7_75t_L    1
  oai22  OAI22x1_ASAP7_75t_L    1
  ao22   AO22x1_ASAP7_75t_L     1
  xor2   XOR2x1_ASAP7_75t_L     1
  sdfh   SDFHx1_ASAP7_75t_L     1
}
set lane_spare_reach     25.0
set top_spare_clusters   11
set top_spare_north      7
set top_spare_mix {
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
set top_north_reach      25.0
# Outside the north band four clusters share the spine column, 284.24 um long from the south channel to
# the north band and 22 um wide. On an even grid along it no point lies farther from a cluster than
# 284.24 / 8 + 22 / 2 um.
set top_spare_reach      46.5
set spare_flop_kind      sdfh
set spare_flop_tied      {D SI SE}
set spare_high_kinds     {nand2 nand4}

# Revision cells of the ID register's revision field, the read data register they reach, and the
# largest gap between a pair's cells and from the pair to the gate that its bit feeds, in um
set revision_bits        8
set revision_cells       {u_csr_ahb.u_core.g_revision*.u_cell.u_*}
set revision_register    {u_csr_ahb.u_core.read_data*}
set revision_depth       10
set revision_gap         0.5
set revision_distance    5.0

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
foreach lef $extra_lefs {
  read_lef $lef
}

# ---------------------------------------------------------------------------
# Helpers on one design
# ---------------------------------------------------------------------------
proc load_def {path} {
  if {[catch {ord::get_db_block} block] == 0 && $block ne "NULL"} {
    odb::dbChip_destroy [[ord::get_db] getChip]
  }
  read_def $path
  set ::block [ord::get_db_block]
  set ::dbu   [$::block getDbUnitsPerMicron]
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc pin_side {term} {
  set die [$::block getDieArea]
  set pins [$term getBPins]
  if {[llength $pins] == 0} {
    return none
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set margin $::dbu
  if {$x <= [$die xMin] + $margin} { return west }
  if {$x >= [$die xMax] - $margin} { return east }
  if {$y >= [$die yMax] - $margin} { return north }
  if {$y <= [$die yMin] + $margin} { return south }
  return inside
}

proc pin_layer {term} {
  set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
  return [[$box getTechLayer] getName]
}

proc pin_y {term} {
  set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
  return [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc setting {file name} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp -line "^\\s*set\\s+$name\\s+(\\S+)" $text -> value]} {
    return ""
  }
  return $value
}

proc layer_number {name} {
  if {![regexp {M(\d+)$} $name -> number]} {
    return 99
  }
  return $number
}

# Next scan input or the chain's output port behind a net, through buffers.
proc scan_successor {net index} {
  set frontier [list $net]
  for {set depth 0} {$depth < 40 && [llength $frontier] > 0} {incr depth} {
    set buffers {}
    foreach current $frontier {
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq "scan_out\[$index\]"} {
          return [list port ""]
        }
      }
      foreach iterm [$current getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          return [list flop [$iterm getInst]]
        }
        if {[regexp {^scan_in\[(\d+)\]$} $pin -> lane_chain] && [[[$iterm getInst] getMaster] isBlock]} {
          return [list block [list [$iterm getInst] $lane_chain]]
        }
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
          lappend buffers [$iterm getInst]
        }
      }
    }
    set frontier {}
    foreach buffer $buffers {
      foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend frontier [$iterm getNet]
        }
      }
    }
  }
  return [list none ""]
}

# Follow scan chain i from its input port to its output port.
proc trace_chain {index} {
  set term [$::block findBTerm "scan_in\[$index\]"]
  if {$term eq "NULL"} {
    return [list -1 "no port scan_in\[$index\]"]
  }
  set net [$term getNet]
  set length 0
  set seen {}
  while {1} {
    if {$net eq "NULL"} {
      return [list -1 "chain $index ends on an unconnected pin after $length flops"]
    }
    lassign [scan_successor $net $index] kind next
    if {$kind eq "port"} {
      return [list $length ""]
    }
    if {$kind eq "none"} {
      return [list -1 "chain $index leaves the flops at net [$net getName] after $length flops"]
    }
    if {$kind eq "block"} {
      lassign $next block lane_chain
      set output [$block findITerm "scan_out\[$lane_chain\]"]
      if {$output eq "NULL"} {
        return [list -1 "chain $index enters [$block getName] with no scan_out\[$lane_chain\]"]
      }
      incr ::block_segments
      set net [$output getNet]
      continue
    }
    if {[dict exists $seen [$next getName]]} {
      return [list -1 "chain $index loops at [$next getName]"]
    }
    dict set seen [$next getName] 1
    incr length
    lappend ::chained [$next getName]
    set output "NULL"
    foreach iterm [$next getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$output eq "NULL"} {
      return [list -1 "flop [$next getName] has no output"]
    }
    set net [$output getNet]
  }
}

# SLVT share of the standard cells, taps and fill aside
proc check_slvt {name} {
  set total 0
  set slvt 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  if {$total == 0} {
    result 0 $name "no standard cells"
    return
  }
  set share [expr {double($slvt) / $total}]
  result [expr {$share <= $::slvt_share_max}] $name \
    [format "%d of %d cells SLVT (%.1f%%, limit %.0f%%)" $slvt $total [expr {100 * $share}] [expr {100 * $::slvt_share_max}]]
}

proc check_scan {chains balanced_chains spread_max} {
  set ::chained {}
  set ::block_segments 0
  set lengths {}
  set problems {}
  for {set index 0} {$index < $chains} {incr index} {
    lassign [trace_chain $index] length problem
    if {$length < 0} {
      lappend problems $problem
    } else {
      lappend lengths $length
    }
  }
  result [expr {[llength $problems] == 0}] scan_chains \
    "[llength $lengths] of $chains chains traced, $::block_segments through hardened blocks, own flops $lengths [join $problems {; }]"
  set balanced [lrange $lengths 0 [expr {$balanced_chains - 1}]]
  if {[llength $balanced] > 0} {
    set spread [expr {[tcl::mathfunc::max {*}$balanced] - [tcl::mathfunc::min {*}$balanced]}]
    result [expr {$spread <= $spread_max}] scan_balance \
      "own flops of the first $balanced_chains chains differ by $spread (at most $spread_max)"
  }
  set outside {}
  set spares 0
  set in_chain [dict create]
  foreach name $::chained {
    dict set in_chain $name 1
  }
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    # Reset synchronizer flops and the fabric reset's falling-edge sample have no scan twin.
    if {[string match ICG* $master] || [string match DFFASRHQN* $master] || [string match DFFLQN* $master]} {
      continue
    }
    # Spare flops join no chain.
    if {[string match ${::spare_prefix}* [$inst getName]]} {
      incr spares
      continue
    }
    if {![dict exists $in_chain [$inst getName]]} {
      lappend outside "[$inst getName] ($master)"
    }
  }
  result [expr {[llength $outside] == 0}] scan_coverage \
    "[llength $::chained] flops in chains, $spares spare flops exempt, [llength $outside] outside [lrange $outside 0 4]"
}

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# Spare cells by cluster: cluster number, then a dict of suffix to instance
proc spare_clusters {} {
  set clusters [dict create]
  foreach inst [$::block getInsts] {
    if {[regexp "^${::spare_prefix}(\\d+)_(\\w+)$" [$inst getName] -> cluster suffix]} {
      dict set clusters $cluster $suffix $inst
    }
  }
  return $clusters
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc check_spare_mix {name count mix} {
  set clusters [spare_clusters]
  set per_cluster [expr {[llength $::spare_ties] / 2}]
  foreach {kind master number} $mix {
    incr per_cluster $number
  }
  set total 0
  set wrong {}
  dict for {cluster members} $clusters {
    incr total [dict size $members]
    if {$cluster >= $count} {
      lappend wrong "cluster $cluster beyond $count"
      continue
    }
    set expected [dict create {*}$::spare_ties]
    foreach {kind master number} $mix {
      for {set index 0} {$index < $number} {incr index} {
        dict set expected ${kind}_$index $master
      }
    }
    dict for {suffix master} $expected {
      if {![dict exists $members $suffix]} {
        lappend wrong "${::spare_prefix}${cluster}_$suffix missing"
      } elseif {[[[dict get $members $suffix] getMaster] getName] ne $master} {
        lappend wrong "${::spare_prefix}${cluster}_$suffix is [[[dict get $members $suffix] getMaster] getName]"
      }
    }
    dict for {suffix inst} $members {
      if {![dict exists $expected $suffix]} {
        lappend wrong "[$inst getName] not in the mix"
      }
    }
  }
  for {set cluster 0} {$cluster < $count} {incr cluster} {
    if {![dict exists $clusters $cluster]} {
      lappend wrong "cluster $cluster missing"
    }
  }
  result [expr {[llength $wrong] == 0 && $total == $count * $per_cluster}] $name \
    "$total spare cells in [dict size $clusters] clusters ([expr {$count * $per_cluster}] in $count expected), [llength $wrong] off the mix [lrange $wrong 0 4]"
}

# Gate inputs on the cluster's tie nets, outputs open; the flop's data, scan input and enable on the
# tie-low net, its clock on a driven net and its output open
proc check_spare_ties {name} {
  set wrong {}
  set flops 0
  dict for {cluster members} [spare_clusters] {
    set high "NULL"
    set low  "NULL"
    if {[dict exists $members tiehi]} {
      set high [output_net [dict get $members tiehi]]
    }
    if {[dict exists $members tielo]} {
      set low [output_net [dict get $members tielo]]
    }
    if {$high eq "NULL" || [$high getName] ne "${::spare_prefix}${cluster}_high" ||
        $low eq "NULL" || [$low getName] ne "${::spare_prefix}${cluster}_low"} {
      lappend wrong "cluster $cluster ties not on ${::spare_prefix}${cluster}_high and _low"
      continue
    }
    dict for {suffix inst} $members {
      if {$suffix in {tiehi tielo}} continue
      set kind [regsub {_\d+$} $suffix ""]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {$kind eq $::spare_flop_kind} {
          if {$pin in $::spare_flop_tied} {
            set want $low
          } elseif {[$iterm isOutputSignal]} {
            set want "NULL"
          } else {
            set want clock
          }
        } elseif {[$iterm isOutputSignal]} {
          set want "NULL"
        } else {
          set want [expr {$kind in $::spare_high_kinds ? $high : $low}]
        }
        if {$want eq "clock"} {
          set driven 0
          if {$net ne "NULL"} {
            foreach other [$net getITerms] {
              if {[$other isOutputSignal]} { set driven 1 }
            }
            if {[llength [$net getBTerms]]} { set driven 1 }
          }
          if {!$driven} {
            lappend wrong "[$inst getName]/$pin has no driven clock"
          } else {
            incr flops
          }
        } elseif {$net ne $want} {
          lappend wrong "[$inst getName]/$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
        }
      }
    }
  }
  result [expr {[llength $wrong] == 0}] $name \
    "$flops spare flops clocked, [llength $wrong] pins off their ties [lrange $wrong 0 4]"
}

# Each spare inside one of the open boxes and clear of every closed one
proc check_spare_places {name open closed} {
  set wrong {}
  dict for {cluster members} [spare_clusters] {
    dict for {suffix inst} $members {
      lassign [box_of $inst] lx ly ux uy
      set inside 0
      foreach box $open {
        if {$lx >= [lindex $box 0] - 0.001 && $ly >= [lindex $box 1] - 0.001 &&
            $ux <= [lindex $box 2] + 0.001 && $uy <= [lindex $box 3] + 0.001} {
          set inside 1
        }
      }
      if {!$inside} {
        lappend wrong "[$inst getName] outside the placement area"
        continue
      }
      foreach item $closed {
        lassign $item what box
        if {$lx < [lindex $box 2] - 0.001 && $ux > [lindex $box 0] + 0.001 &&
            $ly < [lindex $box 3] - 0.001 && $uy > [lindex $box 1] + 0.001} {
          lappend wrong "[$inst getName] in $what"
          break
        }
      }
    }
  }
  result [expr {[llength $wrong] == 0}] $name "[llength $wrong] spares misplaced [lrange $wrong 0 4]"
}

# Largest distance, along the routing axes, from a register to the centre of the nearest cluster; a
# register inside the band box, if given, is held to the band's own limit.
proc spare_centres {} {
  set centres {}
  dict for {cluster members} [spare_clusters] {
    set sx 0.0
    set sy 0.0
    dict for {suffix inst} $members {
      lassign [box_of $inst] lx ly ux uy
      set sx [expr {$sx + ($lx + $ux) / 2}]
      set sy [expr {$sy + ($ly + $uy) / 2}]
    }
    lappend centres [list [expr {$sx / [dict size $members]}] [expr {$sy / [dict size $members]}]]
  }
  return $centres
}

proc check_spare_reach {name limit {band_name ""} {band ""} {band_limit 0}} {
  set centres [spare_centres]
  if {![llength $centres]} {
    result 0 $name "no spare clusters"
    return
  }
  set farthest 0.0
  set where ""
  set band_farthest 0.0
  set band_where ""
  set registers 0
  set band_registers 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ${::spare_prefix}* [$inst getName]]} continue
    lassign [box_of $inst] lx ly ux uy
    set x [expr {($lx + $ux) / 2}]
    set y [expr {($ly + $uy) / 2}]
    set nearest 1e30
    foreach centre $centres {
      set nearest [expr {min($nearest, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
    }
    incr registers
    if {$nearest > $farthest} {
      set farthest $nearest
      set where [$inst getName]
    }
    if {$band ne "" && $x >= [lindex $band 0] && $x <= [lindex $band 2] && $y >= [lindex $band 1] && $y <= [lindex $band 3]} {
      incr band_registers
      if {$nearest > $band_farthest} {
        set band_farthest $nearest
        set band_where [$inst getName]
      }
    }
  }
  result [expr {$registers > 0 && $farthest <= $limit}] $name \
    [format "%d registers, farthest %.1f um from a cluster (limit %.1f um) at %s" $registers $farthest $limit $where]
  if {$band ne ""} {
    result [expr {$band_registers > 0 && $band_farthest <= $band_limit}] $band_name \
      [format "%d registers, farthest %.1f um from a cluster (limit %.1f um) at %s" $band_registers $band_farthest $band_limit $band_where]
  }
}

# Revision cells: each bit's tie pair side by side, one net into the read multiplexer and the other a
# net of its own with no load
proc check_revision {name} {
  set pairs [dict create]
  foreach inst [$::block getInsts] {
    if {[string match $::revision_cells [$inst getName]]} {
      dict lappend pairs [regsub {\.[^.]*$} [$inst getName] ""] $inst
    }
  }
  set wrong {}
  set value 0
  if {[dict size $pairs] != $::revision_bits} {
    lappend wrong "[dict size $pairs] revision cells"
  }
  dict for {pair members} $pairs {
    if {![regexp {\[(\d+)\\?\]} [regsub -all {\\} $pair ""] -> bit]} {
      lappend wrong "$pair has no bit number"
      continue
    }
    set masters [lsort [lmap inst $members { [$inst getMaster] getName }]]
    if {$masters ne [lsort [dict values [dict create {*}$::spare_ties]]]} {
      lappend wrong "bit $bit holds $masters"
      continue
    }
    set bit_net ""
    set idle 0
    set loads {}
    foreach inst $members {
      set net [output_net $inst]
      if {$net eq "NULL"} {
        lappend wrong "bit $bit [$inst getName] drives no net"
        continue
      }
      set others [lmap iterm [$net getITerms] { expr {[$iterm getInst] eq $inst ? [continue] : [$iterm getInst]} }]
      if {[llength $others] || [llength [$net getBTerms]]} {
        set bit_net $net
        set loads $others
        if {[string match TIEHI* [[$inst getMaster] getName]]} {
          set value [expr {$value | (1 << $bit)}]
        }
      } else {
        incr idle
      }
    }
    if {$bit_net eq "" || $idle != 1} {
      lappend wrong "bit $bit has [expr {$bit_net eq "" ? 0 : 1}] driven and $idle idle nets"
      continue
    }

    # The bit's loads reach a read data register's D pin through the read multiplexer.
    set frontier $loads
    set reached 0
    for {set depth 0} {$depth < $::revision_depth && !$reached && [llength $frontier]} {incr depth} {
      set next {}
      foreach inst $frontier {
        if {[string match $::revision_register [$inst getName]]} {
          set reached 1
          break
        }
        if {[[$inst getMaster] isSequential]} continue
        set net [output_net $inst]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            lappend next [$iterm getInst]
          }
        }
      }
      set frontier [lsort -unique $next]
    }
    if {!$reached} {
      lappend wrong "bit $bit reaches no $::revision_register within $::revision_depth cells"
    }

    # Side by side, and beside the gate that the bit feeds
    lassign [lmap inst $members { box_of $inst }] a b
    set gap [expr {max([lindex $a 0] - [lindex $b 2], [lindex $b 0] - [lindex $a 2], 0) +
                   max([lindex $a 1] - [lindex $b 3], [lindex $b 1] - [lindex $a 3], 0)}]
    set load [box_of [lindex $loads 0]]
    set reach [expr {abs(([lindex $a 0] + [lindex $a 2]) / 2 - ([lindex $load 0] + [lindex $load 2]) / 2) +
                     abs(([lindex $a 1] + [lindex $a 3]) / 2 - ([lindex $load 1] + [lindex $load 3]) / 2)}]
    if {$gap > $::revision_gap || $reach > $::revision_distance} {
      lappend wrong [format "bit %d ties %.1f um apart, %.1f um from their gate" $bit $gap $reach]
    }
  }
  result [expr {[llength $wrong] == 0}] $name \
    [format "%d revision bits, revision 0x%02X, %d faults %s" [dict size $pairs] $value [llength $wrong] [lrange $wrong 0 4]]
}

# ---------------------------------------------------------------------------
# Lane
# ---------------------------------------------------------------------------
proc check_lane {} {
  set settings flow/lane/settings.tcl

  # Starting utilization on the floorplan
  load_def $::floor_def
  set core [$::block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set used 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} {
      continue
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {$used / $core_area}]
  result [near $utilization $::lane_utilization 0.01] lane_utilization \
    [format "starting utilization %.1f%% (target %.0f%%)" [expr {100 * $utilization}] [expr {100 * $::lane_utilization}]]

  # Outline
  load_def $::placed_def
  set die [$::block getDieArea]
  set aspect [expr {double([$die dx]) / [$die dy]}]
  result [near $aspect $::lane_aspect 0.02] lane_outline \
    [format "die %.3f x %.3f um, width over height %.3f" [um [$die dx]] [um [$die dy]] $aspect]

  # Macros: one row on the south edge, pairs back to back with pins outward
  set macros {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
      lappend macros [list [um [[$inst getBBox] xMin]] $inst]
    }
  }
  set macros [lsort -real -index 0 $macros]
  result [expr {[llength $macros] == 4}] lane_macro_count "[llength $macros] macros"
  if {[llength $macros] == 4} {
    set orients [lmap item $macros {[lindex $item 1] getOrient}]
    result [expr {$orients eq {R0 MY R0 MY}}] lane_macro_orientation "west to east $orients (pins outward in each pair)"
    set bottoms [lmap item $macros {lindex [box_of [lindex $item 1]] 1}]
    set core_bottom [um [[$::block getCoreArea] yMin]]
    set south 1
    foreach bottom $bottoms {
      if {abs($bottom - $core_bottom) > 0.3} {
        set south 0
      }
    }
    result $south lane_macro_row "macro bottoms $bottoms, core bottom $core_bottom"
    set boxes [lmap item $macros {box_of [lindex $item 1]}]
    set pair_gap_0 [expr {[lindex $boxes 1 0] - [lindex $boxes 0 2]}]
    set pair_gap_1 [expr {[lindex $boxes 3 0] - [lindex $boxes 2 2]}]
    set channel    [expr {[lindex $boxes 2 0] - [lindex $boxes 1 2]}]
    result [expr {abs($pair_gap_0) < 0.01 && abs($pair_gap_1) < 0.01 && [near $channel $::lane_macro_channel 1.0]}] \
      lane_macro_channel [format "pairs abut (%.3f, %.3f um), channel between pairs %.3f um" $pair_gap_0 $pair_gap_1 $channel]
  }

  # Pins
  set middle [um [expr {([$die yMin] + [$die yMax]) / 2}]]
  set wrong {}
  set layers {}
  foreach term [$::block getBTerms] {
    set name [$term getName]
    if {[[$term getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set side [pin_side $term]
    if {[matches $name {opnd_* rslt_*}]} {
      set want west
    } else {
      set want east
    }
    if {$side ne $want} {
      lappend wrong "$name on $side"
      continue
    }
    if {[string match ring_in_* $name] && [pin_y $term] < $middle} {
      lappend wrong "$name in the lower half"
    }
    if {[string match ring_out_* $name] && [pin_y $term] > $middle} {
      lappend wrong "$name in the upper half"
    }
    set layer [pin_layer $term]
    if {$layer ni $::pin_layers} {
      lappend layers "$name on $layer"
    }
  }
  result [expr {[llength $wrong] == 0}] lane_pin_sides "[llength $wrong] misplaced [lrange $wrong 0 4]"
  result [expr {[llength $layers] == 0}] lane_pin_layers "[llength $layers] on other layers [lrange $layers 0 4]"

  # Routing layers
  set layers [setting $settings routing_layers]
  set top [lindex [split $layers -] end]
  result [expr {$top ne "" && [layer_number $top] <= [layer_number $::lane_top_layer]}] lane_routing_layers \
    "signal routing $layers, limit $::lane_top_layer"

  check_slvt lane_slvt_share
  check_scan $::lane_chains $::lane_chains 1

  # Spare cells: never on a macro or in the channel between the pairs
  check_spare_mix lane_spare_mix $::lane_spare_clusters $::lane_spare_mix
  check_spare_ties lane_spare_ties
  set core [$::block getCoreArea]
  set closed {}
  foreach item $macros {
    lappend closed [list "macro [[lindex $item 1] getName]" [box_of [lindex $item 1]]]
  }
  if {[llength $macros] == 4} {
    set boxes [lmap item $macros {box_of [lindex $item 1]}]
    set macro_top [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    lappend closed [list "the macro channel" [list [lindex $boxes 1 2] [um [$core yMin]] [lindex $boxes 2 0] $macro_top]]
  }
  check_spare_places lane_spare_places \
    [list [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]] $closed
  check_spare_reach lane_spare_reach $::lane_spare_reach
}

# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------
proc region_boxes {} {
  set boxes {}
  foreach region [$::block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  return $boxes
}

# Widest plain channel: on a 1 um grid over the die, the side of the largest
# square that no partition, spine region or blockage covers.
proc widest_channel {die_box covers} {
  lassign $die_box dlx dly dux duy
  set columns [expr {int(ceil($dux - $dlx))}]
  set rows    [expr {int(ceil($duy - $dly))}]
  set square [dict create]
  set widest 0
  set where ""
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$dly + $row + 0.5}]
    set row_boxes {}
    foreach box $covers {
      lassign $box bx by bux buy
      if {$y >= $by && $y <= $buy} {
        lappend row_boxes [list $bx $bux]
      }
    }
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$dlx + $column + 0.5}]
      set inside 0
      foreach span $row_boxes {
        if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
          set inside 1
          break
        }
      }
      if {$inside} {
        continue
      }
      set left  [expr {[dict exists $square [expr {$column - 1}],$row] ? [dict get $square [expr {$column - 1}],$row] : 0}]
      set below [expr {[dict exists $square $column,[expr {$row - 1}]] ? [dict get $square $column,[expr {$row - 1}]] : 0}]
      set both  [expr {[dict exists $square [expr {$column - 1}],[expr {$row - 1}]] ? [dict get $square [expr {$column - 1}],[expr {$row - 1}]] : 0}]
      set side [expr {1 + min($left, $below, $both)}]
      dict set square $column,$row $side
      if {$side > $widest} {
        set widest $side
        set where [format "(%.0f, %.0f)" [expr {$dlx + $column}] [expr {$dly + $row}]]
      }
    }
  }
  return [list $widest $where]
}

proc check_top {} {
  set settings flow/top/settings.tcl
  load_def $::placed_def
  set die [$::block getDieArea]
  set die_box [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
  set aspect [expr {double([$die dy]) / [$die dx]}]
  result [near $aspect $::top_aspect $::top_aspect_tolerance] top_outline \
    [format "die %.3f x %.3f um, height over width %.3f" [um [$die dx]] [um [$die dy]] $aspect]

  # Lanes: columns, order and orientation
  set lanes {}
  for {set index 0} {$index < 8} {incr index} {
    set inst [$::block findInst u_lane$index]
    if {$inst eq "NULL"} {
      result 0 top_lanes "u_lane$index missing"
      return
    }
    lappend lanes $inst
  }
  set boxes [lmap inst $lanes {box_of $inst}]
  set orients [lmap inst $lanes {$inst getOrient}]
  result [expr {$orients eq {R0 R0 R0 R0 MY MY MY MY}}] top_lane_orientation "u_lane0..7 $orients"
  set order 1
  for {set index 0} {$index < 3} {incr index} {
    if {[lindex $boxes $index 1] <= [lindex $boxes [expr {$index + 1}] 1]} {
      set order 0
    }
    if {[lindex $boxes [expr {$index + 4}] 1] >= [lindex $boxes [expr {$index + 5}] 1]} {
      set order 0
    }
  }
  foreach {left right} {0 7 1 6 2 5 3 4} {
    if {abs([lindex $boxes $left 1] - [lindex $boxes $right 1]) > 0.01} {
      set order 0
    }
    if {[lindex $boxes $left 2] >= [lindex $boxes $right 0]} {
      set order 0
    }
  }
  result $order top_lane_order "left column 0..3 north to south, right column 4..7 south to north, pairs in rows"

  # Channels between partitions and to the die edge: what no partition, spine
  # region or blockage covers is a plain channel.
  set covers [concat $boxes [region_boxes]]
  foreach blockage [$::block getBlockages] {
    set box [$blockage getBBox]
    lappend covers [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  lassign [widest_channel $die_box $covers] widest where
  result [expr {$widest <= $::top_channel_max}] top_channels \
    "widest plain channel about $widest um at $where (limit $::top_channel_max um)"

  # Keep-out: placement blockage and routing blockages on M1 to M7
  set keepout ""
  foreach blockage [$::block getBlockages] {
    set box [$blockage getBBox]
    if {[near [um [$box getDX]] $::keepout_width 0.5] && [near [um [$box getDY]] $::keepout_height 0.5]} {
      set keepout [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  if {$keepout eq ""} {
    result 0 top_keepout "no placement blockage of $::keepout_width x $::keepout_height um"
  } else {
    lassign $keepout kx ky kux kuy
    set in_left [expr {$kx >= [lindex $die_box 0] && $kux <= [lindex $boxes 0 2] + 0.01}]
    set between [expr {$kuy <= [lindex $boxes 1 1] + 0.01 && $ky >= [lindex $boxes 2 3] - 0.01}]
    result [expr {$in_left && $between}] top_keepout_place [format "keep-out %.2f %.2f %.2f %.2f, left column %d, between lanes 1 and 2 %d" $kx $ky $kux $kuy $in_left $between]
    set missing {}
    for {set number 1} {$number <= 7} {incr number} {
      set found 0
      foreach obstruction [$::block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne "M$number"} {
          continue
        }
        if {[um [$box xMin]] <= $kx + 0.01 && [um [$box yMin]] <= $ky + 0.01 && [um [$box xMax]] >= $kux - 0.01 && [um [$box yMax]] >= $kuy - 0.01} {
          set found 1
        }
      }
      if {!$found} {
        lappend missing M$number
      }
    }
    result [expr {[llength $missing] == 0}] top_keepout_routing "routing blockages missing on: $missing"
    set inside {}
    foreach inst [$::block getInsts] {
      if {![$inst isPlaced]} {
        continue
      }
      lassign [box_of $inst] lx ly ux uy
      if {$lx < $kux - 0.01 && $ux > $kx + 0.01 && $ly < $kuy - 0.01 && $uy > $ky + 0.01} {
        lappend inside [$inst getName]
      }
    }
    result [expr {[llength $inside] == 0}] top_keepout_cells "[llength $inside] cells in the keep-out [lrange $inside 0 4]"
  }

  # Pins
  set wrong {}
  foreach term [$::block getBTerms] {
    set name [$term getName]
    if {[[$term getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set side [pin_side $term]
    if {[regexp {^lane(\d)_} $name -> lane]} {
      set want [expr {$lane < 4 ? "west" : "east"}]
      set box [lindex $boxes $lane]
      if {$side eq $want && ([pin_y $term] < [lindex $box 1] || [pin_y $term] > [lindex $box 3])} {
        lappend wrong "$name beside another row"
      }
    } else {
      set want north
    }
    if {$side ne $want} {
      lappend wrong "$name on $side"
    }
  }
  result [expr {[llength $wrong] == 0}] top_pin_sides "[llength $wrong] misplaced [lrange $wrong 0 4]"

  set layers [setting $settings signal_layers]
  set top [lindex [split $layers -] end]
  result [expr {$top ne "" && [layer_number $top] <= [layer_number $::top_top_layer]}] top_routing_layers \
    "signal routing $layers, limit $::top_top_layer"

  check_slvt top_slvt_share
  # The fabric chain (the last) holds another clock domain's flops and is left out of the balance.
  check_scan $::top_chains [expr {$::top_chains - 1}] 4

  # Spare cells: inside the spine's placement region, never on a lane or in the keep-out. The north
  # band is the spine box that reaches the die's north edge.
  check_spare_mix top_spare_mix $::top_spare_clusters $::top_spare_mix
  check_spare_ties top_spare_ties
  set spine [$::block findRegion spine]
  set open {}
  if {$spine ne "NULL"} {
    foreach box [$spine getBoundaries] {
      lappend open [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  set closed [lmap inst $lanes { list "lane [$inst getName]" [box_of $inst] }]
  if {$keepout ne ""} {
    lappend closed [list "the keep-out" $keepout]
  }
  check_spare_places top_spare_places $open $closed
  set north ""
  foreach box $open {
    if {[lindex $box 3] >= [lindex $die_box 3] - 0.01} {
      set north $box
    }
  }
  if {$north eq ""} {
    result 0 top_spare_north "no spine box on the north edge"
  } else {
    set inside 0
    foreach centre [spare_centres] {
      lassign $centre x y
      if {$x >= [lindex $north 0] && $x <= [lindex $north 2] && $y >= [lindex $north 1] && $y <= [lindex $north 3]} {
        incr inside
      }
    }
    result [expr {$inside >= $::top_spare_north}] top_spare_north \
      "$inside clusters in the north band (at least $::top_spare_north)"
  }
  check_spare_reach top_spare_reach $::top_spare_reach top_spare_north_reach $north $::top_north_reach
  check_revision top_revision_cells
}

# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------
foreach path [list $floor_def $placed_def] {
  if {![file exists $path]} {
    result 0 inputs "missing $path"
  }
}
if {$failed == 0} {
  if {[catch {check_$level} message]} {
    result 0 run "check stopped: $message"
  }
}
puts "$passed passed, $failed failed"
if {$failed > 0 || $passed == 0} {
  exit 1
}
