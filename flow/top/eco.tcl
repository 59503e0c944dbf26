# ===========================================================================
# eco.tcl : release 1.2 change on the released routed top
# ===========================================================================
source [file join [file dirname [info script]] settings.tcl]

set patch_file $::env(ECO_PATCH)
set start_db   $::env(ECO_START_DB)
set start_spef $::env(ECO_START_SPEF)

set ::clock_tree_built 1
define_corners {*}$repair_corners
foreach corner $repair_corners {
  foreach file [concat [corner_libs [string toupper $corner]] [list [lane_view $corner]]] {
    read_liberty -corner $corner $file
  }
}
read_db $start_db
tool_settings
source $platform/setRC.tcl
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
set_extraction_rules_file $platform/rcx_patterns.rules
foreach {layer resistance} $upper_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set db      [ord::get_db]
set block   [ord::get_db_block]
set units   [$block getDbUnitsPerMicron]
set reports $build_dir/reports
file mkdir $reports

# ---------------------------------------------------------------------------
# Start figures
# ---------------------------------------------------------------------------
# Every instance and its place, so that moves and removals can be counted at the end. Fillers are
# taken out first and placed again after the change.
remove_fillers
set start_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set start_nets [$net getName] 1
  }
}
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} continue
  dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
# Each released wire's length and count, so that nets that the router reroutes can be found.
set start_wires [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict set start_wires [$net getName] [list [$wire getLength] [$wire count]]
  }
}

foreach corner $repair_corners {
  read_spef -corner $corner $start_spef
}
set error_flop [get_cells {u_credit_track.result_error$_DFF_P_}]
set error_path [lindex [find_timing_paths -path_delay max -corner ss \
  -to [get_pins -of_objects $error_flop -filter "direction == input"]] 0]
puts [format "eco: before, result error flop at ss %.1f ps" [expr {[get_property $error_path slack] * 1.0}]]

# ---------------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------------
set registers {}
set gates     {}
set connects  {}
set sinks     {}
set patch [open $patch_file]
foreach line [split [read $patch] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set words [split $line " "]
  switch -- [lindex $words 0] {
    register { lappend registers [lrange $words 1 2] }
    gate     { lappend gates [lrange $words 1 2] }
    connect  { lappend connects [lrange $words 1 end] }
    sink     { lappend sinks [lrange $words 1 end] }
    default  { error "eco: unread line in $patch_file: $line" }
  }
}
close $patch
puts "eco: patch of [llength $registers] registers, [llength $gates] gates, [llength $sinks] changed pins"

foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lane_master} continue
  set box [$inst getBBox]
  set cover [list [expr {double([$box xMin]) / $units + $lane_pin_strip}] [expr {double([$box yMin]) / $units}] \
                  [expr {double([$box xMax]) / $units - $lane_pin_strip}] [expr {double([$box yMax]) / $units}]]
  foreach layer $lane_cover_layers {
    set_global_routing_region_adjustment $cover -layer $layer -adjustment 1.0
  }
}
global_route -start_incremental

# Nets whose pins change lose their wires and are routed again.
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

# New cells: registers become their scan twins under their own names, gates take an eco_ prefix.
set created  [dict create]
set by_patch [dict create]
foreach entry $registers {
  lassign $entry name master
  if {![regexp {^(DFF[A-Z]*x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> plain suffix] || ![dict exists $scan_swaps $plain]} {
    error "eco: no scan twin for $master of $name"
  }
  set twin [$db findMaster [dict get $scan_swaps $plain]_$suffix]
  if {[$block findInst $name] ne "NULL"} {
    error "eco: register $name is in the released top already"
  }
  # Brackets in a register's name are escaped, as in the released top, so that they never read as a bus bit.
  set inst [odb::dbInst_create $block $twin [string map {\[ \\[ \] \\]} $name]]
  dict set by_patch $name $inst
  dict set created [$inst getName] $inst
}
foreach entry $gates {
  lassign $entry name master
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no cell $master"
  }
  set inst [odb::dbInst_create $block $cell eco_[string trim $name _]]
  dict set by_patch $name $inst
  dict set created [$inst getName] $inst
}

# The new logic meets the released top's slowest paths, so its gates take their SLVT twins, which
# have the same footprint.
set swapped 0
dict for {name inst} $created {
  if {[$inst findITerm CLK] ne "NULL"} continue
  if {[regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base vt]} {
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
      incr swapped
    }
  }
}
puts "eco: $swapped new gates take SLVT"

