# ===========================================================================
# scan_shift_netlist.tcl : structural netlist of a placed DEF
# ===========================================================================
set platform $::env(PLATFORM_DIR)

# ---------------------------------------------------------------------------
# Libraries and the placed design
# ---------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
foreach lef $::env(SCAN_EXTRA_LEFS) {
  read_lef $lef
}
read_def $::env(SCAN_DEF)

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
write_verilog $::env(SCAN_NETLIST)
