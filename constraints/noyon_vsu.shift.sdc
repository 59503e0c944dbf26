# ===========================================================================
# noyon_vsu.shift.sdc : top-level constraints, scan shift mode
# ===========================================================================
# Times in ps, capacitance in fF.

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks {clk hclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk hclk}]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Shift mode: every chain shifts, and the raw resets bypass their synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# ---------------------------------------------------------------------------
# Port drivers and loads
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register file macros sit inside the lanes and appear only when the levels are timed flat.
# They have a typical view only, so they take twice the derate there, with their setup and hold
# requirements raised on both sides.
set register_files [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $register_files]} {
  set_timing_derate -early 0.90 -cell_delay $register_files
  set_timing_derate -late  1.10 -cell_delay $register_files
  set_timing_derate -early 1.10 -cell_check $register_files
  set_timing_derate -late  1.10 -cell_check $register_files
}

# ---------------------------------------------------------------------------
# clk: chains 0 to 31 and the core-domain ports
# ---------------------------------------------------------------------------
set core [at_mean_arrival clk]

# chains 0 to 31 run on clk, chain 32 on hclk
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 32} {incr chain} {
  lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}

set core_inputs  [concat [get_ports {rst_n issue_valid issue_uop[*] lane*_opnd_credit lane*_rslt_valid
                                     lane*_rslt_data[*]}] $core_scan_in]
set core_outputs [concat [get_ports {issue_ready credit_return[*] lane*_opnd_valid lane*_opnd_data[*]
                                     lane*_rslt_ready}] $core_scan_out]

set_input_delay  {*}$core -max 2500 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 2500 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

# ---------------------------------------------------------------------------
# hclk: chain 32 and the fabric-domain ports
# ---------------------------------------------------------------------------
set fabric [at_mean_arrival hclk]

set fabric_inputs  [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*]
                               ahb_hprot[*] ahb_hmastlock ahb_hwdata[*] ahb_hready scan_in[32]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp scan_out[32]}]

set_input_delay  {*}$fabric -max 2500 $fabric_inputs
set_input_delay  {*}$fabric -min 0    $fabric_inputs
set_output_delay {*}$fabric -max 2500 $fabric_outputs
set_output_delay {*}$fabric -min 0    $fabric_outputs

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------
# rst_n and hresetn assert the reset synchronizers asynchronously, which scan_mode bypasses in this mode,
# and the raw resets that the bypass passes on reach D inputs of scan flops, which take SI while scan_en
# is 1. As in functional mode, one shift period bounds these paths and hold has no meaning on them.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# ---------------------------------------------------------------------------
# clk and hclk crossings
# ---------------------------------------------------------------------------
# Chains never mix domains, so only the register crossing joins the clocks, through two-flop
# synchronizers and words held stable while a toggle is in flight. One shift period bounds these
# paths; hold across asynchronous clocks has no meaning.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
