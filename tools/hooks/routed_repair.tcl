# ===========================================================================
# routed_repair.tcl : repair on extracted wires and the wiring check
# ===========================================================================
# The place-and-route tool's own commands for the route stages. The flow's
# route and final scripts source this file from ROUTE_HOOK and call the two
# procedures below; a flow on another tool gives its own file.

# Setup and hold repair on the extracted detailed routes, with the changed nets routed again.
proc repair_on_extracted_wires {setup_margin hold_margin repair_args route_args} {
  set args [list -setup_margin $setup_margin -hold_margin $hold_margin -route_args $route_args]
  if {[llength $repair_args]} {
    lappend args -repair_args $repair_args
  }
  repair_routed_timing {*}$args
}

# The count of wiring faults (opens, dangling wires and shorts) in the routed design.
proc wiring_faults {} {
  return [check_wiring]
}

# Routing layers that the router keeps the given nets to where it can.
proc keep_route_layers {nets layers} {
  set_net_routing -layers $layers $nets
}