proc new_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# A port's logic hangs behind its port buffer, where there is one.
proc port_net {bit} {
  set bterm [$::block findBTerm $bit]
  if {$bterm eq "NULL"} {
    error "eco: no port $bit"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

set ties 0
set inverters [dict create]

# A released net that the new logic would load several times, such as a slot or report register feeding
# the copied compare, keeps its wire and timing when those loads hang behind one buffer of its own.
set isolation_loads 3
set isolation_cell  BUFx2_ASAP7_75t_SL
set isolators [dict create]
proc isolated {net} {
  set name [$net getName]
  if {[dict exists $::isolators $name]} {
    return [dict get $::isolators $name]
  }
  if {![dict exists $::new_loads $name] || [dict get $::new_loads $name] < $::isolation_loads} {
    return $net
  }
  set label [string trim [regsub -all {[^A-Za-z0-9_]} $name _] _]
  set cell [odb::dbInst_create $::block [$::db findMaster $::isolation_cell] eco_iso_$label]
  dict set ::created eco_iso_$label $cell
  set output [new_net eco_net_iso_$label]
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $output
  touch $net
  dict set ::isolators $name $output
  return $output
}

proc resolve_pin {name pin} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: the released top has no instance $name"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net eco_[regsub -all {[^A-Za-z0-9_]} $name _]_$pin]
    $iterm connect $net
  }
  return $net
}
proc resolve {words} {
  set kind [lindex $words 0]
  switch -- $kind {
    new {
      return [new_net eco_net_[string trim [lindex $words 1] _]]
    }
    net {
      set net [$::block findNet [lindex $words 1]]
      if {$net eq "NULL"} {
        error "eco: the released top has no net [lindex $words 1]"
      }
      return [isolated $net]
    }
    inverse {
      # A released net that carries the complement: one new inverter, shared by every load
      set name [lindex $words 1]
      if {[dict exists $::inverters $name]} {
        return [dict get $::inverters $name]
      }
      set source [$::block findNet $name]
      if {$source eq "NULL"} {
        error "eco: the released top has no net $name"
      }
      set cell [odb::dbInst_create $::block [$::db findMaster INVx1_ASAP7_75t_SL] eco_inv_[string trim $name _]]
      dict set ::created eco_inv_[string trim $name _] $cell
      set net [new_net eco_net_inv_[string trim $name _]]
      [$cell findITerm A] connect $source
      [$cell findITerm Y] connect $net
      touch $source
      dict set ::inverters $name $net
      return $net
    }
    port {
      return [port_net [lindex $words 1]]
    }
    pin - flop {
      set name [lindex $words 1]
      if {$kind eq "pin"} {
        return [isolated [resolve_pin $name [lindex $words 2]]]
      }
      set inst [expr {$kind eq "flop" ? [dict get $::by_patch $name] : [$::block findInst $name]}]
      if {$inst eq "NULL"} {
        error "eco: the released top has no instance $name"
      }
      set iterm [$inst findITerm [lindex $words 2]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [new_net eco_[regsub -all {[^A-Za-z0-9_]} $name _]_[lindex $words 2]]
        $iterm connect $net
      }
      return $net
    }
    tie {
      set master [expr {[lindex $words 1] ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
      set cell [odb::dbInst_create $::block [$::db findMaster $master] eco_tie_[incr ::ties]]
      dict set ::created eco_tie_$::ties $cell
      set net [new_net eco_net_tie_$::ties]
      [$cell findITerm [expr {[lindex $words 1] ? "H" : "L"}]] connect $net
      return $net
    }
  }
  error "eco: unknown reference $words"
}

set new_loads [dict create]
foreach entry [concat $connects $sinks] {
  set words [lrange $entry 2 end]
  switch -- [lindex $words 0] {
    net { dict incr new_loads [lindex $words 1] }
    pin { dict incr new_loads [[resolve_pin [lindex $words 1] [lindex $words 2]] getName] }
  }
}

# Connections of the new cells; the clock, scan input and scan enable of new registers come later.
foreach entry $connects {
  set name [lindex $entry 0]
  set pin  [lindex $entry 1]
  set inst [dict get $by_patch $name]
  if {$pin eq "CLK" && [$inst findITerm SI] ne "NULL"} {
    continue
  }
  set net [resolve [lrange $entry 2 end]]
  [$inst findITerm $pin] connect $net
  touch $net
}

# Changed pins of released registers move to the patched logic.
foreach entry $sinks {
  lassign $entry name pin
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: the released top has no instance $name"
  }
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  set net [resolve [lrange $entry 2 end]]
  $iterm connect $net
  touch $net
}

# ---------------------------------------------------------------------------
# Dead gates
# ---------------------------------------------------------------------------
# A gate whose outputs drive nothing is removed, and so on back through its cone. Registers, clock
# gates, lanes and physical cells stay.
set removed {}
set sweeping 1
while {$sweeping} {
  set sweeping 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master getName] eq $lane_master} continue
    if {[$inst findITerm CLK] ne "NULL" || [string match TAPCELL* [$master getName]]} continue
    set outputs 0
    set used 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
        set used 1
      }
    }
    if {!$outputs || $used} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        touch $net
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    set sweeping 1
  }
}
set dropped_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    incr dropped_nets
  }
}
puts "eco: [llength $removed] dead cells and $dropped_nets nets removed"

