// ============================================================================
// dms_stream_in.sv
// Input stream registers and beat classification
// ============================================================================

module dms_stream_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [47:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic [1:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  output logic [47:0] data_e0,
  output logic        pixel_e0,
  output logic        sof_e0,
  output logic        last_e0,
  output logic        config_e0
);

  // Beat data, loaded only with a beat
  logic data_clk;

  dms_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (s_axis_tvalid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_e0 <= s_axis_tdata;
  end

  // Beat class
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_e0  <= 1'b0;
      sof_e0    <= 1'b0;
      last_e0   <= 1'b0;
      config_e0 <= 1'b0;
    end else begin
      pixel_e0  <= s_axis_tvalid && !s_axis_tuser[1];
      sof_e0    <= s_axis_tvalid && !s_axis_tuser[1] && s_axis_tuser[0];
      last_e0   <= s_axis_tvalid && s_axis_tlast;
      config_e0 <= s_axis_tvalid && s_axis_tuser[1];
    end
  end

  // ==========================================================================
  // Data gate rule
  // ==========================================================================

  // The rule runs at both clock edges and checks the gated clock at the
  // falling edge. Its terms are taken at the rising edge that ends the cycle
  // before, where the gate latch takes its enable, so an input that changes
  // after the falling edge counts in its own cycle.
  property data_gate_rule;
    @(edge clk) clk && !$isunknown($past(s_axis_tvalid)) |->
      data_clk == ($past(scan_en) || $past(s_axis_tvalid));
  endproperty

  assert property (data_gate_rule)
    else $error("dms_stream_in: data clock gate %0s",
                $sampled(data_clk) ? "passed an edge that its rule holds" : "held an edge that its rule passes");

endmodule
