# ===========================================================================
# final.tcl : lane final checks, DEF and netlist
# ===========================================================================
source flow/lane/settings.tcl
# The place-and-route tool's own repair and wiring commands come from the hook that ROUTE_HOOK names.
if {![info exists ::env(ROUTE_HOOK)]} {
  error "ROUTE_HOOK names no file with the route stage's repair and wiring procedures"
}
source $::env(ROUTE_HOOK)
set_thread_count $threads

# ---------------------------------------------------------------------------
# Read routed lane
# ---------------------------------------------------------------------------
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [corner_libs SS] {
  read_liberty $lib
}
read_db $build/7_route.odb

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
check_placement -verbose
set wiring [wiring_faults]
set reports $build/reports
detailed_route -check_only -output_drc $reports/final_drc.rpt
set violations 0
set markers [open $reports/final_drc.rpt]
foreach line [split [read $markers] \n] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $markers
if {$wiring || $violations} {
  error "final: $violations router violations, $wiring wiring faults"
}

set block [ord::get_db_block]
set unpowered 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unpowered
    }
  }
}
if {$unpowered} {
  error "final: $unpowered supply pins have no net"
}
puts "final: no router violations, no wiring faults, every supply pin connected"

# ---------------------------------------------------------------------------
# Outputs
# ---------------------------------------------------------------------------
write_def $build/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/6_final.v
