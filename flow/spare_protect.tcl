# ===========================================================================
# spare_protect.tcl : spares and revision cells kept through repair
# ===========================================================================

# Spare cells, their tie nets and the revision cells are dont_touch in the database from placement on;
# this sets them again, so that no repair, resize or buffer removal of a later stage reaches them.
# Spare flops are released until the clock tree has given them a leaf, since the tree builder refuses
# a dont_touch sink, and no repair runs between. Padding is not kept in the database, so the revision
# cells get theirs again before each legalization.
# Placement legalized the spares; from here on they are FIRM, because timing repair behind the clock
# tree places a crowded die again and moved whole clusters by up to 12 um (the farthest register then
# lay 33.9 um from a cluster, against 20.5 um after placement).
proc protect_spares {clock_tree_built} {
  set block [ord::get_db_block]
  set expected 2
  foreach {kind master count} $::spare_mix {
    incr expected $count
  }
  set expected [expr {$expected * $::spare_clusters}]
  set found 0
  set spares 0
  foreach inst [$block getInsts] {
    if {![string match ${::spare_prefix}* [$inst getName]]} continue
    incr found
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
    }
    if {[[$inst getMaster] isSequential] && !$clock_tree_built} {
      $inst setDoNotTouch 0
      continue
    }
    $inst setDoNotTouch 1
    incr spares
    if {[[$inst getMaster] isSequential]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        $net setDoNotTouch 1
      }
    }
  }

  if {$found != $expected} {
    error "spares: $found spare cells in the database, $expected expected"
  }

  set revision 0
  if {$::revision_pattern ne ""} {
    foreach inst [$block getInsts] {
      if {![string match $::revision_pattern [$inst getName]]} continue
      $inst setDoNotTouch 1
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          [$iterm getNet] setDoNotTouch 1
        }
      }
      incr revision
    }
    if {$revision != 2 * $::revision_bits} {
      error "spares: $revision revision cells, [expr {2 * $::revision_bits}] expected"
    }
    hold_revision_loads
    pad_revision_cells
  }
  puts "spares: $spares spare cells and $revision revision cells dont_touch"
}

# The gates that read a revision bit are FIRM as well, because a pair placed beside its gate is of no
# use once repair behind the clock tree places the gate again (6.8 um away on release 2.0's candidate).
proc hold_revision_loads {} {
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $::revision_pattern [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} continue
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if {$gate eq $inst || [string match $::revision_pattern [$gate getName]]} continue
        if {[$gate getPlacementStatus] eq "PLACED"} {
          $gate setPlacementStatus FIRM
        }
        incr held
      }
    }
  }
  if {$held < $::revision_bits} {
    error "spares: $held gates read the $::revision_bits revision bits"
  }
  return $held
}

# Each revision pair keeps its two cells abutted, with the padding on its outer sides only.
proc pad_revision_cells {} {
  set pairs [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::revision_pattern [$inst getName]]} {
      dict lappend pairs [regsub {\.[^.]*$} [$inst getName] ""] $inst
    }
  }
  dict for {pair members} $pairs {
    set members [lsort -command {apply {{a b} { expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]} }}} $members]
    set_placement_padding -instances [sta::db_inst_to_sta [lindex $members 0]] -left $::revision_padding -right 0
    set_placement_padding -instances [sta::db_inst_to_sta [lindex $members end]] -left 0 -right $::revision_padding
  }
}
