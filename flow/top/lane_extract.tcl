# ===========================================================================
# lane_extract.tcl : routed lane's netlist and parasitics for flat timing
# ===========================================================================
source [file join [file dirname [info script]] settings.tcl]

set lane_def $::env(FLAT_LANE_DEF)
set out_dir  $::env(FLAT_REPORTS)
file mkdir $out_dir

read_lef $tech_lef
foreach file $cell_lefs {
  read_lef $file
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $lane_def

# Netlist and parasitics come from one session, so their net names agree.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
write_spef $out_dir/vsu_lane.spef
write_verilog -remove_cells {FILLER* TAPCELL*} $out_dir/vsu_lane.v
puts "lane_extract: $lane_def to $out_dir/vsu_lane.v and vsu_lane.spef"
