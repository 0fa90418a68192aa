// ============================================================================
// dms_stream_out.sv
// Output stream registers
// ============================================================================

module dms_stream_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [95:0]  rgb_e14,
  input  logic         valid_e14,
  input  logic         sof_e14,
  input  logic         last_e14,
  output logic [95:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tuser,
  output logic         m_axis_tlast
);

  // The data register is reset too, because the outputs must be low while
  // rst_n is low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tdata  <= '0;
      m_axis_tvalid <= 1'b0;
      m_axis_tuser  <= 1'b0;
      m_axis_tlast  <= 1'b0;
    end else begin
      m_axis_tdata  <= valid_e14 ? rgb_e14 : '0;
      m_axis_tvalid <= valid_e14;
      m_axis_tuser  <= valid_e14 && sof_e14;
      m_axis_tlast  <= valid_e14 && last_e14;
    end
  end

endmodule
