# ============================================================================
# synth.tcl
# gatesyn script for dms_top at the slow corner
# ============================================================================

set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The standard cells come first because the first library sets the units.
# Their views are the flow platform's, which layout and sign-off read too.
# The two-port SRAM has views in the kit only.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef

# Clock gates come from the RTL wrapper only. Scan registers are swapped in
# by the layout flow, and delay cells are left to hold repair.
set_dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_sdf*
  sg13g2_dl* sg13g2_ebufn* sg13g2_einvn*
  sg13g2_antennanp sg13g2_decap* sg13g2_fill*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
# Every register of the RTL stays under its own name, so that the netlist
# pairs register by register with the RTL in sign-off. Registers that reset
# to one are still stored inverted, since no cell of the kit has a set pin.
set_design_rules -same_polarity -no_loops
set_register_policy keep
set_keep_registers
set_clock_gating -off

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set top $::env(DMS_TOP)
set directions $::env(NUM_DIRECTIONS)
set parameters {}
if {$directions ne ""} {
  lappend parameters -parameter NUM_DIRECTIONS=$directions
}
read_rtl -top $top {*}$parameters {*}$::env(DMS_RTL_FILES)
link_design $top

# An always-enabled clock gate would otherwise be replaced by a wire.
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

read_sdc -read_dir $::env(SIGNOFF_TCL_DIR) $::env(DMS_SDC)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -stages $out_dir/stages

write_netlist $::env(SYNTH_NETLIST)
write_reference -findings $out_dir/${top}_ref.found $out_dir/${top}_ref.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_results > $out_dir/results.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 10 -group_path_count 10 > $out_dir/timing.rpt
report_cell_usage > $out_dir/cells.rpt

# Cell counts as sign-off counts them: logic cells leave out buffers and ties
set total     0
set buffers   0
set ties      0
set macros    0
set registers 0
foreach cell [get_cells *] {
  incr total
  if {[get_property $cell is_buffer]} {
    incr buffers
  } elseif {[string match sg13g2_tie* [get_property $cell ref_name]]} {
    incr ties
  }
  if {[get_property $cell is_macro]} {
    incr macros
  }
}
foreach cell [all_registers -cells] {
  if {![get_property $cell is_macro]} {
    incr registers
  }
}
set clock_gates [llength [get_cells -filter "ref_name == sg13g2_slgcp_1"]]

set summary [open $out_dir/counts.rpt w]
puts $summary [format "%-16s %8s" num_directions [expr {$directions eq "" ? "default" : $directions}]]
puts $summary [format "%-16s %8d" cells       $total]
puts $summary [format "%-16s %8d" logic_cells [expr {$total - $buffers - $ties}]]
puts $summary [format "%-16s %8d" buffers     $buffers]
puts $summary [format "%-16s %8d" ties        $ties]
puts $summary [format "%-16s %8d" registers   $registers]
puts $summary [format "%-16s %8d" clock_gates $clock_gates]
puts $summary [format "%-16s %8d" macros      $macros]
close $summary
