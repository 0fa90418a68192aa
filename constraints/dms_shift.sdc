# ============================================================================
# dms_shift.sdc
# Scan shift mode constraints of dms_top
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.29 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Reset synchronizer bypassed, rst_n drives the clears directly
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs  [delete_from_list [all_inputs] [get_ports clk]]

# ----------------------------------------------------------------------------
# Scan inputs, scan enable, reset and the other inputs
# ----------------------------------------------------------------------------
# scan_en is timed like the other inputs rather than held at 1, so that its
# switch between shift and capture is checked at every scan register,
# clock-gate test enable and SRAM enable.
set_input_delay {*}$outside -max 10.0 $inputs
set_input_delay {*}$outside -min 0.0  $inputs

# ----------------------------------------------------------------------------
# Scan outputs and the other outputs
# ----------------------------------------------------------------------------
set_output_delay {*}$outside -max 10.0 [all_outputs]
set_output_delay {*}$outside -min 0.0  [all_outputs]
