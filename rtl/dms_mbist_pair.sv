// ============================================================================
// dms_mbist_pair.sv
// Self-test command and compare of one SRAM pair
// ============================================================================

module dms_mbist_pair (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        busy,
  input  logic        command_enable,
  input  logic        command_start,
  input  logic        command_write,
  input  logic        command_read,
  input  logic [9:0]  command_address,
  input  logic [1:0]  command_data,
  input  logic [23:0] high_capture,
  input  logic [23:0] low_capture,
  output logic        bist_enable,
  output logic        bist_write,
  output logic        bist_read,
  output logic [9:0]  bist_address,
  output logic [1:0]  bist_data,
  output logic        capture_enable,
  output logic        fail_high,
  output logic        fail_low
);

  // ==========================================================================
  // Clock
  // ==========================================================================

  logic gate_enable;
  logic test_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 1'b0;
    end else begin
      gate_enable <= busy;
    end
  end

  dms_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (test_clk)
  );

  // ==========================================================================
  // Command at the SRAM pins
  // ==========================================================================

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_write   <= 1'b0;
      bist_read    <= 1'b0;
      bist_address <= 10'd0;
      bist_data    <= 2'b00;
    end else begin
      bist_write   <= command_write;
      bist_read    <= command_read;
      bist_address <= command_address;
      bist_data    <= command_data;
    end
  end

  // The SRAM's datasheet allows no access in the cycle before or after a
  // change of its BIST enable. A reset clears the memory enables at once,
  // so the BIST enable has no clear of its own and falls through two
  // registers on the free clock, at the second edge of the reset.
  logic enable_stage;

  always_ff @(posedge clk) begin
    enable_stage <= command_enable;
    bist_enable  <= enable_stage;
  end

  // ==========================================================================
  // Compare
  // ==========================================================================

  // A read's SRAM edge follows its command here by one edge, the capture
  // register by two and the compare by three. The capture gate is opened
  // for the read's capture edge alone.
  logic [1:0]  expected_capture;
  logic [1:0]  expected;
  logic        compare;
  logic [23:0] expected_word;

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_enable   <= 1'b0;
      compare          <= 1'b0;
      expected_capture <= 2'b00;
      expected         <= 2'b00;
    end else begin
      capture_enable   <= bist_read;
      compare          <= capture_enable;
      expected_capture <= bist_data;
      expected         <= expected_capture;
    end
  end

  assign expected_word = {12{expected}};

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_high <= 1'b0;
      fail_low  <= 1'b0;
    end else if (command_start) begin
      fail_high <= 1'b0;
      fail_low  <= 1'b0;
    end else if (compare) begin
      fail_high <= fail_high || (high_capture != expected_word);
      fail_low  <= fail_low || (low_capture != expected_word);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Gate rule, from the controller's busy state two cycles back, with terms
  // taken at the end of each cycle as in the configuration unit
  property gate_rule;
    @(edge clk) clk && !$isunknown($past(rst_n, 3)) |->
      test_clk == ($past(scan_en) || ($past(rst_n) && $past(rst_n, 3) && $past(busy, 3)));
  endproperty

  assert property (gate_rule)
    else $error("dms_mbist_pair: clock gate %0s",
                $sampled(test_clk) ? "passed an edge that its rule holds" : "held an edge that its rule passes");

  // One operation a clock
  property one_operation;
    @(posedge clk) disable iff (!rst_n) !(bist_write && bist_read);
  endproperty

  assert property (one_operation)
    else $error("dms_mbist_pair: read and write in one cycle");

endmodule
