# ===========================================================================
# view_timing.tcl : top timing on the lane's Liberty views
# ===========================================================================
# The top's routed netlist and parasitics are timed with each lane as its timing view, and the
# times at every lane pin are written for comparison with flat timing.

set corner      $::env(VIEW_CORNER)
set platform    $::env(PLATFORM_DIR)
set reports     $::env(FLAT_REPORTS)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef    $::env(FLAT_TOP_SPEF)
set lane_view   $::env(VIEW_LANE_LIB)
set constraints [expr {[info exists ::env(FLAT_CONSTRAINTS)] ? $::env(FLAT_CONSTRAINTS) : "constraints"}]
file mkdir $reports

proc need {path} {
  if {![file exists $path]} {
    error "view: $path is missing"
  }
  return $path
}

proc ps {value} {
  if {[string is double -strict $value] && abs($value) < 1e20} {
    return [format %.1f $value]
  }
  return none
}

# ---------------------------------------------------------------------------
# Libraries and design
# ---------------------------------------------------------------------------
set corner_name [string toupper $corner]
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [need [lindex [lsort [glob -nocomplain \
      $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_name}_nldm_2*.lib.gz]] 0]]
  }
  read_liberty [need $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner_name}_nldm_220123.lib]
}
read_liberty [need $lane_view]

read_verilog [need $top_netlist]
link_design noyon_vsu
read_spef [need $top_spef]

set lanes [lsort [lmap cell [get_cells -filter "ref_name == vsu_lane" *] { get_full_name $cell }]]
if {[llength $lanes] != 8} {
  error "view: [llength $lanes] lane instances, 8 expected"
}

set ::clock_tree_built 1
read_sdc [need $constraints/noyon_vsu.func.sdc]
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Times at the lane pins
# ---------------------------------------------------------------------------
set csv [open $reports/view_func_${corner}_ports.csv w]
puts $csv "lane,port,interface,direction,clock_early_ps,clock_late_ps,clock_mean_ps,arrival_max_ps,arrival_min_ps,required_max_ps,required_min_ps,slack_max_ps,slack_min_ps"
set timed 0
foreach lane $lanes {
  set clock [get_pins $lane/clk]
  set clock_early [ps [get_property $clock arrival_min_rise]]
  set clock_late  [ps [get_property $clock arrival_max_rise]]
  if {$clock_early eq "none" || $clock_late eq "none"} {
    error "view: no clock arrives at $lane/clk"
  }

  foreach pin [get_pins $lane/*] {
    set port [get_property $pin name]
    switch -glob -- $port {
      clk       { continue }
      lane_id*  { continue }
      scan_en   { continue }
      ring_*    { set interface ring }
      ctl_*     { set interface control }
      sts_*     { set interface status }
      scan_*    { set interface scan }
      opnd_*    { set interface operand }
      rslt_*    { set interface result }
      rst_n     { set interface clock_reset }
      default   { error "view: $lane/$port belongs to no interface" }
    }
    set row [list $lane $port $interface [get_property $pin direction] $clock_early $clock_late none]
    foreach property {arrival_max arrival_min required_max required_min slack_max slack_min} {
      lappend row [ps [get_property $pin $property]]
    }
    if {[lindex $row 11] ne "none"} {
      incr timed
    }
    puts $csv [join $row ,]
  }
}
close $csv

if {$timed == 0} {
  error "view: no lane pin is timed"
}
puts "view func $corner: [file tail $lane_view], $timed lane pins timed, worst setup [ps [worst_slack -max]] ps, worst hold [ps [worst_slack -min]] ps"
