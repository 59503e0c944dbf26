# ===========================================================================
# floorplan.tcl : top die, lanes, keep-out, spine regions and pins
# ===========================================================================
source [file join [file dirname [info script]] settings.tcl]

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
read_lef $tech_lef
foreach file $cell_lefs {
  read_lef $file
}
read_lef $lane_lef
read_libraries
read_verilog $netlist
link_design $design
read_sdc $sdc_file

set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
proc dbu {microns} { expr {round($microns * $::units)} }
proc um {dbu} { expr {double($dbu) / $::units} }

# ---------------------------------------------------------------------------
# Frozen outline, checked against the lane outline
# ---------------------------------------------------------------------------
set lane_cell   [[ord::get_db] findMaster $lane_master]
set lane_width  [um [$lane_cell getWidth]]
set lane_height [um [$lane_cell getHeight]]
foreach library [[ord::get_db] getLibs] {
  set row_site [$library findSite $site]
  if {$row_site ne "NULL"} break
}
set site_width  [um [$row_site getWidth]]
set row_height  [um [$row_site getHeight]]


# An odd number of sites puts the vertical M1 and M3 tracks symmetric about the die's centre line, so the
# mirrored lanes' pins meet them as the left lanes' pins do.
set need_width  [expr {2 * $edge_channel + 2 * $lane_width + 2 * $lane_channel + $spine_width}]
set die_sites   [expr {round($die_width / $site_width)}]
if {abs($die_sites * $site_width - $die_width) > 1e-6 || $die_sites % 2 == 0} {
  error "floorplan: die width $die_width um is not an odd number of sites"
}
if {$die_width < $need_width - 1e-6} {
  error "floorplan: die width $die_width um is below the $need_width um that the lanes and channels need"
}
set lane_stack  [expr {$south_channel + 4 * $lane_height + 2 * $lane_channel + $monitor_row}]
set north_band  [expr {$die_height - $lane_stack}]
if {$north_band < $least_band} {
  error "floorplan: north band of $north_band um is below $least_band um"
}
puts [format "floorplan: lane %.3f x %.3f um, die %.3f x %.3f um, north band %.3f um" \
        $lane_width $lane_height $die_width $die_height $north_band]

# The rows stop one row short of the north and south edges. A rail on the die's edge would carry the grid's
# stacked vias into the north edge's M5 pins.
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]] -site $site
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------------------
# Lanes
# ---------------------------------------------------------------------------
# Left column R0 from north to south (lanes 0 to 3), right column MY from south to north (lanes 4 to 7).
set left_x   $edge_channel
# The right column mirrors the left about the die's centre line.
set right_x  [expr {$die_width - $edge_channel - $lane_width}]
set row_top  [expr {$die_height - $north_band}]
set row_y(0) [expr {$row_top - $lane_height}]
set row_y(1) [expr {$row_y(0) - $lane_channel - $lane_height}]
set row_y(2) [expr {$row_y(1) - $monitor_row - $lane_height}]
set row_y(3) [expr {$row_y(2) - $lane_channel - $lane_height}]

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lane_master} continue
  if {![regexp {([0-7])\D*$} [$inst getName] -> number]} {
    error "floorplan: no lane number in [$inst getName]"
  }
  dict set lanes $number $inst
}
if {[dict size $lanes] != 8} {
  error "floorplan: [dict size $lanes] instances of $lane_master, 8 expected"
}

dict for {number inst} $lanes {
  if {$number < 4} {
    set location [list $left_x $row_y($number)]
    set orientation R0
  } else {
    set location [list $right_x $row_y([expr {7 - $number}])]
    set orientation MY
  }
  place_macro -macro_name [$inst getName] -location $location -orientation $orientation
  $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Monitor keep-out
# ---------------------------------------------------------------------------
set keepout_x1 [expr {$left_x + ($lane_width - $keepout_width) / 2}]
set keepout_y1 [expr {$row_y(1) - ($monitor_row + $keepout_height) / 2}]
set keepout_x2 [expr {$keepout_x1 + $keepout_width}]
set keepout_y2 [expr {$keepout_y1 + $keepout_height}]
set keepout [list [dbu $keepout_x1] [dbu $keepout_y1] [dbu $keepout_x2] [dbu $keepout_y2]]

odb::dbBlockage_create $block {*}$keepout
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout
}

