// ============================================================================
// dms_stream_in.sv
// Input stream registers and beat classification
// ============================================================================

module dms_stream_in (
  input  logic        clk,
  input  logic        rst_n,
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

  // Beat data
  always_ff @(posedge clk) begin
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

endmodule
