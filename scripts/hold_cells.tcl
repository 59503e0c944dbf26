# ===========================================================================
# hold_cells.tcl : hold cells by the end point they protect
# ===========================================================================
set level    $::env(HOLD_CELLS_LEVEL)
set database $::env(HOLD_CELLS_DB)
set spef     $::env(HOLD_CELLS_SPEF)
set out_dir  $::env(HOLD_CELLS_OUT)
set corner   [expr {[info exists ::env(HOLD_CELLS_CORNER)] ? $::env(HOLD_CELLS_CORNER) : "ff"}]
set threads  [expr {[info exists ::env(HOLD_CELLS_THREADS)] ? $::env(HOLD_CELLS_THREADS) : 4}]
file mkdir $out_dir

proc need {path} {
  if {![file exists $path]} {
    error "hold_cells: $path is missing"
  }
  return $path
}

proc setting {name default} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return $::env($name)
  }
  return $default
}

# ---------------------------------------------------------------------------
# Routed level at one corner
# ---------------------------------------------------------------------------
# One corner a session, as in the timing views
switch -- $level {
  lane {
    source flow/lane/settings.tcl
    set_thread_count $threads
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
      read_lef $lef
    }
    foreach lib [corner_libs [string toupper $corner]] {
      read_liberty $lib
    }
    read_db [need $database]
    set sdc       $func_sdc
    set block_end $macro_master
    set end_class register_file
  }
  top {
    source flow/top/settings.tcl
    set_thread_count $threads
    read_db [need $database]
    tool_settings
    foreach file [concat [corner_libs [string toupper $corner]] [list [need [lane_view $corner]]]] {
      read_liberty $file
    }
    set sdc       $sdc_file
    set block_end $lane_master
    set end_class lane_inputs
  }
  default {
    error "hold_cells: level '$level' is neither lane nor top"
  }
}
set classes [list $end_class input_ports output_ports reg_to_reg]

# Estimates use the route stage's wire settings, so they stand close to extraction.
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_extraction_rules_file $platform/rcx_patterns.rules
if {$level eq "top"} {
  foreach {layer resistance} $upper_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
  }
}
read_spef [need $spef]

# The port budgets' reference register is taken from the clock arrivals when the constraints are
# read, so they follow the parasitics, as in the sign-off.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Hold cells by master and by the repair's naming
# ---------------------------------------------------------------------------
# Some hold buffers are plain buffers, and some port buffers and rebuffers have delay cell masters, so
# neither the master nor the name alone finds every cell.
set masters [setting HOLD_CELLS_MASTERS $hold_cells]
set names   [setting HOLD_CELLS_NAMES hold*]

set cells {}
set found_by [dict create]
foreach inst [$block getInsts] {
  set by_master [expr {[[$inst getMaster] getName] in $masters}]
  set by_name 0
  foreach pattern $names {
    if {[string match $pattern [$inst getName]]} {
      set by_name 1
    }
  }
  if {!$by_master && !$by_name} continue
  if {[$inst findITerm A] eq "NULL" || [$inst findITerm Y] eq "NULL"} {
    error "hold_cells: [$inst getName] ([[$inst getMaster] getName]) is no buffer with pins A and Y"
  }
  lappend cells $inst
  dict set found_by [$inst getName] [expr {$by_master && $by_name ? "both" : ($by_master ? "master" : "name")}]
}
if {![llength $cells]} {
  error "hold_cells: no hold cell in $database (masters '$masters', names '$names')"
}
set by_master_count [dict size [dict filter $found_by value master]]
set by_name_count   [dict size [dict filter $found_by value name]]
set by_both_count   [dict size [dict filter $found_by value both]]
puts "hold_cells: [llength $cells] cells, [expr {$by_master_count + $by_both_count}] by master,\
  [expr {$by_name_count + $by_both_count}] by name"

# ---------------------------------------------------------------------------
# Worst hold path through each cell
# ---------------------------------------------------------------------------
proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set master [get_property [$pin instance] ref_name]
  if {$master eq $::block_end} {
    return block
  }
  return cell
}

set records {}
set class_cells [dict create]
set class_ends  [dict create]
foreach class $classes {
  dict set class_cells $class {}
  dict set class_ends  $class {}
}
foreach inst $cells {
  set name [$inst getName]
  set ends [find_timing_paths -path_delay min -through [get_pins $name/Y] -sort_by_slack -group_path_count 1]
  if {![llength $ends]} {
    error "hold_cells: no hold path through $name/Y"
  }
  set path  [lindex $ends 0]
  set slack [get_property $path slack]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    error "hold_cells: the path through $name/Y has no hold slack ($slack)"
  }
  set start [get_property $path startpoint]
  set end   [get_property $path endpoint]
  set start_kind [pin_kind $start]
  set end_kind   [pin_kind $end]

  # End points at a block come first, then paths from input ports, then paths to output ports.
  if {$end_kind eq "block"} {
    set class $end_class
  } elseif {$start_kind eq "port" && [get_property $start direction] eq "input"} {
    set class input_ports
  } elseif {$end_kind eq "port" && [get_property $end direction] eq "output"} {
    set class output_ports
  } elseif {$end_kind eq "cell" && $start_kind in {cell block}} {
    set class reg_to_reg
  } else {
    error "hold_cells: no class for $name: [get_full_name $start] ($start_kind) to [get_full_name $end] ($end_kind)"
  }

  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  set group  [expr {[$inst getGroup] eq "NULL" ? "" : [[$inst getGroup] getName]}]
  dict lappend class_cells $class $name
  dict lappend class_ends  $class [list [get_full_name $end] $end_kind]
  lappend records [list $name [$master getName] [format %.4f $area] [dict get $found_by $name] $group $class \
                     [get_full_name $start] $start_kind [get_full_name $end] [format %.2f $slack]]
}

