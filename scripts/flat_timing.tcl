# ===========================================================================
# flat_timing.tcl : flat timing of the top and its lanes
# ===========================================================================
# Each lane copy keeps its own routed netlist and its own extracted parasitics under its instance path,
# so paths that cross a lane's edge are timed through the lane's real cells and wires.

set corner       $::env(FLAT_CORNER)
set mode         $::env(FLAT_MODE)
set platform     $::env(PLATFORM_DIR)
set reports      $::env(FLAT_REPORTS)
set top_netlist  $::env(FLAT_TOP_NETLIST)
set top_spef     $::env(FLAT_TOP_SPEF)
set lane_netlist $::env(FLAT_LANE_NETLIST)
set lane_spef    $::env(FLAT_LANE_SPEF)
set constraints  [expr {[info exists ::env(FLAT_CONSTRAINTS)] ? $::env(FLAT_CONSTRAINTS) : "constraints"}]
set run          "$mode $corner"
set prefix       $reports/flat_${mode}_$corner
file mkdir $reports

# Misses are collected, so every report is written before the run fails.
set misses {}

proc need {path} {
  if {![file exists $path]} {
    error "flat: $path is missing"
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
# Libraries
# ---------------------------------------------------------------------------
set corner_name [string toupper $corner]
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [need [lindex [lsort [glob -nocomplain \
      $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_name}_nldm_2*.lib.gz]] 0]]
  }
  read_liberty [need $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner_name}_nldm_220123.lib]
}
# The register file has a typical view only, which the constraints derate.
read_liberty [need $platform/lib/NLDM/fakeregfile_128x64.lib]

# ---------------------------------------------------------------------------
# Netlists and parasitics
# ---------------------------------------------------------------------------
read_verilog [need $lane_netlist]
read_verilog [need $top_netlist]
link_design noyon_vsu

