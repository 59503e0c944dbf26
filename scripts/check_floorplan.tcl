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
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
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
  set in_chain [dict create]
  foreach name $::chained {
    dict set in_chain $name 1
  }
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    if {[string match ICG* $master] || [string match DFFASRHQN* $master]} {
      continue
    }
    if {![dict exists $in_chain [$inst getName]]} {
      lappend outside "[$inst getName] ($master)"
    }
  }
  result [expr {[llength $outside] == 0}] scan_coverage \
    "[llength $::chained] flops in chains, [llength $outside] outside [lrange $outside 0 4]"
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