# Rows stop at the keep-out, so neither cells nor their rails enter it.
lassign $keepout box_x1 box_y1 box_x2 box_y2
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $box_y1 || [$box yMin] >= $box_y2} continue
  if {[$box xMax] <= $box_x1 || [$box xMin] >= $box_x2} continue
  set name        [$row getName]
  set row_site    [$row getSite]
  set origin      [$row getOrigin]
  set orient      [$row getOrient]
  set spacing     [$row getSpacing]
  set left_sites  [expr {($box_x1 - [$box xMin]) / $spacing}]
  set right_start [expr {[$box xMin] + int(ceil(double($box_x2 - [$box xMin]) / $spacing)) * $spacing}]
  set right_sites [expr {([$box xMax] - $right_start) / $spacing}]
  odb::dbRow_destroy $row
  if {$left_sites > 0} {
    odb::dbRow_create $block ${name}_west $row_site [lindex $origin 0] [lindex $origin 1] $orient \
      HORIZONTAL $left_sites $spacing
  }
  if {$right_sites > 0} {
    odb::dbRow_create $block ${name}_east $row_site $right_start [lindex $origin 1] $orient \
      HORIZONTAL $right_sites $spacing
  }
}

# ---------------------------------------------------------------------------
# Rows, taps and halos
# ---------------------------------------------------------------------------
set tap_cell TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $lane_halo -halo_width_y $lane_halo

# ---------------------------------------------------------------------------
# Spine and edge regions
# ---------------------------------------------------------------------------
# The spine's cells stay in the north band, the spine column and the monitor row beside the keep-out.
# The edge channels hold the lane ports' buffers alone, which join their group at placement.
set column_x1  [expr {$left_x + $lane_width + $lane_channel}]
set column_x2  [expr {$column_x1 + $spine_width}]
set monitor_y1 [expr {$row_y(1) - $monitor_row + $lane_channel}]
set monitor_y2 [expr {$row_y(1) - $lane_channel}]

set spine_boxes [list \
  [list 0 [expr {$row_top + $lane_channel}] $die_width $die_height] \
  [list $column_x1 $south_channel $column_x2 $row_top] \
  [list $left_x $monitor_y1 [expr {$keepout_x1 - $lane_channel}] $monitor_y2] \
  [list [expr {$keepout_x2 + $lane_channel}] $monitor_y1 [expr {$left_x + $lane_width}] $monitor_y2] \
  [list $right_x $monitor_y1 [expr {$right_x + $lane_width}] $monitor_y2]]
set edge_boxes [list \
  [list 0 $south_channel $edge_channel $row_top] \
  [list [expr {$die_width - $edge_channel}] $south_channel $die_width $row_top]]

foreach {name type boxes} [list spine INCLUSIVE $spine_boxes edge EXCLUSIVE $edge_boxes] {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box { dbu $value }]
  }
  odb::dbGroup_create $region $name
}

set spine_group [$block findGroup spine]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    $spine_group addInst $inst
  }
}
puts "floorplan: spine region holds [llength [$spine_group getInsts]] cells"

# ---------------------------------------------------------------------------
# Pin table
# ---------------------------------------------------------------------------
# Each interface's edge, stretch, layers and order come from the pin table, and
# the integration notes are generated from it.
proc bus_bits {pattern} {
  lsort -dictionary [lmap term [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$term getName]]} continue
    $term getName
  }]
}

set pin_table [file join [file dirname [info script]] pins.csv]
set table  [open $pin_table]
set header [split [gets $table] ,]
set pin_rows [dict create]
set owners   [dict create]
while {[gets $table line] >= 0} {
  set fields [split $line ,]
  if {[llength $fields] != [llength $header]} {
    error "floorplan: $pin_table: cannot read '$line'"
  }
  lassign $fields interface ports edge layers from to pitch order
  if {$edge ni {north west east}} {
    error "floorplan: $interface on the $edge edge, which has no pins"
  }
  set length [expr {$edge eq "north" ? $die_width : $die_height}]
  if {$from < 0 || $to > $length || $from > $to} {
    error "floorplan: $interface stretch $from-$to um lies off the $edge edge"
  }
  set names {}
  foreach pattern $ports {
    lappend names {*}[bus_bits $pattern]
  }
  if {![llength $names]} {
    error "floorplan: no port matches $interface ($ports)"
  }
  foreach name $names {
    if {[dict exists $owners $name]} {
      error "floorplan: $name is in both [dict get $owners $name] and $interface"
    }
    dict set owners $name $interface
  }
  dict set pin_rows $interface [list $names $edge $layers $from $to $pitch $order]
}
close $table

