# ===========================================================================
# lane_tree.tcl : matched clock tree from the tap to the lanes
# ===========================================================================

proc tree_centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc lane_instances {} {
  set lanes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::lane_master} {
      lappend lanes $inst
    }
  }
  lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $lanes
}

# Branch points of the tree, in database units: the tap, one point for the north and one for the
# south pair of rows, and one point a row on the centre line, each the midpoint of what it feeds.
# Each row must hold exactly two lanes, one either side of the centre line.
proc lane_tree_points {} {
  set rows [dict create]
  foreach lane [lane_instances] {
    lassign [tree_centre [$lane findITerm clk]] x y
    dict lappend rows $y [list $lane $x]
  }
  if {[dict size $rows] != 4} {
    error "lane tree: the lanes' clock pins stand in [dict size $rows] rows, not four"
  }
  set row_points {}
  foreach y [lsort -integer [dict keys $rows]] {
    set pins [lsort -integer -index 1 [dict get $rows $y]]
    if {[llength $pins] != 2} {
      error "lane tree: row at y $y holds [llength $pins] lane clock pins"
    }
    lassign $pins west east
    lappend row_points [list [expr {([lindex $west 1] + [lindex $east 1]) / 2}] $y \
                             [list [lindex $west 0] [lindex $east 0]]]
  }
  set x [lindex $row_points 0 0]
  foreach point $row_points {
    if {abs([lindex $point 0] - $x) > 1} {
      error "lane tree: the rows' centres do not lie on one vertical line"
    }
  }
  set ys [lmap point $row_points { lindex $point 1 }]
  set south [expr {([lindex $ys 0] + [lindex $ys 1]) / 2}]
  set north [expr {([lindex $ys 2] + [lindex $ys 3]) / 2}]
  set tap   [expr {($south + $north) / 2}]
  dict create x $x tap $tap south $south north $north rows $row_points
}

# A cell of the tree stands centred on its point, in the row that holds the point, fixed there.
proc place_tree_cell {inst x y} {
  set block  [ord::get_db_block]
  set master [$inst getMaster]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax]} continue
    set site  [[$row getSite] getWidth]
    set left  [expr {[$box xMin] + round(($x - [$master getWidth] / 2.0 - [$box xMin]) / double($site)) * $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation $left [$box yMin]
    $inst setPlacementStatus FIRM
    return
  }
  error "lane tree: no row holds y $y for [$inst getName]"
}

proc tree_cell {name cell feed x y} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "lane tree: no cell $cell"
  }
  set inst [odb::dbInst_create $block $master $name]
  set net  [odb::dbNet_create $block [string map {clkbuf_ clknet_} $name]]
  $net setSigType CLOCK
  [$inst findITerm A] connect $feed
  [$inst findITerm Y] connect $net
  place_tree_cell $inst $x $y
  return $net
}

# The buffer ahead of the root and the root stand beside the trunk's last cell on the tap's row; each lower level
# has one cell at each of its points, the same cell throughout the level.
proc build_lane_tree {tap_net tap_cell} {
  set points [lane_tree_points]
  set x [dict get $points x]
  lassign $::lane_tree_cells trim_cell root_cell pair_cell row_cell
  # The root's place fits the widest cell of its list.
  set trim_width [[[ord::get_db] findMaster $trim_cell] getWidth]
  set root_width [tcl::mathfunc::max {*}[lmap cell $::lane_root_cells { [[ord::get_db] findMaster $cell] getWidth }]]
  set trim_x [expr {[[$tap_cell getBBox] xMax] + $trim_width / 2}]
  set root_x [expr {$trim_x + $trim_width / 2 + $root_width / 2}]
  set trim [tree_cell clkbuf_lane_trim $trim_cell $tap_net $trim_x [dict get $points tap]]
  set root [tree_cell clkbuf_lane_root $root_cell $trim $root_x [dict get $points tap]]

  set rows [dict get $points rows]
  foreach side {south north} pair [list [lrange $rows 0 1] [lrange $rows 2 3]] {
    set pair_net [tree_cell clkbuf_lane_$side $pair_cell $root $x [dict get $points $side]]
    foreach point $pair {
      lassign $point row_x row_y lanes
      set names [lmap lane $lanes { $lane getName }]
      set row_net [tree_cell clkbuf_lane_[join [lsort $names] _] $row_cell $pair_net $row_x $row_y]
      foreach lane $lanes {
        set pin [$lane findITerm clk]
        $pin disconnect
        $pin connect $row_net
      }
    }
  }
  return [lane_tree_cells]
}

