# ===========================================================================
# power.tcl : bump sources and static drop of the top grid
# ===========================================================================
source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/7_route.odb
tool_settings
foreach file [concat [corner_libs TT] [list [lane_view tt]]] {
  read_liberty $file
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
foreach {layer resistance} $upper_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}

set block   [ord::get_db_block]
set units   [$block getDbUnitsPerMicron]
set reports $build_dir/reports
file mkdir $reports

# ---------------------------------------------------------------------------
# M9 straps
# ---------------------------------------------------------------------------
proc m9_straps {net_name} {
  set straps {}
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {double([$wire xMin] + [$wire xMax]) / 2 / $::units}] \
                           [expr {double([$wire yMin]) / $::units}] [expr {double([$wire yMax]) / $::units}]]
    }
  }
  lsort -real -index 0 -unique $straps
}

# ---------------------------------------------------------------------------
# Bumps
# ---------------------------------------------------------------------------
# Bumps stand on every strap of their rail that lies a bump pitch from the first, in rows a bump pitch
# apart; the VSS rows are shifted by half a pitch, so the two rails form a staggered array. Each bump
# feeds its strap at points spread over the pad's height.
set die [$block getDieArea]
set die_height [expr {double([$die yMax]) / $units}]
set sources {}
foreach net {VDD VSS} shift {0.0 0.5} {
  set straps [m9_straps $net]
  if {![llength $straps]} {
    error "power: no M9 straps on $net"
  }
  set points {}
  set bumps  0
  set next_x [lindex $straps 0 0]
  foreach strap $straps {
    lassign $strap x y_low y_high
    if {$x < $next_x - 0.01} continue
    set next_x [expr {$x + $bump_pitch}]
    for {set y [expr {$bump_pitch * (0.5 + $shift)}]} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
      if {$y - $bump_pad / 2 < $y_low || $y + $bump_pad / 2 > $y_high} continue
      incr bumps
      for {set point 0} {$point < $bump_points} {incr point} {
        set offset [expr {$bump_pad * (double($point) / ($bump_points - 1) - 0.5) * 0.8}]
        lappend points [list $x [expr {$y + $offset}]]
      }
    }
  }
  dict set sources $net $points
  puts "power: $net has $bumps bumps, [llength $points] source points on M9"
}

# Sources for sign-off's [power] table
set table [open $build_dir/power_sources.toml w]
puts $table "\[power\]"
dict for {net points} $sources {
  set entries [lmap point $points { format {["M9", %.3f, %.3f]} {*}$point }]
  puts $table "sources.$net = \[[join $entries {, }]\]"
}
close $table

# ---------------------------------------------------------------------------
# Static drop
# ---------------------------------------------------------------------------
# Each source point stands for a share of its bump's pad.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$lane_power_mw * 1e-3}]
  }
}
dict for {net points} $sources {
  set volts [expr {$net eq "VDD" ? $supply_volts : 0.0}]
  set vsrc  [open $build_dir/bumps_$net.vsrc w]
  foreach point $points {
    puts $vsrc [format "%.3f, %.3f, %.3f, %.3f" {*}$point [expr {$bump_pad / $bump_points}] $volts]
  }
  close $vsrc
  analyze_power_grid -net $net -vsrc $build_dir/bumps_$net.vsrc \
    -voltage_file $reports/ir_$net.csv -error_file $reports/ir_${net}_errors.rpt
}
report_power > $reports/power.rpt

# Worst drop on each rail, from the voltages at the instances' supply pins
set figures {}
foreach net {VDD VSS} {
  set csv [open $reports/ir_$net.csv]
  set worst 0.0
  foreach line [lrange [split [read $csv] \n] 1 end] {
    set fields [split $line ,]
    if {[llength $fields] < 3} continue
    set volts [string trim [lindex $fields end]]
    set drop  [expr {$net eq "VDD" ? $supply_volts - $volts : $volts}]
    set worst [expr {max($worst, $drop)}]
  }
  close $csv
  lappend figures [format "%s_drop_mv %.2f" $net [expr {$worst * 1e3}]]
  lappend figures [format "%s_drop_pct %.2f" $net [expr {100 * $worst / $supply_volts}]]
}
set metrics [open $reports/power.metrics w]
puts $metrics [join $figures \n]
close $metrics
puts "power: [join $figures {, }] (limit $ir_limit_pct %)"
