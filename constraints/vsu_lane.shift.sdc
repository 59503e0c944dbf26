# ===========================================================================
# vsu_lane.shift.sdc : lane constraints, scan shift mode
# ===========================================================================
# Times in ps, capacitance in fF.

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Core clock
# ---------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Shift mode holds the scan enable high, so every chain shifts.
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register file macro has a typical view only, so it takes twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeregfile_128x64]

# ---------------------------------------------------------------------------
# Port drivers and loads
# ---------------------------------------------------------------------------
set inner_inputs  [get_ports {rst_n lane_id[*] ring_in_* ctl_* scan_in[*]}]
set inner_outputs [get_ports {ring_out_* sts_* scan_out[*]}]
set outer_inputs  [get_ports {opnd_credit rslt_valid rslt_data[*]}]
set outer_outputs [get_ports {opnd_valid opnd_data[*] rslt_ready}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [concat $inner_inputs $outer_inputs]
set_load 4.0 $inner_outputs
set_load 2.0 $outer_outputs
set_load 45.0 [get_ports {ring_out_*}]   ;# as in functional mode

# ---------------------------------------------------------------------------
# All ports: the shift budget
# ---------------------------------------------------------------------------
# Shift paths cross the lane in a few cells, so 6 ns of the 10 ns shift period go outside: the top's
# shift budget of 2.5 ns at its own ports and the top's wires across the die. Minimum delays are
# those of functional mode, since the wires and clocks are the same.
set outside [at_mean_arrival clk]

set all_inputs  [concat $inner_inputs $outer_inputs]
set all_outputs [concat $inner_outputs $outer_outputs]
set ring_inputs  [get_ports {ring_in_*}]
set ring_outputs [get_ports {ring_out_*}]

set_input_delay  {*}$outside -max 6000 $all_inputs
set_input_delay  {*}$outside -min 0    $all_inputs
set_output_delay {*}$outside -max 6000 $all_outputs
set_output_delay {*}$outside -min 0    $all_outputs
set_input_delay  {*}$outside -min 15   $ring_inputs
set_output_delay {*}$outside -min -20  $ring_outputs
set_output_delay {*}$outside -min -20  [get_ports {sts_*}]
set_input_delay  {*}$outside -min -30  [concat $outer_inputs [get_ports {scan_in[*]}]]
