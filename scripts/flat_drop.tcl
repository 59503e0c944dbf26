# ===========================================================================
# flat_drop.tcl : static drop of the top with its lanes in place
# ===========================================================================
# The lanes' own grids, cells and register files stand in the flat DEF, so each cell draws its own
# workload current through its lane's rails and straps. Small probe blocks on the lanes' M6 supply
# pins read the top's share of the drop where the lane's grid begins.

source flow/top/settings.tcl

set drop_dir        $::env(FLAT_DROP_DIR)
set macro_lef       $::env(FLAT_DROP_MACRO_LEF)
set whole_limit_pct 3.0      ;# specification's static drop per rail, both levels together
set top_limit_pct   $ir_limit_pct

set failures {}
set misses   {}

proc need {path} {
  if {![file exists $path]} {
    puts "flat drop: FAIL $path is missing"
    exit 1
  }
  return $path
}

# ---------------------------------------------------------------------------
# Libraries and flat design
# ---------------------------------------------------------------------------
read_lef [need $tech_lef]
foreach lef [concat $cell_lefs [list $macro_lef $drop_dir/probes.lef]] {
  read_lef [need $lef]
}
read_def [need $drop_dir/flat.def]
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ---------------------------------------------------------------------------
# Resistances
# ---------------------------------------------------------------------------
# The technology LEF gives no resistance, so the platform's wire values hold, in kohm and um as its
# Liberty files state them; no Liberty is read here, so the units are set by hand.
set_cmd_units -resistance kOhm -distance um
source [need $platform/setRC.tcl]
foreach {layer resistance} $upper_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}

# ---------------------------------------------------------------------------
# Cell powers
# ---------------------------------------------------------------------------
set power_file [open [need $drop_dir/powers.tsv]]
set powered 0
set listed  0
set group_power [dict create]
set power_of [dict create]
while {[gets $power_file line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 1]]} {
    puts "flat drop: FAIL unparsed line in powers.tsv: $line"
    exit 1
  }
  lassign $fields name watts group
  if {[$block findInst $name] eq "NULL"} {
    puts "flat drop: FAIL powers.tsv names $name, which the flat design lacks"
    exit 1
  }
  set_pdnsim_inst_power -inst $name -power $watts
  if {![dict exists $group_power $group]} {
    dict set group_power $group 0.0
  }
  dict set group_power $group [expr {[dict get $group_power $group] + $watts}]
  if {$watts > 0} {
    dict set power_of $name $watts
    incr powered
  }
  incr listed
}
close $power_file

set instances [llength [$block getInsts]]
if {$listed != $instances} {
  puts "flat drop: FAIL powers.tsv sets $listed instances of the $instances in the flat design"
  exit 1
}
if {$powered == 0} {
  puts "flat drop: FAIL no instance draws power"
  exit 1
}
set total 0.0
set lines {}
foreach group [lsort [dict keys $group_power]] {
  if {$group eq "probe"} continue
  set watts [dict get $group_power $group]
  set total [expr {$total + $watts}]
  lappend lines [format "%-8s %9.3f mW" $group [expr {$watts * 1e3}]]
}
lappend lines [format "%-8s %9.3f mW, %d of %d instances powered" total [expr {$total * 1e3}] $powered $instances]
puts "flat drop: power injected\n  [join $lines "\n  "]"

# ---------------------------------------------------------------------------
# Sources and analysis
# ---------------------------------------------------------------------------
proc pct {drop} {
  return [expr {100.0 * $drop / $::supply_volts}]
}

proc place {worst} {
  lassign $worst drop name x y
  format "%.3f %% (%.2f mV) at %s (%s, %s)" [pct $drop] [expr {$drop * 1e3}] $name $x $y
}

# Each source point stands for a share of its bump's pad, as in the power stage.
set source_size [expr {0.8 * $bump_pad / ($bump_points - 1)}]
set report  [open $drop_dir/flat_drop.rpt w]
set metrics [open $drop_dir/flat_drop.metrics w]
puts $report "Flat static drop from the top's bump points\n"
puts $report "Power injected\n  [join $lines "\n  "]\n"

foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $supply_volts : 0.0}]
  set points [open [need $drop_dir/sources_$net.txt]]
  set vsrc   [open $drop_dir/sources_$net.vsrc w]
  set count  0
  while {[gets $points line] >= 0} {
    if {[scan $line "%f %f" x y] != 2} {
      puts "flat drop: FAIL unparsed source line: $line"
      exit 1
    }
    puts $vsrc [format "%.3f, %.3f, %.3f, %.3f" $x $y $source_size $volts]
    incr count
  }
  close $points
  close $vsrc
  if {$count == 0} {
    puts "flat drop: FAIL $net has no source"
    exit 1
  }

  file delete -force $drop_dir/$net.voltage.csv $drop_dir/$net.grid.rpt
  if {[catch {
    analyze_power_grid -net $net -vsrc $drop_dir/sources_$net.vsrc -enable_em \
      -voltage_file $drop_dir/$net.voltage.csv -error_file $drop_dir/$net.grid.rpt
  } message]} {
    # The connectivity check names the cut-off parts in its error file.
    set cut_off {}
    if {[file exists $drop_dir/$net.grid.rpt]} {
      set text [read [set file [open $drop_dir/$net.grid.rpt]]]
      close $file
      set cut_off [lsort -unique [lmap {match lane} [regexp -all -inline {(u_lane\d+)/} $text] { set lane }]]
    }
    lappend failures "$net grid: analysis stopped ($message), cut-off parts in lanes {$cut_off}, see $net.grid.rpt"
    continue
  }

  # Worst drop at the landing vias, on the lanes' M6 pins and at every cell, and by group
  set csv [open [need $drop_dir/$net.voltage.csv]]
  gets $csv header
  set worst [dict create landing {-1} pin {-1} cell {-1} standard {-1}]
  set group_worst [dict create]
  set seen 0
  while {[gets $csv line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      puts "flat drop: FAIL unparsed line in $net.voltage.csv: $line"
      exit 1
    }
    lassign $fields name terminal layer x y voltage
    set drop [expr {$net eq "VDD" ? $supply_volts - $voltage : $voltage}]
    if {[regexp "^drop_probe_${net}_(u_lane\\d+)_(landing|strap)_" $name -> group kind]} {
      set kinds [expr {$kind eq "landing" ? {landing pin} : {pin}}]
      set label "$group M6 pin"
    } else {
      set kinds {cell}
      set label $name
      set group [expr {[regexp {^(u_lane\d+)/} $name -> lane] ? $lane : "spine"}]
      if {[dict exists $power_of $name]} {
        incr seen
      }
      if {$drop > [lindex [dict get $worst standard] 0] && [[[$block findInst $name] getMaster] getType] ne "BLOCK"} {
        dict set worst standard [list $drop $label $x $y]
      }
    }
    foreach kind $kinds {
      if {$drop > [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $drop $label $x $y]
      }
    }
    foreach kind $kinds {
      set key "$group $kind"
      if {![dict exists $group_worst $key] || $drop > [dict get $group_worst $key]} {
        dict set group_worst $key $drop
      }
    }
  }
  close $csv
  if {$seen != $powered} {
    lappend failures "$net voltage file holds $seen of the $powered powered instances"
  }
  if {[lindex [dict get $worst pin] 0] < 0 || [lindex [dict get $worst cell] 0] < 0} {
    lappend failures "$net voltage file has no probe or no cell"
    continue
  }

  # Verdicts
  foreach {kind text limit} [list \
      pin  "top share at lane M6 pins" $top_limit_pct \
      cell "whole at cells"            $whole_limit_pct] {
    set drop [lindex [dict get $worst $kind] 0]
    set line [format "%s %s: %s, limit %.1f %%" $net $text [place [dict get $worst $kind]] $limit]
    if {[pct $drop] <= $limit} {
      puts $report "PASS $line"
      puts "flat drop: PASS $line"
    } else {
      puts $report "FAIL $line"
      puts "flat drop: FAIL $line"
      lappend misses $line
    }
    puts $metrics [format "%s_%s_drop_pct %.3f" $net $kind [pct $drop]]
  }
  foreach {kind text} {landing "top grid alone, at its landing vias" standard "worst standard cell"} {
    set line [format "%s %s: %s" $net $text [place [dict get $worst $kind]]]
    puts $report "INFO $line"
    puts "flat drop: INFO $line"
    puts $metrics [format "%s_%s_drop_pct %.3f" $net $kind [pct [lindex [dict get $worst $kind] 0]]]
  }

  puts $report "\n$net worst drop by group (%)"
  puts $report [format "  %-8s %8s %8s %8s" group landing "M6 pins" cells]
  foreach group [lsort [dict keys $group_power]] {
    if {$group eq "probe"} continue
    set row [list $group]
    foreach kind {landing pin cell} {
      if {[dict exists $group_worst "$group $kind"]} {
        lappend row [format %.3f [pct [dict get $group_worst "$group $kind"]]]
      } else {
        lappend row -
      }
    }
    puts $report [format "  %-8s %8s %8s %8s" {*}$row]
  }
  puts $report ""
}
close $metrics

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
foreach failure $failures {
  puts $report "FAIL $failure"
  puts "flat drop: FAIL $failure"
}
close $report
if {[llength $failures] || [llength $misses]} {
  exit 1
}
puts "flat drop: PASS"
