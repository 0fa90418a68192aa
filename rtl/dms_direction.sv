// ============================================================================
// dms_direction.sv
// Gradient scoring and direction decision
// ============================================================================

module dms_direction #(
  parameter int NUM_DIRECTIONS = 4
) (
  input  logic         clk,
  input  logic [479:0] window_e10,
  input  logic [29:0]  saturated_e10,
  input  logic [15:0]  dir_margin,
  input  logic [15:0]  dir_limit,
  output logic [5:0]   decision_e13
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

  logic [15:0] sample    [5][6];
  logic        saturated [5][6];

  for (genvar row = 0; row < 5; row++) begin : g_sample_row
    for (genvar column = 0; column < 6; column++) begin : g_sample_column
      assign sample[row][column]    = window_e10[(6*row+column)*16 +: 16];
      assign saturated[row][column] = saturated_e10[6*row+column];
    end
  end

  // --------------------------------------------------------------------------
  // Scoring, one block per output pixel
  // --------------------------------------------------------------------------
  for (genvar pixel = 0; pixel < 2; pixel++) begin : g_pixel
    localparam int CENTER_ROW    = 2;
    localparam int CENTER_COLUMN = 2 + pixel;

    logic [17:0]               gradient_e11 [NUM_DIRECTIONS];
    logic [NUM_DIRECTIONS-1:0] ahead        [NUM_DIRECTIONS];
    logic [NUM_DIRECTIONS-1:0] best;
    logic [NUM_DIRECTIONS-1:0] runner_up;
    logic [17:0]               best_gradient;
    logic [17:0]               runner_up_gradient;
    logic [1:0]                best_code;
    logic [17:0]               best_gradient_e12;
    logic [17:0]               runner_up_gradient_e12;
    logic [1:0]                best_code_e12;
    logic [17:0]               lead;
    logic                      bilinear;
    logic [2:0]                decision;

    // E11: gradients
    for (genvar direction = 0; direction < NUM_DIRECTIONS; direction++) begin : g_direction
      logic [15:0] magnitude  [3];
      logic        correction [3];

      // |a - b| is taken as the one's complement of a + ~b, plus one when
      // a > b. The plus one joins the three-term sum, so that no compare
      // and select stands in front of it.
      for (genvar t = 0; t < 3; t++) begin : g_term
        localparam term_t TERM     = term_of(direction, t);
        localparam int    ROW_A    = CENTER_ROW + int'(TERM.row_a);
        localparam int    COLUMN_A = CENTER_COLUMN + int'(TERM.column_a);
        localparam int    ROW_B    = CENTER_ROW + int'(TERM.row_b);
        localparam int    COLUMN_B = CENTER_COLUMN + int'(TERM.column_b);

        logic [16:0] difference;
        logic        greater;
        logic        excluded;

        assign difference = {1'b0, sample[ROW_A][COLUMN_A]} + {1'b0, ~sample[ROW_B][COLUMN_B]};
        assign greater    = difference[16];
        assign excluded   = saturated[ROW_A][COLUMN_A] | saturated[ROW_B][COLUMN_B];

        assign magnitude[t]  = excluded ? '0 : difference[15:0] ^ {16{!greater}};
        assign correction[t] = !excluded && greater;
      end

      always_ff @(posedge clk) begin
        gradient_e11[direction] <= 18'(magnitude[0]) + 18'(magnitude[1]) + 18'(magnitude[2])
                                 + 18'(correction[0]) + 18'(correction[1]) + 18'(correction[2]);
      end
    end

    // E12: best and runner-up, lower code first on a tie
    // ahead[i][j] is set when direction i ranks before direction j.
    for (genvar i = 0; i < NUM_DIRECTIONS; i++) begin : g_order_row
      for (genvar j = 0; j < NUM_DIRECTIONS; j++) begin : g_order_column
        if (i < j) begin : g_compare
          assign ahead[i][j] = gradient_e11[i] <= gradient_e11[j];
        end else if (i > j) begin : g_mirror
          assign ahead[i][j] = !ahead[j][i];
        end else begin : g_self
          assign ahead[i][j] = 1'b1;
        end
      end
    end

    for (genvar i = 0; i < NUM_DIRECTIONS; i++) begin : g_rank
      assign best[i]      = &ahead[i];
      assign runner_up[i] = !best[i] && &(ahead[i] | best);
    end

    always_comb begin
      best_gradient      = '0;
      runner_up_gradient = '0;
      best_code          = '0;
      for (int i = 0; i < NUM_DIRECTIONS; i++) begin
        if (best[i]) begin
          best_gradient = best_gradient | gradient_e11[i];
          best_code     = best_code | 2'(i);
        end
        if (runner_up[i]) begin
          runner_up_gradient = runner_up_gradient | gradient_e11[i];
        end
      end
    end

    always_ff @(posedge clk) begin
      best_gradient_e12      <= best_gradient;
      runner_up_gradient_e12 <= runner_up_gradient;
      best_code_e12          <= best_code;
    end

    // E13: margin and limit
    assign lead     = runner_up_gradient_e12 - best_gradient_e12;
    assign bilinear = lead < 18'(dir_margin) || best_gradient_e12 > 18'(dir_limit);

    always_ff @(posedge clk) begin
      decision <= {bilinear, best_code_e12};
    end

    assign decision_e13[3*pixel +: 3] = decision;
  end

endmodule
