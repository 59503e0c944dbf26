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

# Every time is read at the port itself, and each clock at its own port, so both sessions share one frame.
proc write_top_port_times {path} {
  set clock_times {}
  foreach clock {clk hclk} {
    set early [top_port_ps [get_property [get_ports $clock] arrival_min_rise]]
    set late  [top_port_ps [get_property [get_ports $clock] arrival_max_rise]]
    if {$early eq "none" || $late eq "none"} {
      error "top ports: no clock arrives at port $clock"
    }
    dict set clock_times $clock [list $early $late]
  }

  set csv [open $path w]
  puts $csv "port,interface,direction,clock,clock_early_ps,clock_late_ps,arrival_max_ps,arrival_min_ps,required_max_ps,required_min_ps"
  set timed 0
  foreach port [lsort [lmap item [get_ports *] { get_full_name $item }]] {
    set class [top_port_class $port]
    if {![llength $class]} {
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
