# ===========================================================================
# top_view_timing.tcl : the top's Liberty view timed at its ports
# ===========================================================================
# The view is placed alone in a wrapper whose ports join its pins one to one, and timed under the
# top's own functional constraints, as chip integration would time it.

set corner      $::env(VIEW_CORNER)
set platform    $::env(PLATFORM_DIR)
set reports     $::env(FLAT_REPORTS)
set view        $::env(TOP_VIEW_LIB)
set constraints [expr {[info exists ::env(FLAT_CONSTRAINTS)] ? $::env(FLAT_CONSTRAINTS) : "constraints"}]
file mkdir $reports
source [file join [file dirname [info script]] top_port_times.tcl]

proc need {path} {
  if {![file exists $path]} {
    error "top view: $path is missing"
  }
  return $path
}

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# The kit's cells give the constraints their port driver.
set corner_name [string toupper $corner]
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [need [lindex [lsort [glob -nocomplain \
      $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_name}_nldm_2*.lib.gz]] 0]]
  }
  read_liberty [need $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner_name}_nldm_220123.lib]
}
read_liberty [need $view]

# ---------------------------------------------------------------------------
# Wrapper
# ---------------------------------------------------------------------------
# Every pin of the view's cell, with its direction, read from the view itself.
set channel [open $view]
set in_cell 0
set pin ""
set pins {}
set listed 0
foreach line [split [read $channel] \n] {
  if {[regexp {^  cell \("noyon_vsu"\) \{} $line]} {
    set in_cell 1
  } elseif {!$in_cell} {
    continue
  } elseif {[regexp {^    pin\("([^"]+)"\) \{} $line -> name]} {
    set pin $name
    incr listed
  } elseif {[regexp {^    \w} $line]} {
    set pin ""
  } elseif {$pin ne "" && [regexp {^      direction : (\w+);} $line -> direction]} {
    if {$direction ni {input output}} {
      error "top view: pin $pin of $view has direction $direction"
    }
    dict set pins $pin $direction
    set pin ""
  }
}
close $channel
if {[dict size $pins] < 2 || [dict size $pins] != $listed} {
  error "top view: $view lists $listed pins of noyon_vsu, [dict size $pins] with a direction"
}

set buses {}
dict for {name direction} $pins {
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
    dict set bus_direction $base $direction
  } elseif {[regexp {^\w+$} $name]} {
    dict set buses $name {}
    dict set bus_direction $name $direction
  } else {
    error "top view: pin name '$name' of $view is neither a bit nor a scalar"
  }
}
set wrapper $reports/top_view_wrapper_$corner.v
set channel [open $wrapper w]
puts $channel "module noyon_vsu_view ([join [dict keys $buses] {, }]);"
dict for {base bits} $buses {
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  puts $channel "  [dict get $bus_direction $base] $range$base;"
}
puts $channel "  noyon_vsu u_view ([join [lmap base [dict keys $buses] { string cat . $base ( $base ) }] {, }]);"
puts $channel "endmodule"
close $channel

read_verilog $wrapper
link_design noyon_vsu_view

# ---------------------------------------------------------------------------
# Constraints and times
# ---------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc [need $constraints/noyon_vsu.func.sdc]
set_propagated_clock [all_clocks]

set csv $reports/top_view_func_${corner}_ports.csv
set rows [write_top_port_times $csv]
set reset_csv $reports/top_view_func_${corner}_resets.csv
set resets [write_top_reset_times $reset_csv]
puts "top view func $corner: [file tail $view], [dict size $pins] pins, $rows ports written to [file tail $csv],\
  $resets reset inputs to [file tail $reset_csv]"
