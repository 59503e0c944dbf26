# ===========================================================================
# unit_picture.tcl : placed cells coloured by their RTL unit
# ===========================================================================

# ---------------------------------------------------------------------------
# Cells to units
# ---------------------------------------------------------------------------
# Registers and macros keep their unit's instance name after synthesis, the
# rest of the logic does not. A cell without one takes the unit of the
# nearest register or macro that it feeds, else of the nearest cell that
# drives it. Clock and scan pins are not followed, because their buffer trees
# serve every unit. Returns a dict from instance name to unit.
proc cell_units {block patterns} {
  set unit_of  [dict create]
  set frontier {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach {pattern unit} $patterns {
      if {[string match $pattern $name]} {
        dict set unit_of $name $unit
        lappend frontier $inst
        break
      }
    }
  }

  # Fan-in cones, nearest register first
  set seen [dict create]
  while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
      set unit [dict get $unit_of [$inst getName]]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {SE SI}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} continue
          set source [$driver getInst]
          if {[dict exists $unit_of [$source getName]] || [[$source getMaster] isBlock]} continue
          dict set unit_of [$source getName] $unit
          lappend next $source
        }
      }
    }
    set frontier $next
  }

  # Cells that feed only ports, from their drivers
  set frontier [lmap inst [$block getInsts] {
    if {![dict exists $unit_of [$inst getName]]} continue
    set inst
  }]
  set seen [dict create]
  while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
      set unit [dict get $unit_of [$inst getName]]
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach sink [$net getITerms] {
          if {![$sink isInputSignal]} continue
          set target [$sink getInst]
          if {[dict exists $unit_of [$target getName]] || [[$target getMaster] isBlock]} continue
          dict set unit_of [$target getName] $unit
          lappend next $target
        }
      }
    }
    set frontier $next
  }
  return $unit_of
}

# ---------------------------------------------------------------------------
# Highlights
# ---------------------------------------------------------------------------
# The viewer has eight highlight groups with fixed colours, so units lists
# at most eight rows of pattern, unit and colour, in group order. They show
# only when the viewer runs, hidden, with -gui. Returns a dict from unit to
# colour for the legend.
proc highlight_units {block units tint_macros} {
  set patterns  {}
  set group_of  [dict create]
  set colour_of [dict create]
  set group     0
  foreach {pattern unit colour} $units {
    lappend patterns $pattern $unit
    dict set group_of $unit $group
    dict set colour_of $unit $colour
    incr group
  }
  dict for {name unit} [cell_units $block $patterns] {
    if {$tint_macros || ![[[$block findInst $name] getMaster] isBlock]} {
      gui::highlight_inst $name [dict get $group_of $unit]
    }
  }
  return $colour_of
}

# ---------------------------------------------------------------------------
# Labels
# ---------------------------------------------------------------------------
proc micron {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Macros by name, with their orientation below, at their centres
proc label_macros {block pattern name size} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
    gui::add_label $x $y [regsub $pattern [$inst getName] $name] "bottom center" white $size
    gui::add_label $x $y [$inst getOrient] "top center" white $size
  }
}

# Regions on their widest box where the name fits, blockages at their
# centres. Returns the region names for the legend.
proc label_areas {block blockage_name size} {
  set names {}
  foreach region [$block getRegions] {
    lappend names [$region getName]
    set widest {}
    foreach box [$region getBoundaries] {
      if {$widest eq "" || [$box getDX] > [$widest getDX]} {
        set widest $box
      }
    }
    if {[micron [$widest getDX]] >= 30} {
      gui::add_label [expr {[micron [$widest xMax]] - 1}] [expr {[micron [$widest yMin]] + 1}] \
        "[$region getName] region" "bottom right" white $size
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    gui::add_label [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]] \
      $blockage_name center white $size
  }
  return $names
}

# A swatch and a name a unit, from x y in steps of dx dy, then the shaded
# regions, if any are given
proc add_legend {colour_of regions x y dx dy gap size} {
  dict for {unit colour} $colour_of {
    gui::add_label $x $y "\u25a0" "left center" $colour [expr {$size + 4}]
    gui::add_label [expr {$x + $gap}] $y $unit "left center" white $size
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }
  if {[llength $regions]} {
    gui::add_label $x $y "shaded regions:" "left center" gray $size
    gui::add_label [expr {$x + $dx}] [expr {$y + $dy}] [join $regions ", "] "left center" gray $size
  }
}
