// ============================================================================
// dms_window.sv
// Five by six window of fused samples
// ============================================================================

module dms_window #(
  parameter int NUM_DIRECTIONS = 4
) (
  input  logic         clk,
  input  logic [14:0]  row_select_e9,
  input  logic         mirror_left_e9,
  input  logic         mirror_right_e9,
  input  logic [159:0] fused_e9,
  input  logic [9:0]   saturated_e9,
  output logic [479:0] window_e10,
  output logic [29:0]  saturated_e10
);

  // --------------------------------------------------------------------------
  // Columns in use
  // --------------------------------------------------------------------------
  // Samples enter at columns 4 and 5 and move two columns left per step, so
  // a row holds registers from the leftmost column that scoring or
  // interpolation reads up to column 5. Positions left of it read as zero.
  // Interpolation reads columns 1 to 4 of rows 1 to 3 and no flags.
  function automatic int first_value_column(int row, int directions);
    case (row)
      0:       return (directions >= 4) ? 0 : 2;
      2:       return 0;
      4:       return (directions >= 3) ? 0 : 2;
      default: return 1;
    endcase
  endfunction

  function automatic int first_flag_column(int row, int directions);
    case (row)
      1:       return (directions >= 4) ? 1 : 2;
      3:       return (directions >= 3) ? 1 : 2;
      default: return first_value_column(row, directions);
    endcase
  endfunction

  // Next {flag, sample} of a column: the one two columns to the right, the
  // incoming pair at columns 4 and 5, or a mirrored sample at either border
  function automatic logic [16:0] next_held(int column, logic [5:2][16:0] held, logic [1:0][16:0] incoming,
                                            logic mirror_left, logic mirror_right);
    case (column)
      0:       return mirror_left ? incoming[0] : held[2];
      1:       return mirror_left ? held[5] : held[3];
      2:       return held[4];
      3:       return held[5];
      4:       return mirror_right ? held[4] : incoming[0];
      default: return mirror_right ? held[3] : incoming[1];
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Window rows
  // --------------------------------------------------------------------------
  for (genvar row = 0; row < 5; row++) begin : g_row
    localparam int FIRST_VALUE = first_value_column(row, NUM_DIRECTIONS);
    localparam int FIRST_FLAG  = first_flag_column(row, NUM_DIRECTIONS);

    logic [2:0]        pair;
    logic [1:0][16:0]  incoming;
    logic [5:0][16:0]  held;

    // Row select, saturation flag above each sample
    assign pair = row_select_e9[3*row +: 3];

    for (genvar k = 0; k < 2; k++) begin : g_incoming
      logic [16:0] chosen;

      always_comb begin
        case (pair)
          3'd0:    chosen = {saturated_e9[k],   fused_e9[16*k +: 16]};
          3'd1:    chosen = {saturated_e9[2+k], fused_e9[16*(2+k) +: 16]};
          3'd2:    chosen = {saturated_e9[4+k], fused_e9[16*(4+k) +: 16]};
          3'd3:    chosen = {saturated_e9[6+k], fused_e9[16*(6+k) +: 16]};
          default: chosen = {saturated_e9[8+k], fused_e9[16*(8+k) +: 16]};
        endcase
      end

      assign incoming[k] = chosen;
    end

    // Column shift and border mirroring
    for (genvar column = 0; column < 6; column++) begin : g_column
      if (column >= FIRST_FLAG) begin : g_flagged
        logic [16:0] stored;

        always_ff @(posedge clk) begin
          stored <= next_held(column, held[5:2], incoming, mirror_left_e9, mirror_right_e9);
        end

        assign held[column] = stored;
      end else if (column >= FIRST_VALUE) begin : g_sample
        logic [15:0] stored;

        always_ff @(posedge clk) begin
          stored <= 16'(next_held(column, held[5:2], incoming, mirror_left_e9, mirror_right_e9));
        end

        assign held[column] = {1'b0, stored};
      end else begin : g_absent
        assign held[column] = '0;
      end

      assign window_e10[(6*row+column)*16 +: 16] = held[column][15:0];
      assign saturated_e10[6*row+column]         = held[column][16];
    end
  end

endmodule
