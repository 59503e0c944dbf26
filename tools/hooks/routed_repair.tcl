# ===========================================================================
# routed_repair.tcl : repair on extracted wires and the wiring check
# ===========================================================================
# The place-and-route tool's own commands for the route stages. The flow's
# route and final scripts source this file from ROUTE_HOOK and call the
# procedures below; a flow on another tool gives its own file.

# Setup and hold repair on the extracted detailed routes, with the changed nets routed again.
# Without failing_only the tool's hold repair also pads end points that meet the margin narrowly,
# hundreds of cells once a single end point misses it.
proc repair_on_extracted_wires {setup_margin hold_margin repair_args route_args {failing_only 0}} {
  set args [list -setup_margin $setup_margin -hold_margin $hold_margin -route_args $route_args]
  if {[llength $repair_args]} {
    lappend args -repair_args $repair_args
  }
  if {$failing_only} {
    lappend args -hold_args {-hold_missed_only}
  }
  repair_routed_timing {*}$args
}

# Parasitics of the routed design for the timer, without the couplings.
proc extract_routed_wires {} {
  extract_parasitics -for_timing
}

# An edit of the routed design that end_routed_edit keeps or takes back, wiring and parasitics included.
proc begin_routed_edit {} {
  begin_trial
  global_route -start_incremental
}

# The nets that the edit changed are routed again, and the design extracted.
proc route_edit {route_args} {
  global_route -end_incremental
  detailed_route {*}$route_args
  extract_routed_wires
}

proc end_routed_edit {keep} {
  end_trial [expr {$keep ? "-keep" : "-undo"}]
}

# The count of wiring faults (opens, dangling wires and shorts) in the routed design.
proc wiring_faults {} {
  return [check_wiring]
}

# A net that the router takes first and that gives way last, routed no longer than the given length.
proc lead_route {net length} {
  set_net_routing -max_length $length [get_nets $net]
}
