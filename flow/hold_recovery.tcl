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
# delay, and rounds repeat until none goes. Setup only gains from a removal.
# Port buffers stay, though a hold cell on a port's own net may go. Spare cells always stay.
proc recover_hold_cells {corners margin guard masters names estimate} {
  set removed 0
  set fixed {}
  foreach cell [port_cells] {
    dict set fixed $cell 1
    foreach pattern $names {
      if {[string match $pattern $cell]} { dict unset fixed $cell }
    }
  }
  for {set round 1} {$round <= 30} {incr round} {
    set taken {}
    set crossed {}
    set chosen {}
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
        set path [find_timing_paths -through $output -path_delay min -corner $corner]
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
        set left [expr {[get_property $path slack] - $cost}]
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
        if {$cell in $chosen} { set shared 1 }
      }
      if {$shared} continue
      foreach end $ends {
        dict set taken $end 1
      }
      foreach cell $on_path {
        dict set crossed $cell 1
      }
      lappend chosen $name
    }

    # An empty list would make remove_buffers strip every buffer, clock tree included.
    if {![llength $chosen]} break
    set before [llength [get_cells -quiet *]]
    remove_buffers {*}$chosen
    set gone [expr {$before - [llength [get_cells -quiet *]]}]
    if {$gone > [llength $chosen]} {
      error "hold recovery: round $round removed $gone cells for [llength $chosen] chosen"
    }
    incr removed $gone
    puts "hold recovery: round $round removed $gone of [llength $chosen] chosen cells"
    if {!$gone} break
    {*}$estimate
  }
  return $removed
}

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
