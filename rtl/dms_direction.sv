// ============================================================================
// dms_direction.sv
// Pair gradient scoring and direction decision
// ============================================================================

module dms_direction #(
  parameter int NUM_DIRECTIONS = 4
) (
  input  logic         clk,
  input  logic [479:0] window_e10,
  input  logic [29:0]  saturated_e10,
  input  logic [15:0]  dir_margin,
  input  logic [15:0]  dir_limit,
  output logic [2:0]   decision_e13
);

  if (NUM_DIRECTIONS < 2 || NUM_DIRECTIONS > 4) begin : g_range_check
    $error("NUM_DIRECTIONS must lie between 2 and 4");
  end

  // --------------------------------------------------------------------------
  // Gradient terms
  // --------------------------------------------------------------------------
  // Term t of a direction is |F(a) - F(b)|, with a and b given as row and
  // column offsets from the output pixel.
  typedef struct packed {
    logic signed [3:0] row_a;
    logic signed [3:0] column_a;
    logic signed [3:0] row_b;
    logic signed [3:0] column_b;
  } term_t;

  function automatic term_t term_of(int direction, int t);
    case (3 * direction + t)
      0:       return '{ 0, -1,  0,  1};
      1:       return '{ 0, -2,  0,  0};
      2:       return '{ 0,  2,  0,  0};
      3:       return '{-1,  0,  1,  0};
      4:       return '{-2,  0,  0,  0};
      5:       return '{ 2,  0,  0,  0};
      6:       return '{-1,  1,  1, -1};
      7:       return '{-2,  2,  0,  0};
      8:       return '{ 2, -2,  0,  0};
      9:       return '{-1, -1,  1,  1};
      10:      return '{-2, -2,  0,  0};
      default: return '{ 2,  2,  0,  0};
    endcase
  endfunction

  // Window position (6 * row + column) of sample a or b of a term of pixel k
  function automatic int position_of(int direction, int k, int t, bit sample_a);
    term_t term;

    term = term_of(direction, t);
    if (sample_a) begin
      return 6 * (2 + int'(term.row_a)) + 2 + k + int'(term.column_a);
    end
    return 6 * (2 + int'(term.row_b)) + 2 + k + int'(term.column_b);
  endfunction

  // Two horizontal terms of pixel 1 are terms of pixel 0 as well, and are
  // taken from pixel 0. Returns the index of the pixel 0 term, else -1.
  function automatic int shared_term(int direction, int t);
    int a;
    int b;

    a = position_of(direction, 1, t, 1'b1);
    b = position_of(direction, 1, t, 1'b0);
    for (int s = 0; s < 3; s++) begin
      if ((position_of(direction, 0, s, 1'b1) == a && position_of(direction, 0, s, 1'b0) == b)
          || (position_of(direction, 0, s, 1'b1) == b && position_of(direction, 0, s, 1'b0) == a)) begin
        return s;
      end
    end
    return -1;
  endfunction

  // --------------------------------------------------------------------------
  // Carry-save and block sums
  // --------------------------------------------------------------------------
  // x + y + z as a sum and a carry vector. The carry out of bit 18 is
  // dropped, which is safe because no score reaches 2^19.
  function automatic logic [37:0] compress(logic [18:0] x, logic [18:0] y, logic [18:0] z);
    logic [18:0] sum;
    logic [17:0] carry;

    sum   = x ^ y ^ z;
    carry = (x[17:0] & y[17:0]) | (x[17:0] & z[17:0]) | (y[17:0] & z[17:0]);
    return {carry, 1'b0, sum};
  endfunction

  // A score is added in blocks of 7, 6 and 6 bits at E12, and the block
  // carries are added at E13, so that neither stage holds a 19-bit carry
  // chain.
  function automatic logic [20:0] block_sums(logic [18:0] x, logic [18:0] y);
    logic [7:0] low;
    logic [6:0] middle;
    logic [5:0] high;

    low    = 8'(x[6:0]) + 8'(y[6:0]);
    middle = 7'(x[12:7]) + 7'(y[12:7]);
    high   = x[18:13] + y[18:13];
    return {high, middle, low};
  endfunction

  function automatic logic [18:0] join_blocks(logic [20:0] blocks);
    logic [7:0] low;
    logic [6:0] middle;
    logic [5:0] high;

    low    = blocks[7:0];
    middle = blocks[14:8] + 7'(low[7]);
    high   = blocks[20:15] + 6'(middle[6]);
    return {high, middle[5:0], low[6:0]};
  endfunction

  // --------------------------------------------------------------------------
  // E11 and E12: pair score per direction
  // --------------------------------------------------------------------------
  logic [15:0] sample    [30];
  logic        saturated [30];
  logic [20:0] score_blocks_e12  [NUM_DIRECTIONS];
  logic [20:0] margin_blocks_e12 [NUM_DIRECTIONS];

  for (genvar position = 0; position < 30; position++) begin : g_position
    assign sample[position]    = window_e10[16*position +: 16];
    assign saturated[position] = saturated_e10[position];
  end

  for (genvar direction = 0; direction < NUM_DIRECTIONS; direction++) begin : g_direction
    logic [15:0] term_e11 [2][3];
    logic [37:0] even_terms;
    logic [37:0] odd_terms;
    logic [37:0] partial;
    logic [37:0] score_vectors;
    logic [37:0] margin_vectors;

    // E11: magnitudes, saturated terms as zero
    for (genvar k = 0; k < 2; k++) begin : g_pixel
      for (genvar t = 0; t < 3; t++) begin : g_term
        localparam int SHARED = (k == 1) ? shared_term(direction, t) : -1;

        if (SHARED >= 0) begin : g_shared
          assign term_e11[k][t] = g_pixel[0].g_term[SHARED].g_own.magnitude_e11;
        end else begin : g_own
          localparam int POSITION_A = position_of(direction, k, t, 1'b1);
          localparam int POSITION_B = position_of(direction, k, t, 1'b0);

          logic [15:0] a;
          logic [15:0] b;
          logic [8:0]  low_ab;
          logic [8:0]  low_ba;
          logic [7:0]  high_ab;
          logic [7:0]  high_ba;
          logic [15:0] a_less_b;
          logic [15:0] b_less_a;
          logic        a_below_b;
          logic        excluded;
          logic [15:0] magnitude_e11;

          assign a = sample[POSITION_A];
          assign b = sample[POSITION_B];

          // |a - b| is subtracted by bytes, both ways. A high byte less the
          // low byte's borrow is the complement of the opposite high byte
          // difference, so no carry chain runs through all 16 bits, and the
          // compare that picks the direction works beside the subtractors.
          assign low_ab    = {1'b0, a[7:0]} - {1'b0, b[7:0]};
          assign low_ba    = {1'b0, b[7:0]} - {1'b0, a[7:0]};
          assign high_ab   = a[15:8] - b[15:8];
          assign high_ba   = b[15:8] - a[15:8];
          assign a_less_b  = {low_ab[8] ? ~high_ba : high_ab, low_ab[7:0]};
          assign b_less_a  = {low_ba[8] ? ~high_ab : high_ba, low_ba[7:0]};
          assign a_below_b = a < b;

          assign excluded = saturated[POSITION_A] || saturated[POSITION_B];

          always_ff @(posedge clk) begin
            magnitude_e11 <= excluded ? '0 : a_below_b ? b_less_a : a_less_b;
          end

          assign term_e11[k][t] = magnitude_e11;
        end
      end
    end

    // E12: six terms to two vectors, score and score plus margin as blocks
    assign even_terms     = compress(19'(term_e11[0][0]), 19'(term_e11[0][1]), 19'(term_e11[0][2]));
    assign odd_terms      = compress(19'(term_e11[1][0]), 19'(term_e11[1][1]), 19'(term_e11[1][2]));
    assign partial        = compress(even_terms[18:0], even_terms[37:19], odd_terms[18:0]);
    assign score_vectors  = compress(partial[18:0], partial[37:19], odd_terms[37:19]);
    assign margin_vectors = compress(score_vectors[18:0], score_vectors[37:19], 19'(dir_margin));

    always_ff @(posedge clk) begin
      score_blocks_e12[direction]  <= block_sums(score_vectors[18:0], score_vectors[37:19]);
      margin_blocks_e12[direction] <= block_sums(margin_vectors[18:0], margin_vectors[37:19]);
    end
  end

  // --------------------------------------------------------------------------
  // E13: decision
  // --------------------------------------------------------------------------
  logic [18:0]               score        [NUM_DIRECTIONS];
  logic [18:0]               score_margin [NUM_DIRECTIONS];
  logic [NUM_DIRECTIONS-1:0] ahead        [NUM_DIRECTIONS];
  logic [NUM_DIRECTIONS-1:0] best;
  logic [NUM_DIRECTIONS-1:0] near;
  logic [NUM_DIRECTIONS-1:0] over_limit;
  logic                      bilinear;
  logic [1:0]                best_code;

  for (genvar direction = 0; direction < NUM_DIRECTIONS; direction++) begin : g_join
    assign score[direction]        = join_blocks(score_blocks_e12[direction]);
    assign score_margin[direction] = join_blocks(margin_blocks_e12[direction]);
  end

  // ahead[i][j] is set when direction i ranks before direction j, the lower
  // code first on a tie
  for (genvar i = 0; i < NUM_DIRECTIONS; i++) begin : g_order_row
    for (genvar j = 0; j < NUM_DIRECTIONS; j++) begin : g_order_column
      if (i < j) begin : g_compare
        assign ahead[i][j] = score[i] <= score[j];
      end else if (i > j) begin : g_mirror
        assign ahead[i][j] = !ahead[j][i];
      end else begin : g_self
        assign ahead[i][j] = 1'b1;
      end
    end
  end

  // The runner-up is within the margin of the best exactly when any other
  // direction is. Every direction is therefore compared with the score plus
  // margin of every candidate for best, beside the ranking, and no selection
  // or subtraction has to follow the ranking.
  for (genvar i = 0; i < NUM_DIRECTIONS; i++) begin : g_candidate
    logic [NUM_DIRECTIONS-1:0] close;

    for (genvar j = 0; j < NUM_DIRECTIONS; j++) begin : g_other
      if (i == j) begin : g_self
        assign close[j] = 1'b0;
      end else begin : g_gap
        assign close[j] = score[j] < score_margin[i];
      end
    end

    assign best[i]       = &ahead[i];
    assign near[i]       = |close;
    assign over_limit[i] = score[i] > 19'(dir_limit);
  end

  assign bilinear = |(best & (near | over_limit));

  always_comb begin
    best_code = '0;
    for (int i = 0; i < NUM_DIRECTIONS; i++) begin
      if (best[i]) begin
        best_code = best_code | 2'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    decision_e13 <= {bilinear, best_code};
  end

endmodule
