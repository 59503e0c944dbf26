# ===========================================================================
# eco_estimate.tcl : capture path of the change on the released top
# ===========================================================================
source [file join [file dirname [info script]] settings.tcl]

# ---------------------------------------------------------------------------
# Released top at SS with its extracted wires
# ---------------------------------------------------------------------------
read_db $::env(ECO_START_DB)
tool_settings
foreach file [concat [corner_libs SS] [list [lane_view ss]]] {
  read_liberty $file
}
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $::env(ECO_START_SPEF)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Paths that the staging register will share
# ---------------------------------------------------------------------------
# The staging register loads from the same slot compare as the result error flop, with a lane select
# behind it, so the error flop's worst path is the shared part of the capture path.
set report $::env(ECO_ESTIMATE_REPORT)
set error_flop [get_cells {u_credit_track.result_error$_DFF_P_}]
if {![llength $error_flop]} {
  error "eco estimate: no result error flop in the released top"
}
report_checks -path_delay max -to [get_pins -of_objects $error_flop -filter "direction == input"] \
  -format full_clock_expanded -digits 1 -fields {fanout cap slew} > $report
set path [lindex [find_timing_paths -path_delay max -to [get_pins -of_objects $error_flop -filter "direction == input"]] 0]
set slack [expr {[get_property $path slack] * 1.0}]
set arrival [expr {[get_property $path arrival] * 1.0}]
puts [format "eco estimate: result error flop at SS, slack %.1f ps, data arrival %.1f ps" $slack $arrival]
