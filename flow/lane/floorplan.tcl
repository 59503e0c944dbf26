# ===========================================================================
# floorplan.tcl : lane outline, macros, pins and taps
# ===========================================================================
source flow/lane/settings.tcl
set_thread_count $threads

# ---------------------------------------------------------------------------
# Read design
# ---------------------------------------------------------------------------
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [corner_libs SS] {
  read_liberty $lib
}
read_verilog $build/1_synth.v
link_design $design
read_sdc $func_sdc

# ---------------------------------------------------------------------------
# Frozen outline, checked against the netlist's area
# ---------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq $macro_master} {
      lappend macros [$inst getName]
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $macros] != 4} {
  error "floorplan: expected 4 $macro_master instances, found [llength $macros]"
}

# The outline is the frozen one from settings.tcl; the netlist's area only checks that it still fits.
set width  $die_width
set height $die_height
set m      $core_margin
set fit    [expr {($cell_area + $macro_area) / (($width - 2 * $m) * ($height - 2 * $m))}]
if {$fit < $least_util || $fit > $max_util} {
  error [format "floorplan: netlist fills %.1f%% of the frozen outline, outside %.0f%% to %.0f%%" \
           [expr {100 * $fit}] [expr {100 * $least_util}] [expr {100 * $max_util}]]
}

initialize_floorplan \
  -die_area  [list 0 0 $width $height] \
  -core_area [list $m $m [expr {$width - $m}] [expr {$height - $m}]] \
  -site $site
source $platform/openRoad/make_tracks.tcl

set core       [$block getCoreArea]
set core_lx    [expr {double([$core xMin]) / $dbu}]
set core_ly    [expr {double([$core yMin]) / $dbu}]
set core_ux    [expr {double([$core xMax]) / $dbu}]
set core_uy    [expr {double([$core yMax]) / $dbu}]
set core_total [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $width $height [expr {100.0 * ($cell_area + $macro_area) / $core_total}]]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# One row on the south edge, centred: two back-to-back pairs, one per bank,
# pins facing out of each pair, the channel between the pairs.
set master       [[$block findInst [lindex $macros 0]] getMaster]
set macro_width  [expr {double([$master getWidth]) / $dbu}]
set site_width   [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
set row_width    [expr {4 * $macro_width + $macro_channel}]
set x_start      [expr {($core_lx + $core_ux - $row_width) / 2.0}]
set x_start      [expr {$core_lx + round(($x_start - $core_lx) / $site_width) * $site_width}]

# The macros' signal pins lie on M4 at their edges and are entered from M5.
# The row starts on a fixed phase of the site, M3 and M5 pitches, so every pin
# edge keeps the same place against the tracks whatever the die size: an edge
# 0.002 um from an M5 track left 311 router markers.
set x_start      [expr {$macro_phase + round(($x_start - $macro_phase) / $macro_grid) * $macro_grid}]

set slots [list \
  [list 0.0                                       R0] \
  [list $macro_width                              MY] \
  [list [expr {2 * $macro_width + $macro_channel}] R0] \
  [list [expr {3 * $macro_width + $macro_channel}] MY]]
foreach name [lsort -dictionary $macros] slot $slots {
  lassign $slot offset orientation
  place_macro -macro_name $name -location [list [expr {$x_start + $offset}] $core_ly] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
  puts "floorplan: $name at [format %.3f [expr {$x_start + $offset}]] $orientation"
}

# Channel between the pairs
# Over the macros only M6 runs east and west, so logic that the placer packs
# into the channel sends its nets across the west pair on M6 and overflows it.
# A soft blockage keeps global placement out and leaves the channel to the
# macros' pins, their clock buffers and repair cells.
set channel_lx [expr {$x_start + 2 * $macro_width}]
set channel_ux [expr {$channel_lx + $macro_channel}]
set row_top    [expr {$core_ly + double([$master getHeight]) / $dbu + $macro_halo}]
set channel [odb::dbBlockage_create $block \
  [expr {round($channel_lx * $dbu)}] [expr {round($core_ly * $dbu)}] \
  [expr {round($channel_ux * $dbu)}] [expr {round($row_top * $dbu)}]]
$channel setSoft
puts [format "floorplan: soft blockage over the channel, x %.3f to %.3f, y to %.3f" $channel_lx $channel_ux $row_top]

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# The pin table gives each interface its edge, stretch, layers and order, and
# the integration notes are generated from it. Rows that share an edge and a
# stretch form one set, in which the placer may interleave their pins.
proc bus_bits {pattern} {
  lsort -dictionary [lmap term [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$term getName]]} continue
    $term getName
  }]
}

set pin_table [file join [file dirname [info script]] pins.csv]
set table  [open $pin_table]
set header [split [gets $table] ,]
set pin_rows {}
while {[gets $table line] >= 0} {
  set fields [split $line ,]
  if {[llength $fields] != [llength $header]} {
    error "floorplan: $pin_table: cannot read '$line'"
  }
  lappend pin_rows $fields
}
close $table

set sides      {west left east right}
set pin_sets   [dict create]
set owners     [dict create]
set hor_layers {}
set spacings   {}
foreach row $pin_rows {
  lassign $row interface ports edge layers from to pitch order
  if {![dict exists $sides $edge]} {
    error "floorplan: $interface on the $edge edge, which has no lane pins"
  }
  if {$from < 0 || $to > $height || $from >= $to} {
    error "floorplan: $interface stretch $from-$to um lies off the $edge edge"
  }

  # Operand and result pins stay above the macro row. Their logic follows
  # them, so the write data into the banks and the read data out of them
  # cross the lane above the macros rather than over them on M6 alone.
  if {$edge eq "west" && $from < $row_top} {
    error "floorplan: $interface from $from um reaches below the macro row top at $row_top um"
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
  lappend hor_layers {*}$layers
  lappend spacings $pitch

  # Ring words run outward from the middle of the east edge in the same bit
  # order on both halves, so a hop to the neighbouring lane does not cross.
  set region [dict get $sides $edge]:$from-$to
  switch $order {
    free     { dict lappend pin_sets [list free $region] {*}$names }
    upward   { dict set pin_sets [list ordered $region $interface] $names }
    downward { dict set pin_sets [list ordered $region $interface] [lreverse $names] }
    default  { error "floorplan: $interface has order '$order', not free, upward or downward" }
  }
}

set unlisted {}
foreach term [$block getBTerms] {
  if {![dict exists $owners [$term getName]]} {
    lappend unlisted [$term getName]
  }
}
if {[llength $unlisted]} {
  error "floorplan: ports in no row of $pin_table: [lrange $unlisted 0 9]"
}
if {[llength [lsort -unique $spacings]] != 1} {
  error "floorplan: $pin_table has pitches [lsort -unique $spacings], but the placer takes one"
}

dict for {key names} $pin_sets {
  lassign $key kind region
  if {$kind eq "ordered"} {
    set_io_pin_constraint -pin_names $names -region $region -group -order
  } else {
    set_io_pin_constraint -pin_names $names -region $region
  }
}

# No lane pin is on the north or south edge, but the placer needs a vertical layer.
place_pins -hor_layers [lsort -unique $hor_layers] -ver_layers M5 \
  -min_distance [lindex $spacings 0] -min_distance_in_tracks
puts "floorplan: [dict size $owners] pins in [dict size $pin_sets] sets from $pin_table"

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------
tapcell \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -distance       $tap_distance \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

# ---------------------------------------------------------------------------
# Save
# ---------------------------------------------------------------------------
write_db  $build/2_floorplan.odb
write_def $build/2_floorplan.def
