# ===========================================================================
# stations.tcl : repeater stations of the long ring hops
# ===========================================================================

# Stations of one column take rows from their targets' heights and sites from the column's edge
# inward, in the order given, so the bits keep their order along the edge.
proc station_slot {slots index west edge width} {
  upvar 1 $slots used
  dict incr used $index
  set slot [expr {[dict get $used $index] - 1}]
  expr {$west ? $edge + $slot * $width : $edge - ($slot + 1) * $width}
}

proc insert_station {net name x index} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set units [$block getDbUnitsPerMicron]
  set row   [lindex [$block getRows] 0]
  set height [[$row getSite] getHeight]
  set width [[[ord::get_db] findMaster $::station_cell] getWidth]
  set row_y [expr {[$core yMin] + $index * $height}]
  set buffer [insert_buffer -buffer_cell $::station_cell -net $net -buffer_name $name -net_name $name \
    -location [list [expr {double($x + $width / 2) / $units}] [expr {double($row_y + $height / 2) / $units}]]]
  if {[catch {get_full_name $buffer} station]} {
    set station [$buffer getName]
  }
  set inst [$block findInst $station]
  foreach candidate [$block getRows] {
    if {[[$candidate getBBox] yMin] == $row_y} {
      $inst setOrient [$candidate getOrient]
    }
  }
  $inst setLocation $x $row_y
  $inst setPlacementStatus PLACED
  return $inst
}

# The placer's timing repair may have put buffers or inverter pairs on a hop already. They are taken
# out, and the bit's stations stand in their place.
proc strip_hop_bit {iterm} {
  set block [ord::get_db_block]
  set net   [$iterm getNet]
  set cells {}
  set nets  {}
  while {1} {
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
      error "stations: hop net [$net getName] has [llength $loads] loads"
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $::lane_master} break
    if {![regexp {^(BUF|INV)x} $master]} {
      error "stations: hop net [$net getName] passes $master [$inst getName]"
    }
    lappend cells $inst
    if {$net ne [$iterm getNet]} {
      lappend nets $net
    }
    set net [[$inst findITerm Y] getNet]
  }
  if {![llength $cells]} {
    return [list $load 0]
  }
  set inverters [llength [lsearch -all -regexp [lmap inst $cells { [$inst getMaster] getName }] {^INV}]]
  if {$inverters % 2} {
    error "stations: [$iterm getMTerm] getName passes an odd count of inverters"
  }
  lappend nets $net
  $load disconnect
  $load connect [$iterm getNet]
  foreach inst $cells {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  return [list $load [llength $cells]]
}

# Each bit of a listed hop gets one station beside the sending lane's pin edge, in the spine column,
# in the row of its pin and in bit order along the edge. On the hops listed for a second station, a
# bit whose pins lie further apart than the split length gets another halfway along the hop, in the
# same column and order: the output field moved by half the hop's mean rise. The stations and every
# net of each bit are dont_touch, so the repairs neither split nor buffer the hop again.
proc place_ring_stations {} {
  set block  [ord::get_db_block]
  set units  [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::station_cell]
  if {$master eq "NULL"} {
    error "stations: no cell $::station_cell"
  }
  set width  [$master getWidth]
  set core   [$block getCoreArea]
  set row    [lindex [$block getRows] 0]
  set height [[$row getSite] getHeight]
  set site   [[$row getSite] getWidth]
  set channel [expr {round(($::lane_channel + $::station_edge_gap) * $units)}]

  set stations {}
  set nets {}
  set removed 0
  foreach name $::station_lanes {
    set lane [$block findInst $name]
    if {$lane eq "NULL"} {
      error "stations: sending lane $name is not in the design"
    }
    set box  [$lane getBBox]
    set west [expr {[$lane getOrient] eq "R0"}]
    set edge [expr {$west ? [$box xMax] + $channel : [$box xMin] - $channel}]
    set edge [expr {[$core xMin] + ($edge - [$core xMin]) / $site * $site}]

    set bits {}
    set rise 0.0
    foreach iterm [$lane getITerms] {
      if {![string match ring_out_* [[$iterm getMTerm] getName]]} continue
      if {[$iterm getNet] eq "NULL"} {
        error "stations: $name/[[$iterm getMTerm] getName] drives no net"
      }
      lassign [strip_hop_bit $iterm] target count
      incr removed $count
      set pin [$iterm getBBox]
      set end [$target getBBox]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set target_y [expr {([$end yMin] + [$end yMax]) / 2}]
      set span [expr {abs(([$end xMin] + [$end xMax]) / 2 - ([$pin xMin] + [$pin xMax]) / 2) + abs($target_y - $y)}]
      lappend bits [list $iterm $y $span]
      set rise [expr {$rise + $target_y - $y}]
    }
    if {[llength $bits] != $::ring_bits} {
      error "stations: $name has [llength $bits] ring outputs, not $::ring_bits"
    }
    set shift [expr {round($rise / [llength $bits] / 2)}]

    set slots [dict create]
    set halfway [dict create]
    foreach entry [lsort -integer -index 1 $bits] {
      lassign $entry iterm y span
      set port  [[$iterm getMTerm] getName]
      set bit   [regsub -all {[^A-Za-z0-9]+} $port _]
      set index [expr {($y - [$core yMin]) / $height}]
      set x [station_slot slots $index $west $edge $width]
      set inst [insert_station [get_nets -of_objects [get_pins $name/$port]] station_${name}_$bit $x $index]
      lappend stations $inst
      lappend nets [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      if {$name in $::station_split_lanes && $span > $::station_split_um * $units} {
        set middle [expr {($y + $shift - [$core yMin]) / $height}]
        set x [station_slot halfway $middle $west $edge $width]
        set second [insert_station [get_nets [$output getName]] station_${name}_${bit}_half $x $middle]
        lappend stations $second
        lappend nets [[$second findITerm A] getNet]
        set output [[$second findITerm Y] getNet]
      }
      lappend nets $output
    }
  }
  return [list $stations $nets $removed]
}

proc hold_ring_stations {stations nets} {
  foreach inst $stations {
    $inst setPlacementStatus FIRM
  }
  set_dont_touch [lmap inst $stations { $inst getName }]
  set_dont_touch [lmap net $nets { $net getName }]
}
