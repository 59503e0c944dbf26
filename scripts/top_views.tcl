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
# The model keeps the held scan ports as missing arcs and drops the clk and hclk bounds, which no port
# path crosses. Its arcs of the reset inputs are replaced below.
set view_lib $views/noyon_vsu_$corner.lib
write_timing_model -library_name noyon_vsu_$corner $view_lib
if {$corner eq "ss"} {
  write_abstract_lef $views/noyon_vsu.lef
}

# ---------------------------------------------------------------------------
# Reset arcs
# ---------------------------------------------------------------------------
# The model makes the reset bound a setup arc with the tree's insertion counted and, with the hold
# exception, leaves removal out. Each reset input takes recovery and removal arcs against its own clock
# instead, read from its synchronizer's checks with both exceptions taken off, the input launched at
# its clock's edge and no uncertainty, at every pair of transitions of the model's table for that pin.
# This changes the session's constraints, so it comes last.
set reset_clocks {rst_n clk hresetn hclk}

# Line range of a group that opens on line $first, by its braces
proc group_end {lines first} {
  set depth 0
  for {set index $first} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} {
      return $index
    }
  }
  error "top views: group opened on line [expr {$first + 1}] of the view never closes"
}

proc template_index {lines name variable} {
  set first [lsearch -exact $lines "  lu_table_template($name) \{"]
  if {$first < 0} {
    error "top views: the view has no template $name"
  }
  set group [join [lrange $lines $first [group_end $lines $first]] \n]
  if {![regexp "variable_(\[12\]) : $variable;" $group -> number]
      || ![regexp "index_$number\\(\"(\[^\"\]+)\"\\);" $group -> values]} {
    error "top views: template $name has no index of $variable"
  }
  return [split $values ,]
}

set channel [open $view_lib]
set lines [split [read $channel] \n]
close $channel
set tables {}
dict for {port clock} $reset_clocks {
  set first [lsearch -exact $lines "    pin(\"$port\") \{"]
  if {$first < 0} {
    error "top views: $view_lib has no pin $port"
  }
  set group [lrange $lines $first [group_end $lines $first]]
  if {![regexp {rise_constraint\((\w+)\)} [join $group \n] -> template]} {
    error "top views: pin $port of $view_lib has no constraint arc"
  }
  dict set tables $port template $template
  dict set tables $port related [template_index $lines $template related_pin_transition]
  dict set tables $port constrained [template_index $lines $template constrained_pin_transition]
}

unset_path_exceptions -from [get_ports [dict keys $reset_clocks]]
set_clock_uncertainty 0 [get_clocks [dict values $reset_clocks]]
dict for {port clock} $reset_clocks {
  set_input_delay 0 -clock $clock [get_ports $port]
}

# The synchronizer's flops are the checks of the asynchronous group. rst_n also reaches the register
# behind its synchronizer through the mapped test-mode multiplexer, whose redundant term on the reset
# input keeps a path that the timer follows. With scan_mode at 0 that register's data is the second
# stage alone (rst_n_out = ~stage2_qn in the synchronizer's RTL, which the equivalence check carries to
# the netlist), so the path has no function in this mode and is left out. Any other endpoint stops the
# view.
dict for {port clock} $reset_clocks {
  set checks {}
  foreach side {max min} {
    foreach end [find_timing_paths -rise_from [get_ports $port] -path_delay $side -path_group asynchronous \
        -group_path_count 1000 -endpoint_path_count 1] {
      dict set checks [get_full_name [get_property $end endpoint]] 1
    }
  }
  if {![dict size $checks]} {
    error "top views: $port reaches no recovery or removal check"
  }
  set parents [lsort -unique [lmap pin [dict keys $checks] { join [lrange [split $pin .] 0 end-2] . }]]
  foreach side {max min} {
    foreach end [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1000 \
        -endpoint_path_count 1] {
      set pin [get_full_name [get_property $end endpoint]]
      if {[dict exists $checks $pin]} continue
      if {[llength $parents] != 1 || ![string match "[lindex $parents 0].*/D" $pin]} {
        error "top views: $port reaches $pin, which is neither its synchronizer nor the register behind it"
      }
      dict set tables $port left_out $pin 1
    }
  }
  dict set tables $port checks [dict keys $checks]
}

