# ===========================================================================
# noyon_vsu.func.sdc : top-level constraints, functional mode
# ===========================================================================
# Times in ps, capacitance in fF.

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
create_clock -name clk  -period 937  [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks {clk hclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk hclk}]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Functional mode: scan multiplexers and clock gates pass data, reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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
# clk: micro-op issue and credit return
# ---------------------------------------------------------------------------
set core [at_mean_arrival clk]

set issue_inputs  [get_ports {issue_valid issue_uop[*]}]
set issue_outputs [get_ports {issue_ready credit_return[*]}]

set_input_delay  {*}$core -max 420 $issue_inputs
set_input_delay  {*}$core -min 0   $issue_inputs
set_output_delay {*}$core -max 420 $issue_outputs
set_output_delay {*}$core -min 0   $issue_outputs

# ---------------------------------------------------------------------------
# clk: lane operand and result ports
# ---------------------------------------------------------------------------
set lane_inputs  [get_ports {lane*_opnd_credit lane*_rslt_valid lane*_rslt_data[*]}]
set lane_outputs [get_ports {lane*_opnd_valid lane*_opnd_data[*] lane*_rslt_ready}]

set_input_delay  {*}$core -max 375 $lane_inputs
set_input_delay  {*}$core -min 0   $lane_inputs
set_output_delay {*}$core -max 375 $lane_outputs
set_output_delay {*}$core -min 0   $lane_outputs

# ---------------------------------------------------------------------------
# hclk: AHB-Lite slave
# ---------------------------------------------------------------------------
set fabric [at_mean_arrival hclk]

set ahb_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*]
                            ahb_hprot[*] ahb_hmastlock ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]

set_input_delay  {*}$fabric -max 1250 $ahb_inputs
set_input_delay  {*}$fabric -min 0    $ahb_inputs
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0    $ahb_outputs

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------
# rst_n and hresetn assert the reset synchronizers asynchronously, and their release is resynchronized.
# The bound of one core period keeps the reset nets short, and hold has no meaning on them.
set_max_delay 937 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# ---------------------------------------------------------------------------
# clk and hclk crossings
# ---------------------------------------------------------------------------
# The register crossing passes request and acknowledge toggles through two-flop synchronizers,
# and the held address, data and read data are stable while a toggle is in flight. One core period
# bounds every path between the domains, which keeps the held words settled before the toggle is seen;
# hold across asynchronous clocks has no meaning.
set_max_delay 937 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 937 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------
# Chains 0 to 31 shift on clk and chain 32 on hclk. Here they carry no data, so a quarter of the
# period outside only keeps their paths bounded; the chains from the southern lanes cross the die.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 32} {incr chain} {
  lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$core -max 250 $core_scan_in
set_input_delay  {*}$core -min 0   $core_scan_in
set_output_delay {*}$core -max 250 $core_scan_out
set_output_delay {*}$core -min 0   $core_scan_out

set_input_delay  {*}$fabric -max 250 [get_ports {scan_in[32]}]
set_input_delay  {*}$fabric -min 0   [get_ports {scan_in[32]}]
set_output_delay {*}$fabric -max 250 [get_ports {scan_out[32]}]
set_output_delay {*}$fabric -min 0   [get_ports {scan_out[32]}]
