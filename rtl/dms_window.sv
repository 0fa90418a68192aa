// ============================================================================
// dms_window.sv
// Five by six window of fused samples
// ============================================================================

module dms_window (
  input  logic         clk,
  input  logic         load_e9,
  input  logic [14:0]  row_select_e9,
  input  logic         mirror_left_e9,
  input  logic         mirror_right_e9,
  input  logic [159:0] fused_e9,
  input  logic [9:0]   saturated_e9,
  output logic [479:0] window_e10,
  output logic [29:0]  saturated_e10
);

  // --------------------------------------------------------------------------
  // Lane pair slices, saturation flag above each sample
  // --------------------------------------------------------------------------
  logic [16:0] lane_even [5];
  logic [16:0] lane_odd  [5];

  for (genvar pair = 0; pair < 5; pair++) begin : g_pair
    assign lane_even[pair] = {saturated_e9[2*pair],   fused_e9[32*pair +: 16]};
    assign lane_odd[pair]  = {saturated_e9[2*pair+1], fused_e9[32*pair+16 +: 16]};
  end

  // --------------------------------------------------------------------------
  // Window rows
  // --------------------------------------------------------------------------
  for (genvar row = 0; row < 5; row++) begin : g_row
    logic [2:0]  pair;
    logic [16:0] new_even;
    logic [16:0] new_odd;
    logic [16:0] column [1:5];

    // Row select
    assign pair = row_select_e9[3*row +: 3];

    always_comb begin
      case (pair)
        3'd0:    new_even = lane_even[0];
        3'd1:    new_even = lane_even[1];
        3'd2:    new_even = lane_even[2];
        3'd3:    new_even = lane_even[3];
        default: new_even = lane_even[4];
      endcase
    end

    always_comb begin
      case (pair)
        3'd0:    new_odd = lane_odd[0];
        3'd1:    new_odd = lane_odd[1];
        3'd2:    new_odd = lane_odd[2];
        3'd3:    new_odd = lane_odd[3];
        default: new_odd = lane_odd[4];
      endcase
    end

    // Column shift and border mirroring
    always_ff @(posedge clk) begin
      if (load_e9) begin
        column[1] <= mirror_left_e9 ? column[5] : column[3];
        column[2] <= column[4];
        column[3] <= column[5];
        column[4] <= mirror_right_e9 ? column[4] : new_even;
        column[5] <= mirror_right_e9 ? column[3] : new_odd;
      end
    end

    for (genvar col = 1; col < 6; col++) begin : g_column
      assign window_e10[(6*row+col)*16 +: 16] = column[col][15:0];
      assign saturated_e10[6*row+col]         = column[col][16];
    end

    // Oldest column
    if (row == 1 || row == 3) begin : g_unread
      // Neither scoring nor interpolation reads column 0 of rows 1 and 3,
      // so these positions carry no register and read as zero.
      assign window_e10[(6*row)*16 +: 16] = '0;
      assign saturated_e10[6*row]         = 1'b0;
    end else begin : g_oldest
      logic [16:0] oldest;

      always_ff @(posedge clk) begin
        if (load_e9) begin
          oldest <= mirror_left_e9 ? new_even : column[2];
        end
      end

      assign window_e10[(6*row)*16 +: 16] = oldest[15:0];
      assign saturated_e10[6*row]         = oldest[16];
    end
  end

endmodule
