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
set repair_slew_margin  10
set repair_cap_margin   10
set place_seed          1
set dont_use_cells      {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_decap_* sg13g2_fill_*}

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

set cts_buffers         {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer     sg13g2_buf_16
set cts_cluster_size    8
set cts_max_skew        0.10
set sram_clock_lead     0.40
set sram_clock_tap      sg13g2_buf_8
set sram_clock_buffer   sg13g2_buf_4
set sram_clock_tries    8
set sram_lead_tolerance 0.03
set sram_lead_retune    0.10

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

set setup_margin        0.05
set hold_margin         0.10
set eco_setup_margin    0.02
set eco_hold_margin     0.03

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# The die uses about a tenth of its tracks, so one even cut serves. Deeper
# cuts on Metal2 and Metal3 push the gcells at the gap's west corner over
# their capacity.
set routing_adjustments {Metal2 0.20 Metal3 0.20 Metal4 0.20 Metal5 0.20}
set antenna_diode       sg13g2_antennanp
set antenna_margin      10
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
