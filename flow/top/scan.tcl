# ===========================================================================
# scan.tcl : spine flops to scan flops
# ===========================================================================
source [file join [file dirname [info script]] settings.tcl]

read_stage 3_pdn

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------
# Each plain flop is replaced by its scan twin under the same name and in the same region, with SE
# on scan_en. The reset synchronizers' DFFASRHQNx1 and the fabric reset's falling-edge sample (a
# DFFLQNx1) have no twin in the table and stay out of the chains. SI is
# joined when the chains are stitched after the first placement.
set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF[A-Z]*x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> plain suffix]} continue
  if {![dict exists $scan_swaps $plain]} {
    incr kept
    continue
  }
  set twin [$db findMaster [dict get $scan_swaps $plain]_$suffix]
  if {$twin eq "NULL"} {
    error "scan: no scan twin for $master"
  }

  set name   [$inst getName]
  set group  [$inst getGroup]
  set nets   {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  incr swapped
}
puts "scan: $swapped flops swapped to scan flops, $kept flops without a twin left in place"

global_connect

# ---------------------------------------------------------------------------
# Save
# ---------------------------------------------------------------------------
write_db  $build_dir/4_scan.odb
write_def $build_dir/4_scan.def
