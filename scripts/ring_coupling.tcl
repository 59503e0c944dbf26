# ===========================================================================
# ring_coupling.tcl : coupling estimate of the ring hops at the top
# ===========================================================================
source [file join [file dirname [info script]] .. flow top settings.tcl]

set top_db  $::env(RING_TOP_DB)
set reports $::env(RING_REPORTS)
set given_spef [expr {[info exists ::env(RING_SPEF)] ? $::env(RING_SPEF) : ""}]
file mkdir $reports

proc need {path} {
  if {![file exists $path]} {
    error "ring coupling: $path is missing"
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
# Corners
# ---------------------------------------------------------------------------
# Each repair corner is timed twice: once with every coupling grounded, and once with the hop nets'
# coupling scaled by that corner's factor. Every other net keeps its coupling grounded in both.
set corners [dict create \
  ss       [list SS 1.0] \
  ss_miller [list SS $ring_setup_factor] \
  ff       [list FF 1.0] \
  ff_quiet [list FF $ring_hold_factor]]
define_corners {*}[dict keys $corners]
dict for {corner setting} $corners {
  lassign $setting library -
  foreach file [concat [corner_libs $library] [list [lane_view [string tolower $library]]]] {
    read_liberty -corner $corner [need $file]
  }
}
read_db [need $top_db]
tool_settings
source $platform/setRC.tcl
foreach {layer resistance} $upper_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Ring hops
# ---------------------------------------------------------------------------
# Lane i sends to lane (i + 1) mod 8. Each ring_out pin's net is followed to the ring_in pin of the
# same name on the next lane, through any buffer or inverter that a repair put on the way.
set lane_names [lmap index {0 1 2 3 4 5 6 7} { string cat u_lane $index }]
foreach name $lane_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $lane_master} {
    error "ring coupling: $name is not a $lane_master instance"
  }
}

proc signal_terms {inst direction} {
  set terms {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm getIoType] eq $direction} {
      lappend terms $iterm
    }
  }
  return $terms
}

set hops {}
set hop_nets {}
set net_loads {}
set ring_in_count 0
foreach index {0 1 2 3 4 5 6 7} {
  set source [$block findInst u_lane$index]
  set target_name u_lane[expr {($index + 1) % 8}]
  set hop "u_lane$index-$target_name"
  foreach iterm [$source getITerms] {
    set port [[$iterm getMTerm] getName]
    if {![string match ring_out_* $port]} continue
    set expected [string map {ring_out_ ring_in_} $port]
    set net [$iterm getNet]
    set chain {}
    set sink ""
    while {$sink eq ""} {
      if {$net eq "NULL"} {
        error "ring coupling: u_lane$index/$port has no net"
      }
      if {[llength $chain] > 8} {
        error "ring coupling: u_lane$index/$port passes more than eight cells"
      }
      lappend chain [$net getName]
      set loads {}
      foreach load [$net getITerms] {
        if {[$load getIoType] eq "INPUT"} {
          lappend loads $load
        }
      }
      if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
        error "ring coupling: net [$net getName] from u_lane$index/$port has [llength $loads] loads and [llength [$net getBTerms]] ports, one lane pin expected"
      }
      set load [lindex $loads 0]
      set cell [$load getInst]
      dict set net_loads [$net getName] [$cell getName]/[[$load getMTerm] getName]
      if {[$cell getName] eq $target_name} {
        if {[[$load getMTerm] getName] ne $expected} {
          error "ring coupling: u_lane$index/$port reaches $target_name/[[$load getMTerm] getName], not $expected"
        }
        set sink $target_name/$expected
      } elseif {[llength [signal_terms $cell INPUT]] == 1 && [llength [signal_terms $cell OUTPUT]] == 1} {
        set net [[lindex [signal_terms $cell OUTPUT] 0] getNet]
      } else {
        error "ring coupling: u_lane$index/$port reaches [$cell getName], which is neither a buffer nor $target_name"
      }
    }
    dict set hops u_lane$index/$port [list $hop $sink $chain]
    foreach name $chain {
      dict set hop_nets $name u_lane$index/$port
    }
  }
}
foreach name $lane_names {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[string match ring_in_* [[$iterm getMTerm] getName]]} {
      incr ring_in_count
    }
  }
}
if {[dict size $hops] == 0 || [dict size $hops] != $ring_in_count} {
  error "ring coupling: [dict size $hops] ring_out pins reach a ring_in pin, against $ring_in_count ring_in pins"
}
puts "ring coupling: [dict size $hops] hop connections, [dict size $hop_nets] nets"

