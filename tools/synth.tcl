# ===========================================================================
# synth.tcl : gatesyn synthesis of a lane or the top
# ===========================================================================

# ---------------------------------------------------------------------------
# Arguments
# ---------------------------------------------------------------------------
set threads    8
set vts        {LVT SLVT}
set blackboxes {}
set extra_libs {}
set leak_price {}
set sources    {}
set stages     {}
set gates      {}
while {[llength $argv]} {
  set argv [lassign $argv word]
  switch -- $word {
    -top        { set argv [lassign $argv top] }
    -sdc        { set argv [lassign $argv sdc] }
    -netlist    { set argv [lassign $argv netlist] }
    -reports    { set argv [lassign $argv reports] }
    -threads    { set argv [lassign $argv threads] }
    -vt         { set argv [lassign $argv vts] }
    -blackbox   { set argv [lassign $argv module]; lappend blackboxes $module }
    -lib        { set argv [lassign $argv library]; lappend extra_libs $library }
    -leak_price { set argv [lassign $argv leak_price] }
    -stages     { set argv [lassign $argv stages] }
    -gates      { set argv [lassign $argv gates] }
    default     { lappend sources $word }
  }
}
foreach name {top sdc netlist reports} {
  if {![info exists $name]} { error "synth.tcl: -$name is missing" }
}
if {![llength $sources]} { error "synth.tcl: no source files" }
file mkdir $reports
set_thread_count $threads

# ---------------------------------------------------------------------------
# Libraries at the slow corner
# ---------------------------------------------------------------------------
# The first library sets the time unit (ps), so cells come before the macros.
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
foreach vt $vts {
  read_liberty [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_2*.lib.gz]
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
# Regular-Vt sequential cells only for the clock gate and reset synchronizer instances in the RTL
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
foreach library $extra_libs {
  read_liberty $library
}
read_lef -tech $env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt [concat $vts RVT] {
  set tag [string map {VT {}} $vt]
  read_lef -library $env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef -library $env(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# ---------------------------------------------------------------------------
# Cell choice
# ---------------------------------------------------------------------------
# DFFHQx4 has no scan twin, so every flop must be a DFFHQN that the scan step can swap.
# Scan flops, clock gates and latches come only from the RTL's own instances.
set sequential_dont_use {SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* *_ASAP7_75t_R}
if {[llength $gates]} {
  # A metal-only change can use only the spare cells' types, so every other
  # gate is barred, the small drives included.
  set barred {}
  foreach cell [get_lib_cells */*] {
    set name [get_name $cell]
    if {[regexp {_ASAP7_75t_} $name] && ![regexp {^(DFF|SDF|ICG|DHL|DLL|TIE)} $name] && $name ni $gates} {
      lappend barred $name
    }
  }
  set_dont_use [concat $sequential_dont_use $barred]
} else {
  set_dont_use [concat {*x1p*_ASAP7* *xp*_ASAP7*} $sequential_dont_use]
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
if {$leak_price ne ""} {
  set_layout_estimate -figures [list leak_price $leak_price]
}

# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------
# Registers keep their names, polarity and count so that the RTL check pairs them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
foreach module $blackboxes {
  read_rtl -blackbox $module
}
read_rtl -top $top {*}$sources
link_design
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the registers' mean clock arrival, so inputs must not
# gain the clock tree's depth as they would with an estimated tree.
set_clock_latency 0 [all_clocks]

# An always-enabled clock gate would otherwise be removed.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# Revision bits come from tie pairs in the RTL, which must survive with their
# nets so that the read multiplexer keeps each bit as an input.
set revision_ties [get_cells -hierarchical -filter "ref_name =~ TIE*"]
if {[llength $revision_ties]} {
  set_dont_touch $revision_ties
  set_dont_touch [get_nets -of_objects $revision_ties]
}

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
# Inner stages guide the equivalence check and leave the netlist unchanged.
if {$stages ne ""} {
  synthesize -effort medium -stages $stages
} else {
  synthesize -effort medium
}

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
write_netlist $netlist
report_results           > $reports/synth_results.rpt
report_cell_usage        > $reports/synth_cells.rpt
report_design_area       > $reports/synth_area.rpt
report_checks -path_count 20 > $reports/synth_checks.rpt