# ---------------------------------------------------------------------------
# Places of the new cells
# ---------------------------------------------------------------------------
# Each new cell starts at the mean of the placed cells that it connects to; cells that meet only other
# new cells follow once their neighbours have a place.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set unplaced [dict values $created]
set placed_new [dict create]
for {set pass 0} {$pass < 20 && [llength $unplaced]} {incr pass} {
  set rest {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getName] eq [[[$block findBTerm scan_en] getNet] getName]} continue
      if {[llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[dict exists $placed_new [$neighbour getName]] || ([$neighbour isPlaced] && ![dict exists $created [$neighbour getName]] && [lsearch -exact $unplaced $neighbour] < 0)} {
          lassign [centre $neighbour] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {![llength $xs]} {
      lappend rest $inst
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed_new [$inst getName] 1
  }
  set unplaced $rest
}
if {[llength $unplaced]} {
  error "eco: [llength $unplaced] new cells have no placed neighbour"
}

# ---------------------------------------------------------------------------
# Legal places, no released cell moved
# ---------------------------------------------------------------------------
# New cells join the spine's group. The released flow's regrouping would also take released cells
# without a group (the last hold cells of its route) into the spine's region, away from their places.
proc join_spine {} {
  set spine [$::block findGroup spine]
  set joined 0
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_cells [$inst getName]] || [$inst getGroup] ne "NULL"} continue
    if {[[$inst getMaster] getType] ne "CORE"} continue
    $spine addInst $inst
    incr joined
  }
  return $joined
}
puts "eco: [join_spine] new cells joined the spine's region"
proc hold_released {status} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_cells [$inst getName]] && [$inst isPlaced]} {
      $inst setPlacementStatus $status
    }
  }
}
# The new cells are spread by the placer around the locked released cells, then legalized, before the
# new registers choose their clock leaves and scan places by where they stand.
hold_released LOCKED
if {[catch {global_placement -incremental -density $place_density -random_seed $place_seed} message]} {
  puts "eco: incremental global placement stopped ($message), the mean places stand"
}
detailed_placement
hold_released PLACED

# ---------------------------------------------------------------------------
# Clock and scan of the new registers
# ---------------------------------------------------------------------------
# Each new register joins the scan enable of the nearest released register of its own unit, and takes
# its clock from a new leaf buffer on that register's leaf. The staging register's data passes the late
# slot compare and lane choice, so it takes the latest leaf of its unit within reach instead. A released
# leaf thereby gains one buffer pin, not the pins and wire of several registers: loading the leaves
# directly delayed their released registers by up to 16 ps, and with them the lane port budgets that the
# top's timing, with the lanes as blocks, does not see. Buffers beside the leaf buffers, on the nets that
# feed them, had their feeding nets rerouted and moved whole subtrees of the spine by up to 12 ps against
# the lanes. Leaves whose registers launch to or capture from a lane pin take no new buffer at all. The
# new registers come one buffer, some 40 ps, behind their leaf; their short paths get hold cells where
# they need them, and none of them meets a port (see the scan chains below).
set released_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && ![dict exists $created [$inst getName]]} {
    lappend released_flops $inst
  }
}
proc unit_of {name} {
  regsub {\.[^.]*$} $name {}
}