# ---------------------------------------------------------------------------
# Extraction with coupling
# ---------------------------------------------------------------------------
# The rules hold one model, so one extraction serves both corners.
if {$given_spef eq ""} {
  set_extraction_rules_file $platform/rcx_patterns.rules
  extract_parasitics -coupling_threshold $ring_coupling_threshold
  set spef $reports/ring_coupling.spef
  write_spef $spef
} else {
  set spef [need $given_spef]
}

# ---------------------------------------------------------------------------
# Coupling of the hop nets
# ---------------------------------------------------------------------------
# Every line of the file is parsed; the hop nets' sections are copied, with the header and name map,
# into a file of their own that the timer reads again with the factor on their coupling.
set hop_spef $reports/ring_hops.spef
set input  [open $spef]
set output [open $hop_spef w]
set names  [dict create]
set hop_ids [dict create]
set state header
set number 0
set cap_unit ""
set net ""
set coupling [dict create]
while {[gets $input line] >= 0} {
  incr number
  set words [split [string trim $line]]
  set first [lindex $words 0]
  set count [llength $words]
  if {$first eq ""} {
    if {$state ne "net"} {
      puts $output $line
    }
    continue
  }
  switch -- $state {
    header {
      if {$first eq "*NAME_MAP"} {
        set state names
      } elseif {$first eq "*C_UNIT"} {
        set cap_unit [lrange $words 1 end]
      } elseif {![string match {\**} $first]} {
        error "ring coupling: unparsed line $number of $spef: $line"
      }
      puts $output $line
      continue
    }
    names {
      if {$count == 2 && [string match {\*[0-9]*} $first]} {
        dict set names $first [lindex $words 1]
        if {[dict exists $hop_nets [lindex $words 1]]} {
          dict set hop_ids $first [lindex $words 1]
        }
        puts $output $line
        continue
      }
      if {$first eq "*PORTS"} {
        set state ports
        puts $output $line
        continue
      }
    }
    ports {
      if {$count >= 2 && ![string match {\**} $first] && [lindex $words 1] in {I O B}} {
        puts $output $line
        continue
      }
    }
    conn {
      if {$first in {*I *P} && $count >= 3} {
        if {$keep} {
          lappend pins [lindex $words 1]
          puts $output $line
        }
        continue
      }
      if {$first eq "*CAP"} {
        set state cap
        if {$keep} {
          puts $output $line
        }
        continue
      }
    }
    cap {
      if {[string is integer -strict $first] && $count in {3 4} && [string is double -strict [lindex $words end]]} {
        if {$keep} {
          set value [expr {[lindex $words end] * $cap_scale}]
          if {$count == 3} {
            dict set coupling $net ground [expr {[dict get $coupling $net ground] + $value}]
          } else {
            set own [lmap node [lrange $words 1 2] {
              expr {[string equal -length [string length $id:] $id: $node] || $node in $pins}
            }]
            if {$own ne {1 0} && $own ne {0 1}} {
              error "ring coupling: line $number of $spef couples no node or both nodes of $net: $line"
            }
            set other [lindex $words [expr {[lindex $own 0] ? 2 : 1}]]
            if {[string is integer -strict [lindex [split $other :] end]]} {
              set other [lindex [split $other :] 0]
            }
            dict set coupling $net coupled [expr {[dict get $coupling $net coupled] + $value}]
            dict set partners $other [expr {([dict exists $partners $other] ? [dict get $partners $other] : 0.0) + $value}]
          }
          puts $output $line
        }
        continue
      }
      if {$first eq "*RES"} {
        set state res
        if {$keep} {
          puts $output $line
        }
        continue
      }
    }
    res {
      if {[string is integer -strict $first] && $count == 4 && [string is double -strict [lindex $words end]]} {
        if {$keep} {
          puts $output $line
        }
        continue
      }
      if {$first eq "*END"} {
        if {$keep} {
          puts $output $line
          puts $output ""
          set strongest [lindex [lsort -real -decreasing -stride 2 -index 1 $partners] 0]
          dict set coupling $net partner $strongest
        }
        set state net
        continue
      }
    }
  }
  if {$state in {names ports net} && $first eq "*D_NET" && $count == 3} {
    set id [lindex $words 1]
    if {![dict exists $names $id]} {
      error "ring coupling: line $number of $spef names net $id, which the name map lacks"
    }
    set keep [dict exists $hop_ids $id]
    if {$keep} {
      set net [dict get $hop_ids $id]
      dict set coupling $net [dict create ground 0.0 coupled 0.0 partner ""]
      set partners {}
      set pins {}
      puts $output $line
    }
    set state conn
    if {$cap_unit eq "1 PF"} {
      set cap_scale 1000.0
    } elseif {$cap_unit eq "1 FF"} {
      set cap_scale 1.0
    } else {
      error "ring coupling: $spef gives capacitance in '$cap_unit', not 1 PF or 1 FF"
    }
    continue
  }
  if {$state eq "conn" && $first eq "*CONN"} {
    if {$keep} {
      puts $output $line
    }
    continue
  }
  error "ring coupling: unparsed line $number of $spef: $line"
}
close $input
close $output
if {$state ni {net ports}} {
  error "ring coupling: $spef ends inside a section ($state)"
}
foreach name [dict keys $hop_nets] {
  if {![dict exists $coupling $name]} {
    error "ring coupling: $spef has no parasitics for hop net $name"
  }
}
puts "ring coupling: $number lines of $spef parsed, [dict size $coupling] hop nets copied to $hop_spef"

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------
dict for {corner setting} $corners {
  lassign $setting - factor
  read_spef -corner $corner $spef
  if {$factor != 1.0} {
    read_spef -corner $corner -coupling_reduction_factor $factor $hop_spef
  }
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set sinks [dict create]
dict for {pin hop} $hops {
  dict set sinks [lindex $hop 1] $pin
}
set sink_pins [get_pins [dict keys $sinks]]
set timing [dict create]
dict for {corner setting} $corners {
  set side [expr {[string match ss* $corner] ? "max" : "min"}]
  set ends [find_timing_paths -scenes $corner -path_delay $side -to $sink_pins \
    -group_path_count [expr {2 * [dict size $sinks]}] -endpoint_path_count 1]
  foreach end $ends {
    set sink [get_full_name [get_property $end endpoint]]
    if {![dict exists $sinks $sink]} continue
    dict set timing $corner $sink [list [get_property $end arrival] [get_property $end slack]]
  }
  foreach sink [dict keys $sinks] {
    if {![dict exists $timing $corner $sink]} {
      error "ring coupling: no $side path ends at $sink in corner $corner"
    }
  }
}

# Each corner's figures are checked to carry its factor: the hop nets' total capacitance, as the
# timer reads it, must differ from the grounded corner's by (factor - 1) times the coupling.
foreach {scaled grounded} {ss_miller ss ff_quiet ff} {
  set factor [lindex [dict get $corners $scaled] 1]
  set worst 0.0
  foreach name [dict keys $hop_nets] {
    set net [get_nets $name]
    set step [expr {[$net capacitance [sta::find_scene $scaled] max]
                    - [$net capacitance [sta::find_scene $grounded] max]}]
    set expected [expr {($factor - 1.0) * [dict get $coupling $name coupled] * 1e-15}]
    set worst [expr {max($worst, abs($step - $expected))}]
  }
  if {$worst > 1e-17} {
    error "ring coupling: corner $scaled misses its factor of $factor on the hop nets by up to [format %.3f [expr {$worst * 1e15}]] fF"
  }
}

# ---------------------------------------------------------------------------
# Slew at the hop loads
# ---------------------------------------------------------------------------
# The slew at the load of every hop net is read at SS, grounded and with the setup factor, and held
# to the specification's 320 ps. RING_SLEW_LIMIT replaces the limit for the fault case. A pin's slew
# at its worst scene must equal the largest of the four corners' figures, so that a figure read from
# the wrong scene or in other units stops the estimate.
set slew_limit [expr {[info exists ::env(RING_SLEW_LIMIT)] ? $::env(RING_SLEW_LIMIT) : 320.0}]
if {![string is double -strict $slew_limit] || $slew_limit <= 0} {
  error "ring coupling: slew limit '$slew_limit' is not a time in ps"
}
set slew_limit [format %.1f $slew_limit]

proc scene_slew {vertex corner rf} {
  set text [sta::Vertex_slew_scenes_string $vertex $rf [list [sta::find_scene $corner]] max 0 3]
  if {![string is double -strict $text] || $text <= 0 || $text >= 1e6} {
    return ""
  }
  return $text
}

set load_slews [dict create]
dict for {name driver} $hop_nets {
  if {![dict exists $net_loads $name]} {
    error "ring coupling: hop net $name from $driver has no load"
  }
  set load [dict get $net_loads $name]
  set pin [get_pins -quiet $load]
  if {[llength $pin] != 1} {
    error "ring coupling: the timer has no pin $load, the load of hop net $name"
  }
  set vertex [lindex [$pin vertices] 0]
  if {$vertex eq ""} {
    error "ring coupling: the timer has no vertex at $load, the load of hop net $name"
  }
  set figures [dict create]
  foreach rf {rise fall} {
    set seen {}
    foreach corner [dict keys $corners] {
      set value [scene_slew $vertex $corner $rf]
      if {$value eq ""} {
        error "ring coupling: no $rf slew can be read at $load (hop net $name) in corner $corner"
      }
      dict set figures $corner $rf $value
      lappend seen $value
    }
    set worst [expr {[$pin slew $rf max] * 1e12}]
    if {abs($worst - [tcl::mathfunc::max {*}$seen]) > 0.01} {
      error "ring coupling: $rf slew at $load reads [format %.3f $worst] ps at its worst scene, against [tcl::mathfunc::max {*}$seen] ps in the corners"
    }
  }
  dict set load_slews $name [list $load \
    [expr {max([dict get $figures ss rise], [dict get $figures ss fall])}] \
    [expr {max([dict get $figures ss_miller rise], [dict get $figures ss_miller fall])}]]
}

# ---------------------------------------------------------------------------
# Table and verdict
# ---------------------------------------------------------------------------
set rows {}
dict for {pin hop} $hops {
  lassign $hop name sink chain
  set coupled 0.0
  set total 0.0
  foreach net $chain {
    set coupled [expr {$coupled + [dict get $coupling $net coupled]}]
    set total   [expr {$total + [dict get $coupling $net coupled] + [dict get $coupling $net ground]}]
  }

  # Strongest neighbour of the first net, by its net or, where the coupling sits on a pin, that pin
  lassign [split [dict get $coupling [lindex $chain 0] partner] :] id node
  set partner [expr {[dict exists $names $id] ? [dict get $names $id] : $id}]
  if {$node ne "" && ![string is integer -strict $node]} {
    append partner /$node
  }
  lassign [dict get $timing ss $sink]        ss_arrival ss_slack
  lassign [dict get $timing ss_miller $sink] miller_arrival miller_slack
  lassign [dict get $timing ff $sink]        ff_arrival ff_slack
  lassign [dict get $timing ff_quiet $sink]  quiet_arrival quiet_slack

  # Worst load slew along the connection
  set slew_ss 0.0
  set slew_miller 0.0
  set slew_load ""
  foreach net $chain {
    lassign [dict get $load_slews $net] load grounded scaled
    set slew_ss [expr {max($slew_ss, $grounded)}]
    if {$scaled >= $slew_miller} {
      set slew_miller $scaled
      set slew_load $load
    }
  }
  lappend rows [list $name $pin [join $chain " "] $coupled $total [expr {$miller_arrival - $ss_arrival}] \
    [expr {$quiet_arrival - $ff_arrival}] $ss_slack $miller_slack $ff_slack $quiet_slack $partner \
    $slew_ss $slew_miller $slew_load]
}

set csv [open $reports/ring_coupling.csv w]
puts $csv "hop,driver_pin,nets,coupling_ff,total_ff,setup_change_ps,hold_change_ps,setup_slack_ss_ps,setup_slack_ss_miller_ps,hold_slack_ff_ps,hold_slack_ff_quiet_ps,first_net_neighbour,slew_ss_ps,slew_ss_miller_ps,slew_ss_miller_load"
foreach row $rows {
  lassign $row hop pin chain coupled total setup_change hold_change ss miller ff quiet partner slew_ss slew_miller slew_load
  puts $csv [join [list $hop $pin $chain [format %.3f $coupled] [format %.3f $total] [ps $setup_change] \
    [ps $hold_change] [ps $ss] [ps $miller] [ps $ff] [ps $quiet] $partner [ps $slew_ss] [ps $slew_miller] $slew_load] ,]
}
close $csv

# Paths of the worst hop at each corner, and of the worst slew
set worst_setup [lindex [lsort -real -index 8 $rows] 0]
set worst_hold  [lindex [lsort -real -index 10 $rows] 0]
set worst_slew  [lindex [lsort -real -decreasing -index 13 $rows] 0]
foreach {report corner side row} [list ss ss max $worst_setup ss_miller ss_miller max $worst_setup ff ff min $worst_hold \
    ff_quiet ff_quiet min $worst_hold slew ss_miller max $worst_slew] {
  set sink [lindex [dict get $hops [lindex $row 1]] 1]
  report_checks -scenes $corner -path_delay $side -to [get_pins $sink] -fields {capacitance slew} \
    -format full_clock_expanded -digits 1 > $reports/ring_worst_$report.rpt
}

set failures {}
set table [open $reports/ring_coupling.rpt w]
puts $table [format "%-15s %-5s %-28s %8s %8s %8s %9s %-28s %9s %9s %-28s %9s %6s" hop nets \
  "worst setup net (driver)" "Cc fF" "Ctot fF" "dD ps" "setup ps" "worst hold net (driver)" "dD ps" "hold ps" \
  "worst slew net (driver)" "slew ps" "over"]
foreach index {0 1 2 3 4 5 6 7} {
  set hop "u_lane$index-u_lane[expr {($index + 1) % 8}]"
  set members [lsearch -all -inline -index 0 $rows $hop]
  set setup [lindex [lsort -real -index 8 $members] 0]
  set hold  [lindex [lsort -real -index 10 $members] 0]
  set slew  [lindex [lsort -real -decreasing -index 13 $members] 0]
  set over 0
  foreach row $members {
    if {[lindex $row 13] > $slew_limit} {
      incr over
    }
  }
  set coupled_max [tcl::mathfunc::max {*}[lmap row $members { lindex $row 3 }]]
  set change_max  [tcl::mathfunc::max {*}[lmap row $members { lindex $row 5 }]]
  puts $table [format "%-15s %-5d %-28s %8.2f %8.2f %8s %9s %-28s %9s %9s %-28s %9s %6d" $hop [llength $members] \
    [lindex $setup 1] [lindex $setup 3] [lindex $setup 4] [ps [lindex $setup 5]] [ps [lindex $setup 8]] \
    [lindex $hold 1] [ps [lindex $hold 6]] [ps [lindex $hold 10]] [lindex $slew 1] [ps [lindex $slew 13]] $over]
  puts "ring coupling: $hop [llength $members] nets, coupling up to [format %.2f $coupled_max] fF,\
    setup change up to [ps $change_max] ps, setup at SS x$ring_setup_factor [ps [lindex $setup 8]] ps ([lindex $setup 1]),\
    hold at FF x$ring_hold_factor [ps [lindex $hold 10]] ps ([lindex $hold 1]),\
    slew at SS x$ring_setup_factor up to [ps [lindex $slew 13]] ps at [lindex $slew 14] ([lindex $slew 1]), $over over $slew_limit ps"
  if {[lindex $setup 8] < $ring_margin} {
    lappend failures "$hop setup [ps [lindex $setup 8]] ps at [lindex $setup 1] below the margin of $ring_margin ps"
  }
  if {[lindex $hold 10] < $ring_margin} {
    lappend failures "$hop hold [ps [lindex $hold 10]] ps at [lindex $hold 1] below the margin of $ring_margin ps"
  }
  if {$over} {
    lappend failures "$hop slew [ps [lindex $slew 13]] ps at [lindex $slew 14] ([lindex $slew 1]) above the limit of\
      $slew_limit ps, on $over of [llength $members] connections"
  }
}

set all_change [lmap row $rows { lindex $row 5 }]
set all_hold   [lmap row $rows { lindex $row 6 }]
set all_slew   [lmap row $rows { lindex $row 13 }]
set summary [format "%d nets, coupling %.2f to %.2f fF, setup change %s to %s ps, hold change %s to %s ps" \
  [llength $rows] [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 3 }]] \
  [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 3 }]] \
  [ps [tcl::mathfunc::min {*}$all_change]] [ps [tcl::mathfunc::max {*}$all_change]] \
  [ps [tcl::mathfunc::min {*}$all_hold]] [ps [tcl::mathfunc::max {*}$all_hold]]]
set slew_summary [format "worst slew of a connection at SS x%s %s to %s ps (%d loads read), least margin %s ps to the %s ps limit at %s (%s)" \
  $ring_setup_factor [ps [tcl::mathfunc::min {*}$all_slew]] [ps [tcl::mathfunc::max {*}$all_slew]] \
  [dict size $load_slews] [ps [expr {$slew_limit - [lindex $worst_slew 13]}]] $slew_limit \
  [lindex $worst_slew 14] [lindex $worst_slew 1]]
puts $table "\n$summary\n$slew_summary"
if {[llength $failures]} {
  puts $table "FAIL: [join $failures {; }]"
} else {
  puts $table "PASS: every hop keeps a slack of $ring_margin ps or more and a slew of $slew_limit ps or less"
}
close $table
puts "ring coupling: $summary"
puts "ring coupling: $slew_summary"

if {[llength $failures]} {
  foreach failure $failures {
    puts "ring coupling: FAIL $failure"
  }
  exit 1
}
puts "ring coupling: PASS, every hop keeps a slack of $ring_margin ps or more at SS x$ring_setup_factor and FF x$ring_hold_factor,\
  and a slew of $slew_limit ps or less at SS x$ring_setup_factor"
