# ===========================================================================
# vsu_lane.func.sdc : lane constraints, functional mode
# ===========================================================================
# Times in ps, capacitance in fF.

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Core clock
# ---------------------------------------------------------------------------
create_clock -name clk -period 937 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Functional mode holds the scan enable low, so the scan multiplexers pass data.
set_case_analysis 0 [get_ports scan_en]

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

# A ring output drives a hop across the top, up to 27 fF grounded and 41 fF with its coupling doubled
# on release 2.0's top, and the top's coupling estimate judges that slew against 320 ps. Sized for 4 fF,
# the outputs' buffers gave up to 456 ps there, so they are sized for the doubled load.
set_load 45.0 [get_ports {ring_out_*}]

# ---------------------------------------------------------------------------
# Inner edge: ring
# ---------------------------------------------------------------------------
# A ring input comes from the previous lane's ring register through a top-level wire. That lane's
# outputs hold 20 ps past its reference clock, which covers the 15 ps minimum taken here against the
# skew and variation between lane clock pins (Noyon-VSU specification, section 11.3).
set outside [at_mean_arrival clk]

set ring_inputs  [get_ports {ring_in_*}]
set ring_outputs [get_ports {ring_out_*}]

set_input_delay  {*}$outside -max 520 $ring_inputs
set_input_delay  {*}$outside -min 15  $ring_inputs
set_output_delay {*}$outside -max 600 $ring_outputs
set_output_delay {*}$outside -min -20 $ring_outputs

# ---------------------------------------------------------------------------
# Inner edge: control, status, reset and scan
# ---------------------------------------------------------------------------
# The spine's status registers are clocked after the lane's, by up to the variation of the top's tree,
# so the status outputs hold 20 ps past the reference clock. In functional mode the scan outputs carry
# no data, and the southern lanes' chains cross the die to the top's scan ports, so they take 650 ps.
set spine_inputs [get_ports {rst_n lane_id[*] ctl_*}]
set status       [get_ports {sts_*}]
set scan_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$outside -max 600 $spine_inputs
set_input_delay  {*}$outside -min 0   $spine_inputs
set_output_delay {*}$outside -max 600 $status
set_output_delay {*}$outside -min -20 $status
set_output_delay {*}$outside -max 650 $scan_outputs
set_output_delay {*}$outside -min 0   $scan_outputs

# ---------------------------------------------------------------------------
# Outer edge: operand and result
# ---------------------------------------------------------------------------
# The top counts these ports from its own registers, whose clock can lead the lane's by the variation
# of the top's tree and the step of the lanes' clock buffers, so an input may change up to 30 ps
# before the lane's reference clock. The scan inputs come from the top's ports as well.
set scan_inputs [get_ports {scan_in[*]}]

set_input_delay  {*}$outside -max 600 [concat $outer_inputs $scan_inputs]
set_input_delay  {*}$outside -min -30 [concat $outer_inputs $scan_inputs]
set_output_delay {*}$outside -max 600 $outer_outputs
set_output_delay {*}$outside -min 0   $outer_outputs
