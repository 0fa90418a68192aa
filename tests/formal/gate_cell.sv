// ============================================================================
// gate_cell.sv
// Proof model of the library's latch-based clock gate with test enable
// ============================================================================
//
// Written for the equivalence proofs from the function in the cell's Liberty
// view (clock_gating_integrated_cell "latch_posedge_precontrol"): a latch,
// open while CLK is low, holds GATE or SCE, and GCLK is CLK and that latch.
// The proofs read it in place of the library's own simulation model.

module sg13g2_slgcp_1 (
  input  logic GATE,
  input  logic SCE,
  input  logic CLK,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE || SCE;
    end
  end

  assign GCLK = CLK && enable_latched;

endmodule
