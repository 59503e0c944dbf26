# ===========================================================================
# scan.tcl : swap lane flops to scan flops
# ===========================================================================
source flow/lane/settings.tcl
set_thread_count $threads

# ---------------------------------------------------------------------------
# Read power grid
# ---------------------------------------------------------------------------
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [corner_libs SS] {
  read_liberty $lib
}
read_db $build/3_pdn.odb

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------
# Each plain flop is replaced by the scan flop of the same drive and threshold
# under its own name, with its D, CLK and QN nets, and SE on the scan enable.
# The two masters differ in pins, so the instance is made anew in place.
# Reset synchronizers (DFFASRHQN) have no scan twin and stay outside the chains.
set block   [ord::get_db_block]
set db      [ord::get_db]
set enable  [[$block findBTerm scan_en] getNet]
if {$enable eq "NULL"} {
  error "scan: port scan_en has no net"
}

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF[A-Z]*x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> base suffix]} continue
  if {![dict exists $scan_map $base]} {
    if {![string match DFFASRHQN* $base]} {
      error "scan: [$inst getName] is a $master_name, which has no scan twin"
    }
    lappend kept "[$inst getName] ($master_name)"
    continue
  }
  set scan_master [$db findMaster [dict get $scan_map $base]$suffix]
  if {$scan_master eq "NULL"} {
    error "scan: no master [dict get $scan_map $base]$suffix"
  }

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $enable
  incr swapped
}
global_connect

puts "scan: $swapped flops swapped to scan flops"
puts "scan: [llength $kept] flops outside the chains"
foreach entry $kept {
  puts "scan:   $entry"
}

# ---------------------------------------------------------------------------
# Save
# ---------------------------------------------------------------------------
write_db  $build/4_scan.odb
write_def $build/4_scan.def
write_verilog $build/4_scan.v
