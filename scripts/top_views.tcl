# ===========================================================================
# top_views.tcl : routed top's LEF and timing view, one corner
# ===========================================================================
source flow/top/settings.tcl

set corner $::env(TOP_VIEW_CORNER)
set views  $::env(TOP_VIEWS)
file mkdir $views

# ---------------------------------------------------------------------------
# Routed top at one corner
# ---------------------------------------------------------------------------
# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output.
read_db $build_dir/7_route.odb
foreach file [concat [corner_libs [string toupper $corner]] [list [lane_view $corner]]] {
  read_liberty $file
}

# The timing view would count each input's driving cell into its arcs, so it
# is written from a copy of the constraints without drivers.
set in  [open $sdc_file]
set sdc $views/noyon_vsu_$corner.sdc
set out [open $sdc w]
foreach line [split [read $in] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $out $line
  }
}
close $in
close $out

# Port budgets count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $sdc
read_spef $build_dir/6_final.spef
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
# The model keeps the reset inputs' hold false path and the held scan ports as missing arcs. It turns the
# reset bound into a setup arc with the tree's insertion, and drops the clk and hclk bounds, which no port
# path crosses.
write_timing_model -library_name noyon_vsu_$corner $views/noyon_vsu_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef $views/noyon_vsu.lef
}
puts "top views: $corner view written to $views"
