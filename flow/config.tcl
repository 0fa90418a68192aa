# ===========================================================================
# config.tcl
# Layout settings of level dms, by flow stage
# ===========================================================================

# ---------------------------------------------------------------------------
# Design and files
# ---------------------------------------------------------------------------

set design_top          dms_top
set platform_dir        $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir            $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master         RM_IHPSG13_2P_1024x32_c2_bm_bist

set tech_lef            $platform_dir/lef/sg13g2_tech.lef
set cell_lef            $platform_dir/lef/sg13g2_stdcell.lef
set sram_lef            $sram_dir/lef/$sram_master.lef
set slow_libs           [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                              $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib]
set fast_libs           [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                              $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib]
set corner_libs         [dict create slow $slow_libs fast $fast_libs]
set rc_script           $platform_dir/setRC.tcl

# The make include passes these in. The defaults serve a run by hand from
# the repository root.
set netlist             [expr {[info exists ::env(LAYOUT_NETLIST)] ? $::env(LAYOUT_NETLIST) : "build/dms/synth/dms_synth.v"}]
set sdc_file            [expr {[info exists ::env(LAYOUT_SDC)]     ? $::env(LAYOUT_SDC)     : "constraints/dms_func.sdc"}]
set layout_dir          [expr {[info exists ::env(LAYOUT_DIR)]     ? $::env(LAYOUT_DIR)     : "build/dms/layout"}]
set thread_count        [expr {[info exists ::env(PNR_THREADS)]    ? $::env(PNR_THREADS)    : 8}]
set handoff_dir         [expr {[info exists ::env(HANDOFF_DIR)]    ? $::env(HANDOFF_DIR)    : "build/dms/handoff"}]

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Outline, fixed at RTL freeze. The specification's floorplan section derives
# these numbers. The die is the bounding box less the north-east notch, and the
# core is the L set in by the margins.
set die_width           3081.60
set die_height          1927.80
set notch_x             2003.04
set notch_y             1156.68
set core_margin_x       4.80
set core_margin_y       3.78
set north_row_top       0.60
set core_site           CoreSite

# SRAM rows, found by the line buffer's hierarchy names, whose brackets may
# come escaped
set sram_pair_pattern   {g_pair\\?\[([0-9]+)\\?\]}
set sram_high_pattern   {u_high}
set sram_low_pattern    {u_low}
set north_gap_min       150.0
set pair_spacing        20.0
set halo_short_edge     10.0
set halo_long_edge      15.0

# Pins
set pin_layer_edge_we   Metal3
set pin_layer_edge_ns   Metal2
set pin_width           0.20
set pin_depth           0.72
set input_pin_pitch     5.04
set output_pin_margin   20.0
set test_pin_pitch      6.72

# Tracks, x and y pitch on Metal1 to Metal5, and signal layers
set track_pitch_x       0.48
set track_pitch_y       0.42
set signal_layers       Metal2-Metal5

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

set scan_chain_count    8
set scan_enable_port    scan_en
set scan_in_port        scan_in
set scan_out_port       scan_out
set scan_cell_map {
    sg13g2_dfrbpq_1     sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2     sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1      sg13g2_sdfrbp_1
    sg13g2_dfrbp_2      sg13g2_sdfrbp_2
}
set scan_port_buffer    sg13g2_buf_2
set scan_stitch_bin     60.0

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

