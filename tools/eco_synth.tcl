# ============================================================================
# eco_synth.tcl
# gatesyn script of the ECO term on spare kinds
# ============================================================================

set out_dir $::env(ECO_TERM_DIR)
file mkdir $out_dir
set_thread_count 1

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Only the gate kinds of the spare groups may be used.
set_dont_use {*}
unset_dont_use $::env(ECO_SPARE_CELLS)

# ----------------------------------------------------------------------------
# Term
# ----------------------------------------------------------------------------
read_rtl -top dms_header_term $::env(ECO_TERM_RTL)
link_design dms_header_term
synthesize

write_netlist [file join $out_dir header_term.v]
report_cell_usage > [file join $out_dir header_term_cells.rpt]
