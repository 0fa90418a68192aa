// ============================================================================
// dms_top.sv
// HDR fusion and demosaic block
// ============================================================================

module dms_top #(
  parameter int NUM_DIRECTIONS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic [1:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  output logic [95:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        sts_cfg_rejected,
  output logic        sts_cfg_applied,
  output logic        sts_format_error,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        mbist_run,
  output logic        mbist_done,
  output logic [7:0]  mbist_fail
);

  // ==========================================================================
  // Reset and scan
  // ==========================================================================

  // The memory self-test holds every functional register in reset while it
  // runs. Its own registers take the plain synchronized reset, and so do the
  // registers behind the output and status ports, which the hold clears
  // synchronously instead.
  logic sync_rst_n;
  logic function_rst_n;
  logic test_hold;
  logic test_hold_next;

  dms_reset_sync u_reset_sync (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .hold           (test_hold),
    .sync_rst_n     (sync_rst_n),
    .function_rst_n (function_rst_n)
  );

  // Scan chains are stitched after synthesis.
  logic [7:0] unused_scan_in;

  assign scan_out       = 8'd0;
  assign unused_scan_in = scan_in;

  // ==========================================================================
  // Memory self-test
  // ==========================================================================

  logic       test_busy;
  logic       command_enable;
  logic       command_start;
  logic       command_write;
  logic       command_read;
  logic [9:0] command_address;
  logic [1:0] command_data;
  logic [7:0] pair_fail;

  dms_mbist u_mbist (
    .clk             (clk),
    .rst_n           (sync_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .mbist_run       (mbist_run),
    .pair_fail       (pair_fail),
    .hold            (test_hold),
    .hold_next       (test_hold_next),
    .busy            (test_busy),
    .command_enable  (command_enable),
    .command_start   (command_start),
    .command_write   (command_write),
    .command_read    (command_read),
    .command_address (command_address),
    .command_data    (command_data),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail)
  );

  // ==========================================================================
  // Input stream (E0)
  // ==========================================================================

  logic [47:0] data_e0;
  logic        pixel_e0;
  logic        sof_e0;
  logic        last_e0;
  logic        config_e0;

  dms_stream_in u_stream_in (
    .clk           (clk),
    .rst_n         (function_rst_n),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .data_e0       (data_e0),
    .pixel_e0      (pixel_e0),
    .sof_e0        (sof_e0),
    .last_e0       (last_e0),
    .config_e0     (config_e0)
  );

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic [47:0]  black_high;
  logic [47:0]  black_low;
  logic [11:0]  ratio;
  logic [11:0]  knee;
  logic [15:0]  dir_margin;
  logic [15:0]  dir_limit;
  logic [191:0] weight_table;
  logic [31:0]  blend_free;
  logic [51:0]  knee_black;
  logic         knee_zero;
  logic         frame_start_e1;

  dms_config u_config (
    .clk              (clk),
    .rst_n            (function_rst_n),
    .status_rst_n     (sync_rst_n),
    .hold_next        (test_hold_next),
    .scan_en          (scan_en),
    .data_e0          (data_e0),
    .config_e0        (config_e0),
    .pixel_e0         (pixel_e0),
    .last_e0          (last_e0),
    .frame_start_e1   (frame_start_e1),
    .black_high       (black_high),
    .black_low        (black_low),
    .ratio            (ratio),
    .knee             (knee),
    .dir_margin       (dir_margin),
    .dir_limit        (dir_limit),
    .weight_table     (weight_table),
    .blend_free       (blend_free),
    .knee_black       (knee_black),
    .knee_zero        (knee_zero),
    .sts_cfg_rejected (sts_cfg_rejected),
    .sts_cfg_applied  (sts_cfg_applied)
  );

  // ==========================================================================
  // Row timing
  // ==========================================================================

  logic [9:0]  read_address_e1;
  logic        read_enable_e1;
  logic [3:0]  write_enable_e1;
  logic        capture_busy;
  logic        current_busy;
  logic        lanes_busy;
  logic        current_lanes_busy;
  logic        window_busy;
  logic        backend_busy;
  logic        current_odd_e4;
  logic [14:0] row_select_e9;
  logic        mirror_left_e9;
  logic        mirror_right_e9;
  logic        center_odd_e10;
  logic        valid_e14;
  logic        sof_e14;
  logic        last_e14;

  dms_row_timing u_row_timing (
    .clk                (clk),
    .rst_n              (function_rst_n),
    .status_rst_n       (sync_rst_n),
    .hold_next          (test_hold_next),
    .pixel_e0           (pixel_e0),
    .sof_e0             (sof_e0),
    .last_e0            (last_e0),
    .read_address_e1    (read_address_e1),
    .read_enable_e1     (read_enable_e1),
    .write_enable_e1    (write_enable_e1),
    .frame_start_e1     (frame_start_e1),
    .capture_busy       (capture_busy),
    .current_busy       (current_busy),
    .lanes_busy         (lanes_busy),
    .current_lanes_busy (current_lanes_busy),
    .window_busy        (window_busy),
    .backend_busy       (backend_busy),
    .current_odd_e4     (current_odd_e4),
    .row_select_e9      (row_select_e9),
    .mirror_left_e9     (mirror_left_e9),
    .mirror_right_e9    (mirror_right_e9),
    .center_odd_e10     (center_odd_e10),
    .valid_e14          (valid_e14),
    .sof_e14            (sof_e14),
    .last_e14           (last_e14),
    .sts_format_error   (sts_format_error)
  );

  // ==========================================================================
  // Line buffer (E1 to E4)
  // ==========================================================================

  logic [95:0] high_e4;
  logic [95:0] low_e4;
  logic [47:0] current_e4;

  dms_line_buffer u_line_buffer (
    .clk             (clk),
    .rst_n           (function_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .data_e0         (data_e0),
    .pixel_e0        (pixel_e0),
    .read_address_e1 (read_address_e1),
    .read_enable_e1  (read_enable_e1),
    .write_enable_e1 (write_enable_e1),
    .capture_busy    (capture_busy),
    .current_busy    (current_busy),
    .high_e4         (high_e4),
    .low_e4          (low_e4),
    .current_e4      (current_e4),
    .test_rst_n      (sync_rst_n),
    .test_busy       (test_busy),
    .command_enable  (command_enable),
    .command_start   (command_start),
    .command_write   (command_write),
    .command_read    (command_read),
    .command_address (command_address),
    .command_data    (command_data),
    .pair_fail       (pair_fail)
  );

  // ==========================================================================
  // Fusion lanes (E5 to E9)
  // ==========================================================================

  // Lane pairs 0 to 3 take SRAM pairs 0 to 3, whose rows have the parity of
  // the pair index. Lane pair 4 takes the current row.
  logic [159:0] fused_e9;
  logic [9:0]   saturated_e9;

  for (genvar pair = 0; pair < 5; pair++) begin : g_lane_pair
    logic lane_enable;
    logic lane_clk;
    logic row_odd;

    // Lane-pair clock, with the enable register beside the gate
    always_ff @(posedge clk or negedge function_rst_n) begin
      if (!function_rst_n) begin
        lane_enable <= 1'b0;
      end else begin
        lane_enable <= (pair == 4) ? current_lanes_busy : lanes_busy;
      end
    end

    dms_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_enable),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    // The rules run at both clock edges and check each gated clock at the
    // falling edge, with terms taken at the rising edge that ends each
    // earlier cycle ($past(x, 2k-1) is x at the end of the k-th cycle back),
    // as in the configuration unit. A reset clears the step
    // pipes, so the reset must also have been released in every cycle since
    // the read step. Pair 4 takes only the read steps that also write.
    property lane_gate_rule;
      @(edge clk) clk && !$isunknown($past(function_rst_n, 13)) |->
        lane_clk == ($past(scan_en)
                     || ($past(function_rst_n) && $past(function_rst_n, 3) && $past(function_rst_n, 5) && $past(function_rst_n, 7)
                         && $past(function_rst_n, 9) && $past(function_rst_n, 11) && $past(function_rst_n, 13)
                         && ($past(read_enable_e1 && (pair != 4 || |write_enable_e1), 7)
                             || $past(read_enable_e1 && (pair != 4 || |write_enable_e1), 9)
                             || $past(read_enable_e1 && (pair != 4 || |write_enable_e1), 11)
                             || $past(read_enable_e1 && (pair != 4 || |write_enable_e1), 13)
                             || $past(read_enable_e1 && (pair != 4 || |write_enable_e1), 15))));
    endproperty

    assert property (lane_gate_rule)
      else $error("dms_top: lane pair %0d clock gate %0s", pair,
                  $sampled(lane_clk) ? "passed an edge that its rule holds" : "held an edge that its rule passes");

    assign row_odd = (pair == 4) ? current_odd_e4 : 1'(pair % 2);

    for (genvar column = 0; column < 2; column++) begin : g_lane
      logic [11:0] high_code;
      logic [11:0] low_code;
      logic [1:0]  color;

      if (pair == 4) begin : g_current
        assign high_code = current_e4[24*column +: 12];
        assign low_code  = current_e4[24*column+12 +: 12];
      end else begin : g_stored
        assign high_code = high_e4[24*pair+12*column +: 12];
        assign low_code  = low_e4[24*pair+12*column +: 12];
      end

      // Color index: R, Gr, Gb, B
      assign color = {row_odd, 1'(column)};

      dms_fusion_lane u_lane (
        .clk          (lane_clk),
        .scan_en      (scan_en),
        .high_code    (high_code),
        .low_code     (low_code),
        .black_high   (black_high[12*color +: 12]),
        .black_low    (black_low[12*color +: 12]),
        .ratio        (ratio),
        .knee         (knee),
        .weight_table (weight_table),
        .blend_free   (blend_free),
        .knee_black   (knee_black[13*color +: 13]),
        .knee_zero    (knee_zero),
        .fused        (fused_e9[16*(2*pair+column) +: 16]),
        .saturated    (saturated_e9[2*pair+column])
      );
    end
  end

  // ==========================================================================
  // Window (E10)
  // ==========================================================================

  logic         window_enable;
  logic         window_clk;
  logic [479:0] window_e10;
  logic [29:0]  saturated_e10;

  always_ff @(posedge clk or negedge function_rst_n) begin
    if (!function_rst_n) begin
      window_enable <= 1'b0;
    end else begin
      window_enable <= window_busy;
    end
  end

  dms_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_enable),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  // Output steps run one cycle past the read steps, so each read step opens
  // the window for two cycles.
  property window_gate_rule;
    @(edge clk) clk && !$isunknown($past(function_rst_n, 17)) |->
      window_clk == ($past(scan_en)
                     || ($past(function_rst_n) && $past(function_rst_n, 3) && $past(function_rst_n, 5) && $past(function_rst_n, 7)
                         && $past(function_rst_n, 9) && $past(function_rst_n, 11) && $past(function_rst_n, 13)
                         && $past(function_rst_n, 15) && $past(function_rst_n, 17)
                         && ($past(read_enable_e1, 17) || $past(read_enable_e1, 19))));
  endproperty

  assert property (window_gate_rule)
    else $error("dms_top: window clock gate %0s",
                $sampled(window_clk) ? "passed an edge that its rule holds" : "held an edge that its rule passes");

  dms_window #(
    .NUM_DIRECTIONS  (NUM_DIRECTIONS)
  ) u_window (
    .clk             (window_clk),
    .row_select_e9   (row_select_e9),
    .mirror_left_e9  (mirror_left_e9),
    .mirror_right_e9 (mirror_right_e9),
    .fused_e9        (fused_e9),
    .saturated_e9    (saturated_e9),
    .window_e10      (window_e10),
    .saturated_e10   (saturated_e10)
  );

  // ==========================================================================
  // Direction and interpolation (E11 to E14)
  // ==========================================================================

  logic        backend_enable;
  logic        backend_clk;
  logic [2:0]  decision_e13;
  logic [95:0] rgb_e14;

  always_ff @(posedge clk or negedge function_rst_n) begin
    if (!function_rst_n) begin
      backend_enable <= 1'b0;
    end else begin
      backend_enable <= backend_busy;
    end
  end

  dms_clock_gate u_backend_gate (
    .clk         (clk),
    .enable      (backend_enable),
    .test_enable (scan_en),
    .gated_clk   (backend_clk)
  );

  // Back-end gate rule, from the read steps as for the window
  property backend_gate_rule;
    @(edge clk) clk && !$isunknown($past(function_rst_n, 25)) |->
      backend_clk == ($past(scan_en)
                      || ($past(function_rst_n) && $past(function_rst_n, 3) && $past(function_rst_n, 5) && $past(function_rst_n, 7)
                          && $past(function_rst_n, 9) && $past(function_rst_n, 11) && $past(function_rst_n, 13)
                          && $past(function_rst_n, 15) && $past(function_rst_n, 17) && $past(function_rst_n, 19)
                          && $past(function_rst_n, 21) && $past(function_rst_n, 23) && $past(function_rst_n, 25)
                          && ($past(read_enable_e1, 19) || $past(read_enable_e1, 21) || $past(read_enable_e1, 23)
                              || $past(read_enable_e1, 25) || $past(read_enable_e1, 27))));
  endproperty

  assert property (backend_gate_rule)
    else $error("dms_top: back-end clock gate %0s",
                $sampled(backend_clk) ? "passed an edge that its rule holds" : "held an edge that its rule passes");

  dms_direction #(
    .NUM_DIRECTIONS (NUM_DIRECTIONS)
  ) u_direction (
    .clk           (backend_clk),
    .window_e10    (window_e10),
    .saturated_e10 (saturated_e10),
    .dir_margin    (dir_margin),
    .dir_limit     (dir_limit),
    .decision_e13  (decision_e13)
  );

  dms_interpolate u_interpolate (
    .clk            (backend_clk),
    .window_e10     (window_e10),
    .center_odd_e10 (center_odd_e10),
    .decision_e13   (decision_e13),
    .rgb_e14        (rgb_e14)
  );

  // ==========================================================================
  // Output stream (E15)
  // ==========================================================================

  dms_stream_out u_stream_out (
    .clk           (clk),
    .rst_n         (sync_rst_n),
    .hold_next     (test_hold_next),
    .scan_en       (scan_en),
    .rgb_e14       (rgb_e14),
    .valid_e14     (valid_e14),
    .sof_e14       (sof_e14),
    .last_e14      (last_e14),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast)
  );

endmodule