read_spef [need $top_spef]
set lanes [lsort [lmap cell [get_cells -filter "ref_name == vsu_lane" *] { get_full_name $cell }]]
if {$lanes ne [lmap index {0 1 2 3 4 5 6 7} { string cat u_lane $index }]} {
  error "flat: lane instances are '$lanes', u_lane0 to u_lane7 expected"
}
foreach lane $lanes {
  read_spef -path $lane [need $lane_spef]
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The top's port budgets count from the mean clock arrival at the top's own registers, as in the top's
# own timing, where each lane is a block. Read flat, the lanes' registers would join that mean and move
# the reference register (by 8 ps at FF). The constraints are read with the helper's register list cut to
# the registers outside the lanes, from a copy that does not source the helper again.
set ::clock_tree_built 1
set top_sdc [need $constraints/noyon_vsu.$mode.sdc]
set sdc_in  [open $top_sdc]
set sdc_text [read $sdc_in]
close $sdc_in
set helper_line [regexp -inline -line {^source .*sdc\.tcl$} $sdc_text]
if {[llength $helper_line] != 1} {
  error "flat: $top_sdc does not source the port budget helper once"
}
eval [lindex $helper_line 0]
rename ::clock_arrival::sinks ::clock_arrival::all_sinks
proc ::clock_arrival::sinks {clock} {
  set found {}
  dict for {scene pins} [::clock_arrival::all_sinks $clock] {
    dict for {pin time} $pins {
      if {![string match u_lane* [get_full_name $pin]]} {
        dict set found $scene $pin $time
      }
    }
  }
  return $found
}
set flat_sdc $prefix.sdc
set sdc_out [open $flat_sdc w]
puts $sdc_out [regsub -line {^source .*sdc\.tcl$} $sdc_text "# helper sourced by flat_timing.tcl"]
close $sdc_out
read_sdc $flat_sdc
set_propagated_clock [all_clocks]
foreach clock {clk hclk} {
  set reference [lindex [at_mean_arrival $clock] end]
  puts "flat $run: $clock port budgets against [get_full_name $reference]"
}

# ---------------------------------------------------------------------------
# Lane port budgets
# ---------------------------------------------------------------------------
# The lane's own constraints are run in an interpreter of their own that records the period, the
# uncertainties and the port delays and ignores every other command.
set lane_sdc [open [need $constraints/vsu_lane.$mode.sdc]]
set budget_reader [interp create]
$budget_reader eval {
  set period      ""
  set uncertainty {}
  set delays      {}
  proc unknown {args} { return "" }
  proc source {file} {}
  proc get_ports {patterns} { return $patterns }
  proc at_mean_arrival {clock} { return {} }
  proc create_clock {args} { set ::period [lindex $args [lsearch $args -period]+1] }
  proc set_clock_uncertainty {side value args} { dict set ::uncertainty [string trimleft $side -] $value }
  proc record {direction args} {
    set side  [expr {"-max" in $args ? "max" : "min"}]
    set value [lindex $args [lsearch $args -$side]+1]
    foreach pattern [lindex $args end] {
      lappend ::delays [list $direction $side $pattern $value]
    }
  }
  proc set_input_delay  {args} { record input {*}$args }
  proc set_output_delay {args} { record output {*}$args }
}
$budget_reader eval [read $lane_sdc]
close $lane_sdc
set lane_period      [$budget_reader eval { set period }]
set lane_uncertainty [$budget_reader eval { set uncertainty }]
set lane_delays      [$budget_reader eval { set delays }]
interp delete $budget_reader
if {$lane_period eq "" || ![dict exists $lane_uncertainty setup] || ![dict exists $lane_uncertainty hold]
    || ![llength $lane_delays]} {
  error "flat: vsu_lane.$mode.sdc gave no period, uncertainty or port delays"
}

# ---------------------------------------------------------------------------
# Lane clock arrival
# ---------------------------------------------------------------------------
# The lane's constraints count its port delays from the register nearest the mean arrival at its
# rising-edge registers, midway between early and late, at its early or late arrival as the check
# takes it. The same register is found here in every lane copy. The register files are no sinks of
# the tree.
set clock_times {}
set spine_late {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {![regexp {^(u_lane[0-7])/} $name -> lane]} {
    lappend spine_late [get_property $pin arrival_max_rise]
    continue
  }
  if {[get_property [get_property $pin instance] ref_name] eq "fakeregfile_128x64"} {
    continue
  }
  dict lappend clock_times $lane [list $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
set clock_mean {}
set reference {}
foreach lane $lanes {
  if {![dict exists $clock_times $lane]} {
    error "flat: no clocked register found in $lane"
  }
  set sinks [dict get $clock_times $lane]
  set mean [expr {[tcl::mathop::+ {*}[lmap sink $sinks { expr {([lindex $sink 1] + [lindex $sink 2]) / 2.0} }]]
                  / [llength $sinks]}]
  dict set clock_mean $lane $mean
  set ranked [lmap sink $sinks { list [expr {abs(([lindex $sink 1] + [lindex $sink 2]) / 2.0 - $mean)}] {*}$sink }]
  dict set reference $lane [lrange [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] 1 end]
  lassign [dict get $reference $lane] name early late
  puts "flat $run: $lane mean clock arrival [ps $mean] ps, reference $name at [ps $early] to [ps $late] ps"
}

# ---------------------------------------------------------------------------
# Clock reconvergence inside the lanes
# ---------------------------------------------------------------------------
# The lane's own timing credits the clock path that a port's register shares with the reference
# register, from the lane's clock pin down to where they part. Flat timing reads the two at pin
# arrivals, so the same credit is given to the lane's side here: the early to late spread that
# the shared path adds inside the lane.
proc clock_input {driver} {
  set cell [get_full_name [get_cells -of_objects $driver]]
  foreach name {A CLK} {
    set input [get_pins -quiet $cell/$name]
    if {[llength $input]} {
      return $input
    }
  }
  error "flat: clock cell $cell has no A or CLK pin"
}

proc clock_drivers {lane pin} {
  set drivers {}
  set net [get_nets -of_objects $pin]
  while {[get_full_name $net] ne "$lane/clk"} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "flat: clock net [get_full_name $net] has [llength $driver] drivers"
    }
    lappend drivers $driver
    set net [get_nets -of_objects [clock_input $driver]]
  }
  return $drivers
}

proc shared_spread {lane reference_drivers pin_spread register} {
  set clock [get_pins -quiet [get_full_name $register]/CLK]
  if {![llength $clock]} {
    return 0.0
  }
  set names [lmap driver [clock_drivers $lane $clock] { get_full_name $driver }]
  foreach driver $reference_drivers {
    if {[get_full_name $driver] in $names} {
      set spread [expr {[get_property $driver arrival_max_rise] - [get_property $driver arrival_min_rise]}]
      return [expr {max(0.0, $spread - $pin_spread)}]
    }
  }
  return 0.0
}

# ---------------------------------------------------------------------------
# Lane ports
# ---------------------------------------------------------------------------
# A lane's output is timed at its driver inside the lane, where the edge pin's times are read. An
# input is timed at the cells that it feeds inside the lane, because the edge pin's own times are
# those of the driver outside, before the top-level wire.
set port_rows {}
set clock_pin {}
set lane_credit {}
set reference_drivers {}
foreach lane $lanes {
  dict set reference_drivers $lane [clock_drivers $lane [get_pins [lindex [dict get $reference $lane] 0]]]
}
set boundary {}
foreach lane $lanes {
  set clock_loads [get_pins -of_objects [get_nets $lane/clk]]
  if {![llength $clock_loads]} {
    error "flat: $lane/clk reaches no cell"
  }
  set clock_early [tcl::mathfunc::min {*}[lmap pin $clock_loads { get_property $pin arrival_min_rise }]]
  set clock_late  [tcl::mathfunc::max {*}[lmap pin $clock_loads { get_property $pin arrival_max_rise }]]
  dict set clock_pin $lane [list $clock_early $clock_late]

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
      default   { error "flat: $lane/$port belongs to no interface" }
    }
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      set pins [get_pins -quiet -of_objects [get_nets -quiet $lane/$port]]
    } else {
      set pins [list $pin]
    }
    if {![llength $pins]} {
      error "flat: $lane/$port reaches no cell inside the lane"
    }
    dict lappend boundary $lane,$interface,$direction {*}$pins

    set row [list $lane $port $interface $direction [ps $clock_early] [ps $clock_late] \
      [ps [dict get $clock_mean $lane]]]
    foreach {property pick} {arrival_max max arrival_min min required_max min required_min max
                             slack_max min slack_min min} {
      lappend row [ps [tcl::mathfunc::$pick {*}[lmap load $pins { get_property $load $property }]]]
    }
    lappend port_rows $row

    # The lane's register on the port's worst path, for each check
    foreach check {setup hold} {
      set path [lindex [find_timing_paths -path_delay [expr {$check eq "setup" ? "max" : "min"}] -through $pin] 0]
      set credit 0.0
      if {$path ne ""} {
        set end [get_property $path [expr {$direction eq "output" ? "startpoint" : "endpoint"}]]
        if {[string match $lane/* [get_full_name $end]]} {
          set credit [shared_spread $lane [dict get $reference_drivers $lane] [expr {$clock_late - $clock_early}] \
            [get_cells -of_objects $end]]
        }
      }
      dict set lane_credit $lane,$port,$check $credit
    }
  }
}

set csv [open ${prefix}_ports.csv w]
puts $csv "lane,port,interface,direction,clock_early_ps,clock_late_ps,clock_mean_ps,arrival_max_ps,arrival_min_ps,required_max_ps,required_min_ps,slack_max_ps,slack_min_ps"
foreach row $port_rows {
  puts $csv [join $row ,]
}
close $csv

# ---------------------------------------------------------------------------
# Top ports
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] top_port_times.tcl]
write_top_port_times ${prefix}_top_ports.csv

# ---------------------------------------------------------------------------
# Budgets at the lane ports
# ---------------------------------------------------------------------------
# The edge is where the lane's constraints put the outside's share: an input's delay after the
# reference register's launch, an output's delay before its capture. The lane counts from its own
# reference register through its own clock pin, so its side is read in the lane's frame: the
# reference's offset behind the clock pin, early or late as the lane's own timing takes it, added to
# the clock pin's arrival that the lane's registers see on that check (early for a setup capture and
# a hold launch, late for a setup launch and a hold capture). The skew and on-chip variation of the
# top's tree up to the lane's clock pin thereby fall to the top's side, which delivers that pin.
# The arrival side is the outside for an input and the lane for an output; the required side is the
# other one. A budget holds when both sides keep to it.
proc lane_delay {delays direction side port} {
  set value ""
  foreach delay $delays {
    lassign $delay kind bound pattern time
    if {$kind eq $direction && $bound eq $side && [string match [string map {[ \\[ ] \\]} $pattern] $port]} {
      set value $time
    }
  }
  return $value
}

set worst_budget {}
foreach row $port_rows {
  lassign $row lane port interface direction - - - arrival_max arrival_min required_max required_min
  lassign [dict get $reference $lane] - reference_early reference_late
  lassign [dict get $clock_pin $lane] pin_early pin_late
  set offset_early [expr {$reference_early - $pin_early}]
  set offset_late  [expr {$reference_late - $pin_late}]
  foreach check {setup hold} {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set budget [lane_delay $lane_delays $direction $side $port]
    if {$budget eq ""} {
      error "flat: vsu_lane.$mode.sdc sets no $side delay on $port"
    }
    set arrival  [set arrival_$side]
    set required [set required_$side]
    if {$arrival eq "none" || $required eq "none"} {
      continue
    }
    switch $direction,$check {
      input,setup  { set edge [expr {$pin_early + $offset_late + $budget}] }
      input,hold   { set edge [expr {$pin_late + $offset_early + $budget}] }
      output,setup { set edge [expr {$lane_period + $pin_late + $offset_early - [dict get $lane_uncertainty setup] - $budget}] }
      output,hold  { set edge [expr {$pin_early + $offset_late + [dict get $lane_uncertainty hold] - $budget}] }
    }
    if {$check eq "setup"} {
      set arrival_margin  [expr {$edge - $arrival}]
      set required_margin [expr {$required - $edge}]
    } else {
      set arrival_margin  [expr {$arrival - $edge}]
      set required_margin [expr {$edge - $required}]
    }
    set credit [dict get $lane_credit $lane,$port,$check]
    if {$direction eq "input"} {
      set required_margin [expr {$required_margin + $credit}]
    } else {
      set arrival_margin [expr {$arrival_margin + $credit}]
    }
    set margin [expr {min($arrival_margin, $required_margin)}]
    set key $lane,$interface,$check
    if {![dict exists $worst_budget $key] || $margin < [lindex [dict get $worst_budget $key] 0]} {
      dict set worst_budget $key [list $margin $port $direction $budget $edge $arrival $required \
        $arrival_margin $required_margin]
    }
  }
}

set interfaces {ring control status scan operand result clock_reset}
set budget_misses 0
set csv [open ${prefix}_budgets.csv w]
puts $csv "mode,corner,lane,interface,check,port,direction,budget_ps,edge_ps,arrival_ps,required_ps,arrival_margin_ps,required_margin_ps,holds"
foreach lane $lanes {
  foreach interface $interfaces {
    foreach check {setup hold} {
      if {![dict exists $worst_budget $lane,$interface,$check]} {
        lappend misses "$lane $interface: no $check path at its ports"
        continue
      }
      lassign [dict get $worst_budget $lane,$interface,$check] margin port direction budget edge arrival required \
        arrival_margin required_margin
      set holds [expr {$margin >= 0 ? "yes" : "no"}]
      if {$margin < 0} {
        incr budget_misses
        lappend misses "$lane $interface $check budget at $port: [ps $margin] ps"
      }
      puts $csv [join [list $mode $corner $lane $interface $check $port $direction $budget [ps $edge] [ps $arrival] \
        [ps $required] [ps $arrival_margin] [ps $required_margin] $holds] ,]
    }
  }
}
close $csv

# ---------------------------------------------------------------------------
# Whole design
# ---------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > ${prefix}_hold.rpt

set figures {}
foreach {name value} [list setup_wns [worst_slack -max] setup_tns [total_negative_slack -max] \
                           hold_wns [worst_slack -min] hold_tns [total_negative_slack -min]] {
  if {[ps $value] eq "none"} {
    lappend misses "$name: no path"
  } elseif {$value < 0} {
    lappend misses "$name: [ps $value] ps"
  }
  lappend figures [list ${name}_ps [ps $value]]
}

# ---------------------------------------------------------------------------
# Slew and capacitance
# ---------------------------------------------------------------------------
report_check_types -max_slew -max_capacitance -max_count 5 > ${prefix}_electrical.rpt
report_check_types -max_slew -max_capacitance -violators >> ${prefix}_electrical.rpt
set electrical [list max_slew_violations [sta::max_slew_violation_count] \
                     max_capacitance_violations [sta::max_capacitance_violation_count]]
foreach {name count} $electrical {
  if {![string is integer -strict $count]} {
    error "flat: no count of $name"
  }
  if {$count > 0} {
    lappend misses "$name: $count"
  }
  lappend figures [list $name $count]
}

# ---------------------------------------------------------------------------
# Ring hops
# ---------------------------------------------------------------------------
# Hop i runs from lane i's ring outputs into lane i + 1 mod 8.
set ring_report ${prefix}_ring.rpt
close [open $ring_report w]
foreach source {0 1 2 3 4 5 6 7} {
  set target [expr {($source + 1) % 8}]
  set outputs [get_pins u_lane$source/ring_out_*]
  set inputs  [dict get $boundary u_lane$target,ring,input]
  foreach check {setup hold} {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set path [lindex [find_timing_paths -path_delay $side -through $outputs -through $inputs] 0]
    if {$path eq ""} {
      lappend misses "hop $source: no $check path"
      lappend figures [list hop${source}_${check}_ps none]
      continue
    }
    set slack [get_property $path slack]
    if {$slack < 0} {
      lappend misses "hop $source $check: [ps $slack] ps"
    }
    lappend figures [list hop${source}_${check}_ps [ps $slack]]
    set report [open $ring_report a]
    puts $report "hop $source, u_lane$source to u_lane$target, $check\n"
    close $report
    report_checks -path_delay $side -through $outputs -through $inputs -digits 1 \
      -fields {slew capacitance input_pin} >> $ring_report
  }
}

# ---------------------------------------------------------------------------
# Ring hold guarantee
# ---------------------------------------------------------------------------
# A ring input's minimum delay I rests on the sending lane's output guarantee H. At each hop it stands
# while I <= H + u + w + D - S, with w the least delay from a sender's ring output to the receiver's
# first cells on the same bit, D the sender's late reference offset behind its clock pin less the
# receiver's early one, and S the receiver's late clock pin arrival less the sender's early one.
#
# The two clock pins share the top's tree down to a common point, the output of the last cell that both
# pins' driver chains pass through (or the clock port). Its early to late spread is pessimism that no
# real path sees, so it is removed from S as the sign-off's timer removes it (crpr). What is left of S
# is the pins' skew, their difference in mean arrival midway between early and late, and the OCV term
# ocv = S - crpr - skew. That term is half the early to late spread that each branch adds below the
# common point, summed over the two branches. The spare is the allowed minimum less I.
proc tree_drivers {lane} {
  set drivers {}
  set net [get_nets -of_objects [get_pins $lane/clk]]
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      break
    }
    if {[llength $driver] != 1} {
      error "flat: clock net [get_full_name $net] has [llength $driver] drivers"
    }
    lappend drivers $driver
    set net [get_nets -of_objects [clock_input $driver]]
  }
  set port [get_ports -quiet -of_objects $net]
  if {[llength $port] != 1} {
    error "flat: $lane's clock reaches net [get_full_name $net], which has no driver and no port"
  }
  lappend drivers $port
  return $drivers
}

set tree {}
foreach lane $lanes {
  dict set tree $lane [lreverse [tree_drivers $lane]]
}

set ring_guarantee [expr {-[lane_delay $lane_delays output min ring_out_data\[0\]]}]
set ring_minimum   [lane_delay $lane_delays input min ring_in_data\[0\]]
set port_min {}
foreach row $port_rows {
  lassign $row lane port - - - - - - arrival_min
  dict set port_min $lane,$port $arrival_min
}
set csv [open ${prefix}_ring_hold.csv w]
puts $csv "mode,corner,hop,sender,receiver,guarantee_ps,uncertainty_ps,wire_ps,reference_spread_ps,clock_spread_ps,common_point,crpr_ps,skew_ps,ocv_ps,allowed_ps,minimum_ps,spare_ps,holds"
set least_spare {}
foreach source {0 1 2 3 4 5 6 7} {
  set sender   u_lane$source
  set receiver u_lane[expr {($source + 1) % 8}]
  set wire ""
  dict for {key arrival} $port_min {
    lassign [split $key ,] lane port
    if {$lane ne $receiver || ![string match ring_in_* $port]} continue
    set from [string map {ring_in_ ring_out_} $port]
    if {![dict exists $port_min $sender,$from]} {
      error "flat: $sender has no $from for $receiver/$port"
    }
    set launch [dict get $port_min $sender,$from]
    if {$arrival eq "none" || $launch eq "none"} continue
    set delay [expr {$arrival - $launch}]
    if {$wire eq "" || $delay < $wire} {
      set wire $delay
    }
  }
  if {$wire eq ""} {
    lappend misses "hop $source: no timed ring bit for the hold guarantee"
    continue
  }
  lassign [dict get $reference $sender] - sender_early sender_late
  lassign [dict get $reference $receiver] - receiver_early receiver_late
  lassign [dict get $clock_pin $sender] sender_pin_early sender_pin_late
  lassign [dict get $clock_pin $receiver] receiver_pin_early receiver_pin_late
  set spread       [expr {($sender_late - $sender_pin_late) - ($receiver_early - $receiver_pin_early)}]
  set clock_spread [expr {$receiver_pin_late - $sender_pin_early}]

  set common ""
  foreach up [dict get $tree $sender] down [dict get $tree $receiver] {
    if {$up eq "" || $down eq "" || [get_full_name $up] ne [get_full_name $down]} {
      break
    }
    set common $up
  }
  if {$common eq ""} {
    error "flat: $sender and $receiver have no clock point in common"
  }
  set common_late  [get_property $common arrival_max_rise]
  set common_early [get_property $common arrival_min_rise]
  if {[ps $common_late] eq "none" || [ps $common_early] eq "none"} {
    error "flat: no clock arrival at [get_full_name $common]"
  }
  set crpr [expr {$common_late - $common_early}]
  set skew [expr {($receiver_pin_late + $receiver_pin_early - $sender_pin_late - $sender_pin_early) / 2.0}]
  set ocv  [expr {$clock_spread - $crpr - $skew}]

  set allowed [expr {$ring_guarantee + [dict get $lane_uncertainty hold] + $wire + $spread - ($clock_spread - $crpr)}]
  set spare   [expr {$allowed - $ring_minimum}]
  set holds [expr {$ring_minimum <= $allowed ? "yes" : "no"}]
  if {$holds eq "no"} {
    lappend misses "hop $source: ring minimum input delay $ring_minimum ps above the [ps $allowed] ps guaranteed"
  }
  if {![llength $least_spare] || $spare < [lindex $least_spare 0]} {
    set least_spare [list $spare $source]
  }
  puts $csv [join [list $mode $corner $source $sender $receiver [ps $ring_guarantee] [dict get $lane_uncertainty hold] \
    [ps $wire] [ps $spread] [ps $clock_spread] [get_full_name $common] [ps $crpr] [ps $skew] [ps $ocv] [ps $allowed] \
    $ring_minimum [ps $spare] $holds] ,]
  lappend figures [list hop${source}_ring_allowed_ps [ps $allowed]]
}
close $csv
if {[llength $least_spare]} {
  lappend figures [list ring_hold_spare_ps [ps [lindex $least_spare 0]]] [list ring_hold_spare_hop [lindex $least_spare 1]]
} else {
  lappend figures [list ring_hold_spare_ps none] [list ring_hold_spare_hop none]
}

# ---------------------------------------------------------------------------
# Lane ports by interface
# ---------------------------------------------------------------------------
set port_report ${prefix}_ports.rpt
close [open $port_report w]
foreach interface $interfaces {
  set pins {}
  dict for {key found} $boundary {
    if {[lindex [split $key ,] 1] eq $interface} {
      lappend pins {*}$found
    }
  }
  foreach check {setup hold} {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set path [lindex [find_timing_paths -path_delay $side -through $pins] 0]
    if {$path eq ""} {
      lappend misses "$interface ports: no $check path"
      lappend figures [list port_${interface}_${check}_ps none]
      continue
    }
    lappend figures [list port_${interface}_${check}_ps [ps [get_property $path slack]]]
    set report [open $port_report a]
    puts $report "$interface ports of every lane, $check\n"
    close $report
    report_checks -path_delay $side -through $pins -digits 1 -fields {slew capacitance input_pin} >> $port_report
  }
}

# ---------------------------------------------------------------------------
# Clock domain crossings
# ---------------------------------------------------------------------------
# The register crossing of the spine, as sign-off's crossing list names its registers
set crossings {
  request     hclk clk  {u_csr_ahb.u_fabric.u_request}
  acknowledge clk  hclk {u_csr_ahb.u_core.acknowledge*}
  held_words  hclk clk  {u_csr_ahb.u_fabric.held_data* u_csr_ahb.u_fabric.held_index* u_csr_ahb.u_fabric.held_write*}
  read_data   clk  hclk {u_csr_ahb.u_core.read_data*}
  core_reset  clk  hclk {u_core_reset.spine_rst_n*}
}
set crossing_report ${prefix}_crossings.rpt
close [open $crossing_report w]
foreach {name from to registers} $crossings {
  set cells [get_cells -quiet $registers]
  if {![llength $cells]} {
    error "flat: no register matches $registers"
  }
  set path [lindex [find_timing_paths -path_delay max -from $cells -to [get_clocks $to]] 0]
  if {$path eq ""} {
    lappend misses "crossing $name: no path"
    lappend figures [list crossing_${name}_ps none]
    continue
  }
  set slack [get_property $path slack]
  if {$slack < 0} {
    lappend misses "crossing $name: [ps $slack] ps"
  }
  lappend figures [list crossing_${name}_ps [ps $slack]]
  set report [open $crossing_report a]
  puts $report "$name, $from to $to\n"
  close $report
  report_checks -path_delay max -from $cells -to [get_clocks $to] -digits 1 >> $crossing_report
}

# ---------------------------------------------------------------------------
# Lane clocks and budgets
# ---------------------------------------------------------------------------
foreach lane $lanes {
  lappend figures [list clock_mean_${lane}_ps [ps [dict get $clock_mean $lane]]]
}
lappend figures [list budget_misses $budget_misses]

# Clock pins as the ring guarantee reads them, and the mean late arrival at each part's registers. A
# lane's pin is read at its first clock cell, so it includes the lane's own wire behind the pin.
if {![llength $spine_late]} {
  error "flat: no clocked register found outside the lanes"
}
set csv [open ${prefix}_clocks.csv w]
puts $csv "mode,corner,part,pin_early_ps,pin_late_ps,registers,late_mean_ps"
foreach lane $lanes {
  lassign [dict get $clock_pin $lane] early late
  set lates [lmap sink [dict get $clock_times $lane] { lindex $sink 2 }]
  puts $csv [join [list $mode $corner $lane [ps $early] [ps $late] [llength $lates] \
    [ps [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]]] ,]
}
puts $csv [join [list $mode $corner spine none none [llength $spine_late] \
  [ps [expr {[tcl::mathop::+ {*}$spine_late] / [llength $spine_late]}]]] ,]
close $csv

# ---------------------------------------------------------------------------
# Reset inputs against their clocks
# ---------------------------------------------------------------------------
# Read for the top views' recovery and removal arcs. This takes the reset exceptions off, so it comes last.
if {$mode eq "func"} {
  write_top_reset_times ${prefix}_top_resets.csv
}

# ---------------------------------------------------------------------------
# Metrics and summary
# ---------------------------------------------------------------------------
set written [list ${prefix}_setup.rpt ${prefix}_hold.rpt ${prefix}_electrical.rpt $ring_report $port_report \
  $crossing_report ${prefix}_ports.csv ${prefix}_budgets.csv ${prefix}_top_ports.csv ${prefix}_ring_hold.csv \
  ${prefix}_clocks.csv]
if {$mode eq "func"} {
  lappend written ${prefix}_top_resets.csv
}
foreach file $written {
  if {![file exists $file] || [file size $file] == 0} {
    lappend misses "report [file tail $file] is missing or empty"
  }
}
foreach file [list ${prefix}_setup.rpt ${prefix}_hold.rpt $ring_report $port_report $crossing_report] {
  set text [read [set channel [open $file]]]
  close $channel
  if {[string first "slack (" $text] < 0} {
    lappend misses "report [file tail $file] holds no path"
  }
}

set metrics [open ${prefix}.metrics w]
foreach figure $figures {
  puts $metrics [join $figure " "]
}
puts $metrics "misses [llength $misses]"
close $metrics

set value [dict create {*}[join $figures]]
set hop_setup [lmap source {0 1 2 3 4 5 6 7} { dict get $value hop${source}_setup_ps }]
set hop_hold  [lmap source {0 1 2 3 4 5 6 7} { dict get $value hop${source}_hold_ps }]
puts [format "flat %s: setup %s ps, hold %s ps, slew %s, cap %s, hops setup %s, hops hold %s, ring hold spare %s ps (hop %s), budgets missed %d, %s" \
  $run [dict get $value setup_wns_ps] [dict get $value hold_wns_ps] [dict get $value max_slew_violations] \
  [dict get $value max_capacitance_violations] [join $hop_setup /] [join $hop_hold /] \
  [dict get $value ring_hold_spare_ps] [dict get $value ring_hold_spare_hop] $budget_misses \
  [expr {[llength $misses] ? "FAIL" : "PASS"}]]

if {[llength $misses]} {
  foreach miss $misses {
    puts "flat $run: $miss"
  }
  error "flat $run: [llength $misses] misses"
}
