# ===========================================================================
# hold_recovery.tcl : removal of hold cells that timing no longer needs
# ===========================================================================

# Hold repair judges each path at its own moment and inserts whole cells, so
# later repairs, resizing and a moved clock leave some of its cells with slack
# to spare. A cell goes when, at every corner, the worst hold path through it
# keeps the repair margin and the guard once the cell's delay is taken off.
# The driver, relieved of the cell's load, and the wires change too, which
# this leaves out; the hold repair of the next stage, on better wires,
# restores the margin where that mattered. A round takes at most one cell on each worst path and ahead of each
# path end, since two cells on one path would each count on the other's
# delay, and rounds repeat until none goes. Setup gains on the cell's own
# paths, though its driver, slower under the load, can lose some elsewhere.
# Port buffers stay, though a hold cell on a port's own net may go. Spare cells always stay.
proc recover_hold_cells {corners margin guard masters names estimate} {
  set removed 0
  set fixed [hold_recovery_fixed $names]
  for {set round 1} {$round <= 30} {incr round} {
    set chosen [dict keys [hold_recovery_choice $corners $margin $guard $masters $names $fixed]]

    # An empty list would make remove_buffers strip every buffer, clock tree included.
    if {![llength $chosen]} break
    set gone [hold_recovery_remove $chosen $round]
    incr removed $gone
    if {!$gone} break
    {*}$estimate
  }
  return $removed
}

# On routed wires no later repair restores the margin, so every round is
# routed and extracted again and then judged. It is taken back when an end
# point behind its cells, or behind their drivers whose load grows, falls
# under the margin and the guard in hold (or under its own slack where that
# was less) or under the level's worst setup, or when the level loses hold
# margin, setup or a slew or load limit. The cells ahead of the end points
# that missed then stay.
# A removal costs less than the cell's delay where the driver slows under the
# added load, which had kept a register file input's cell. Once no cell passes
# at its full delay, cells are chosen by their slack alone and judged after
# extraction.
proc recover_routed_hold_cells {corners margin guard masters names route_args} {
  set removed 0
  set round 0
  set fixed [hold_recovery_fixed $names]
  extract_routed_wires
  foreach share {1 0} {
    for {set tries 1} {$tries <= 30} {incr tries} {
      set choice [hold_recovery_choice $corners $margin $guard $masters $names $fixed $share]
      if {![dict size $choice]} break
      incr round

      set touched [dict create]
      dict for {cell ends} $choice {
        set driven [get_fanout -from [get_nets -of_objects [get_pins $cell/A]] -endpoints_only]
        foreach end [concat $ends [lmap pin $driven { get_full_name $pin }]] {
          dict lappend touched $end $cell
        }
      }
      set before [end_slacks [dict keys $touched]]
      lassign [level_slacks] hold_before setup_before limits_before

      begin_routed_edit
      set gone [hold_recovery_remove [dict keys $choice] $round]
      route_edit $route_args

      set missed {}
      dict for {end slacks} [end_slacks [dict keys $touched]] {
        lassign $slacks hold setup
        set hold_end [lindex [dict get $before $end] 0]
        if {$hold < min($margin + $guard, $hold_end) || $setup < $setup_before} {
          lappend missed $end
        }
      }
      lassign [level_slacks] hold setup limits
      if {![llength $missed] && $hold >= min($margin, $hold_before) && $setup >= $setup_before
          && $limits <= $limits_before} {
        end_routed_edit 1
        incr removed $gone
        puts [format "hold recovery: round %d kept after extraction, %d end points touched, worst hold %.2f, setup %.2f" \
                $round [dict size $touched] $hold $setup]
        continue
      }

      end_routed_edit 0
      set held [dict keys $choice]
      if {[llength $missed]} {
        set held {}
        foreach end $missed {
          lappend held {*}[dict get $touched $end]
        }
        set held [lsort -unique $held]
      }
      foreach cell $held {
        dict set fixed $cell 1
      }
      puts [format "hold recovery: round %d taken back, %d end points missed, worst hold %.2f, setup %.2f, %d limit violations; %d cells stay" \
              $round [llength $missed] $hold $setup $limits [llength $held]]
    }
  }
  return $removed
}

# ---------------------------------------------------------------------------
# Choice and removal of a round
# ---------------------------------------------------------------------------
# Port buffers that are not the repair's own cells.
proc hold_recovery_fixed {names} {
  set fixed {}
  foreach cell [port_cells] {
    dict set fixed $cell 1
    foreach pattern $names {
      if {[string match $pattern $cell]} { dict unset fixed $cell }
    }
  }
  return $fixed
}

