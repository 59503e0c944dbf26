# ===========================================================================
# spare_protect.tcl : spares and revision cells kept through repair
# ===========================================================================

# Spare gates, ties, their nets and the revision cells are dont_touch in the database from placement
# on; this sets them again, so that no repair, resize or buffer removal of a later stage reaches them.
# Spare flops join once the clock tree has given them a leaf, since the tree builder refuses a
# dont_touch sink. Padding is not kept in the database, so the revision cells get theirs again before
# each legalization.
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
    if {[[$inst getMaster] isSequential] && !$clock_tree_built} continue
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
    set cells [get_cells -quiet $::revision_pattern]
    if {[llength $cells] != 2 * $::revision_bits} {
      error "spares: $::revision_pattern matches [llength $cells] cells, [expr {2 * $::revision_bits}] expected"
    }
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
    set_placement_padding -instances $cells -left $::revision_padding -right $::revision_padding
  }
  puts "spares: $spares spare cells and $revision revision cells dont_touch"
}