set rail_layer          Metal1
set rail_width          0.44
set top_strap_layer     TopMetal1
set top_strap_width     3.00
set top_strap_pitch     90.00
set top_strap_offset    20.00
set sram_pin_layer      Metal4
set sram_strap_layer    Metal5
set sram_strap_width    4.00
set sram_strap_pitch    40.00
set sram_strap_offset   8.00
set sram_strap_halo     2.00

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set place_density       0.60
set capture_strip_depth 30.0
set lane_strip_gap      5.0
set lane_centre_width   660.0
set shared_band         80.0
set repair_slew_margin  10
set repair_cap_margin   10
set place_seed          1
set sram_tie_fanout     8
set sram_tie_span       30.0
set dont_use_cells      {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_decap_* sg13g2_fill_*}

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# Content of one group, by kind. Each tie cell takes at most the kit's
# fanout limit of inputs, so the 19 inputs of a group take a tie-high,
# which holds the reset pin first, and two tie-low cells.
set spare_prefix        spare_
set spare_gates {
    inv                 sg13g2_inv_2
    nand2               sg13g2_nand2_1
    nor2                sg13g2_nor2_1
    aoi                 sg13g2_a21oi_1
    oai                 sg13g2_o21ai_1
    mux2                sg13g2_mux2_1
    xor2                sg13g2_xor2_1
    buf                 sg13g2_buf_4
}
set spare_flops {
    flop                sg13g2_dfrbpq_1
}
set spare_tie_high      sg13g2_tiehi
set spare_tie_low       sg13g2_tielo
set spare_tie_fanout    8

# Every register has a group centre within the reach on the global
# placement. The floorplan check allows the margin on the legalized one,
# because legalization spreads each group and moves its centre.
# A region plans one group for every so many of its registers, and more
# where its spread needs them.
set spare_reach         100.0
set spare_reach_margin  15.0
set spare_registers     150

# A group holds a flop only where the ungated clock has a sink within this
# distance of its centre (specification, section 14.6).
set spare_flop_reach    75.0

# Regions by the instance names of their registers, with ? for a bracket.
# The first region that matches a register takes it, so the catch-all
# line buffer pattern of the input and write path comes after the lane
# pairs.
set spare_regions {
    lane_pair_0         {g_lane_pair?0?.* u_line_buffer.g_pair?0?.*}
    lane_pair_1         {g_lane_pair?1?.* u_line_buffer.g_pair?1?.*}
    lane_pair_2         {g_lane_pair?2?.* u_line_buffer.g_pair?2?.*}
    lane_pair_3         {g_lane_pair?3?.* u_line_buffer.g_pair?3?.*}
    lane_pair_4         {g_lane_pair?4?.* u_line_buffer.current_e4*}
    configuration       {u_config.*}
    memory_test         {u_mbist.*}
    input_write         {u_stream_in.* u_line_buffer.* u_row_timing.* u_reset_sync.*}
    arm                 {u_window.* window_enable* u_direction.* backend_enable* u_interpolate.* u_stream_out.*}
}

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

set cts_buffers         {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer     sg13g2_buf_16
set cts_cluster_size    8
set cts_max_skew        0.10
set cts_leaf_slew       0.108
set sram_clock_lead     0.90
set sram_clock_tap      sg13g2_buf_8
set sram_clock_buffer   sg13g2_buf_4
set sram_clock_tries    16
set sram_late_weight    10.0
set sram_lead_floor     0.68
set sram_lead_tolerance 0.03
set sram_lead_retune    0.05
set config_gate_pattern {u_config.u_%s_gate.u_cell}
set config_clock_step   0.04
set config_gate_reach   400.0
set config_gate_tries   8

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

set setup_margin        0.05
set cts_hold_margin     0.00
set eco_setup_margin    0.15
set eco_hold_margin     0.09

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# The die uses about a tenth of its tracks, so one even cut serves. Deeper
# cuts push single gcells over their capacity with free tracks left: at
# 0.20 two at the gap's west corner (release 1.1 netlist), and at 0.15 one
# inside a lane-pair region once the lanes stand by their SRAM pairs.
set routing_adjustments {Metal2 0.10 Metal3 0.10 Metal4 0.10 Metal5 0.10}
set antenna_diode       sg13g2_antennanp

# Sign-off read a ratio of 203 on an SRAM address net that the router's
# check had passed at a margin of 10 (run rec_r9), so the repair aims 20%
# below the limit.
set antenna_margin      20
set fill_cells          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------

set rcx_rules           $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# The rules are nominal only. Each corner scales the wire capacitance as
# the sign-off timing does for these rules.
set corner_capacitance  [dict create slow 1.12 fast 0.88]

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

set report_path_count   10
set density_bin         50.0
set route_adjustments   {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set ir_activity         0.20
set picture_width       1000
set heat_map_width      800