set unlisted {}
foreach bterm [$block getBTerms] {
  if {![dict exists $owners [$bterm getName]]} {
    lappend unlisted [$bterm getName]
  }
}
if {[llength $unlisted]} {
  error "floorplan: ports in no row of $pin_table: [lrange $unlisted 0 9]"
}

# ---------------------------------------------------------------------------
# Lane ports on the outer edges
# ---------------------------------------------------------------------------
# Each top port of a lane's operand or result interface faces the lane pin that it joins, on that pin's layer.
set outer_ports 0
dict for {number inst} $lanes {
  set outer [expr {$number < 4 ? "west" : "east"}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {![regexp {^(opnd|rslt)_} [[$iterm getMTerm] getName]]} continue
    set pin_box [$iterm getBBox]
    set pin_y   [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set layer   [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    foreach bterm [$net getBTerms] {
      set name [$bterm getName]
      lassign [dict get $pin_rows [dict get $owners $name]] names edge layers from to pitch order
      if {$order ne "facing" || $edge ne $outer} {
        error "floorplan: $name joins [$inst getName] on its $outer edge, but its row places it $order on the $edge edge"
      }
      if {$layer ni $layers || $pin_y < $from || $pin_y > $to} {
        error "floorplan: $name faces a lane pin on $layer at $pin_y um, outside its row's $layers $from-$to um"
      }
      set x [expr {$edge eq "west" ? 0 : $die_width}]
      place_pin -pin_name $name -layer $layer -location [list $x $pin_y] -force_to_die_boundary
      incr outer_ports
    }
  }
}
set facing_ports 0
dict for {interface row} $pin_rows {
  if {[lindex $row 6] eq "facing"} {
    incr facing_ports [llength [lindex $row 0]]
  }
}
if {$outer_ports != $facing_ports} {
  error "floorplan: $outer_ports lane ports face a lane pin, but $pin_table lists $facing_ports"
}
puts "floorplan: $outer_ports lane ports on the outer edges"

# ---------------------------------------------------------------------------
# North edge pins
# ---------------------------------------------------------------------------
set pin_sets   [dict create]
set ver_layers {}
set spacings   {}
dict for {interface row} $pin_rows {
  lassign $row names edge layers from to pitch order
  switch $order {
    facing {}
    fixed {
      if {$edge ne "north" || [llength $names] != 1 || $from != $to} {
        error "floorplan: $interface is fixed, which takes one north pin at one place"
      }
      # The core clock enters above the spine column, where its trunk starts.
      if {"clk" in $names && ($from < $column_x1 || $from > $column_x2)} {
        error "floorplan: clk at $from um is off the spine column, $column_x1 to $column_x2 um"
      }
      place_pin -pin_name [lindex $names 0] -layer [lindex $layers 0] -location [list $from $die_height] \
        -force_to_die_boundary
    }
    free {
      if {$edge ne "north"} {
        error "floorplan: $interface is free on the $edge edge, where only the lanes' ports stand"
      }
      dict lappend pin_sets top:$from-$to {*}$names
      lappend ver_layers {*}$layers
      lappend spacings $pitch
    }
    default {
      error "floorplan: $interface has order '$order', not fixed, free or facing"
    }
  }
}
if {[llength [lsort -unique $spacings]] != 1} {
  error "floorplan: $pin_table has pitches [lsort -unique $spacings] on the north edge, but the placer takes one"
}

# The free pins' stretch ends at the edge channels, off the corners, where they would read as pins of the
# side edges.
dict for {region names} $pin_sets {
  set_io_pin_constraint -pin_names $names -region $region
}

# No free pin is on the west or east edge, but the placer needs a horizontal layer. A row without a pitch
# leaves the placer its default spacing, which is not the same as giving its 2 tracks.
set spacing [lindex $spacings 0]
place_pins -hor_layers $north_hor_layer -ver_layers [lsort -unique $ver_layers] \
  {*}[expr {$spacing eq "" ? {} : [list -min_distance $spacing -min_distance_in_tracks]}]
puts "floorplan: [dict size $owners] pins from $pin_table"

# ---------------------------------------------------------------------------
# Save
# ---------------------------------------------------------------------------
write_db  $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
