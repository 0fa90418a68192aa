// ============================================================================
// dms_fusion_lane.sv
// One fusion lane: black level, gain, blend
// ============================================================================

module dms_fusion_lane (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [11:0]  high_code,
  input  logic [11:0]  low_code,
  input  logic [11:0]  black_high,
  input  logic [11:0]  black_low,
  input  logic [11:0]  ratio,
  input  logic [11:0]  knee,
  input  logic [191:0] weight_table,
  input  logic [31:0]  blend_free,      // table entries equal to 32
  input  logic [12:0]  knee_black,      // black level plus knee
  input  logic         knee_zero,
  output logic [15:0]  fused,
  output logic         saturated
);

  // ==========================================================================
  // E4: black level and blend decision
  // ==========================================================================

  // A sample whose weight is 32 below the knee fuses to H' whatever Ls is,
  // because (32 x (H' - Ls) + 16) >>> 5 is exactly H' - Ls. Such a sample
  // skips the low-gain and blend stages, which hold on the blend clock, and
  // takes H' from the high-gain path at E9. A clipped high-gain code (4095)
  // takes weight 0 and never skips.
  logic [12:0] high_difference;
  logic [12:0] low_difference;
  logic [11:0] high_net;
  logic        high_clipped;
  logic        bypass_e4;

  assign high_difference = {1'b0, high_code} - {1'b0, black_high};
  assign low_difference  = {1'b0, low_code} - {1'b0, black_low};
  assign high_net        = high_difference[12] ? 12'd0 : high_difference[11:0];
  assign high_clipped    = &high_code;

  // The decision is formed from terms that each start at the code, so that
  // the black-level subtraction does not lie ahead of the table index and
  // the knee comparison. The index of H' is the code's top five bits less
  // the black level's, less the borrow of the low seven bits, or 0 below
  // the black level. H' < knee is the code below black level plus knee,
  // except with a knee of 0.
  logic       below_black;
  logic       low_borrow;
  logic [4:0] entry_index;
  logic       free_entry;
  logic       under_knee;

  assign below_black = high_code < black_high;
  assign low_borrow  = high_code[6:0] < black_high[6:0];
  assign entry_index = high_code[11:7] - black_high[11:7];
  assign free_entry  = below_black ? blend_free[0] : low_borrow ? blend_free[entry_index - 5'd1] : blend_free[entry_index];
  assign under_knee  = {1'b0, high_code} < knee_black && !knee_zero;
  assign bypass_e4   = free_entry && under_knee && !high_clipped;

  // Blend clock, open while a sample at E4 to E7 needs the blend
  logic bypass_e5;
  logic bypass_e6;
  logic bypass_e7;
  logic bypass_e8;
  logic blend_enable;
  logic blend_clk;

  assign blend_enable = !(bypass_e4 && bypass_e5 && bypass_e6 && bypass_e7);

  dms_clock_gate u_blend_gate (
    .clk         (clk),
    .enable      (blend_enable),
    .test_enable (scan_en),
    .gated_clk   (blend_clk)
  );

  // ==========================================================================
  // E4 to E5: high-gain path and flags
  // ==========================================================================

  // A sample is marked saturated only where its low-gain code clips. Above
  // the knee the fused value is Ls, which is still valid for scoring.
  //
  // A clipped sample carries H' at full scale from E5 on. No 12-bit knee
  // exceeds it, so the knee comparison at E6 gives it weight 0 and the blend
  // gives Ls. The forced H' is read nowhere else, because the E9 bypass
  // never selects a clipped sample.
  logic [11:0] high_sample_e5;
  logic        saturated_e5;

  always_ff @(posedge clk) begin
    high_sample_e5 <= high_clipped ? 12'hfff : high_net;
    saturated_e5   <= &low_code;
    bypass_e5      <= bypass_e4;
  end

  // ==========================================================================
  // E4 to E6: gain
  // ==========================================================================

  // The low-gain difference enters the gain multiplier unclamped, and the
  // product is cleared after E6 when the code is below its black level. The
  // low bits then reach the first array rows without waiting for the borrow
  // and its fan-out. The first array rows run in the black-level stage, the
  // rest in the next.
  logic        low_below_black_e5;
  logic [15:0] scaled_sum_e6;
  logic [15:0] scaled_carry_e6;
  logic        low_below_black_e6;

  always_ff @(posedge blend_clk) begin
    low_below_black_e5 <= low_difference[12];
    low_below_black_e6 <= low_below_black_e5;
  end

  dms_gain_multiplier u_gain (
    .clk          (blend_clk),
    .sample       (low_difference[11:0]),
    .ratio        (ratio),
    .scaled_sum   (scaled_sum_e6),
    .scaled_carry (scaled_carry_e6)
  );

  logic [11:0] high_sample_e6;
  logic        saturated_e6;

  always_ff @(posedge clk) begin
    high_sample_e6 <= high_sample_e5;
    saturated_e6   <= saturated_e5;
    bypass_e6      <= bypass_e5;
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
  logic [11:0] high_sample_e7;
  logic        saturated_e7;

  assign scaled_sum   = low_below_black_e6 ? 16'd0 : scaled_sum_e6;
  assign scaled_carry = low_below_black_e6 ? 16'd0 : scaled_carry_e6;
  assign low_scaled   = scaled_sum + scaled_carry;
  assign difference   = {5'd0, high_sample_e6} - {1'b0, scaled_sum} - {1'b0, scaled_carry};
  assign above_knee   = high_sample_e6 >= knee;
  assign table_entry  = weight_table[6 * high_sample_e6[11:7] +: 6];

  always_ff @(posedge blend_clk) begin
    low_scaled_e7 <= low_scaled;
    difference_e7 <= difference;
    weight_e7     <= above_knee ? 6'd0 : table_entry;
  end

  always_ff @(posedge clk) begin
    high_sample_e7 <= high_sample_e6;
    saturated_e7   <= saturated_e6;
    bypass_e7      <= bypass_e6;
  end

  // ==========================================================================
  // E7 to E8: blend product
  // ==========================================================================

  logic [18:0] blend_sum_e8;
  logic [18:0] blend_carry_e8;
  logic [11:0] high_sample_e8;
  logic        saturated_e8;

  dms_blend_multiplier u_blend (
    .clk         (blend_clk),
    .weight      (weight_e7),
    .difference  (difference_e7),
    .base        (low_scaled_e7),
    .blend_sum   (blend_sum_e8),
    .blend_carry (blend_carry_e8)
  );

  always_ff @(posedge clk) begin
    high_sample_e8 <= high_sample_e7;
    saturated_e8   <= saturated_e7;
    bypass_e8      <= bypass_e7;
  end

  // ==========================================================================
  // E8 to E9: final add, clamp and bypass
  // ==========================================================================

  // Only the clamp at zero is built, because the sum never exceeds 65504. It
  // is at most Ls when H' <= Ls, and at most 8062 when H' > Ls.
  logic [18:0] blended;

  assign blended = blend_sum_e8 + blend_carry_e8;

  always_ff @(posedge clk) begin
    if (bypass_e8) begin
      fused <= {4'd0, high_sample_e8};
    end else begin
      fused <= blended[18] ? 16'd0 : blended[15:0];
    end
    saturated <= saturated_e8;
  end

  // ==========================================================================
  // Blend gate rule
  // ==========================================================================

  // The lane has no free-running clock to sample the gated clock with, so
  // the rule is checked on the gate's enable at each edge of the lane clock,
  // with the values before that edge. Each sample at E5 to E7 is decided
  // with the table and knee of the lane edge at which it left E4, and with
  // the high-gain code that it had there. The decision is worked from the
  // code, the table and the knee directly, not from the mask, the clip term
  // or the decision registers. The first three lane edges after start-up
  // are not checked, because E5 to E7 then hold power-up values that no
  // sample put there.
  function automatic logic needs_blend(input logic [11:0] sample, input logic [11:0] code,
                                       input logic [191:0] table_then, input logic [11:0] knee_then);
    return code == 12'd4095 || !(table_then[6 * sample[11:7] +: 6] == 6'd32 && sample < knee_then);
  endfunction

  property blend_gate_rule;
    @(posedge clk) $past(1'b1, 3) && !$isunknown({high_code, $past(high_code, 1), $past(high_code, 2), $past(high_code, 3),
                                                  black_high, high_sample_e5, high_sample_e6, high_sample_e7}) |->
      blend_enable == (needs_blend((high_code > black_high) ? high_code - black_high : 12'd0, high_code,
                                   weight_table, knee)
                       || needs_blend(high_sample_e5, $past(high_code, 1), $past(weight_table, 1), $past(knee, 1))
                       || needs_blend(high_sample_e6, $past(high_code, 2), $past(weight_table, 2), $past(knee, 2))
                       || needs_blend(high_sample_e7, $past(high_code, 3), $past(weight_table, 3), $past(knee, 3)));
  endproperty

  assert property (blend_gate_rule)
    else $error("dms_fusion_lane: blend clock gate %0s",
                $sampled(blend_enable) ? "enabled for an edge that its rule holds" : "held an edge that its rule passes");

endmodule