set csv [open $out_dir/hold_cells.csv w]
puts $csv "instance,master,area_um2,found_by,group,class,startpoint,start_kind,endpoint,slack_ps"
foreach record $records {
  if {[string match *,* $record]} {
    error "hold_cells: a comma in '$record' would break the table"
  }
  puts $csv [join $record ,]
}
close $csv

# ---------------------------------------------------------------------------
# End point slack
# ---------------------------------------------------------------------------
proc end_objects {ends} {
  set objects {}
  foreach end $ends {
    lassign $end name kind
    set object [expr {$kind eq "port" ? [get_ports -quiet $name] : [get_pins -quiet $name]}]
    if {[llength $object] != 1} {
      error "hold_cells: end point $name is not found once"
    }
    lappend objects $object
  }
  return $objects
}

# Worst hold slack and the count of failing end points
proc worst_of {objects} {
  if {![llength $objects]} {
    return {none 0}
  }
  set worst 1e30
  set failing 0
  foreach object $objects {
    set slack [get_property $object slack_min]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      incr failing
    }
  }
  list [format %.2f $worst] $failing
}

set end_lists [dict create]
foreach class $classes {
  dict set end_lists $class [lsort -unique -index 0 [dict get $class_ends $class]]
}

# Extracted wires first, then estimated ones, which the removals are judged by.
set extracted [dict create]
foreach class $classes {
  dict set extracted $class [worst_of [end_objects [dict get $end_lists $class]]]
}
set design_extracted [format %.2f [worst_slack -min]]

estimate_parasitics -placement
set estimated [dict create]
foreach class $classes {
  dict set estimated $class [worst_of [end_objects [dict get $end_lists $class]]]
}
set design_estimated [format %.2f [worst_slack -min]]
set instances [llength [$block getInsts]]

# ---------------------------------------------------------------------------
# Each class without its cells
# ---------------------------------------------------------------------------
# remove_buffers without instances strips every buffer, clock tree included, so an empty list is never
# passed and the count removed is checked against the list. Each removal is taken back before the next
# class, and the level's estimated slack must then be what it was.
set without [dict create]
foreach class $classes {
  set members [dict get $class_cells $class]
  if {![llength $members]} {
    dict set without $class {0 none 0 none}
    continue
  }
  set objects [get_cells -quiet $members]
  if {[llength $objects] != [llength $members]} {
    error "hold_cells: $class lists [llength $members] cells, [llength $objects] found"
  }

  odb::dbDatabase_beginEco $block
  remove_buffers $objects
  odb::dbDatabase_endEco $block
  set removed [expr {$instances - [llength [$block getInsts]]}]
  set left 0
  foreach name $members {
    if {[$block findInst $name] ne "NULL"} {
      incr left
    }
  }
  if {$removed != [llength $members] || $left} {
    error "hold_cells: $class removal took $removed cells against [llength $members] listed, $left left"
  }

  estimate_parasitics -placement
  lassign [worst_of [end_objects [dict get $end_lists $class]]] worst failing
  dict set without $class [list $removed $worst $failing [format %.2f [worst_slack -min]]]
  puts "hold_cells: $class without its $removed cells: worst $worst ps, $failing end points fail"

  odb::dbDatabase_undoEco $block
  estimate_parasitics -placement
  set restored [format %.2f [worst_slack -min]]
  if {[llength [$block getInsts]] != $instances || $restored ne $design_estimated} {
    error "hold_cells: $class cells not restored ([llength [$block getInsts]] cells, worst $restored ps)"
  }
}

# ---------------------------------------------------------------------------
# Class table and figures
# ---------------------------------------------------------------------------
set table [open $out_dir/hold_classes.csv w]
puts $table "class,cells,endpoints,extracted_worst_ps,extracted_failing,estimated_worst_ps,estimated_failing,removed,without_worst_ps,without_failing,design_without_ps"
foreach class $classes {
  puts $table [join [concat $class [llength [dict get $class_cells $class]] [llength [dict get $end_lists $class]] \
                       [dict get $extracted $class] [dict get $estimated $class] [dict get $without $class]] ,]
}
close $table

set metrics [open $out_dir/hold_cells.metrics w]
puts $metrics "level $level"
puts $metrics "corner $corner"
puts $metrics "database [file normalize $database]"
puts $metrics "spef [file normalize $spef]"
if {$level eq "top"} {
  puts $metrics "lane_view [file normalize [lane_view $corner]]"
}
puts $metrics "sdc $sdc"
puts $metrics "masters [join $masters { }]"
puts $metrics "names [join $names { }]"
puts $metrics "cells [llength $cells]"
puts $metrics "by_master_only $by_master_count"
puts $metrics "by_name_only $by_name_count"
puts $metrics "by_both $by_both_count"
puts $metrics "design_extracted_ps $design_extracted"
puts $metrics "design_estimated_ps $design_estimated"
close $metrics
puts "hold_cells: $level at $corner, [llength $cells] cells in [llength $classes] classes, worst hold $design_extracted ps\
  extracted, $design_estimated ps estimated"
