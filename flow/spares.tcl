# ===========================================================================
# spares.tcl : spare cell clusters and revision cells
# ===========================================================================
# Sourced by each level's placement after global placement and scan stitching, and before detailed
# placement, with the level's settings loaded.

source [file join [file dirname [info script]] spare_protect.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name in the libraries"
  }
  return $master
}

proc tie_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "spares: [$inst getName] has no output"
}

# ---------------------------------------------------------------------------
# Areas open to spares
# ---------------------------------------------------------------------------
# Spares stand in the level's placement region, or in the core where it has none, and never on a
# hardened block or macro with its halo, in a channel or under any blockage.
set areas {}
if {$spare_region ne ""} {
  set region [$block findRegion $spare_region]
  if {$region eq "NULL"} {
    error "spares: no region $spare_region"
  }
  foreach box [$region getBoundaries] {
    lappend areas [list [$box xMin] [expr {max([$box yMin], [$core yMin])}] \
      [$box xMax] [expr {min([$box yMax], [$core yMax])}]]
  }
  # The northmost area comes first.
  set areas [lsort -integer -index 3 -decreasing $areas]
} else {
  lappend areas [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
}

set halo [expr {round($spare_macro_halo * $dbu)}]
set excluded {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend excluded [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend excluded [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc inside {inner outer} {
  expr {[lindex $inner 0] >= [lindex $outer 0] && [lindex $inner 1] >= [lindex $outer 1] &&
        [lindex $inner 2] <= [lindex $outer 2] && [lindex $inner 3] <= [lindex $outer 3]}
}

proc open_box {box area} {
  if {![inside $box $area]} {
    return 0
  }
  foreach other $::excluded {
    if {[overlaps $box $other]} {
      return 0
    }
  }
  return 1
}

# ---------------------------------------------------------------------------
# Register density
# ---------------------------------------------------------------------------
# Registers are counted on a grid of bins; the focus units' registers weigh more, so clusters gather
# where the next fixes are expected. A bin weighs its count raised to a power, which is below 1 where
# clusters must spread further than the registers' density alone would take them.
set bin [expr {round($spare_bin * $dbu)}]
set bins [dict create]
set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  if {[string match ${spare_prefix}* [$inst getName]]} continue
  set weight 1
  foreach pattern $spare_focus {
    if {[string match $pattern [$inst getName]]} {
      set weight $spare_focus_weight
    }
  }
  set box [$inst getBBox]
  set key [expr {([$box xMin] + [$box xMax]) / 2 / $bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
  dict incr bins $key $weight
  incr registers
}

# Bins of each area; a bin belongs to the first area that holds its centre
proc area_points {area power} {
  set points {}
  dict for {key weight} $::bins {
    lassign [split $key ,] column row
    set x [expr {$column * $::bin + $::bin / 2}]
    set y [expr {$row * $::bin + $::bin / 2}]
    if {$x >= [lindex $area 0] && $x < [lindex $area 2] && $y >= [lindex $area 1] && $y < [lindex $area 3]} {
      lappend points [list $x $y [expr {pow($weight, $power)}]]
    }
  }
  return $points
}

# ---------------------------------------------------------------------------
# Cluster sites
# ---------------------------------------------------------------------------
# Weighted k-means over the bins: the first centres are taken one by one where the registers lie
# farthest from any centre chosen, then each centre moves to the weighted mean of its bins. For the
# objective reach, the centres are set on an even grid instead.
proc cluster_centres {points count objective} {
  if {![llength $points] || $count < 1} {
    return {}
  }
  if {$objective eq "reach"} {
    # Reach: the centres stand evenly along the longer side of the bins' bounding box, in the middle of
    # its shorter side, so that no bin lies farther from a centre than half a step along the box and half
    # its width across it.
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    set grid {}
    for {set c 0} {$c < $count} {incr c} {
      set share [expr {($c + 0.5) / $count}]
      if {$y1 - $y0 >= $x1 - $x0} {
        lappend grid [list [expr {round(($x0 + $x1) / 2.0)}] [expr {round($y0 + $share * ($y1 - $y0))}]]
      } else {
        lappend grid [list [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round(($y0 + $y1) / 2.0)}]]
      }
    }
    return $grid
  }

  set heaviest [lindex [lsort -real -index 2 -decreasing $points] 0]
  set centres [list [lrange $heaviest 0 1]]
  while {[llength $centres] < $count} {
    set best {}
    set best_distance -1
    foreach point $points {
      lassign $point x y
      set nearest 1e30
      foreach centre $centres {
        set nearest [expr {min($nearest, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
      }
      if {$nearest > $best_distance} {
        set best_distance $nearest
        set best [list $x $y]
      }
    }
    lappend centres $best
  }

  for {set round 0} {$round < 40} {incr round} {
    set sums [lrepeat $count {0.0 0.0 0.0}]
    foreach point $points {
      lassign $point x y weight
      set nearest 1e30
      set index 0
      for {set c 0} {$c < $count} {incr c} {
        set centre [lindex $centres $c]
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$distance < $nearest} {
          set nearest $distance
          set index $c
        }
      }
      lassign [lindex $sums $index] sx sy sw
      lset sums $index [list [expr {$sx + $x * $weight}] [expr {$sy + $y * $weight}] [expr {$sw + $weight}]]
    }
    set moved 0
    for {set c 0} {$c < $count} {incr c} {
      lassign [lindex $sums $c] sx sy sw
      if {$sw == 0} continue
      set next [list [expr {round($sx / $sw)}] [expr {round($sy / $sw)}]]
      if {$next ne [lindex $centres $c]} {
        set moved 1
      }
      lset centres $c $next
    }
    if {!$moved} break
  }
  return $centres
}

# Cluster cells, their widths and the block they take in two rows
set cells {}
foreach {kind master_name count} $spare_mix {
  set master [spare_master $master_name]
  for {set index 0} {$index < $count} {incr index} {
    lappend cells [list ${kind}_$index $master $kind]
  }
}
lappend cells [list tiehi [spare_master $spare_tie_high] tie] [list tielo [spare_master $spare_tie_low] tie]
set total_width 0
foreach cell $cells {
  incr total_width [[lindex $cell 1] getWidth]
}
set block_width  [expr {($total_width / $spare_rows / $site_width + 2) * $site_width}]
set block_height [expr {$spare_rows * $row_height}]

# Nearest site whose block lies open within the area, searched ring by ring on the row grid
proc open_site {centre area} {
  lassign $centre cx cy
  set x0 [expr {$cx - $::block_width / 2}]
  set y0 [expr {$cy - $::block_height / 2}]
  set x0 [expr {[$::core xMin] + round(double($x0 - [$::core xMin]) / $::site_width) * $::site_width}]
  set y0 [expr {[$::core yMin] + round(double($y0 - [$::core yMin]) / $::row_height) * $::row_height}]
  set step [expr {2 * $::row_height}]
  for {set ring 0} {$ring < 200} {incr ring} {
    set best {}
    set best_distance 1e30
    for {set i [expr {-$ring}]} {$i <= $ring} {incr i} {
      for {set j [expr {-$ring}]} {$j <= $ring} {incr j} {
        if {max(abs($i), abs($j)) != $ring} continue
        set x [expr {$x0 + $i * $step / $::site_width * $::site_width}]
        set y [expr {$y0 + $j * $::row_height}]
        set box [list $x $y [expr {$x + $::block_width}] [expr {$y + $::block_height}]]
        if {![open_box $box $area]} continue
        set distance [expr {abs($i * $step) + abs($j * $::row_height)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $x $y]
        }
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  error "spares: no open site near [expr {double($cx) / $::dbu}] [expr {double($cy) / $::dbu}] um"
}

# The first area takes its own share of clusters; the others share the rest by their registers.
set shares {}
if {[llength $areas] > 1 && $spare_first_area_clusters > 0} {
  set first [lindex $areas 0]
  set others [lrange $areas 1 end]
  set rest_points {}
  foreach area $others {
    lappend rest_points {*}[area_points $area [lindex $spare_weight_power 1]]
  }
  lappend shares [list [area_points $first [lindex $spare_weight_power 0]] $spare_first_area_clusters [list $first] \
    [lindex $spare_objective 0]]
  lappend shares [list $rest_points [expr {$spare_clusters - $spare_first_area_clusters}] $others \
    [lindex $spare_objective 1]]
} else {
  set points {}
  foreach area $areas {
    lappend points {*}[area_points $area [lindex $spare_weight_power 0]]
  }
  lappend shares [list $points $spare_clusters $areas [lindex $spare_objective 0]]
}

set sites {}
foreach share $shares {
  lassign $share points count share_areas objective
  foreach centre [cluster_centres $points $count $objective] {
    # The centre's own area, or the nearest one
    set chosen {}
    set chosen_distance 1e30
    foreach area $share_areas {
      lassign $centre cx cy
      set dx [expr {max([lindex $area 0] - $cx, 0, $cx - [lindex $area 2])}]
      set dy [expr {max([lindex $area 1] - $cy, 0, $cy - [lindex $area 3])}]
      if {$dx + $dy < $chosen_distance} {
        set chosen_distance [expr {$dx + $dy}]
        set chosen $area
      }
    }
    lappend sites [open_site $centre $chosen]
  }
}
if {[llength $sites] != $spare_clusters} {
  error "spares: [llength $sites] cluster sites found for $spare_clusters clusters"
}

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
set clock_net [[$block findBTerm $spare_clock_port] getNet]
if {$clock_net eq "NULL"} {
  error "spares: clock port $spare_clock_port has no net"
}
set group ""
if {$spare_region ne ""} {
  set group [$block findGroup $spare_region]
}

proc row_orient {y} {
  foreach row [$::block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return [$row getOrient]
    }
  }
  return R0
}

set created 0
for {set cluster 0} {$cluster < $spare_clusters} {incr cluster} {
  lassign [lindex $sites $cluster] site_x site_y
  set name ${spare_prefix}$cluster
  set high_net [odb::dbNet_create $block ${name}_high]
  set low_net  [odb::dbNet_create $block ${name}_low]

  # Cells in rows from the site, left to right; the detailed placement that follows legalizes them.
  set row 0
  set x $site_x
  foreach cell $cells {
    lassign $cell suffix master kind
    set inst [odb::dbInst_create $block $master ${name}_$suffix]
    if {$x + [$master getWidth] > $site_x + $block_width && $row < $spare_rows - 1} {
      incr row
      set x $site_x
    }
    set y [expr {$site_y + $row * $row_height}]
    $inst setOrient [row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [$master getWidth]
    if {$group ne ""} {
      $group addInst $inst
    }

    # Ties drive the cluster's nets; gate inputs sit on the tie that leaves them at a non-controlling
    # value where the gate has one, so a fix that uses fewer inputs can leave the rest as they are.
    if {$suffix eq "tiehi"} {
      [tie_output $inst] connect $high_net
    } elseif {$suffix eq "tielo"} {
      [tie_output $inst] connect $low_net
    } elseif {$kind eq $spare_flop_kind} {
      foreach pin $spare_flop_tied {
        [$inst findITerm $pin] connect $low_net
      }
      [$inst findITerm $spare_flop_clock] connect $clock_net
    } else {
      set net [expr {$kind in $spare_high_kinds ? $high_net : $low_net}]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
    }

    # Spare flops are released again before the clock tree, whose builder refuses a dont_touch sink.
    $inst setDoNotTouch 1
    incr created
  }
  $high_net setDoNotTouch 1
  $low_net  setDoNotTouch 1
}
global_connect

set sites_um [lmap site $sites {
  format "(%.1f %.1f)" [expr {double([lindex $site 0]) / $dbu}] [expr {double([lindex $site 1]) / $dbu}]
}]
puts "spares: $created cells in $spare_clusters clusters at [join $sites_um { }]"

# ---------------------------------------------------------------------------
# Reach
# ---------------------------------------------------------------------------
# Largest distance, along the routing axes, from a register to the nearest cluster's centre
set centres [lmap site $sites {
  list [expr {[lindex $site 0] + $block_width / 2}] [expr {[lindex $site 1] + $block_height / 2}]
}]
set farthest 0
set farthest_first 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ${spare_prefix}* [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest 1e30
  foreach centre $centres {
    set nearest [expr {min($nearest, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
  }
  set farthest [expr {max($farthest, $nearest)}]
  if {[inside [list $x $y $x $y] [lindex $areas 0]]} {
    set farthest_first [expr {max($farthest_first, $nearest)}]
  }
}
puts [format "spares: %d registers, farthest %.1f um from a cluster, %.1f um in the first area" \
  $registers [expr {double($farthest) / $dbu}] [expr {double($farthest_first) / $dbu}]]

# ---------------------------------------------------------------------------
# Revision cells
# ---------------------------------------------------------------------------
# Each revision bit's two ties stand abutted in the row of the read multiplexer gate that the bit's
# net feeds, at the nearest span clear of fixed cells and of the other pairs. Padding keeps a few sites
# clear on either side of the pair, so that a fix that exchanges the bit's two nets finds free tracks
# on the low layers. The pairs are FIRM, since legalization would otherwise pull a pair's cells apart;
# the neighbours move instead.
proc fixed_spans {} {
  set spans {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    set box [$inst getBBox]
    lappend spans [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $spans
}

proc pair_site {x y width taken} {
  set x [expr {[$::core xMin] + round(double($x - [$::core xMin]) / $::site_width) * $::site_width}]
  set y [expr {[$::core yMin] + round(double($y - [$::core yMin]) / $::row_height) * $::row_height}]
  for {set step 0} {$step < 400} {incr step} {
    foreach rows {0 1 -1 2 -2} {
      foreach sign {1 -1} {
        set lx [expr {$x + $sign * $step * $::site_width}]
        set ly [expr {$y + $rows * $::row_height}]
        set box [list $lx $ly [expr {$lx + $width}] [expr {$ly + $::row_height}]]
        set clear 1
        foreach span $taken {
          if {[overlaps $box $span]} {
            set clear 0
            break
          }
        }
        if {$clear && [open_box $box [lindex $::areas 0]]} {
          return [list $lx $ly]
        }
      }
    }
  }
  error "spares: no span for a revision pair near [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] um"
}

if {$revision_pattern ne ""} {
  set taken [fixed_spans]
  set pairs [dict create]
  foreach inst [$block getInsts] {
    if {[string match $revision_pattern [$inst getName]]} {
      dict lappend pairs [regsub {\.[^.]*$} [$inst getName] ""] $inst
    }
  }
  if {[dict size $pairs] != $revision_bits} {
    error "spares: [dict size $pairs] revision cells found, $revision_bits expected"
  }
  set names {}
  dict for {pair members} $pairs {
    if {[llength $members] != 2} {
      error "spares: revision cell $pair has [llength $members] ties"
    }
    set anchor ""
    foreach inst $members {
      set net [[tie_output $inst] getNet]
      if {$net eq "NULL"} {
        error "spares: [$inst getName] drives no net"
      }
      $net setDoNotTouch 1
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} {
          set anchor [$iterm getInst]
        }
      }
    }
    if {$anchor eq ""} {
      error "spares: revision cell $pair drives no load"
    }
    set pad [expr {$revision_padding * $site_width}]
    set width [expr {2 * $pad}]
    foreach inst $members {
      incr width [[$inst getMaster] getWidth]
    }
    lassign [$anchor getLocation] x y
    lassign [pair_site [expr {$x + [[$anchor getMaster] getWidth]}] $y $width $taken] x y
    lappend taken [list $x $y [expr {$x + $width}] [expr {$y + $row_height}]]
    incr x $pad
    foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $members] {
      $inst setOrient [row_orient $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch 1
      incr x [[$inst getMaster] getWidth]
      lappend names [$inst getName]
      # Tie masters are not of type CORE, so the floorplan left these out of the region's group.
      if {$group ne "" && [$inst getGroup] ne $group} {
        if {[$inst getGroup] ne "NULL"} {
          [$inst getGroup] removeInst $inst
        }
        $group addInst $inst
      }
    }
  }
  pad_revision_cells
  # The gates that read the bits are still where global placement left them, off the sites, so they
  # are held only once legalized (the level's place stage calls hold_revision_loads after it).
  puts "spares: [llength $names] revision cells beside their read multiplexer gates"
}
