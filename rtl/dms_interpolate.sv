// ============================================================================
// dms_interpolate.sv
// Missing colors by direction, bilinear fallback
// ============================================================================

module dms_interpolate (
  input  logic         clk,
  input  logic [479:0] window_e10,
  input  logic         center_odd_e10,
  input  logic [5:0]   decision_e13,
  output logic [95:0]  rgb_e14
);

  // Each output pair holds one R or B site and one G site (R and Gr on even
  // rows, Gb and B on odd rows). The candidates are therefore formed per
  // site rather than per pixel. Only the neighbour sums are carried to E13,
  // because the rounding can wait until the selection.
  typedef struct packed {
    logic        odd_row;
    logic [15:0] chroma_native;
    logic [16:0] chroma_horizontal;
    logic [16:0] chroma_vertical;
    logic [16:0] chroma_diagonal_45;
    logic [16:0] chroma_diagonal_135;
    logic [15:0] green_native;
    logic [16:0] green_horizontal;
    logic [16:0] green_vertical;
  } candidates_t;

  // --------------------------------------------------------------------------
  // Site neighbourhoods
  // --------------------------------------------------------------------------
  logic [15:0] chroma [3][3];
  logic [15:0] green  [3][3];

  for (genvar i = 0; i < 3; i++) begin : g_near_row
    for (genvar j = 0; j < 3; j++) begin : g_near_column
      logic [15:0] around_even;
      logic [15:0] around_odd;

      assign around_even  = window_e10[(6*(1+i)+1+j)*16 +: 16];
      assign around_odd   = window_e10[(6*(1+i)+2+j)*16 +: 16];
      assign chroma[i][j] = center_odd_e10 ? around_odd : around_even;
      assign green[i][j]  = center_odd_e10 ? around_even : around_odd;
    end
  end

  // --------------------------------------------------------------------------
  // E11 to E13: neighbour sums, delayed to meet the decision
  // --------------------------------------------------------------------------
  candidates_t candidates_e11;
  candidates_t candidates_e12;
  candidates_t candidates_e13;

  always_ff @(posedge clk) begin
    candidates_e11.odd_row             <= center_odd_e10;
    candidates_e11.chroma_native       <= chroma[1][1];
    candidates_e11.chroma_horizontal   <= 17'(chroma[1][0]) + 17'(chroma[1][2]);
    candidates_e11.chroma_vertical     <= 17'(chroma[0][1]) + 17'(chroma[2][1]);
    candidates_e11.chroma_diagonal_45  <= 17'(chroma[0][2]) + 17'(chroma[2][0]);
    candidates_e11.chroma_diagonal_135 <= 17'(chroma[0][0]) + 17'(chroma[2][2]);
    candidates_e11.green_native        <= green[1][1];
    candidates_e11.green_horizontal    <= 17'(green[1][0]) + 17'(green[1][2]);
    candidates_e11.green_vertical      <= 17'(green[0][1]) + 17'(green[2][1]);
  end

  always_ff @(posedge clk) begin
    candidates_e12 <= candidates_e11;
    candidates_e13 <= candidates_e12;
  end

  // --------------------------------------------------------------------------
  // E14: selection and rounding
  // --------------------------------------------------------------------------
  candidates_t current;
  logic [2:0]  decision;
  logic        bilinear;
  logic [1:0]  code;

  assign current  = candidates_e13;
  assign decision = current.odd_row ? decision_e13[5:3] : decision_e13[2:0];
  assign bilinear = decision[2];
  assign code     = decision[1:0];

  // Green at the R or B site
  logic        green_directional;
  logic [16:0] green_pair;
  logic [16:0] green_pair_rounded;
  logic [17:0] green_quad_rounded;
  logic [15:0] green_at_chroma;

  assign green_directional  = !bilinear && !code[1];
  assign green_pair         = code[0] ? current.chroma_vertical : current.chroma_horizontal;
  assign green_pair_rounded = green_pair + 17'd1;
  assign green_quad_rounded = 18'(current.chroma_horizontal) + 18'(current.chroma_vertical) + 18'd2;
  assign green_at_chroma    = green_directional ? green_pair_rounded[16:1] : green_quad_rounded[17:2];

  // B at R, R at B
  logic        diagonal_directional;
  logic [16:0] diagonal_pair;
  logic [16:0] diagonal_pair_rounded;
  logic [17:0] diagonal_quad_rounded;
  logic [15:0] opposite_at_chroma;

  assign diagonal_directional  = !bilinear && code[1];
  assign diagonal_pair         = code[0] ? current.chroma_diagonal_135 : current.chroma_diagonal_45;
  assign diagonal_pair_rounded = diagonal_pair + 17'd1;
  assign diagonal_quad_rounded = 18'(current.chroma_diagonal_45) + 18'(current.chroma_diagonal_135) + 18'd2;
  assign opposite_at_chroma    = diagonal_directional ? diagonal_pair_rounded[16:1] : diagonal_quad_rounded[17:2];

  // R and B at the G site
  logic [16:0] horizontal_rounded;
  logic [16:0] vertical_rounded;

  assign horizontal_rounded = current.green_horizontal + 17'd1;
  assign vertical_rounded   = current.green_vertical + 17'd1;

  // Output pair, {B, G, R} per pixel
  logic [47:0] chroma_pixel;
  logic [47:0] green_pixel;

  always_comb begin
    if (current.odd_row) begin
      chroma_pixel = {current.chroma_native, green_at_chroma, opposite_at_chroma};
      green_pixel  = {horizontal_rounded[16:1], current.green_native, vertical_rounded[16:1]};
    end else begin
      chroma_pixel = {opposite_at_chroma, green_at_chroma, current.chroma_native};
      green_pixel  = {vertical_rounded[16:1], current.green_native, horizontal_rounded[16:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (current.odd_row) begin
      rgb_e14 <= {chroma_pixel, green_pixel};
    end else begin
      rgb_e14 <= {green_pixel, chroma_pixel};
    end
  end

endmodule