# The cells of one round, each with the end points of its worst paths and of its output. A cell's
# delay counts against its paths' slack by the given share.
proc hold_recovery_choice {corners margin guard masters names fixed {share 1}} {
  set taken {}
  set crossed {}
  set chosen [dict create]
  foreach cell [get_cells -quiet *] {
    set name   [get_full_name $cell]
    set master [get_property $cell ref_name]
    set known 0
    foreach pattern $masters {
      if {[string match $pattern $master]} { set known 1 }
    }
    foreach pattern $names {
      if {[string match $pattern $name]} { set known 1 }
    }
    if {!$known || [dict exists $fixed $name] || [string match ${::spare_prefix}* $name]} continue
    set input  [get_pins -quiet $name/A]
    set output [get_pins -quiet $name/Y]
    if {![llength $input] || ![llength $output]} continue

    set keep 0
    set ends {}
    set on_path {}
    foreach corner $corners {
      set path [lindex [find_timing_paths -through $output -path_delay min -corner $corner -sort_by_slack] 0]
      if {$path eq ""} {
        set keep 1
        break
      }
      set pins {}
      set times {}
      foreach point [get_property $path points] {
        set pin [get_full_name [get_property $point pin]]
        lappend pins $pin
        lappend times [get_property $point arrival]
        lappend on_path [file dirname $pin]
      }
      lappend ends [get_full_name [get_property $path endpoint]]
      set at [lsearch -exact $pins $name/A]
      if {$at < 1 || [lindex $pins $at+1] ne "$name/Y" || $at + 2 >= [llength $pins]} {
        set keep 1
        break
      }
      set cost [expr {[lindex $times $at+1] - [lindex $times $at]}]
      set left [expr {[get_property $path slack] - $share * $cost}]
      if {$left < $margin + $guard} {
        set keep 1
        break
      }
    }
    if {$keep} continue
    lappend ends {*}[lmap end [get_fanout -from $output -endpoints_only] { get_full_name $end }]
    set shared [dict exists $crossed $name]
    foreach end $ends {
      if {[dict exists $taken $end]} { set shared 1 }
    }
    foreach cell $on_path {
      if {[dict exists $chosen $cell]} { set shared 1 }
    }
    if {$shared} continue
    foreach end $ends {
      dict set taken $end 1
    }
    foreach cell $on_path {
      dict set crossed $cell 1
    }
    dict set chosen $name [lsort -unique $ends]
  }
  return $chosen
}

proc hold_recovery_remove {chosen round} {
  set before [llength [get_cells -quiet *]]
  remove_buffers {*}$chosen
  set gone [expr {$before - [llength [get_cells -quiet *]]}]
  if {$gone > [llength $chosen]} {
    error "hold recovery: round $round removed $gone cells for [llength $chosen] chosen"
  }
  puts "hold recovery: round $round removed $gone of [llength $chosen] chosen cells"
  return $gone
}

# ---------------------------------------------------------------------------
# Slack of end points and of the level
# ---------------------------------------------------------------------------
# Worst hold and setup slack of each end point over the corners
proc end_slacks {ends} {
  set slacks [dict create]
  foreach end $ends {
    set object [get_pins -quiet $end]
    if {![llength $object]} {
      set object [get_ports -quiet $end]
    }
    if {[llength $object] != 1} {
      error "hold recovery: end point $end is not found once"
    }
    set pair {}
    foreach property {slack_min slack_max} {
      set slack [get_property $object $property]
      lappend pair [expr {[string is double -strict $slack] ? $slack : 1e30}]
    }
    dict set slacks $end $pair
  }
  return $slacks
}

# Worst hold and setup slack of the level, and its count of slew and load violations
proc level_slacks {} {
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  list [worst_slack -min] [worst_slack -max] $limits
}

# Hold cells by master or by the repair's name
proc hold_cell_names {masters names} {
  set found {}
  foreach cell [get_cells -quiet *] {
    set name [get_full_name $cell]
    set known [expr {[get_property $cell ref_name] in $masters}]
    foreach pattern $names {
      if {[string match $pattern $name]} { set known 1 }
    }
    if {$known} {
      lappend found $name
    }
  }
  return $found
}

# ---------------------------------------------------------------------------
# Port cells and nets
# ---------------------------------------------------------------------------
# The cells on a port's own net: its input buffer, or its output buffer.
proc port_cells {} {
  set cells {}
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[llength [get_clocks -quiet [get_full_name $port]]]} continue
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]] {
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
  }
  return [lsort -unique $cells]
}

# The nets between the ports and those cells.
proc port_nets {} {
  set nets {}
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[llength [get_clocks -quiet [get_full_name $port]]]} continue
    lappend nets {*}[get_nets -quiet -of_objects $port]
  }
  return $nets
}
