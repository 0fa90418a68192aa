// ============================================================================
// dms_stream_out.sv
// Output stream registers
// ============================================================================

module dms_stream_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hold_next,
  input  logic         scan_en,
  input  logic [95:0]  rgb_e14,
  input  logic         valid_e14,
  input  logic         sof_e14,
  input  logic         last_e14,
  output logic [95:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tuser,
  output logic         m_axis_tlast
);

  // ==========================================================================
  // Sideband
  // ==========================================================================

  // rst_n is the reset without the self-test hold. The hold clears these
  // registers synchronously, at the edge at which it rises, so that the
  // ports fall by a timed path and not by a clear arc.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tuser  <= 1'b0;
      m_axis_tlast  <= 1'b0;
    end else if (hold_next) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tuser  <= 1'b0;
      m_axis_tlast  <= 1'b0;
    end else begin
      m_axis_tvalid <= valid_e14;
      m_axis_tuser  <= valid_e14 && sof_e14;
      m_axis_tlast  <= valid_e14 && last_e14;
    end
  end

  // ==========================================================================
  // Data
  // ==========================================================================

  // The data register loads a beat and clears after it. It holds zero at
  // every other edge, so those edges are gated off. It is reset too,
  // because the outputs must be low while rst_n is low.
  logic data_enable;
  logic data_clk;

  assign data_enable = valid_e14 || m_axis_tvalid;

  dms_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tdata <= '0;
    end else if (hold_next) begin
      m_axis_tdata <= '0;
    end else begin
      m_axis_tdata <= valid_e14 ? rgb_e14 : '0;
    end
  end

  // ==========================================================================
  // Data gate rule
  // ==========================================================================

  // The beat's own cycle and the one before it, with terms taken at the
  // end of each cycle as in the configuration unit
  property data_gate_rule;
    @(edge clk) clk && !$isunknown($past(rst_n)) |->
      data_clk == ($past(scan_en) || $past(valid_e14) || $past(m_axis_tvalid));
  endproperty

  assert property (data_gate_rule)
    else $error("dms_stream_out: data clock gate %0s",
                $sampled(data_clk) ? "passed an edge that its rule holds" : "held an edge that its rule passes");

endmodule
