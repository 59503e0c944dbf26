# ===========================================================================
# eco.tcl : metal-only change on spare cells of the routed top
# ===========================================================================
source [file join [file dirname [info script]] settings.tcl]

set step    $::env(ECO_STEP)
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

# The database escapes brackets that are not bus indices, which the netlist names leave bare.
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [escaped $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: instance $name is not in the design"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [escaped $name]]
  }
  if {$net eq "NULL"} {
    error "eco: net $name is not in the design"
  }
  return $net
}

proc read_lines {file} {
  set handle [open $file]
  set lines {}
  while {[gets $handle line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend lines [split $line "\t"]
  }
  close $handle
  return $lines
}

proc box_text {rect} {
  format "%d %d %d %d" [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

# ---------------------------------------------------------------------------
# Connect: spares bound, loads moved, revision bit exchanged
# ---------------------------------------------------------------------------
if {$step eq "connect"} {
  read_db $::env(ECO_BASE_DB)
  set block [ord::get_db_block]
  set prefix $::env(ECO_NET_PREFIX)

  set changes [dict create]
  proc note {net kind iterm} {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    dict lappend ::changes [$net getName] $kind $pin
  }

  proc reconnect {iterm net} {
    set old [$iterm getNet]
    if {$old eq $net} {
      return
    }
    if {$old ne "NULL"} {
      note $old removed $iterm
      $old setDoNotTouch 0
      $iterm disconnect
    }
    $iterm connect $net
    note $net added $iterm
  }

  # Spares and their tie nets are held dont_touch in the base; the bound ones are released and held
  # again once connected.
  set lines [read_lines $::env(ECO_BINDING)]
  if {![llength $lines]} {
    error "eco: $::env(ECO_BINDING) holds no binding"
  }
  set spares {}
  foreach line $lines {
    lassign $line action instance pin name
    if {$action ni {output connect move}} {
      error "eco: unknown binding line $line"
    }
    set inst [find_inst $instance]
    $inst setDoNotTouch 0
    if {$action ne "move"} {
      lappend spares $inst
    }
  }

  set new_nets [dict create]
  proc new_name {name} {
    regsub {^(new:)?spare_trial_} $name $::prefix
  }
  foreach line $lines {
    lassign $line action instance pin name
    if {$action eq "output"} {
      set net [odb::dbNet_create $block [new_name $name]]
      if {$net eq "NULL"} {
        error "eco: net [new_name $name] could not be made"
      }
      $net setSigType SIGNAL
      set iterm [[find_inst $instance] findITerm $pin]
      reconnect $iterm $net
      dict set new_nets [$net getName] $instance
    }
  }
  foreach line $lines {
    lassign $line action instance pin name
    if {$action eq "output"} continue
    set iterm [[find_inst $instance] findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $instance has no pin $pin"
    }
    if {[string match new:* $name]} {
      set net [$block findNet [new_name $name]]
      if {$net eq "NULL"} {
        error "eco: binding line $line names a net that no spare drives"
      }
    } else {
      set net [find_net $name]
    }
    reconnect $iterm $net
  }

  # The revision bit's read gate goes over from the tie that drives it to its cell's other tie, so both
  # ties keep a net of their own.
  set revision $::env(ECO_REVISION_CELL)
  set ties {}
  set tie_cells {}
  foreach kind {u_high u_low} {
    set inst [find_inst $revision.$kind]
    lappend tie_cells $inst
    set iterm [lindex [$inst getITerms] [lsearch -exact [lmap term [$inst getITerms] {$term isOutputSignal}] 1]]
    lappend ties [$iterm getNet]
  }
  set value ""
  foreach net $ties {
    if {[llength [$net getITerms]] > 1} {
      if {$value ne ""} {
        error "eco: both ties of $revision drive loads"
      }
      set value $net
    }
  }
  if {$value eq ""} {
    error "eco: no tie of $revision drives a load"
  }
  set idle [lindex $ties [expr {1 - [lsearch $ties $value]}]]
  foreach net [list $value $idle] {
    $net setDoNotTouch 0
  }
  foreach iterm [$value getITerms] {
    if {[$iterm getInst] in $tie_cells} continue
    reconnect $iterm $idle
  }
  puts "eco: revision cell $revision reads [$idle getName], was [$value getName]"

  foreach inst $spares {
    $inst setDoNotTouch 1
  }

  # Changed nets, their pins and their wires before the change
  set report [open $eco_dir/changed_nets.tsv w]
  puts $report "net\tadded\tremoved"
  dict for {name items} $changes {
    set added {}
    set removed {}
    foreach {kind pin} $items {
      lappend $kind $pin
    }
    puts $report "$name\t[join $added { }]\t[join $removed { }]"
  }
  close $report

  set shapes [open $eco_dir/shapes.tsv w]
  puts $shapes "net\tindex\tkind\tlayer\tbox\tbottom\ttop"
  set pins [open $eco_dir/pins.tsv w]
  puts $pins "net\tpin\tlayer\tbox"
  dict for {name items} $changes {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        puts $pins "$name\t$pin\t[$layer getName]\t[box_text $rect]"
      }
    }
    # Pins that left the net, as obstacles that its old wire must no longer touch
    foreach {kind pin} $items {
      if {$kind ne "removed"} continue
      lassign [split $pin /] instance terminal
      set iterm [[$block findInst $instance] findITerm $terminal]
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        puts $pins "$name\t!$pin\t[$layer getName]\t[box_text $rect]"
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    set index 0
    while {[$iterator next $shape]} {
      set box [format "%d %d %d %d" [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          error "eco: net $name has a via that is not the technology's own"
        }
        puts $shapes "$name\t$index\tvia\t[$via getName]\t$box\t[[$via getBottomLayer] getName]\t[[$via getTopLayer] getName]"
      } else {
        puts $shapes "$name\t$index\twire\t[[$shape getTechLayer] getName]\t$box\t\t"
      }
      incr index
    }
  }
  close $shapes
  close $pins

  write_def $eco_dir/connect.def
  puts "eco: [dict size $new_nets] new nets on spares, [dict size $changes] changed nets, written to $eco_dir/connect.def"
  exit 0
}

# ---------------------------------------------------------------------------
# Route: the changed nets alone, every other net held as special wiring
# ---------------------------------------------------------------------------
if {$step eq "route"} {
  if {![info exists ::env(ROUTE_HOOK)]} {
    error "ROUTE_HOOK names no file with the route stage's layer procedure"
  }
  source $::env(ROUTE_HOOK)
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $lane_lef
  read_def $eco_dir/pruned.def
  set block [ord::get_db_block]

  set changed {}
  foreach line [lrange [read_lines $eco_dir/changed_nets.tsv] 1 end] {
    lappend changed [lindex $line 0]
  }

  # Every wire of a held net becomes a special wire of the same shapes, which the router neither moves
  # nor rips up.
  set held 0
  set shapes_held 0
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $changed} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set special [odb::dbSWire_create $net ROUTED]
      set iterator [odb::dbWireShapeItr]
      $iterator begin $wire
      while {[$iterator next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
          set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
          odb::dbSBox_create $special $via $x $y NONE
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes_held
      }
      odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
  }
  puts "eco: $held nets held with $shapes_held shapes, [llength $changed] nets to route"

  set_routing_layers -signal $::env(ECO_ROUTE_LAYERS)
  keep_route_layers [get_nets $changed] $::env(ECO_ROUTE_LAYERS)
  global_route -verbose
  lassign [split $::env(ECO_ROUTE_LAYERS) -] bottom top
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $::env(ECO_ROUTE_CEILING) \
    -output_drc $eco_dir/route_drc.rpt -verbose 1
  write_def $eco_dir/routed.def
  puts "eco: routed [llength $changed] nets into $eco_dir/routed.def"
  exit 0
}

# ---------------------------------------------------------------------------
# Timing of the changed paths, before or after the change
# ---------------------------------------------------------------------------
# Worst setup slack at SS and hold slack at FF through each changed net, and at the registers whose
# next state the change alters, on extracted wires.
proc load_timing {} {
  define_corners {*}$::repair_corners
  foreach corner $::repair_corners {
    foreach file [concat [corner_libs [string toupper $corner]] [list [lane_view $corner]]] {
      read_liberty -corner $corner $file
    }
  }
}

# The constraints take the port budgets' reference register from the clock arrivals once a tree is built.
proc time_design {} {
  set ::clock_tree_built 1
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
  estimate_parasitics -placement
  read_sdc $::sdc_file
  set_propagated_clock [all_clocks]
  set_extraction_rules_file $::platform/rcx_patterns.rules
  foreach {layer resistance} $::upper_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
  }
  extract_parasitics -for_timing
}