# Whether a leaf clocks a register whose data comes from a lane or goes to one
set lane_facing [dict create]
proc faces_lanes {leaf} {
  if {![dict exists $::lane_facing [$leaf getName]]} {
    set facing 0
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
      set name [[$iterm getInst] getName]
      set d [get_pins -quiet "$name/D"]
      set q [get_pins -quiet "$name/QN"]
      foreach point [concat [expr {[llength $d] ? [get_fanin -to $d -startpoints_only -flat] : {}}] \
                            [expr {[llength $q] ? [get_fanout -from $q -endpoints_only -flat] : {}}]] {
        if {[string match u_lane?/* [get_full_name $point]]} {
          set facing 1
          break
        }
      }
      if {$facing} break
    }
    dict set ::lane_facing [$leaf getName] $facing
  }
  dict get $::lane_facing [$leaf getName]
}

set late_leaf_unit  u_credit_track
set late_leaf_reach 40.0                ;# um
set leaf_flops      8                   ;# new registers on one new leaf buffer
set leaf_buffers    2                   ;# new leaf buffers on one released leaf
set leaf_master     BUFx4_ASAP7_75t_L   ;# the tree's own leaf buffer
set leaf_groups [dict create]
set enable_groups [dict create]
set new_flops {}
foreach entry $registers {
  set flop [dict get $by_patch [lindex $entry 0]]
  lappend new_flops $flop
  set unit [unit_of [$flop getName]]
  lassign [centre $flop] x y
  # Released registers of the unit, nearest first
  set candidates {}
  foreach other $released_flops {
    if {[unit_of [$other getName]] ne $unit} continue
    lassign [centre $other] ox oy
    lappend candidates [list [expr {abs($ox - $x) + abs($oy - $y)}] $other]
  }
  set best ""
  set latest ""
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance other
    set other_leaf [[$other findITerm CLK] getNet]
    if {[dict exists $leaf_groups [$other_leaf getName]]
        && [llength [dict get $leaf_groups [$other_leaf getName]]] >= $leaf_flops * $leaf_buffers} continue
    if {$unit eq $late_leaf_unit && $distance > $late_leaf_reach * $units && ($best ne "" || $latest ne "")} break
    if {[faces_lanes $other_leaf]} continue
    if {$best eq ""} {
      set best $other
    }
    if {$unit ne $late_leaf_unit} break
    set arrival [get_property [get_pins "[$other getName]/CLK"] arrival_max_rise]
    if {$latest eq "" || $arrival > $latest_arrival} {
      set latest $other
      set latest_arrival $arrival
    }
  }
  if {$latest ne ""} {
    set best $latest
  }
  if {$best eq ""} {
    error "eco: no released register of $unit to take a clock leaf from"
  }
  dict lappend leaf_groups [[[$best findITerm CLK] getNet] getName] $flop
  dict lappend enable_groups [[[$best findITerm SE] getNet] getName] $flop
}

# One buffer for each group of new registers on a leaf, placed beside the leaf's released register
# nearest to the group, so that the leaf's own wire grows least.
set leaf_cell [$db findMaster $leaf_master]
if {$leaf_cell eq "NULL"} {
  error "eco: no cell $leaf_master"
}
set clock_buffers 0
dict for {leaf_name flops} $leaf_groups {
  set leaf [$block findNet $leaf_name]
  for {set first 0} {$first < [llength $flops]} {incr first $leaf_flops} {
    set group [lrange $flops $first [expr {$first + $leaf_flops - 1}]]
    set xs [lmap flop $group { lindex [centre $flop] 0 }]
    set ys [lmap flop $group { lindex [centre $flop] 1 }]
    set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set anchor ""
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal] || ![[$iterm getInst] isPlaced]} continue
      lassign [centre [$iterm getInst]] ox oy
      set distance [expr {abs($ox - $cx) + abs($oy - $cy)}]
      if {$anchor eq "" || $distance < $anchor_distance} {
        set anchor [$iterm getInst]
        set anchor_distance $distance
      }
    }
    set buffer [odb::dbInst_create $block $leaf_cell eco_clkbuf_$clock_buffers]
    set net [new_net eco_clknet_$clock_buffers]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $leaf
    [$buffer findITerm Y] connect $net
    foreach flop $group {
      [$flop findITerm CLK] connect $net
    }
    lassign [centre $anchor] ax ay
    $buffer setLocation $ax $ay
    $buffer setPlacementStatus PLACED
    touch $leaf
    touch $net
    incr clock_buffers
  }
}
set facing_leaves 0
dict for {name facing} $lane_facing {
  incr facing_leaves $facing
}
puts "eco: $clock_buffers new leaf buffers on [dict size $leaf_groups] released leaves, $facing_leaves leaves passed over as they meet lane pins"

# The scan enable likewise: each group of new registers on a released enable net hangs on a new buffer
# placed beside the net's load nearest to the group, so that the net gains one pin. Loading a released
# enable net with nine new registers took its slew at them to 322.4 ps in the sign-off's timing, against
# 320, although the layout's own timer read 225 there.
set enable_master BUFx4_ASAP7_75t_R
set enable_cell [$db findMaster $enable_master]
if {$enable_cell eq "NULL"} {
  error "eco: no cell $enable_master"
}
set enable_buffers 0
dict for {enable_name flops} $enable_groups {
  set enable [$block findNet $enable_name]
  for {set first 0} {$first < [llength $flops]} {incr first $leaf_flops} {
    set group [lrange $flops $first [expr {$first + $leaf_flops - 1}]]
    set xs [lmap flop $group { lindex [centre $flop] 0 }]
    set ys [lmap flop $group { lindex [centre $flop] 1 }]
    set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set anchor ""
    foreach iterm [$enable getITerms] {
      if {[$iterm isOutputSignal] || ![[$iterm getInst] isPlaced]} continue
      lassign [centre [$iterm getInst]] ox oy
      set distance [expr {abs($ox - $cx) + abs($oy - $cy)}]
      if {$anchor eq "" || $distance < $anchor_distance} {
        set anchor [$iterm getInst]
        set anchor_distance $distance
      }
    }
    set buffer [odb::dbInst_create $block $enable_cell eco_sebuf_$enable_buffers]
    set net [new_net eco_senet_$enable_buffers]
    [$buffer findITerm A] connect $enable
    [$buffer findITerm Y] connect $net
    foreach flop $group {
      [$flop findITerm SE] connect $net
    }
    lassign [centre $anchor] ax ay
    $buffer setLocation $ax $ay
    $buffer setPlacementStatus PLACED
    touch $enable
    touch $net
    incr enable_buffers
  }
}
puts "eco: $enable_buffers new scan enable buffers on [dict size $enable_groups] released enable nets"
join_spine
hold_released LOCKED
detailed_placement
hold_released PLACED

# Core chains 0 to 31, from each scan input through the spine's flops to a lane's scan input. A link
# is the pin that takes the previous stage's output: a register's SI or the lane's scan_in, with any
# hold buffer or repair inverters in front of it.
proc next_link {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return [list register $iterm]
      }
      if {[[$inst getMaster] getName] eq $::lane_master && [string match scan_in* $pin]} {
        return [list lane $iterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  error "eco: a scan chain ends at [$net getName] without a lane"
}

set chains {}
for {set chain 0} {$chain < 32} {incr chain} {
  set links {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while 1 {
    lassign [next_link $net] kind iterm
    lappend links $iterm
    if {$kind eq "lane"} break
    set net [[[$iterm getInst] findITerm QN] getNet]
  }
  lappend chains $links
}

# New registers go on the shortest chain, each where it lengthens the chain least, between two released
# registers: a new register right behind a scan input or ahead of a lane's scan input would meet a pin,
# and the sign-off then holds its clock arrival to the mean of the registers at pins, which a register one
# buffer behind its leaf misses (57.4 ps against 46.9 in one run).
set inserted {}
foreach flop [lsort -command {apply {{a b} {
    expr {[lindex [centre $a] 1] - [lindex [centre $b] 1]}
  }}} $new_flops] {
  set shortest [tcl::mathfunc::min {*}[lmap links $chains { llength $links }]]
  set best_cost ""
  lassign [centre $flop] x y
  for {set chain 0} {$chain < 32} {incr chain} {
    set links [lindex $chains $chain]
    if {[llength $links] != $shortest} continue
    set previous [centre [$block findBTerm "scan_in\[$chain\]"]]
    for {set index 0} {$index < [llength $links]} {incr index} {
      set link [lindex $links $index]
      set here [centre [$link getInst]]
      set cost [expr {abs([lindex $previous 0] - $x) + abs([lindex $previous 1] - $y) \
                    + abs([lindex $here 0] - $x) + abs([lindex $here 1] - $y) \
                    - abs([lindex $previous 0] - [lindex $here 0]) - abs([lindex $previous 1] - [lindex $here 1])}]
      if {$index >= 1 && $index < [llength $links] - 1 && ($best_cost eq "" || $cost < $best_cost)} {
        set best_cost $cost
        set best [list $chain $index]
      }
      set previous $here
    }
  }
  lassign $best chain index
  set links [lindex $chains $chain]
  set link [lindex $links $index]
  set feed [$link getNet]
  $link disconnect
  [$flop findITerm SI] connect $feed
  set output [[$flop findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [new_net eco_scan_[regsub -all {[^A-Za-z0-9_]} [$flop getName] _]]
    [$flop findITerm QN] connect $output
  }
  $link connect $output
  touch $feed
  touch $output
  lset chains $chain [linsert $links $index [$flop findITerm SI]]
  lappend inserted "[$flop getName] $chain"
}
puts "eco: new registers on chains: [join [lsort -integer -unique [lmap entry $inserted { lindex $entry 1 }]] { }]"
puts "eco: chain lengths [join [lmap links $chains { expr {[llength $links] - 1} }] { }]"

foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# ---------------------------------------------------------------------------
# Repair of the new paths
# ---------------------------------------------------------------------------
# Unchanged nets keep the released top's extracted parasitics, and the timer estimates the changed ones
# from their places; a global-route estimate of every net would read hundreds of released paths as
# failing. Released cells and nets are held, so that the repair acts on the new logic and its nets
# alone, and released paths that meet their margin only narrowly get no hold cells. Released nets that
# the change touched stay free, so that new loads and scan links can be buffered.
proc freeze_released {value} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_cells [$inst getName]]} {
      $inst setDoNotTouch $value
    }
  }
  foreach net [$::block getNets] {
    if {[dict exists $::start_nets [$net getName]] && ![dict exists $::touched [$net getName]]} {
      $net setDoNotTouch $value
    }
  }
}

proc capture_slack {} {
  set path [lindex [find_timing_paths -path_delay max -corner ss \
    -to [get_pins -of_objects [get_cells {u_credit_track.result_info*}] -filter "direction == input"]] 0]
  expr {[get_property $path slack] * 1.0}
}

# One round: repair, join the regions, legalize the new cells alone, route globally what changed. Only
# the nets of cells that the round added, resized or moved lose their wires: a round on routed wires that
# tore up every net the change had touched rerouted their neighbours again, past the goal on rerouted
# nets (3,105 against 3,000 in one run).
proc repair_round {label} {
  set before [llength [$::block getInsts]]
  set cells_before [dict create]
  foreach inst [$::block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  global_route -start_incremental
  freeze_released 1
  repair_design
  repair_timing -setup -setup_margin $::route_setup_margin -skip_buffer_removal
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $::route_hold_margin
  set_dont_use $::hold_cells
  freeze_released 0
  join_spine
  hold_released LOCKED
  detailed_placement
  hold_released PLACED
  set changed [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] &&
        [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        touch $net
        dict set changed [$net getName] $net
      }
    }
  }
  foreach net [dict values $changed] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::reports/eco_congestion.rpt
  puts "eco: $label, [expr {[llength [$::block getInsts]] - $before}] cells added by the repair, [dict size $changed] nets to route again"
}

# Changed nets are estimated from their places, and the others take the released extraction again.
estimate_parasitics -placement
foreach corner $repair_corners {
  read_spef -corner $corner $start_spef
}
write_db $build_dir/eco_placed.odb
puts [format "eco: placed, staging register at ss %.1f ps, worst setup %.1f ps, worst hold at ff %.1f ps" \
  [capture_slack] [expr {[worst_slack -max -corner ss] * 1.0}] [expr {[worst_slack -min -corner ff] * 1.0}]]
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded -digits 1 \
  -fields {fanout cap slew} > $reports/eco_placed_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded -digits 1 \
  -fields {fanout cap slew} > $reports/eco_placed_hold_ff.rpt
if {[info exists ::env(ECO_STOP_AFTER)] && $::env(ECO_STOP_AFTER) eq "placed"} {
  exit
}
# The staging register's paths run through the released slot compare, which the change may not move or
# resize. Its cells on those paths take their SLVT twins instead: same footprint and pins, so nothing
# moves and no wire changes. Paths within the margin of failing are taken too, since the routed wires of
# the touched nets read slower than their estimates.
set swap_margin 30    ;# ps
proc speed_capture_paths {margin {registers 1}} {
  set swapped 0
  set paths [find_timing_paths -path_delay max -corner ss -group_path_count 400 -endpoint_path_count 20 \
    -slack_max $margin -to [get_pins -of_objects [get_cells {u_credit_track.result_info*}] -filter "direction == input"]]
  set seen [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set name [get_full_name [get_property [get_property $point pin] instance]]
      if {[dict exists $seen $name] || ![dict exists $::start_cells $name]} continue
      dict set seen $name 1
      set inst [$::block findInst $name]
      if {$inst eq "NULL" || [$inst findITerm GCLK] ne "NULL"} continue
      if {!$registers && [$inst findITerm CLK] ne "NULL"} continue
      if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base vt]} continue
      set twin [$::db findMaster ${base}_ASAP7_75t_SL]
      if {$twin eq "NULL"} continue
      $inst swapMaster $twin
      incr swapped
    }
  }
  return $swapped
}
puts [format "eco: %d released cells on the staging register's failing paths take SLVT, staging register at ss %.1f ps" \
  [speed_capture_paths $swap_margin] [capture_slack]]
repair_round "placed"
puts [format "eco: repaired, staging register at ss %.1f ps" [capture_slack]]

# ---------------------------------------------------------------------------
# Detailed route of the touched nets
# ---------------------------------------------------------------------------
detailed_route \
  -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer    $route_top_layer \
  -output_drc           $reports/eco_drc.rpt
puts "eco: [dict size $touched] nets touched"

# Further rounds on extracted wires, while a miss is left. The routed wires of the staging register's
# paths read 120 to 190 ps slower than their placement estimates in the runs of the change, and one round
# did not always recover that: in one run it added 5 cells and left the staging register 11.7 ps short.
set routed_rounds 3
proc read_routed_spef {} {
  extract_parasitics -for_timing
  write_spef $::build_dir/eco_routed.spef
  foreach corner $::repair_corners {
    read_spef -corner $corner $::build_dir/eco_routed.spef
  }
}
proc timing_miss {} {
  expr {[worst_slack -max -corner ss] * 1.0 < 0.0 || [worst_slack -max -corner ff] * 1.0 < 0.0 ||
        [worst_slack -min -corner ss] * 1.0 < 0.0 || [worst_slack -min -corner ff] * 1.0 < 0.0}
}
read_routed_spef
puts [format "eco: routed, staging register at ss %.1f ps, worst setup %.1f ps, worst hold at ff %.1f ps" \
  [capture_slack] [expr {[worst_slack -max -corner ss] * 1.0}] [expr {[worst_slack -min -corner ff] * 1.0}]]
for {set round 1} {$round <= $routed_rounds && [timing_miss]} {incr round} {
  puts [format "eco: %d released cells on the staging register's failing paths take SLVT, staging register at ss %.1f ps" \
    [speed_capture_paths $swap_margin] [capture_slack]]
  repair_round "routed round $round"
  detailed_route \
    -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer    $route_top_layer \
    -output_drc           $reports/eco_drc.rpt

  # Swaps on the final wires need no routing.
  read_routed_spef
  # Registers keep their type here, since a faster register could break the hold of the scan link behind
  # it with no repair left to mend it.
  puts [format "eco: rerouted %d, %d released gates on the staging register's paths take SLVT, staging register at ss %.1f ps, worst hold at ff %.1f ps" \
    $round [speed_capture_paths $swap_margin 0] [capture_slack] [expr {[worst_slack -min -corner ff] * 1.0}]]
}

# ---------------------------------------------------------------------------
# Electrical guard on the final wires
# ---------------------------------------------------------------------------
# The router also reroutes released nets that the change did not touch, to make room for new wires, and
# a longer released net can pass its slew limit: in the first layout of the change one lane input read
# 321.6 ps against its view's 319.8, and flat timing, which adds the lane's own wire behind the pin, 323.6
# against 320. Released nets whose wires changed are freed for one repair of slew and capacitance that
# keeps a margin, which buffers only the nets that come within it. The margin covers the 2 ps by which
# flat timing read that pin above the top's own timing, in release 1.1 and in the change alike.
set guard_margin 3    ;# percent of each limit
proc rerouted_released {} {
  set nets {}
  dict for {name signature} $::start_wires {
    if {[dict exists $::touched $name]} continue
    set net [$::block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || [list [$wire getLength] [$wire count]] ne $signature} {
      lappend nets $net
    }
  }
  return $nets
}
for {set pass 1} {$pass <= 2} {incr pass} {
  set rerouted [rerouted_released]
  set existing [dict create]
  foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
  }
  global_route -start_incremental
  freeze_released 1
  foreach net $rerouted {
    $net setDoNotTouch 0
  }
  repair_design -slew_margin $guard_margin -cap_margin $guard_margin
  freeze_released 0
  set guard_nets [dict create]
  set guard_cells 0
  foreach inst [$block getInsts] {
    if {[dict exists $existing [$inst getName]]} continue
    incr guard_cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set guard_nets [$net getName] $net
        touch $net
      }
    }
  }
  if {$guard_cells} {
    join_spine
    hold_released LOCKED
    detailed_placement
    hold_released PLACED
    foreach net [dict values $guard_nets] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
  puts "eco: electrical guard $pass, $guard_cells cells added on [llength $rerouted] rerouted released nets"
  if {!$guard_cells} break
  detailed_route \
    -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer    $route_top_layer \
    -output_drc           $reports/eco_drc.rpt
  extract_parasitics -for_timing
  write_spef $build_dir/eco_routed.spef
  foreach corner $repair_corners {
    read_spef -corner $corner $build_dir/eco_routed.spef
  }
}

# ---------------------------------------------------------------------------
# Fillers and checks
# ---------------------------------------------------------------------------
filler_placement $filler_cells
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $reports/eco_drc.rpt
set violations 0
set markers [open $reports/eco_drc.rpt]
foreach line [split [read $markers] \n] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $markers
set wiring [check_wiring]

# ---------------------------------------------------------------------------
# Figures of the change
# ---------------------------------------------------------------------------
set added 0
set moved {}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* [[$inst getMaster] getName]]} continue
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] location orient master
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    lappend moved $name
  }
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set report [open $reports/eco_cells.txt w]
puts $report "# removed"
puts $report [join $removed \n]
puts $report "# moved"
puts $report [join $moved \n]
puts $report "# new registers and their chains"
puts $report [join $inserted \n]
close $report
puts "eco: $added cells added, [llength $removed] removed, [llength $moved] moved, $resized resized, $violations router violations, $wiring wiring faults"

# ---------------------------------------------------------------------------
# Save
# ---------------------------------------------------------------------------
write_db  $build_dir/7_route.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/6_final.v

extract_parasitics -for_timing
write_spef $build_dir/6_final.spef
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/6_final.spef
}
foreach corner $repair_corners {
  report_checks -path_delay max -corner $corner -group_path_count 10 \
    -format full_clock_expanded -digits 1 > $reports/eco_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 10 \
    -format full_clock_expanded -digits 1 > $reports/eco_hold_$corner.rpt
}
set capture [get_cells {u_credit_track.result_info*}]
report_checks -path_delay max -corner ss -to [get_pins -of_objects $capture -filter "direction == input"] \
  -format full_clock_expanded -digits 1 > $reports/eco_capture_ss.rpt
set capture_path [lindex [find_timing_paths -path_delay max -corner ss \
  -to [get_pins -of_objects $capture -filter "direction == input"]] 0]
set error_path [lindex [find_timing_paths -path_delay max -corner ss \
  -to [get_pins -of_objects $error_flop -filter "direction == input"]] 0]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
set electrical 0
set checks [open $reports/eco_electrical.rpt]
foreach line [split [read $checks] \n] {
  if {[string match "*(VIOLATED)*" $line]} {
    incr electrical
  }
}
close $checks

set figures {}
foreach corner $repair_corners {
  lappend figures [format "%s_wns_ps %.1f" $corner [worst_slack -max -corner $corner]]
  lappend figures [format "%s_hold_ps %.1f" $corner [worst_slack -min -corner $corner]]
}
lappend figures [format "capture_ss_ps %.1f" [expr {[get_property $capture_path slack] * 1.0}]]
lappend figures [format "result_error_ss_ps %.1f" [expr {[get_property $error_path slack] * 1.0}]]
lappend figures "cells_added $added"
lappend figures "cells_removed [llength $removed]"
lappend figures "cells_moved [llength $moved]"
lappend figures "cells_resized $resized"
lappend figures "nets_touched [dict size $touched]"
lappend figures "drc $violations"
lappend figures "electrical_violations $electrical"
lappend figures "clock_buffers $clock_buffers"
lappend figures "enable_buffers $enable_buffers"
set metrics [open $reports/eco.metrics w]
puts $metrics [join $figures \n]
close $metrics
puts "eco: [join $figures {, }]"
