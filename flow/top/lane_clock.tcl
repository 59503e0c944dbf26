# ===========================================================================
# lane_clock.tcl : own buffers at the lanes' clock pins
# ===========================================================================

# The tree balances the spine's flops against the latest insertion that the lane's view gives, which
# can lie far behind the lane's mean. Every port budget between a lane and the spine counts from the two
# means, and the ring's hold guarantee takes the spread between two neighbouring lane pins as skew. Each
# lane's pin therefore gets buffers of its own, chosen on that pin alone, which bring the mean late
# arrival at the lane's flops (the pin's arrival and the lane's mean insertion) nearest the spine's at
# SS. The FF early arrival counts as well, scaled to SS by the lanes' ratio of early to late arrival.

proc lane_insertion {} {
  set file [file join [file dirname $::lane_lib] vsu_lane_insertion_ss.txt]
  set input [open $file]
  set found [regexp {mean_late_insertion_ps ([0-9.]+)} [read $input] -> insertion]
  close $input
  if {!$found} {
    error "lane clock: $file gives no mean insertion"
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

proc lane_pin_arrivals {lane} {
  set pin [get_pins $lane/clk]
  list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
}

proc lane_gap {lane} {
  lassign [lane_pin_arrivals $lane] late early
  expr {abs($late - $::lane_target_late) + abs($early - $::lane_target_early) / $::lane_early_ratio}
}

# The lane's own buffers are the chain of clkbuf_<lane>_* cells that drives its pin.
proc lane_own_buffers {lane} {
  set buffers {}
  set load [[[ord::get_db_block] findInst $lane] findITerm clk]
  while {1} {
    set driver [[$load getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_${lane}_* [[$driver getInst] getName]]} break
    set buffers [linsert $buffers 0 [[$driver getInst] getName]]
    set load [[$driver getInst] findITerm A]
  }
  return $buffers
}

proc lane_clock_buffer {lane cell stage estimate} {
  set box [[[[ord::get_db_block] findInst $lane] findITerm clk] getBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $lane/clk] -location [list $x $y] \
    -buffer_name clkbuf_${lane}_$stage -net_name clknet_${lane}_$stage]
  if {[catch {get_full_name $buffer} name]} {
    set name [$buffer getName]
  }
  # remove_buffers with a name that matches nothing would strip every buffer, the clock tree's too.
  if {![llength [get_cells -quiet $name]]} {
    error "lane clock: buffer $name not found"
  }
  eval $estimate
  return $name
}

# Tries each cell of the list on buffer name and keeps the one that leaves the lane nearest its target.
proc lane_best_cell {lane name estimate} {
  set best_gap  [lane_gap $lane]
  set best_cell [get_property [get_cells $name] ref_name]
  foreach cell $::lane_clock_buffers {
    replace_cell $name $cell
    eval $estimate
    set gap [lane_gap $lane]
    if {$gap < $best_gap} {
      set best_gap  $gap
      set best_cell $cell
    }
  }
  replace_cell $name $best_cell
  eval $estimate
  return $best_cell
}

# Each lane's last buffer is chosen again, and then each new stage puts a buffer at the pin, tries each
# cell there and is kept only if it brings the pin nearer its target. A later lane's buffers load the
# tree's nets that the earlier lanes share, so every lane's last buffer is chosen once more at the end.
proc balance_lane_clocks {stage estimate} {
  set lanes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::lane_master} {
      lappend lanes [$inst getName]
    }
  }
  set lanes [lsort $lanes]

  eval $estimate
  set spine_mean [spine_late_mean]
  set late_total  0.0
  set early_total 0.0
  foreach lane $lanes {
    lassign [lane_pin_arrivals $lane] late early
    set late_total  [expr {$late_total + $late}]
    set early_total [expr {$early_total + $early}]
  }
  set insertion [lane_insertion]
  set ::lane_early_ratio  [expr {$early_total / $late_total}]
  set ::lane_target_late  [expr {$spine_mean - $insertion}]
  set ::lane_target_early [expr {$::lane_early_ratio * $::lane_target_late}]

  foreach lane $lanes {
    set buffers [lane_own_buffers $lane]
    if {[llength $buffers]} {
      lane_best_cell $lane [lindex $buffers end] $estimate
    }
    for {set count [llength $buffers]} {$count < $::lane_clock_buffers_max} {incr count} {
      set gap  [lane_gap $lane]
      set name [lane_clock_buffer $lane [lindex $::lane_clock_buffers 0] ${stage}_$count $estimate]
      lane_best_cell $lane $name $estimate
      if {[lane_gap $lane] >= $gap} {
        remove_buffers $name
        eval $estimate
        break
      }
    }
  }
  foreach lane $lanes {
    set buffers [lane_own_buffers $lane]
    if {[llength $buffers]} {
      lane_best_cell $lane [lindex $buffers end] $estimate
    }
  }

  set late_pins  {}
  set early_pins {}
  foreach lane $lanes {
    lassign [lane_pin_arrivals $lane] late early
    lappend late_pins $late
    lappend early_pins $early
    set cells [lmap name [lane_own_buffers $lane] { get_property [get_cells $name] ref_name }]
    puts [format "$stage: lane clock %s pin behind %s, %.1f ps at SS late, %.1f ps at FF early" $lane \
      [expr {[llength $cells] ? [join $cells {, }] : "no buffer"}] $late $early]
  }
  puts [format "$stage: lane clock pins %.1f to %.1f ps at SS late (target %.1f), %.1f to %.1f ps at FF early (target %.1f)" \
    [tcl::mathfunc::min {*}$late_pins] [tcl::mathfunc::max {*}$late_pins] $::lane_target_late \
    [tcl::mathfunc::min {*}$early_pins] [tcl::mathfunc::max {*}$early_pins] $::lane_target_early]
  puts [format "$stage: lane clock lanes' mean %.1f ps against the spine's %.1f ps at SS" \
    [expr {[::tcl::mathop::+ {*}$late_pins] / [llength $late_pins] + $insertion}] $spine_mean]
}
