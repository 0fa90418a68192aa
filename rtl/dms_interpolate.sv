// ============================================================================
// dms_interpolate.sv
// Missing colors by direction, bilinear fallback
// ============================================================================

module dms_interpolate (
  input  logic         clk,
  input  logic [479:0] window_e10,
  input  logic         center_odd_e10,
  input  logic [2:0]   decision_e13,
  output logic [95:0]  rgb_e14
);

  // Each output pair holds one R or B site and one G site (R and Gr on even
  // rows, Gb and B on odd rows). The averages are formed around both output
  // pixels, for either kind of site, and the row parity picks them at E13,
  // a stage without arithmetic. Selecting ahead of the adders would put the
  // parity, with a fan-out of every window sample, in front of a 17-bit
  // carry chain.

  // F(i, j) around output pixel k (0 = 2b in window column 2, 1 = 2b+1)
  function automatic logic [15:0] sample(logic [479:0] window, int k, int i, int j);
    return window[(6*(2+i)+2+k+j)*16 +: 16];
  endfunction

  // x + y as a carry-select adder split at bit 8. Synthesis builds a plain
  // adder as a ripple chain when the clock allows it, and a 16-bit chain from
  // the window registers fills most of E11 at the slow corner.
  function automatic logic [16:0] pair_sum(logic [15:0] x, logic [15:0] y);
    logic [8:0] low;
    logic [8:0] high [2];

    low     = 9'(x[7:0]) + 9'(y[7:0]);
    high[0] = 9'(x[15:8]) + 9'(y[15:8]);
    high[1] = 9'(x[15:8]) + 9'(y[15:8]) + 9'd1;
    return {high[low[8]], low[7:0]};
  endfunction

  // --------------------------------------------------------------------------
  // E11: neighbour sums around both pixels
  // --------------------------------------------------------------------------
  logic        odd_row_e11;
  logic [15:0] native_e11       [2];
  logic [16:0] row_sum_e11      [2];
  logic [16:0] column_sum_e11   [2];
  logic [16:0] diagonal_45_e11  [2];
  logic [16:0] diagonal_135_e11 [2];

  always_ff @(posedge clk) begin
    odd_row_e11 <= center_odd_e10;
  end

  for (genvar k = 0; k < 2; k++) begin : g_pixel_sums
    always_ff @(posedge clk) begin
      native_e11[k]       <= sample(window_e10, k, 0, 0);
      row_sum_e11[k]      <= pair_sum(sample(window_e10, k, 0, -1), sample(window_e10, k, 0, 1));
      column_sum_e11[k]   <= pair_sum(sample(window_e10, k, -1, 0), sample(window_e10, k, 1, 0));
      diagonal_45_e11[k]  <= pair_sum(sample(window_e10, k, -1, 1), sample(window_e10, k, 1, -1));
      diagonal_135_e11[k] <= pair_sum(sample(window_e10, k, -1, -1), sample(window_e10, k, 1, 1));
    end
  end

  // --------------------------------------------------------------------------
  // E12: rounded averages around both pixels
  // --------------------------------------------------------------------------
  // The parity is held once for each 16-bit field that it steers at E13 and
  // E14, so that no register drives more than 16 selects.
  logic [9:0]  odd_row_e12;
  logic [15:0] native_e12           [2];
  logic [15:0] row_average_e12      [2];
  logic [15:0] column_average_e12   [2];
  logic [15:0] cross_average_e12    [2];
  logic [15:0] diagonal_45_e12      [2];
  logic [15:0] diagonal_135_e12     [2];
  logic [15:0] diagonal_average_e12 [2];

  always_ff @(posedge clk) begin
    odd_row_e12 <= {10{odd_row_e11}};
  end

  for (genvar k = 0; k < 2; k++) begin : g_pixel_averages
    always_ff @(posedge clk) begin
      native_e12[k]           <= native_e11[k];
      row_average_e12[k]      <= 16'((row_sum_e11[k] + 17'd1) >> 1);
      column_average_e12[k]   <= 16'((column_sum_e11[k] + 17'd1) >> 1);
      cross_average_e12[k]    <= 16'((18'(row_sum_e11[k]) + 18'(column_sum_e11[k]) + 18'd2) >> 2);
      diagonal_45_e12[k]      <= 16'((diagonal_45_e11[k] + 17'd1) >> 1);
      diagonal_135_e12[k]     <= 16'((diagonal_135_e11[k] + 17'd1) >> 1);
      diagonal_average_e12[k] <= 16'((18'(diagonal_45_e11[k]) + 18'(diagonal_135_e11[k]) + 18'd2) >> 2);
    end
  end

  // --------------------------------------------------------------------------
  // E13: candidates of the two sites
  // --------------------------------------------------------------------------
  // The R or B site is pixel 2b on even rows and pixel 2b+1 on odd rows.
  logic [5:0]  odd_row_e13;
  logic [15:0] chroma_native_e13;
  logic [15:0] green_horizontal_e13;
  logic [15:0] green_vertical_e13;
  logic [15:0] green_bilinear_e13;
  logic [15:0] opposite_45_e13;
  logic [15:0] opposite_135_e13;
  logic [15:0] opposite_bilinear_e13;
  logic [15:0] green_native_e13;
  logic [15:0] across_row_e13;
  logic [15:0] across_column_e13;

  always_ff @(posedge clk) begin
    odd_row_e13           <= odd_row_e12[5:0];
    chroma_native_e13     <= native_e12[odd_row_e12[0]];
    green_horizontal_e13  <= row_average_e12[odd_row_e12[1]];
    green_vertical_e13    <= column_average_e12[odd_row_e12[2]];
    green_bilinear_e13    <= cross_average_e12[odd_row_e12[3]];
    opposite_45_e13       <= diagonal_45_e12[odd_row_e12[4]];
    opposite_135_e13      <= diagonal_135_e12[odd_row_e12[5]];
    opposite_bilinear_e13 <= diagonal_average_e12[odd_row_e12[6]];
    green_native_e13      <= native_e12[!odd_row_e12[7]];
    across_row_e13        <= row_average_e12[!odd_row_e12[8]];
    across_column_e13     <= column_average_e12[!odd_row_e12[9]];
  end

  // --------------------------------------------------------------------------
  // E14: selection
  // --------------------------------------------------------------------------
  logic        bilinear;
  logic [1:0]  code;
  logic [15:0] green_at_chroma;
  logic [15:0] opposite_at_chroma;

  assign bilinear = decision_e13[2];
  assign code     = decision_e13[1:0];

  // Codes 0 and 1 choose the green pair, codes 2 and 3 the diagonal pair
  always_comb begin
    green_at_chroma    = green_bilinear_e13;
    opposite_at_chroma = opposite_bilinear_e13;
    if (!bilinear) begin
      case (code)
        2'd0:    green_at_chroma    = green_horizontal_e13;
        2'd1:    green_at_chroma    = green_vertical_e13;
        2'd2:    opposite_at_chroma = opposite_45_e13;
        default: opposite_at_chroma = opposite_135_e13;
      endcase
    end
  end

  // Output pair, R, G and B of pixel 2b in the low half
  always_ff @(posedge clk) begin
    rgb_e14[15:0]  <= odd_row_e13[0] ? across_column_e13 : chroma_native_e13;
    rgb_e14[31:16] <= odd_row_e13[1] ? green_native_e13 : green_at_chroma;
    rgb_e14[47:32] <= odd_row_e13[2] ? across_row_e13 : opposite_at_chroma;
    rgb_e14[63:48] <= odd_row_e13[3] ? opposite_at_chroma : across_row_e13;
    rgb_e14[79:64] <= odd_row_e13[4] ? green_at_chroma : green_native_e13;
    rgb_e14[95:80] <= odd_row_e13[5] ? chroma_native_e13 : across_column_e13;
  end

endmodule