# Cells of the tree, root first
proc lane_tree_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_lane_* [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc lane_row_cells {} {
  set cells {}
  foreach inst [lane_tree_cells] {
    if {[regexp {^clkbuf_lane_u_lane} [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc lane_tree_nets {} {
  lmap inst [lane_tree_cells] { [[$inst findITerm Y] getNet] getName }
}

proc lane_insertion {} {
  set file [file join [file dirname $::lane_lib] vsu_lane_insertion_ss.txt]
  set input [open $file]
  set found [regexp {mean_late_insertion_ps ([0-9.]+)} [read $input] -> insertion]
  close $input
  if {!$found} {
    error "lane tree: $file gives no mean insertion"
  }
  return $insertion
}

proc spine_late_mean {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] ref_name] eq $::lane_master} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

# Late arrivals at SS and early ones at FF of the eight pins
proc lane_pin_arrivals {} {
  set arrivals {}
  foreach lane [lane_instances] {
    set pin [get_pins [$lane getName]/clk]
    lappend arrivals [list [$lane getName] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  return $arrivals
}

proc lane_mean_gap {} {
  set late [lmap arrival [lane_pin_arrivals] { lindex $arrival 1 }]
  expr {[::tcl::mathop::+ {*}$late] / [llength $late] + [lane_insertion] - [spine_late_mean]}
}

# The root's and the pair points' cells trim the branch from the tap, and one cell serves all four
# row points. The three that put the lanes' mean late insertion nearest the spine's at SS are kept.
# Each level changes every lane alike, so the match stands, and the buffer ahead of the root keeps
# the tap's load as the tree builder left it.
# A resized cell keeps its origin and grows to the right, where a fixed cell (a station) may stand.
proc tree_cell_room {inst} {
  set box  [$inst getBBox]
  set room 1000000000
  foreach other [[ord::get_db_block] getInsts] {
    if {$other eq $inst || [$other getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax] || [$other_box xMax] <= [$box xMin]} continue
    set room [expr {min($room, [$other_box xMin] - [$box xMin])}]
  }
  return $room
}

proc cell_fits {cell room} {
  expr {[[[ord::get_db] findMaster $cell] getWidth] <= $room}
}

proc match_lane_mean {estimate} {
  set block [ord::get_db_block]
  set levels [list [list [$block findInst clkbuf_lane_root]] \
                   [list [$block findInst clkbuf_lane_north] [$block findInst clkbuf_lane_south]] \
                   [lane_row_cells]]
  set names {}
  foreach level $levels {
    foreach inst $level {
      lappend names [$inst getName]
    }
  }
  set rooms [lmap level $levels { tcl::mathfunc::min {*}[lmap inst $level { tree_cell_room $inst }] }]
  unset_dont_touch $names
  eval $estimate
  set best [concat [lmap level $levels { [[lindex $level 0] getMaster] getName }] [lane_mean_gap]]
  foreach root_cell $::lane_root_cells {
    foreach pair_cell $::lane_pair_cells {
      foreach row_cell $::lane_row_cells {
        if {![cell_fits $root_cell [lindex $rooms 0]] || ![cell_fits $pair_cell [lindex $rooms 1]] ||
            ![cell_fits $row_cell [lindex $rooms 2]]} {
          puts "lane tree: $root_cell, $pair_cell, $row_cell would reach a fixed cell"
          continue
        }
        foreach level $levels cell [list $root_cell $pair_cell $row_cell] {
          foreach inst $level {
            replace_cell [$inst getName] $cell
          }
        }
        eval $estimate
        set gap [lane_mean_gap]
        puts [format "lane tree: %s, %s, %s: lanes' mean %+.1f ps from the spine's, pin slew %.1f ps" \
          $root_cell $pair_cell $row_cell $gap [get_property [get_pins [[lindex [lane_instances] 0] getName]/clk] slew_max_rise]]
        if {abs($gap) < abs([lindex $best 3])} {
          set best [list $root_cell $pair_cell $row_cell $gap]
        }
      }
    }
  }
  foreach level $levels cell [lrange $best 0 2] {
    foreach inst $level {
      replace_cell [$inst getName] $cell
    }
  }
  set_dont_touch $names
  eval $estimate
  return "[join [lrange $best 0 2] {, }] at the root, pair and row points"
}

proc lane_spread {} {
  set late  [lmap arrival [lane_pin_arrivals] { lindex $arrival 1 }]
  set early [lmap arrival [lane_pin_arrivals] { lindex $arrival 2 }]
  list [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] \
       [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]
}

# On the extracted wires the north and south pair points may each take their own cell: the two that
# give the smallest spread of the pins, at SS late and FF early alike, with the lanes' mean still
# within the limit of the spine's, are kept.
proc trim_lane_branches {} {
  set block [ord::get_db_block]
  set pairs [list [$block findInst clkbuf_lane_north] [$block findInst clkbuf_lane_south]]
  set names [lmap inst $pairs { $inst getName }]
  set rooms [lmap inst $pairs { tree_cell_room $inst }]
  unset_dont_touch $names
  set best [concat [lmap inst $pairs { [$inst getMaster] getName }] [tcl::mathfunc::max {*}[lane_spread]]]
  foreach north $::lane_pair_cells {
    foreach south $::lane_pair_cells {
      if {![cell_fits $north [lindex $rooms 0]] || ![cell_fits $south [lindex $rooms 1]]} continue
      replace_cell [lindex $names 0] $north
      replace_cell [lindex $names 1] $south
      set spread [tcl::mathfunc::max {*}[lane_spread]]
      if {abs([lane_mean_gap]) <= $::lane_mean_limit && $spread < [lindex $best 2]} {
        set best [list $north $south $spread]
      }
    }
  }
  replace_cell [lindex $names 0] [lindex $best 0]
  replace_cell [lindex $names 1] [lindex $best 1]
  set_dont_touch $names
  return "[lindex $best 0] north and [lindex $best 1] south"
}

proc report_lane_tree {stage} {
  set late  {}
  set early {}
  foreach arrival [lane_pin_arrivals] {
    lassign $arrival lane pin_late pin_early
    lappend late  $pin_late
    lappend early $pin_early
    puts [format "$stage: lane tree %s pin %.1f ps at SS late, %.1f ps at FF early" $lane $pin_late $pin_early]
  }
  set cells [lmap inst [lane_tree_cells] { string cat [$inst getName] " " [[$inst getMaster] getName] }]
  puts "$stage: lane tree cells [join $cells {, }]"
  set insertion [lane_insertion]
  set spine [spine_late_mean]
  set lanes [expr {[::tcl::mathop::+ {*}$late] / [llength $late] + $insertion}]
  puts [format "$stage: lane tree pins %.1f to %.1f ps at SS late (spread %.1f), %.1f to %.1f ps at FF early (spread %.1f)" \
    [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
    [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
    [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]]
  puts [format "$stage: lane tree lanes' mean %.1f ps against the spine's %.1f ps at SS (%+.1f)" $lanes $spine [expr {$lanes - $spine}]]
}
