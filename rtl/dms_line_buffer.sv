// ============================================================================
// dms_line_buffer.sv
// Four SRAM row pairs, capture, transport, current row
// ============================================================================

module dms_line_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [47:0] data_e0,
  input  logic        pixel_e0,
  input  logic [9:0]  read_address_e1,
  input  logic        read_enable_e1,
  input  logic [3:0]  write_enable_e1,
  input  logic        capture_busy,
  input  logic        current_busy,
  output logic [95:0] high_e4,
  output logic [95:0] low_e4,
  output logic [47:0] current_e4,
  input  logic        test_rst_n,
  input  logic        test_busy,
  input  logic        command_enable,
  input  logic        command_start,
  input  logic        command_write,
  input  logic        command_read,
  input  logic [9:0]  command_address,
  input  logic [1:0]  command_data,
  output logic [7:0]  pair_fail
);

  // ==========================================================================
  // Write path (E1, E2)
  // ==========================================================================

  // A step without a pixel beat takes zeros. The row data and address are
  // read only by write steps, so they load only after a pixel beat or while
  // a write step is at E1. A write step without its beat still loads its
  // zeros, because the step before it is a write step at E1.
  logic [47:0] row_e1;
  logic [47:0] row_e2;
  logic [9:0]  write_address_e2;
  logic [3:0]  write_enable_e2;
  logic        write_path_enable;
  logic        write_path_clk;

  assign write_path_enable = pixel_e0 || |write_enable_e1;

  dms_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_path_enable),
    .test_enable (scan_en),
    .gated_clk   (write_path_clk)
  );

  always_ff @(posedge write_path_clk) begin
    row_e1           <= pixel_e0 ? data_e0 : 48'd0;
    row_e2           <= row_e1;
    write_address_e2 <= read_address_e1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable_e2 <= 4'd0;
    end else begin
      write_enable_e2 <= write_enable_e1;
    end
  end

  // Word layout: even pixel in bits 11:0, odd pixel in bits 23:12
  logic [23:0] high_word_e2;
  logic [23:0] low_word_e2;

  assign high_word_e2 = {row_e2[35:24], row_e2[11:0]};
  assign low_word_e2  = {row_e2[47:36], row_e2[23:12]};

  // ==========================================================================
  // Row pairs
  // ==========================================================================

  // Pair k holds the rows r with r mod 4 = k. Every pair is read at E2 and
  // the pair of the current row is written one cycle later, at E3.
  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    logic [23:0] high_dout;
    logic [23:0] low_dout;
    logic        pair_enable;
    logic        pair_clk;
    logic [23:0] high_e3;
    logic [23:0] low_e3;
    logic [23:0] high_transport;
    logic [23:0] low_transport;
    logic        bist_enable;
    logic        bist_write;
    logic        bist_read;
    logic [9:0]  bist_address;
    logic [1:0]  bist_data;
    logic        test_capture;

    dms_sram_2p u_high (
      .clk           (clk),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .write_enable  (write_enable_e2[pair]),
      .write_address (write_address_e2),
      .write_data    (high_word_e2),
      .read_enable   (read_enable_e1),
      .read_address  (read_address_e1),
      .read_data     (high_dout),
      .bist_enable   (bist_enable),
      .bist_write    (bist_write),
      .bist_read     (bist_read),
      .bist_address  (bist_address),
      .bist_data     (bist_data)
    );

    dms_sram_2p u_low (
      .clk           (clk),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .write_enable  (write_enable_e2[pair]),
      .write_address (write_address_e2),
      .write_data    (low_word_e2),
      .read_enable   (read_enable_e1),
      .read_address  (read_address_e1),
      .read_data     (low_dout),
      .bist_enable   (bist_enable),
      .bist_write    (bist_write),
      .bist_read     (bist_read),
      .bist_address  (bist_address),
      .bist_data     (bist_data)
    );

    // Self-test commands and compare of the pair, beside its capture
    // registers
    dms_mbist_pair u_test (
      .clk             (clk),
      .rst_n           (test_rst_n),
      .scan_en         (scan_en),
      .busy            (test_busy),
      .command_enable  (command_enable),
      .command_start   (command_start),
      .command_write   (command_write),
      .command_read    (command_read),
      .command_address (command_address),
      .command_data    (command_data),
      .high_capture    (high_e3),
      .low_capture     (low_e3),
      .bist_enable     (bist_enable),
      .bist_write      (bist_write),
      .bist_read       (bist_read),
      .bist_address    (bist_address),
      .bist_data       (bist_data),
      .capture_enable  (test_capture),
      .fail_high       (pair_fail[2*pair]),
      .fail_low        (pair_fail[2*pair+1])
    );

    // Capture and transport clock. Each pair keeps its own copy of the
    // enable, so that the register can sit beside its gate. A read under
    // self-test opens the gate for its own capture edge.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pair_enable <= 1'b0;
      end else begin
        pair_enable <= capture_busy;
      end
    end

    dms_clock_gate u_gate (
      .clk         (clk),
      .enable      (pair_enable || test_capture),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    // The SRAM clock-to-output leaves no room for logic before capture.
    always_ff @(posedge pair_clk) begin
      high_e3        <= high_dout;
      low_e3         <= low_dout;
      high_transport <= high_e3;
      low_transport  <= low_e3;
    end

    assign high_e4[24*pair +: 24] = high_transport;
    assign low_e4[24*pair +: 24]  = low_transport;

    // The rules run at both clock edges and check each gated clock at the
    // falling edge, with terms taken at the rising edge that ends each
    // earlier cycle ($past(x, 2k-1) is x at the end of the k-th cycle back),
    // as in the configuration unit. The rules are built from
    // the SRAM enables and the reset, not from the busy inputs, so that a
    // fault in the enable path shows. The self-test term comes from the
    // read strobe at the SRAM pins, two cycles before the capture edge.
    property pair_gate_rule;
      @(edge clk) clk && !$isunknown($past(rst_n, 3)) && !$isunknown($past(test_rst_n, 3)) |->
        pair_clk == ($past(scan_en)
                     || ($past(rst_n) && $past(rst_n, 3)
                         && ($past(read_enable_e1, 3) || $past(read_enable_e1, 5)))
                     || ($past(test_rst_n) && $past(test_rst_n, 3) && $past(bist_read, 3)));
    endproperty

    assert property (pair_gate_rule)
      else $error("dms_line_buffer: pair %0d clock gate %0s", pair,
                  $sampled(pair_clk) ? "passed an edge that its rule holds" : "held an edge that its rule passes");
  end

  // Write path rule, from the beat class and the write enables at E1
  property write_gate_rule;
    @(edge clk) clk && !$isunknown($past(rst_n)) |->
      write_path_clk == ($past(scan_en) || $past(pixel_e0) || $past(|write_enable_e1));
  endproperty

  assert property (write_gate_rule)
    else $error("dms_line_buffer: write path clock gate %0s",
                $sampled(write_path_clk) ? "passed an edge that its rule holds" : "held an edge that its rule passes");

  // ==========================================================================
  // Current row (E3, E4)
  // ==========================================================================

  logic        current_enable;
  logic        current_clk;
  logic [47:0] current_e3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_enable <= 1'b0;
    end else begin
      current_enable <= current_busy;
    end
  end

  dms_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (current_enable),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_e3 <= row_e2;
    current_e4 <= current_e3;
  end

  // Current-row steps are the read steps that also write
  property current_gate_rule;
    @(edge clk) clk && !$isunknown($past(rst_n, 3)) |->
      current_clk == ($past(scan_en)
                      || ($past(rst_n) && $past(rst_n, 3)
                          && ($past(read_enable_e1 && |write_enable_e1, 3) || $past(read_enable_e1 && |write_enable_e1, 5))));
  endproperty

  assert property (current_gate_rule)
    else $error("dms_line_buffer: current-row clock gate %0s",
                $sampled(current_clk) ? "passed an edge that its rule holds" : "held an edge that its rule passes");

endmodule
