// ============================================================================
// dms_gain_multiplier.sv
// Low-gain sample scaled by the gain ratio
// ============================================================================

// A carry-save array rather than a tree: at 12 x 12 its delay is no longer
// than a Wallace tree's and it switches less energy ("Architectural
// Energy-Delay Assessment of ABACUS Multiplier with Respect to Other
// Multipliers", section 5.1 and table 2). At 9.62 ns the eleven adder rows
// do not fit one stage beside the black-level subtraction, so the array is
// cut after row 5. The product leaves in carry-save form because the lane's
// next subtraction absorbs the final adder.

module dms_gain_multiplier (
  input  logic        clk,
  input  logic [11:0] sample,          // unregistered, rows 0 to 5 share its stage
  input  logic [11:0] ratio,           // frame setting, read by both stages
  output logic [15:0] scaled_sum,      // scaled_sum + scaled_carry is
  output logic [15:0] scaled_carry     // (sample * ratio + 128) >> 8, second edge
);

  localparam int WIDTH = 12;
  localparam int SPLIT = 5;

  // ==========================================================================
  // Partial products
  // ==========================================================================

  logic [WIDTH-1:0]            row_select;
  logic [WIDTH-1:SPLIT+1]      sample_held;
  logic [WIDTH-1:0][WIDTH-1:0] partial;

  assign row_select = {sample_held, sample[SPLIT:0]};

  for (genvar row = 0; row < WIDTH; row++) begin : g_partial
    assign partial[row] = ratio & {WIDTH{row_select[row]}};
  end

  // ==========================================================================
  // Carry-save rows
  // ==========================================================================

  // Row 0 has a free carry input, so the rounding constant (weight 7) enters
  // there at no cost.
  logic [WIDTH-1:0][WIDTH-1:0] row_sum;
  logic [WIDTH-1:0][WIDTH-1:0] row_carry;
  logic [WIDTH-1:1]            split_sum;
  logic [WIDTH-1:0]            split_carry;

  assign row_sum[0]   = partial[0];
  assign row_carry[0] = WIDTH'(1 << 6);

  for (genvar row = 1; row < WIDTH; row++) begin : g_row
    logic [WIDTH-1:0] sum_in;
    logic [WIDTH-1:0] carry_in;
    logic [WIDTH-1:0] half_sum;

    if (row == SPLIT + 1) begin : g_after_split
      assign sum_in   = {1'b0, split_sum};
      assign carry_in = split_carry;
    end else begin : g_chained
      assign sum_in   = {1'b0, row_sum[row-1][WIDTH-1:1]};
      assign carry_in = row_carry[row-1];
    end

    // Position k adds at weight row + k
    assign half_sum       = partial[row] ^ sum_in;
    assign row_sum[row]   = half_sum ^ carry_in;
    assign row_carry[row] = (partial[row] & sum_in) | (carry_in & half_sum);
  end

  // Split register
  always_ff @(posedge clk) begin
    sample_held <= sample[WIDTH-1:SPLIT+1];
    split_sum   <= row_sum[SPLIT][WIDTH-1:1];
    split_carry <= row_carry[SPLIT];
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  // Product bits 8 to 11 leave the array complete. Bits 0 to 7 are dropped,
  // having passed their carries on.
  logic [14:0] sum_held;
  logic [15:4] carry_held;

  always_ff @(posedge clk) begin
    sum_held   <= {row_sum[11][WIDTH-1:1], row_sum[11][0], row_sum[10][0], row_sum[9][0], row_sum[8][0]};
    carry_held <= row_carry[11];
  end

  assign scaled_sum   = {1'b0, sum_held};
  assign scaled_carry = {carry_held, 4'b0000};

endmodule
