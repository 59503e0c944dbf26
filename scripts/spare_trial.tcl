# ===========================================================================
# spare_trial.tcl : base netlist, spares and slews of a spare mapping
# ===========================================================================
source [file join [file dirname [info script]] .. flow top settings.tcl]

set step     $::env(SPARE_TRIAL_STEP)
set database $::env(SPARE_TRIAL_DB)
set out_dir  $::env(SPARE_TRIAL_DIR)
if {![file exists $database]} {
  error "spare trial: no database $database"
}

# The database is read and never written: every change below lives in this session alone.
read_db $database
tool_settings
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc centre {box} {
  list [expr {($::dbu == 0) ? 0 : ([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
       [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc signal_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    return ""
  }
  return $net
}

# ---------------------------------------------------------------------------
# Read step: netlist, places and spare state
# ---------------------------------------------------------------------------
if {$step eq "read"} {
  file mkdir $out_dir

  # Fill, tap and other cells without signal pins stay out of the netlist.
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {!$signals} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out_dir/base.v

  set places [open $out_dir/places.tsv w]
  puts $places "kind\tname\tmaster\tx_um\ty_um\tstate"
  set lane_top 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $physical} continue
    lassign [centre [$inst getBBox]] x y
    set state ""
    # A spare is free while its inputs sit on ties and its outputs drive nothing.
    if {[string match spare_* [$inst getName]]} {
      set state free
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [signal_net $iterm]
          if {$net ne "" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            set state used
          }
        } elseif {[$iterm isInputSignal]} {
          set net [signal_net $iterm]
          if {$net ne "" && ![string match spare_* [$net getName]]} {
            set state used
          }
        }
      }
    }
    puts $places [format "cell\t%s\t%s\t%.3f\t%.3f\t%s" [$inst getName] [$master getName] $x $y $state]
    if {[$master getName] eq $lane_master} {
      set lane_top [expr {max($lane_top, [[$inst getBBox] yMax] / double($dbu))}]
    }
  }
  foreach bterm [$block getBTerms] {
    set pins [$bterm getBPins]
    if {![llength $pins]} continue
    lassign [centre [[lindex $pins 0] getBBox]] x y
    puts $places [format "port\t%s\t-\t%.3f\t%.3f\t" [$bterm getName] $x $y]
  }
  close $places
  if {$lane_top == 0} {
    error "spare trial: no $lane_master instance in $database"
  }

  # The north band is the spine's area above the lane columns.
  set band [open $out_dir/north_band.txt w]
  puts $band [format "%.3f" $lane_top]
  close $band
  puts [format "spare trial: read %s, %d instances, north band above y %.3f um" \
          $database [llength [$block getInsts]] $lane_top]
  exit 0
}

# ---------------------------------------------------------------------------
# Slew step: the binding connected in memory, wires estimated at SS
# ---------------------------------------------------------------------------
if {$step ne "slew"} {
  error "spare trial: unknown step $step"
}
foreach file [concat [corner_libs SS] [list [lane_view ss]]] {
  read_liberty $file
}
read_sdc $sdc_file
source $platform/setRC.tcl

set rc_file [open $platform/setRC.tcl]
if {![regexp {set_wire_rc -signal [^\n]*-capacitance ([0-9.Ee+-]+)} [read $rc_file] -> wire_cap_per_um]} {
  error "spare trial: no signal wire capacitance in $platform/setRC.tcl"
}
close $rc_file

# The database escapes brackets that are not bus indices, which the netlist names leave bare.
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [escaped $name]]
  }
  if {$net eq "NULL"} {
    error "spare trial: net $name is not in the database"
  }
  return $net
}

proc find_iterm {instance pin} {
  set inst [$::block findInst $instance]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [escaped $instance]]
  }
  if {$inst eq "NULL"} {
    error "spare trial: instance $instance is not in the database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "spare trial: $instance has no pin $pin"
  }
  return $iterm
}

proc wire_um {net} {
  set file $::out_dir/report_net.txt
  report_net [$net getName] > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp {Wire capacitance: ([0-9.]+)} $text -> cap]} {
    error "spare trial: no wire capacitance for [$net getName]"
  }
  expr {$cap / $::wire_cap_per_um}
}

# Binding lines: output SPARE PIN NET, connect SPARE PIN NET, move INSTANCE PIN NET
set binding [open $out_dir/binding.tsv]
set lines {}
while {[gets $binding line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend lines [split $line "\t"]
}
close $binding
if {![llength $lines]} {
  error "spare trial: $out_dir/binding.tsv holds no binding"
}

estimate_parasitics -placement
set read_nets {}
foreach line $lines {
  lassign $line action instance pin name
  if {$action eq "connect" && ![string match new:* $name]} {
    dict set read_nets $name [wire_um [find_net $name]]
  }
}

# Spares and their tie nets are dont_touch in the base, which holds only for the layout's own steps.
foreach line $lines {
  set iterm [find_iterm [lindex $line 1] [lindex $line 2]]
  [$iterm getInst] setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
  }
}

set new_nets {}
foreach line $lines {
  lassign $line action instance pin name
  if {$action eq "output"} {
    set net [odb::dbNet_create $block $name]
    [find_iterm $instance $pin] connect $net
    dict set new_nets $name $instance
  }
}
foreach line $lines {
  lassign $line action instance pin name
  set iterm [find_iterm $instance $pin]
  if {[string match new:* $name]} {
    set net [$block findNet [string range $name 4 end]]
  } else {
    set net [find_net $name]
  }
  switch -- $action {
    output {}
    connect -
    move {
      $iterm disconnect
      $iterm connect $net
    }
    default { error "spare trial: unknown binding line $line" }
  }
}

estimate_parasitics -placement
set slews [open $out_dir/slews.tsv w]
puts $slews "spare\tnet\tslew_ps\twire_um\tloads"
dict for {name spare} $new_nets {
  set net [$block findNet $name]
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets $name]] {
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  puts $slews [format "%s\t%s\t%.1f\t%.2f\t%d" $spare $name $worst [wire_um $net] [expr {[llength [$net getITerms]] - 1}]]
}
close $slews

set added [open $out_dir/read_nets.tsv w]
puts $added "net\twire_before_um\twire_after_um"
dict for {name before} $read_nets {
  puts $added [format "%s\t%.2f\t%.2f" $name $before [wire_um [find_net $name]]]
}
close $added
puts "spare trial: [dict size $new_nets] new nets driven by spares, slews in $out_dir/slews.tsv"
exit 0
