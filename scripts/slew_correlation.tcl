# ===========================================================================
# slew_correlation.tcl : pin slews of a routed level at SS
# ===========================================================================
set level   $::env(SLEW_LEVEL)
set source  $::env(SLEW_SOURCE)
set out     $::env(SLEW_OUT)
set threads [expr {[info exists ::env(SLEW_THREADS)] ? $::env(SLEW_THREADS) : 4}]

proc need {path} {
  if {![file exists $path]} {
    error "slew_correlation: $path is missing"
  }
  return $path
}

proc read_layout {path lefs} {
  if {[file extension $path] eq ".odb"} {
    read_db [need $path]
  } else {
    foreach lef $lefs {
      read_lef [need $lef]
    }
    read_def [need $path]
  }
}

# ---------------------------------------------------------------------------
# Routed level at the slow corner
# ---------------------------------------------------------------------------
switch -- $level {
  lane {
    set ::env(LANE_BUILD) [file dirname $::env(SLEW_DB)]
    source flow/lane/settings.tcl
    set_thread_count $threads
    foreach lib [corner_libs SS] {
      read_liberty [need $lib]
    }
    set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]
    if {[file extension $::env(SLEW_DB)] eq ".odb"} {
      read_lef $tech_lef
      foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
      }
    }
    read_layout $::env(SLEW_DB) $lefs
    set sdc $func_sdc
  }
  top {
    foreach name {TOP_BUILD TOP_NETLIST TOP_SDC TOP_LANE_LEF TOP_LANE_LIB} {
      if {![info exists ::env($name)]} {
        set ::env($name) ""
      }
    }
    set ::env(TOP_LANE_LIB) [need $::env(SLEW_LANE_LIB)]
    set ::env(TOP_SDC)      constraints/noyon_vsu.func.sdc
    set ::env(TOP_THREADS)  $threads
    source flow/top/settings.tcl
    foreach lib [concat [corner_libs SS] [list [lane_view ss]]] {
      read_liberty [need $lib]
    }
    read_layout $::env(SLEW_DB) [concat [list $tech_lef] $cell_lefs [list $::env(SLEW_LANE_LEF)]]
    set sdc $sdc_file
  }
  default {
    error "slew_correlation: level '$level' is neither lane nor top"
  }
}

# ---------------------------------------------------------------------------
# Parasitics as the stage that is compared uses them
# ---------------------------------------------------------------------------
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
if {$level eq "top"} {
  foreach {layer resistance} $upper_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
  }
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Held as the functional constraints hold them, or free as the flow's electrical repair sees them
set case [expr {[info exists ::env(SLEW_CASE)] ? $::env(SLEW_CASE) : "held"}]
switch -- $case {
  held {}
  free {
    unset_case_analysis [get_ports $case_held_ports]
  }
  default {
    error "slew_correlation: case '$case' is neither held nor free"
  }
}

switch -- $source {
  placement {
    estimate_parasitics -placement
  }
  placement_rules {
    set_extraction_rules_file $platform/rcx_patterns.rules
    estimate_parasitics -placement
  }
  global_route {
    set_extraction_rules_file $platform/rcx_patterns.rules
    set_routing_layers -signal [expr {$level eq "top" ? $signal_layers : $routing_layers}] -clock $clock_layers
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }
  extracted {
    set_extraction_rules_file $platform/rcx_patterns.rules
    extract_parasitics -for_timing
  }
  spef {
    read_spef [need $::env(SLEW_SPEF)]
  }
  default {
    error "slew_correlation: parasitics '$source' unknown"
  }
}

# ---------------------------------------------------------------------------
# Net classes
# ---------------------------------------------------------------------------
# A spare tie net is driven by a tie cell and loads only spare cells, none of whose outputs drives a pin.
proc net_class {net} {
  if {[llength [$net getBTerms]]} {
    return signal
  }
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      if {[[$inst getMaster] getType] ni {CORE_TIEHIGH CORE_TIELOW}} {
        return signal
      }
      incr drivers
      continue
    }
    if {![string match ${::spare_prefix}* [$inst getName]]} {
      return signal
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal]} continue
      set driven [$output getNet]
      if {$driven ne "NULL" && [llength [$driven getITerms]] + [llength [$driven getBTerms]] > 1} {
        return signal
      }
    }
    incr loads
  }
  expr {$drivers == 1 && $loads > 0 ? "spare_tie" : "signal"}
}

# ---------------------------------------------------------------------------
# Slew at every signal pin
# ---------------------------------------------------------------------------
report_check_types -max_slew -max_count 5 -digits 2
set block [ord::get_db_block]
set table [open $out w]
puts $table "net\tpin\trole\tfanout\tslew_ps\tclass"
set pins 0
if {![llength [$block getNets]]} {
  error "slew_correlation: $::env(SLEW_DB) holds no nets"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set iterms [$net getITerms]
  set fanout [expr {[llength $iterms] + [llength [$net getBTerms]] - 1}]
  set class [net_class $net]
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} continue
    set role [expr {[$iterm isOutputSignal] ? "driver" : "load"}]
    puts $table [format "%s\t%s\t%s\t%d\t%.2f\t%s" [$net getName] $name $role $fanout [get_property $pin slew_max] $class]
    incr pins
  }
}
close $table
puts "slew_correlation: $level $source $case, $pins pins written to $out"
