// ============================================================================
// dms_blend_multiplier.sv
// Blend weight times signed difference, Baugh-Wooley
// ============================================================================

// A carry-save Baugh-Wooley array. Signs are handled by inverted partial
// products and constants, so every row is plain full adders. Of the array
// forms that Zode et al. compare (IJETT 74(5), 2026, sections 6 and 8) it
// draws the least power, and its six rows and the row that adds the base
// fit one 9.62 ns stage. The result leaves in carry-save form, and the lane's
// final adder resolves it.

module dms_blend_multiplier (
  input  logic        clk,
  input  logic [5:0]  weight,
  input  logic [16:0] difference,   // signed
  input  logic [15:0] base,
  output logic [18:0] blend_sum,    // blend_sum + blend_carry, modulo 2^19, is
  output logic [18:0] blend_carry   // base + ((weight * difference + 16) >>> 5)
);

  localparam int ROWS    = 7;
  localparam int COLUMNS = 17;

  // ==========================================================================
  // Baugh-Wooley partial products
  // ==========================================================================

  // The weight is zero-extended to 7 bits. Taken as 6-bit signed, weights 32
  // to 63 would read as negative.
  logic [ROWS-1:0]              signed_weight;
  logic [ROWS-1:0][COLUMNS-1:0] partial;

  assign signed_weight = {1'b0, weight};

  // Row i is weight bit i. The sign row and the sign column are inverted,
  // except their common bit.
  for (genvar row = 0; row < ROWS; row++) begin : g_partial
    for (genvar column = 0; column < COLUMNS; column++) begin : g_bit
      logic product_bit;

      assign product_bit = signed_weight[row] & difference[column];

      if ((row == ROWS - 1) != (column == COLUMNS - 1)) begin : g_inverted
        assign partial[row][column] = ~product_bit;
      end else begin : g_plain
        assign partial[row][column] = product_bit;
      end
    end
  end

  // ==========================================================================
  // Carry-save rows
  // ==========================================================================

  // Baugh-Wooley adds 2^6 + 2^16 + 2^23 for 7 x 17 bits, and half-up rounding
  // adds 2^4. The first three enter the free carry input of row 0 (positions
  // 3, 5 and 15 carry weights 4, 6 and 16). 2^23 inverts product bit 23.
  logic [ROWS-1:0][COLUMNS-1:0] row_sum;
  logic [ROWS-1:0][COLUMNS-1:0] row_carry;

  assign row_sum[0]   = partial[0];
  assign row_carry[0] = COLUMNS'((1 << 15) | (1 << 5) | (1 << 3));

  for (genvar row = 1; row < ROWS; row++) begin : g_row
    logic [COLUMNS-1:0] sum_in;
    logic [COLUMNS-1:0] half_sum;

    // Position k adds at weight row + k
    assign sum_in         = {1'b0, row_sum[row-1][COLUMNS-1:1]};
    assign half_sum       = partial[row] ^ sum_in;
    assign row_sum[row]   = half_sum ^ row_carry[row-1];
    assign row_carry[row] = (partial[row] & sum_in) | (row_carry[row-1] & half_sum);
  end

  // ==========================================================================
  // Base row and output register
  // ==========================================================================

  // Vectors from weight 5 up. Product bits 0 to 6 leave the array complete,
  // and the shift by 5 drops bits 0 to 4, which carry nothing into bit 5.
  logic [18:0] product_sum;
  logic [18:0] product_carry;
  logic [18:0] base_aligned;
  logic [18:0] merged_sum;
  logic [17:0] merged_carry;
  logic [18:0] sum_held;
  logic [18:1] carry_held;

  assign product_sum   = {1'b0, row_sum[ROWS-1][COLUMNS-1:1], row_sum[6][0], row_sum[5][0]};
  assign product_carry = {~row_carry[ROWS-1][COLUMNS-1], row_carry[ROWS-1][COLUMNS-2:0], 2'b00};
  assign base_aligned  = {3'b000, base};

  assign merged_sum   = product_sum ^ product_carry ^ base_aligned;
  assign merged_carry = (product_sum[17:0] & product_carry[17:0]) | (base_aligned[17:0] & (product_sum[17:0] ^ product_carry[17:0]));

  always_ff @(posedge clk) begin
    sum_held   <= merged_sum;
    carry_held <= merged_carry;
  end

  assign blend_sum   = sum_held;
  assign blend_carry = {carry_held, 1'b0};

endmodule
