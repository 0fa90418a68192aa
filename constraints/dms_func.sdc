# ============================================================================
# dms_func.sdc
# Functional mode constraints of dms_top
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 9.62 [get_ports clk]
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
# The layout flow sets DMS_SCAN_FREE and leaves both pins free, so that the
# shift paths get hold repair from this file as well.
if {![info exists ::env(DMS_SCAN_FREE)]} {
  # Scan shift is off in functional mode
  set_case_analysis 0 [get_ports scan_en]
  # Reset synchronizer in use and SRAM enables free in functional mode
  set_case_analysis 0 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs  [delete_from_list [all_inputs] [get_ports clk]]

# ----------------------------------------------------------------------------
# Input stream, reset and test pins
# ----------------------------------------------------------------------------
set_input_delay {*}$outside -max 4.80 $inputs
set_input_delay {*}$outside -min 0.00 $inputs

# ----------------------------------------------------------------------------
# Output stream, status and scan outputs
# ----------------------------------------------------------------------------
set_output_delay {*}$outside -max 3.40 [all_outputs]
set_output_delay {*}$outside -min 0.00 [all_outputs]

# ----------------------------------------------------------------------------
# SRAM BIST enables
# ----------------------------------------------------------------------------
# The SRAM's Liberty gives A_BIST_EN and B_BIST_EN no timing check. Their
# changes keep a quiet cycle from every access, so one period bounds the
# path from each pair's enable register, to show a bad route in timing.
set_max_delay 9.62 -to [get_pins -hierarchical */A_BIST_EN]
set_max_delay 9.62 -to [get_pins -hierarchical */B_BIST_EN]