proc worst {paths} {
  if {![llength $paths]} {
    return "-"
  }
  format "%.1f" [get_property [lindex $paths 0] slack]
}

proc report_changed_paths {file} {
  set handle [open $file w]
  puts $handle "kind\tname\tsetup_ss_ps\thold_ff_ps\tslew_ss_ps"
  foreach line [lrange [read_lines $::eco_dir/changed_nets.tsv] 1 end] {
    set name [lindex $line 0]
    set nets [get_nets -quiet $name]
    if {![llength $nets]} {
      puts $handle "net\t$name\t-\t-\t-"
      continue
    }
    set setup [find_timing_paths -through $nets -path_delay max -corner ss]
    set hold  [find_timing_paths -through $nets -path_delay min -corner ff]
    set slew 0.0
    foreach pin [get_pins -quiet -of_objects $nets] {
      set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    puts $handle [format "net\t%s\t%s\t%s\t%.1f" $name [worst $setup] [worst $hold] $slew]
  }
  foreach pattern $::env(ECO_REGISTERS) {
    set pins [get_pins -quiet $pattern]
    if {![llength $pins]} {
      error "eco: no register pin matches $pattern"
    }
    set setup [find_timing_paths -to $pins -path_delay max -corner ss]
    set hold  [find_timing_paths -to $pins -path_delay min -corner ff]
    puts $handle "registers\t$pattern\t[worst $setup]\t[worst $hold]\t-"
  }
  close $handle
}

if {$step eq "before"} {
  load_timing
  read_db $::env(ECO_BASE_DB)
  time_design
  report_changed_paths $eco_dir/timing_before.tsv
  puts "eco: timing of the changed paths on the base in $eco_dir/timing_before.tsv"
  exit 0
}

# ---------------------------------------------------------------------------
# Final: database, netlist, parasitics and reports of the changed top
# ---------------------------------------------------------------------------
if {$step eq "final"} {
  if {![info exists ::env(ROUTE_HOOK)]} {
    error "ROUTE_HOOK names no file with the route stage's repair and wiring procedures"
  }
  source $::env(ROUTE_HOOK)
  set top_dir $::env(ECO_TOP)
  load_timing
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $lane_lef
  read_def $top_dir/6_final.def
  set block [ord::get_db_block]
  set wiring [wiring_faults]

  write_db $top_dir/7_route.odb
  write_verilog -remove_cells {FILLER* TAPCELL*} $top_dir/6_final.v

  time_design
  write_spef $top_dir/6_final.spef
  file mkdir $top_dir/reports
  foreach corner $repair_corners {
    report_checks -path_delay max -corner $corner -group_path_count 10 \
      -format full_clock_expanded -digits 1 > $top_dir/reports/eco_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 10 \
      -format full_clock_expanded -digits 1 > $top_dir/reports/eco_hold_$corner.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $top_dir/reports/eco_electrical.rpt
  report_changed_paths $eco_dir/timing_after.tsv

  set figures {}
  foreach corner $repair_corners {
    lappend figures [format "%s_wns_ps %.1f" $corner [worst_slack -max -corner $corner]]
    lappend figures [format "%s_hold_ps %.1f" $corner [worst_slack -min -corner $corner]]
  }
  lappend figures "wiring $wiring"
  set metrics [open $top_dir/reports/eco.metrics w]
  puts $metrics [join $figures \n]
  close $metrics
  puts "eco: [join $figures {, }]"
  exit [expr {$wiring == 0 ? 0 : 1}]
}

error "eco: unknown step $step"
