// ============================================================================
// dms_reset_sync.sv
// Reset synchronizer with self-test hold, bypassed in scan test
// ============================================================================

module dms_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic hold,
  output logic sync_rst_n,
  output logic function_rst_n
);

  logic [1:0] stage;

  // Asynchronous assertion, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // The memory self-test holds the function's reset asserted. hold is a
  // register of the controller, which is in reset until stage[1] is
  // released, so the two never change in one cycle and the gate cannot
  // pulse. The port drives the reset nets directly in test mode, so that
  // scan patterns control every asynchronous clear.
  assign sync_rst_n     = test_mode ? rst_n : stage[1];
  assign function_rst_n = test_mode ? rst_n : (stage[1] && !hold);

endmodule
