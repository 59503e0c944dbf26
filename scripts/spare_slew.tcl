# ===========================================================================
# spare_slew.tcl : spare gate slew over routed wire at SS
# ===========================================================================
# Run in the layout tool with SPARE_SLEW_OUT (a work folder) and, for the
# fault case, SPARE_SLEW_EXTRA (masters added to the levels' mixes). Every
# spare type of both levels drives 50 um of routed wire with two loads
# at its far end; the slew at the loads must hold the limit. A type that
# cannot be measured counts as failed.

set platform $::env(PLATFORM_DIR)
set out      $::env(SPARE_SLEW_OUT)
set extra    [expr {[info exists ::env(SPARE_SLEW_EXTRA)] ? $::env(SPARE_SLEW_EXTRA) : ""}]

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
# Slew limit of the libraries' pins, the reach of a metal-only fix (25 um on
# each side of its cone) and the slowest legal input slew, all at SS
set slew_limit  320.0
set wire_length 50.0
set loads       2
set input_slew  320.0
set segments    10

# The platform's routed signal wire, per um (kohm and fF, as the platform gives it)
set wire_resistance 3.23151e-02
set wire_capacitance 1.73323e-01

# ---------------------------------------------------------------------------
# Spare types of both levels
# ---------------------------------------------------------------------------
set masters {}
foreach settings {flow/lane/settings.tcl flow/top/settings.tcl} {
  set stream [open $settings]
  set text [read $stream]
  close $stream
  if {![regexp {set spare_mix \{([^\}]*)\}} $text -> mix]} {
    error "spare_slew: no spare_mix in $settings"
  }
  foreach {kind master count} $mix {
    lappend masters $master
  }
}
set masters [lsort -unique [concat $masters $extra]]

# ---------------------------------------------------------------------------
# Libraries at SS
# ---------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach group {AO INVBUF OA SIMPLE} {
  read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_LVT_SS_nldm_2*.lib.gz]] 0]
}
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# The loads are the heaviest input pin among the spare types.
set load_master ""
set load_pin ""
set load_cap 0.0
foreach master $masters {
  foreach pin [get_lib_pins -quiet */$master/*] {
    if {[get_property $pin direction] ne "input" || [get_property $pin name] eq "CLK"} continue
    set cap [get_property $pin capacitance]
    if {$cap > $load_cap} {
      set load_cap $cap
      set load_master $master
      set load_pin [get_property $pin name]
    }
  }
}
if {$load_master eq ""} {
  error "spare_slew: no input pin found on $masters"
}

# ---------------------------------------------------------------------------
# Test netlist and wires
# ---------------------------------------------------------------------------
# One driver of each type, its inputs on ports, its output on a wire of even
# segments with the loads at the far end
file mkdir $out
set ports {}
set body {}
set spef_nets {}
set index 0
foreach master $masters {
  set inputs {}
  set output ""
  foreach pin [get_lib_pins -quiet */$master/*] {
    switch [get_property $pin direction] {
      input  { lappend inputs [get_property $pin name] }
      output { set output [get_property $pin name] }
    }
  }
  if {$output eq "" || ![llength $inputs]} {
    error "spare_slew: $master has no pins in the libraries"
  }
  set connections {}
  foreach pin $inputs {
    lappend ports in_${index}_$pin
    lappend connections ".$pin\(in_${index}_$pin\)"
  }
  lappend connections ".$output\(wire_$index\)"
  lappend body "  $master driver_$index ([join $connections {, }]);"
  for {set load 0} {$load < $loads} {incr load} {
    lappend body "  $load_master load_${index}_$load (.$load_pin\(wire_$index\));"
  }
  lappend spef_nets [list wire_$index driver_$index:$output \
    [lmap load [lsort -integer [lrange {0 1 2 3 4 5 6 7} 0 [expr {$loads - 1}]]] { string cat load_${index}_$load:$load_pin }]]
  incr index
}

set verilog [open $out/spare_slew.v w]
puts $verilog "module spare_slew ([join $ports {, }]);"
foreach port $ports {
  puts $verilog "  input $port;"
}
for {set net 0} {$net < $index} {incr net} {
  puts $verilog "  wire wire_$net;"
}
puts $verilog [join $body \n]
puts $verilog "endmodule"
close $verilog

set segment_r [expr {$wire_resistance * $wire_length / $segments}]
set segment_c [expr {$wire_capacitance * $wire_length / $segments}]
set spef [open $out/spare_slew.spef w]
puts $spef "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"spare_slew\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"spare_slew.tcl\"\n*VERSION \"1\""
puts $spef "*DESIGN_FLOW \"\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]"
puts $spef "*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n"
foreach item $spef_nets {
  lassign $item net driver far
  puts $spef "*D_NET $net [format %.4f [expr {$segment_c * $segments}]]"
  puts $spef "*CONN\n*I $driver O"
  foreach pin $far {
    puts $spef "*I $pin I"
  }
  puts $spef "*CAP"
  for {set node 1} {$node <= $segments} {incr node} {
    puts $spef "$node $net:$node [format %.5f $segment_c]"
  }
  puts $spef "*RES"
  set previous $driver
  for {set node 1} {$node <= $segments} {incr node} {
    puts $spef "$node $previous $net:$node [format %.5f $segment_r]"
    set previous $net:$node
  }
  set count $segments
  foreach pin $far {
    puts $spef "[incr count] $net:$segments $pin 0.00001"
  }
  puts $spef "*END\n"
}
close $spef

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------
read_verilog $out/spare_slew.v
link_design spare_slew
read_spef $out/spare_slew.spef
# A spare flop's output is timed from its clock pin.
set clock_ports [get_ports -quiet in_*_CLK]
if {[llength $clock_ports]} {
  create_clock -name clk -period 1000 $clock_ports
}
set_input_transition $input_slew [all_inputs]

puts [format "spare slew: %.0f um of wire, %d loads of %s/%s (%.2f fF), input slew %.0f ps, limit %.0f ps" \
  $wire_length $loads $load_master $load_pin $load_cap $input_slew $slew_limit]
set failed {}
set measured 0
for {set net 0} {$net < $index} {incr net} {
  set master [lindex $masters $net]
  set worst -1.0
  for {set load 0} {$load < $loads} {incr load} {
    set pin [get_pins -quiet load_${net}_$load/$load_pin]
    if {![llength $pin]} continue
    foreach property {slew_max_rise slew_max_fall} {
      if {[catch {get_property $pin $property} slew] || $slew eq "" || $slew eq "INF"} continue
      set worst [expr {max($worst, $slew)}]
    }
  }
  if {$worst < 0} {
    lappend failed $master
    puts "spare slew: FAIL $master no slew measured"
    continue
  }
  incr measured
  set verdict [expr {$worst <= $slew_limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    lappend failed $master
  }
  puts [format "spare slew: %s %-24s %6.1f ps" $verdict $master $worst]
}
puts "spare slew: $measured of [llength $masters] types measured, [llength $failed] over the limit or unmeasured: $failed"
if {[llength $failed] || $measured == 0} {
  exit 1
}