# Recovery is measured from the next edge, removal from the launching one. Both pins' tables are
# filled together, each at its own transitions.
set steps [llength [dict get $tables rst_n related]]
dict for {port clock} $reset_clocks {
  if {[llength [dict get $tables $port related]] != $steps || [llength [dict get $tables $port constrained]] != $steps} {
    error "top views: the reset pins' tables differ in size"
  }
  dict set tables $port recovery {}
  dict set tables $port removal {}
}
for {set step 0} {$step < $steps} {incr step} {
  dict for {port clock} $reset_clocks {
    set_input_transition [lindex [dict get $tables $port related] $step] [get_ports $clock]
  }
  set rows [dict create]
  for {set column 0} {$column < $steps} {incr column} {
    dict for {port clock} $reset_clocks {
      set_input_transition [lindex [dict get $tables $port constrained] $column] [get_ports $port]
    }
    dict for {port clock} $reset_clocks {
      set period [get_property [get_clocks $clock] period]
      foreach {check side} {recovery max removal min} {
        set value ""
        foreach end [find_timing_paths -rise_from [get_ports $port] -to [get_pins [dict get $tables $port checks]] \
            -path_delay $side -path_group asynchronous -group_path_count 1000 -endpoint_path_count 1] {
          set slack [get_property $end slack]
          set arc [expr {$check eq "recovery" ? $period - $slack : -$slack}]
          if {$value eq "" || $arc > $value} {
            set value $arc
          }
        }
        if {$value eq "" || abs($value) > 1e6} {
          error "top views: no $check check of $port at table step $step, column $column"
        }
        dict lappend rows $port,$check [format %.2f $value]
      }
    }
  }
  dict for {port clock} $reset_clocks {
    foreach check {recovery removal} {
      dict set tables $port $check [linsert [dict get $tables $port $check] end [join [dict get $rows $port,$check] ,]]
    }
  }
}

# Each pin keeps its own lines and takes the two arcs in place of the model's.
foreach port [dict keys $reset_clocks] {
  set clock [dict get $reset_clocks $port]
  set first [lsearch -exact $lines "    pin(\"$port\") \{"]
  set last [group_end $lines $first]
  set kept {}
  for {set index $first} {$index < $last} {incr index} {
    if {[lindex $lines $index] eq "      timing() \{"} {
      set index [group_end $lines $index]
      continue
    }
    lappend kept [lindex $lines $index]
  }
  foreach check {recovery removal} {
    lappend kept "      timing() \{" "        related_pin : \"$clock\";" "        timing_type : ${check}_rising;" \
      "        rise_constraint([dict get $tables $port template]) \{"
    set values [lmap row [dict get $tables $port $check] { string cat " \"" $row "\"" }]
    lappend kept " values([string trimleft [join $values ",\\\n"]]);" "        \}" "      \}"
  }
  lappend kept [lindex $lines $last]
  set lines [lreplace $lines $first $last {*}$kept]
}
set channel [open $view_lib w]
puts -nonewline $channel [join $lines \n]
close $channel

dict for {port clock} $reset_clocks {
  set left_out [expr {[dict exists $tables $port left_out] ? [dict keys [dict get $tables $port left_out]] : "none"}]
  puts "top views: $port against $clock, recovery [lindex [split [lindex [dict get $tables $port recovery] 0] ,] 0] ps\
    and removal [lindex [split [lindex [dict get $tables $port removal] 0] ,] 0] ps at zero transitions, from\
    [join [dict get $tables $port checks] { }]; left out: [join $left_out { }]"
}
puts "top views: $corner view written to $views"
