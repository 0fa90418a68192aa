// ============================================================================
// dms_fusion_lane.sv
// One fusion lane: black level, gain, blend
// ============================================================================

module dms_fusion_lane (
  input  logic         clk,
  input  logic [11:0]  high_code,
  input  logic [11:0]  low_code,
  input  logic [11:0]  black_high,
  input  logic [11:0]  black_low,
  input  logic [11:0]  ratio,
  input  logic [11:0]  knee,
  input  logic [191:0] weight_table,
  output logic [15:0]  fused,
  output logic         saturated
);

  // ==========================================================================
  // E4 to E5: black level and clip
  // ==========================================================================

  // A sample is marked saturated only where its low-gain code clips. Above
  // the knee the fused value is Ls, which is still valid for scoring.
  //
  // The low-gain difference enters the gain multiplier unclamped, and the
  // product is cleared after E6 when the code is below its black level. The
  // low bits then reach the first array rows without waiting for the borrow
  // and its fan-out.
  logic [12:0] high_difference;
  logic [12:0] low_difference;
  logic [11:0] high_sample_e5;
  logic        low_below_black_e5;
  logic        saturated_e5;

  assign high_difference = {1'b0, high_code} - {1'b0, black_high};
  assign low_difference  = {1'b0, low_code} - {1'b0, black_low};

  always_ff @(posedge clk) begin
    high_sample_e5     <= high_difference[12] ? 12'd0 : high_difference[11:0];
    low_below_black_e5 <= low_difference[12];
    saturated_e5       <= &low_code;
  end

  // ==========================================================================
  // E4 to E6: gain
  // ==========================================================================

  // The first array rows run in the black-level stage, the rest in the next.
  logic [15:0] scaled_sum_e6;
  logic [15:0] scaled_carry_e6;
  logic [11:0] high_sample_e6;
  logic        low_below_black_e6;
  logic        saturated_e6;

  dms_gain_multiplier u_gain (
    .clk          (clk),
    .sample       (low_difference[11:0]),
    .ratio        (ratio),
    .scaled_sum   (scaled_sum_e6),
    .scaled_carry (scaled_carry_e6)
  );

  always_ff @(posedge clk) begin
    high_sample_e6     <= high_sample_e5;
    low_below_black_e6 <= low_below_black_e5;
    saturated_e6       <= saturated_e5;
  end

  // ==========================================================================
  // E6 to E7: difference, weight and knee
  // ==========================================================================

  // Ls and H' - Ls are both taken from the carry-save product, so that
  // neither waits for the other's carry-propagate add.
  logic [15:0] scaled_sum;
  logic [15:0] scaled_carry;
  logic [15:0] low_scaled;
  logic [16:0] difference;
  logic        above_knee;
  logic [5:0]  table_entry;
  logic [15:0] low_scaled_e7;
  logic [16:0] difference_e7;
  logic [5:0]  weight_e7;
  logic        saturated_e7;

  assign scaled_sum   = low_below_black_e6 ? 16'd0 : scaled_sum_e6;
  assign scaled_carry = low_below_black_e6 ? 16'd0 : scaled_carry_e6;
  assign low_scaled   = scaled_sum + scaled_carry;
  assign difference   = {5'd0, high_sample_e6} - {1'b0, scaled_sum} - {1'b0, scaled_carry};
  assign above_knee   = high_sample_e6 >= knee;
  assign table_entry  = weight_table[6 * high_sample_e6[11:7] +: 6];

  always_ff @(posedge clk) begin
    low_scaled_e7 <= low_scaled;
    difference_e7 <= difference;
    weight_e7     <= above_knee ? 6'd0 : table_entry;
    saturated_e7  <= saturated_e6;
  end

  // ==========================================================================
  // E7 to E8: blend product
  // ==========================================================================

  logic [18:0] blend_sum_e8;
  logic [18:0] blend_carry_e8;
  logic        saturated_e8;

  dms_blend_multiplier u_blend (
    .clk         (clk),
    .weight      (weight_e7),
    .difference  (difference_e7),
    .base        (low_scaled_e7),
    .blend_sum   (blend_sum_e8),
    .blend_carry (blend_carry_e8)
  );

  always_ff @(posedge clk) begin
    saturated_e8 <= saturated_e7;
  end

  // ==========================================================================
  // E8 to E9: final add and clamp
  // ==========================================================================

  // Only the clamp at zero is built, because the sum never exceeds 65504. It
  // is at most Ls when H' <= Ls, and at most 8062 when H' > Ls.
  logic [18:0] blended;

  assign blended = blend_sum_e8 + blend_carry_e8;

  always_ff @(posedge clk) begin
    fused     <= blended[18] ? 16'd0 : blended[15:0];
    saturated <= saturated_e8;
  end

endmodule
