# ===========================================================================
# top_port_times.tcl : times at the top's ports for the view comparison
# ===========================================================================

# Interface and related clock of a top port; the clock ports and the ports held by case analysis are
# skipped.
proc top_port_class {port} {
  switch -glob -- $port {
    clk            { return {} }
    hclk           { return {} }
    scan_en        { return {} }
    scan_mode      { return {} }
    issue_*        { return {issue clk} }
    credit_*       { return {credit clk} }
    lane*_opnd_*   { return {operand clk} }
    lane*_rslt_*   { return {result clk} }
    ahb_*          { return {ahb hclk} }
    scan_in\[32\]  { return {scan hclk} }
    scan_out\[32\] { return {scan hclk} }
    scan_*         { return {scan clk} }
    rst_n          { return {reset clk} }
    hresetn        { return {reset hclk} }
  }
  error "top ports: $port belongs to no interface"
}

proc top_port_ps {value} {
  if {[string is double -strict $value] && abs($value) < 1e20} {
    return [format %.1f $value]
  }
  return none
}

# Each clock is read at its own port, so both sessions share one frame.
proc top_clock_times {} {
  set clock_times {}
  foreach clock {clk hclk} {
    set early [top_port_ps [get_property [get_ports $clock] arrival_min_rise]]
    set late  [top_port_ps [get_property [get_ports $clock] arrival_max_rise]]
    if {$early eq "none" || $late eq "none"} {
      error "top ports: no clock arrives at port $clock"
    }
    dict set clock_times $clock [list $early $late]
  }
  return $clock_times
}

set top_port_columns "port,interface,direction,clock,clock_early_ps,clock_late_ps,arrival_max_ps,arrival_min_ps,required_max_ps,required_min_ps"

# Every time is read at the port itself. The reset inputs are left to write_top_reset_times.
proc write_top_port_times {path} {
  set clock_times [top_clock_times]
  set csv [open $path w]
  puts $csv $::top_port_columns
  set timed 0
  foreach port [lsort [lmap item [get_ports *] { get_full_name $item }]] {
    set class [top_port_class $port]
    if {![llength $class] || [lindex $class 0] eq "reset"} {
      continue
    }
    lassign $class interface clock
    set row [list $port $interface [get_property [get_ports $port] direction] $clock {*}[dict get $clock_times $clock]]
    foreach property {arrival_max arrival_min required_max required_min} {
      lappend row [top_port_ps [get_property [get_ports $port] $property]]
    }
    incr timed
    puts $csv [join $row ,]
  }
  close $csv
  if {$timed == 0} {
    error "top ports: no port listed"
  }
  return $timed
}

# The reset inputs against their clocks, as the view's recovery and removal arcs state them: the bound
# and the hold exception are taken off, each input is launched at its clock's edge, and the required
# times at the port come from the recovery and removal checks alone. This changes the session's
# constraints, so it must come last.
proc write_top_reset_times {path} {
  set resets {rst_n clk hresetn hclk}
  unset_path_exceptions -from [get_ports [dict keys $resets]]
  dict for {port clock} $resets {
    set_input_delay 0 -clock $clock [get_ports $port]
  }

  set clock_times [top_clock_times]
  set csv [open $path w]
  puts $csv $::top_port_columns
  dict for {port clock} $resets {
    if {[top_port_class $port] ne [list reset $clock]} {
      error "top ports: $port is not the reset input of $clock"
    }
    set row [list $port reset input $clock {*}[dict get $clock_times $clock]]
    set arrivals {}
    foreach side {max min} {
      lappend arrivals [get_property [get_ports $port] arrival_${side}_rise]
    }
    set required {}
    foreach side {max min} arrival $arrivals {
      set ends [find_timing_paths -rise_from [get_ports $port] -path_delay $side -path_group asynchronous \
        -group_path_count 1000 -endpoint_path_count 1]
      if {![llength $ends] || [top_port_ps $arrival] eq "none"} {
        error "top ports: $port has no [expr {$side eq "max" ? "recovery" : "removal"}] check"
      }
      set slack [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]
      lappend required [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
    }
    foreach value [concat $arrivals $required] {
      lappend row [top_port_ps $value]
    }
    puts $csv [join $row ,]
  }
  close $csv
  return [dict size $resets]
}
