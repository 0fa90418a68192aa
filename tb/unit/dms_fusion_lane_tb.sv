// ============================================================================
// dms_fusion_lane_tb.sv
// Fusion lane and multiplier unit testbench
// ============================================================================

module dms_fusion_lane_tb;

  localparam int LANE_LATENCY  = 5;
  localparam int GAIN_LATENCY  = 2;
  localparam int BLEND_LATENCY = 1;
  localparam int FRAME_SAMPLES = 256;
  localparam int WATCHDOG      = 40_000_000;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  int errors = 0;
  int seed   = 1;

  // Each process draws from its own generator, so each is seeded at its
  // first use.
  initial begin
    void'($value$plusargs("seed=%d", seed));
  end

  task automatic report_mismatch(input string text);
    errors++;
    if (errors <= 10) begin
      $display("mismatch: %s", text);
    end
  endtask

  // ==========================================================================
  // Reference model
  // ==========================================================================

  // Returns {saturated, fused} for one sample, as the interface datasheet
  // states it in section 5.1, clamp at 65535 included.
  function automatic logic [16:0] fusion_model(
    input int           high,
    input int           low,
    input int           black_high,
    input int           black_low,
    input int           ratio,
    input int           knee,
    input logic [191:0] weight_table,
    output int          high_sample,
    output int          low_scaled,
    output int          weight,
    output int          unclamped
  );
    int low_sample;
    int fused;

    high_sample = high > black_high ? high - black_high : 0;
    low_sample  = low > black_low ? low - black_low : 0;
    low_scaled  = (low_sample * ratio + 128) >>> 8;
    weight      = high_sample >= knee ? 0 : int'(weight_table[6 * (high_sample >>> 7) +: 6]);
    unclamped   = low_scaled + ((weight * (high_sample - low_scaled) + 16) >>> 5);
    fused       = unclamped < 0 ? 0 : (unclamped > 65535 ? 65535 : unclamped);
    return {low == 4095, 16'(fused)};
  endfunction

  // ==========================================================================
  // Gain multiplier, exhaustive
  // ==========================================================================

  logic [11:0] gain_sample = '0;
  logic [11:0] gain_ratio  = '0;
  logic [15:0] gain_scaled_sum;
  logic [15:0] gain_scaled_carry;
  logic [15:0] gain_scaled;
  logic [15:0] gain_expected [GAIN_LATENCY+1];
  logic [23:0] gain_inputs   [GAIN_LATENCY+1];
  logic        gain_checked  [GAIN_LATENCY+1];
  logic [24:0] gain_index    = '0;
  int          gain_drain    = 0;
  int          gain_checks   = 0;

  dms_gain_multiplier u_gain (
    .clk          (clk),
    .sample       (gain_sample),
    .ratio        (gain_ratio),
    .scaled_sum   (gain_scaled_sum),
    .scaled_carry (gain_scaled_carry)
  );

  // The two halves must add up without a carry out of bit 15
  assign gain_scaled = 16'(gain_scaled_sum + gain_scaled_carry);

  initial begin
    for (int stage = 0; stage <= GAIN_LATENCY; stage++) begin
      gain_checked[stage] = 1'b0;
    end
  end

  // Inputs change and outputs are compared at the falling edge. The ratio is
  // a frame setting, so the pipeline drains before it changes.
  always @(negedge clk) begin
    if (gain_checked[GAIN_LATENCY]) begin
      gain_checks++;
      if (gain_scaled !== gain_expected[GAIN_LATENCY]
          || 17'(gain_scaled_sum) + 17'(gain_scaled_carry) > 17'hFFFF) begin
        report_mismatch($sformatf("gain %0d x %0d gave %0d, expected %0d",
                                  gain_inputs[GAIN_LATENCY][11:0], gain_inputs[GAIN_LATENCY][23:12],
                                  gain_scaled, gain_expected[GAIN_LATENCY]));
      end
    end

    for (int stage = GAIN_LATENCY; stage > 0; stage--) begin
      gain_expected[stage] = gain_expected[stage-1];
      gain_inputs[stage]   = gain_inputs[stage-1];
      gain_checked[stage]  = gain_checked[stage-1];
    end
    gain_checked[1] = 1'b0;

    if (gain_index[11:0] == 12'd0 && gain_index != 25'd0 && gain_drain < GAIN_LATENCY) begin
      gain_drain++;
    end else if (!gain_index[24]) begin
      gain_sample      = gain_index[11:0];
      gain_ratio       = gain_index[23:12];
      gain_expected[1] = 16'((int'(gain_sample) * int'(gain_ratio) + 128) >>> 8);
      gain_inputs[1]   = {gain_ratio, gain_sample};
      gain_checked[1]  = 1'b1;
      gain_index       = gain_index + 25'd1;
      gain_drain       = 0;
    end
  end

  // ==========================================================================
  // Blend multiplier, exhaustive over weight and difference
  // ==========================================================================

  logic [5:0]  blend_weight     = '0;
  logic [16:0] blend_difference = '0;
  logic [15:0] blend_base       = '0;
  logic [18:0] blend_sum;
  logic [18:0] blend_carry;
  logic [18:0] blend_expected [BLEND_LATENCY+1];
  logic        blend_checked  [BLEND_LATENCY+1];
  logic [23:0] blend_index      = '0;
  bit          blend_seeded     = 1'b0;
  int          blend_checks     = 0;
  int          blend_signed_difference;

  dms_blend_multiplier u_blend (
    .clk         (clk),
    .weight      (blend_weight),
    .difference  (blend_difference),
    .base        (blend_base),
    .blend_sum   (blend_sum),
    .blend_carry (blend_carry)
  );

  initial begin
    for (int stage = 0; stage <= BLEND_LATENCY; stage++) begin
      blend_checked[stage] = 1'b0;
    end
  end

  always @(negedge clk) begin
    if (blend_checked[BLEND_LATENCY]) begin
      blend_checks++;
      if (19'(blend_sum + blend_carry) !== blend_expected[BLEND_LATENCY]) begin
        report_mismatch($sformatf("blend %0d + %0d x %0d gave %0d, expected %0d",
                                  blend_base, blend_weight, $signed(blend_difference),
                                  $signed(19'(blend_sum + blend_carry)),
                                  $signed(blend_expected[BLEND_LATENCY])));
      end
    end

    for (int stage = BLEND_LATENCY; stage > 0; stage--) begin
      blend_expected[stage] = blend_expected[stage-1];
      blend_checked[stage]  = blend_checked[stage-1];
    end

    if (!blend_seeded) begin
      void'($urandom(seed));
      blend_seeded = 1'b1;
    end

    if (!blend_index[23]) begin
      blend_weight            = blend_index[22:17];
      blend_difference        = blend_index[16:0];
      blend_base              = 16'($urandom);
      blend_signed_difference = int'($signed(blend_difference));
      blend_expected[1]       = 19'(int'(blend_base) + ((int'(blend_weight) * blend_signed_difference + 16) >>> 5));
      blend_checked[1]        = 1'b1;
      blend_index             = blend_index + 24'd1;
    end else begin
      blend_checked[1] = 1'b0;
    end
  end

  // ==========================================================================
  // Lane, directed and random
  // ==========================================================================

  logic [11:0]  high_code    = '0;
  logic [11:0]  low_code     = '0;
  logic [11:0]  black_high   = '0;
  logic [11:0]  black_low    = '0;
  logic [11:0]  ratio        = 12'h100;
  logic [11:0]  knee         = 12'd4095;
  logic [191:0] weight_table = '0;
  logic [15:0]  fused;
  logic         saturated;
  logic [31:0]  blend_free;

  for (genvar entry = 0; entry < 32; entry++) begin : g_blend_free
    assign blend_free[entry] = weight_table[6*entry +: 6] == 6'd32;
  end

  dms_fusion_lane u_lane (
    .clk          (clk),
    .scan_en      (1'b0),
    .high_code    (high_code),
    .low_code     (low_code),
    .black_high   (black_high),
    .black_low    (black_low),
    .ratio        (ratio),
    .knee         (knee),
    .weight_table (weight_table),
    .blend_free   (blend_free),
    .fused        (fused),
    .saturated    (saturated)
  );

  logic [16:0] lane_expected [LANE_LATENCY+1];
  logic        lane_checked  [LANE_LATENCY+1];
  int          lane_checks   = 0;
  int          frame_count   = 0;
  int          frame_step    = 0;
  int          directed_step = 0;
  bit          lane_done     = 1'b0;
  bit          lane_seeded   = 1'b0;

  // Cases that must each be seen at least once
  typedef enum int {
    W0_ABOVE, W0_BELOW, W31_ABOVE, W31_BELOW, W32_ABOVE, W32_BELOW, W63_ABOVE, W63_BELOW,
    BLACK_ABOVE_HIGH, BLACK_ABOVE_LOW, RATIO_ZERO, RATIO_FULL, KNEE_ZERO, KNEE_FULL,
    CLAMP_ZERO, LARGEST_OUTPUT, SATURATED_SET, SATURATED_CLEAR, KNEE_UNSATURATED,
    SATURATED_BELOW_KNEE, CASE_COUNT
  } lane_case_t;

  int case_hits [CASE_COUNT];

  initial begin
    for (int stage = 0; stage <= LANE_LATENCY; stage++) begin
      lane_checked[stage] = 1'b0;
    end
    for (int index = 0; index < CASE_COUNT; index++) begin
      case_hits[index] = 0;
    end
  end

  // Generators
  function automatic logic [11:0] pick_black();
    case ($urandom_range(5))
      0:       return 12'd0;
      1:       return 12'd4095;
      2:       return 12'($urandom_range(300));
      default: return 12'($urandom_range(4095));
    endcase
  endfunction

  function automatic logic [11:0] pick_ratio();
    case ($urandom_range(5))
      0:       return 12'h000;
      1:       return 12'hFFF;
      2:       return 12'h100;
      3:       return 12'($urandom_range(12'h180));
      default: return 12'($urandom_range(4095));
    endcase
  endfunction

  function automatic logic [11:0] pick_knee();
    case ($urandom_range(4))
      0:       return 12'd0;
      1:       return 12'd4095;
      default: return 12'($urandom_range(4095));
    endcase
  endfunction

  function automatic logic [191:0] pick_table();
    logic [191:0] entries;
    int           mode;
    int           corner;

    mode = $urandom_range(3);
    for (int entry = 0; entry < 32; entry++) begin
      corner = $urandom_range(3);
      case (mode)
        0:       entries[6*entry +: 6] = 6'd32;
        1:       entries[6*entry +: 6] = 6'($urandom_range(63));
        default: entries[6*entry +: 6] = corner == 0 ? 6'd0 : corner == 1 ? 6'd31 : corner == 2 ? 6'd32 : 6'd63;
      endcase
    end
    return entries;
  endfunction

  function automatic logic [11:0] pick_code(input logic [11:0] black);
    int near;

    case ($urandom_range(6))
      0:       return 12'd0;
      1:       return 12'd4095;
      2: begin
        near = int'(black) + int'($urandom_range(64)) - 32;
        return near < 0 ? 12'd0 : near > 4095 ? 12'd4095 : 12'(near);
      end
      default: return 12'($urandom_range(4095));
    endcase
  endfunction

  // Directed frames: {black_high, black_low, ratio, knee, table entry, high, low}
  localparam int DIRECTED = 12;

  function automatic void directed_case(input int index, output logic [11:0] values [7]);
    case (index)
      // Largest output: H' = 0, Ls = 65504, weight 0
      0: values = '{12'd0, 12'd0, 12'hFFF, 12'd4095, 12'd0, 12'd0, 12'd4095};
      // Clamp at zero: H' = 0, Ls = 65504, weight 63
      1: values = '{12'd0, 12'd0, 12'hFFF, 12'd4095, 12'd63, 12'd0, 12'd4095};
      // Weight 32 takes the high-gain sample (H' = 1000, Ls = 960)
      2: values = '{12'd0, 12'd0, 12'h0F0, 12'd4095, 12'd32, 12'd1000, 12'd1024};
      // Weight 63 above and below Ls
      3: values = '{12'd0, 12'd0, 12'h100, 12'd4095, 12'd63, 12'd800, 12'd700};
      4: values = '{12'd0, 12'd0, 12'h100, 12'd4095, 12'd63, 12'd700, 12'd800};
      // Weight 31 above and below Ls
      5: values = '{12'd0, 12'd0, 12'h100, 12'd4095, 12'd31, 12'd801, 12'd700};
      6: values = '{12'd0, 12'd0, 12'h100, 12'd4095, 12'd31, 12'd700, 12'd801};
      // Black levels above both codes
      7: values = '{12'd4095, 12'd4095, 12'h100, 12'd4095, 12'd32, 12'd4000, 12'd17};
      // Knee at zero forces weight 0 on every sample
      8: values = '{12'd0, 12'd0, 12'h100, 12'd0, 12'd63, 12'd100, 12'd50};
      // Knee at 4095 acts at full scale only
      9: values = '{12'd0, 12'd0, 12'h100, 12'd4095, 12'd63, 12'd4095, 12'd4000};
      // Above the knee one code below the low-gain clip: Ls, not saturated
      10: values = '{12'd64, 12'd16, 12'h800, 12'd3800, 12'd32, 12'd4095, 12'd4094};
      // Clipped low-gain code below the knee: blended, saturated
      default: values = '{12'd64, 12'd16, 12'h800, 12'd3800, 12'd32, 12'd1000, 12'd4095};
    endcase
  endfunction

  // One sample a cycle. The configuration changes only between frames,
  // after the pipeline has drained.
  always @(negedge clk) begin
    int          high_sample;
    int          low_scaled;
    int          weight;
    int          unclamped;
    logic [16:0] expected;
    logic [11:0] values [7];

    if (lane_checked[LANE_LATENCY]) begin
      lane_checks++;
      if ({saturated, fused} !== lane_expected[LANE_LATENCY]) begin
        report_mismatch($sformatf("lane gave saturated %0d fused %0d, expected %0d %0d",
                                  saturated, fused, lane_expected[LANE_LATENCY][16],
                                  lane_expected[LANE_LATENCY][15:0]));
      end
    end

    for (int stage = LANE_LATENCY; stage > 0; stage--) begin
      lane_expected[stage] = lane_expected[stage-1];
      lane_checked[stage]  = lane_checked[stage-1];
    end
    lane_checked[1] = 1'b0;

    if (!lane_seeded) begin
      void'($urandom(seed + 1));
      lane_seeded = 1'b1;
    end

    if (!lane_done) begin
      // New frame
      if (frame_step == 0) begin
        if (directed_step < DIRECTED) begin
          directed_case(directed_step, values);
          black_high   = values[0];
          black_low    = values[1];
          ratio        = values[2];
          knee         = values[3];
          weight_table = {32{values[4][5:0]}};
        end else begin
          black_high   = pick_black();
          black_low    = pick_black();
          ratio        = pick_ratio();
          knee         = pick_knee();
          weight_table = pick_table();
        end
        frame_count++;
      end

      // Sample or drain
      if (frame_step < FRAME_SAMPLES) begin
        if (directed_step < DIRECTED) begin
          directed_case(directed_step, values);
          high_code = values[5];
          low_code  = values[6];
        end else begin
          high_code = pick_code(black_high);
          low_code  = pick_code(black_low);
        end

        expected = fusion_model(int'(high_code), int'(low_code), int'(black_high), int'(black_low),
                                int'(ratio), int'(knee), weight_table,
                                high_sample, low_scaled, weight, unclamped);
        lane_expected[1] = expected;
        lane_checked[1]  = 1'b1;

        if (weight == 0 && high_sample > low_scaled) case_hits[W0_ABOVE]++;
        if (weight == 0 && high_sample < low_scaled) case_hits[W0_BELOW]++;
        if (weight == 31 && high_sample > low_scaled) case_hits[W31_ABOVE]++;
        if (weight == 31 && high_sample < low_scaled) case_hits[W31_BELOW]++;
        if (weight == 32 && high_sample > low_scaled) case_hits[W32_ABOVE]++;
        if (weight == 32 && high_sample < low_scaled) case_hits[W32_BELOW]++;
        if (weight == 63 && high_sample > low_scaled) case_hits[W63_ABOVE]++;
        if (weight == 63 && high_sample < low_scaled) case_hits[W63_BELOW]++;
        if (black_high > high_code) case_hits[BLACK_ABOVE_HIGH]++;
        if (black_low > low_code) case_hits[BLACK_ABOVE_LOW]++;
        if (ratio == 12'h000) case_hits[RATIO_ZERO]++;
        if (ratio == 12'hFFF) case_hits[RATIO_FULL]++;
        if (knee == 12'd0) case_hits[KNEE_ZERO]++;
        if (knee == 12'd4095) case_hits[KNEE_FULL]++;
        if (unclamped < 0) case_hits[CLAMP_ZERO]++;
        if (unclamped == 65504) case_hits[LARGEST_OUTPUT]++;
        if (expected[16]) case_hits[SATURATED_SET]++;
        if (!expected[16]) case_hits[SATURATED_CLEAR]++;
        if (high_sample >= int'(knee) && low_code != 12'd4095) case_hits[KNEE_UNSATURATED]++;
        if (high_sample < int'(knee) && low_code == 12'd4095) case_hits[SATURATED_BELOW_KNEE]++;
      end

      if (frame_step == FRAME_SAMPLES + LANE_LATENCY) begin
        frame_step = 0;
        if (directed_step < DIRECTED) begin
          directed_step++;
        end
        if (gain_index[24] && blend_index[23]) begin
          lane_done = 1'b1;
        end
      end else begin
        frame_step++;
      end
    end
  end

  // ==========================================================================
  // End of run
  // ==========================================================================

  initial begin
    lane_case_t lane_case;

    for (int cycle = 0; cycle < WATCHDOG && !lane_done; cycle++) begin
      @(posedge clk);
    end
    repeat (LANE_LATENCY + GAIN_LATENCY + 2) @(posedge clk);

    $display("gain checks  %0d", gain_checks);
    $display("blend checks %0d", blend_checks);
    $display("lane checks  %0d in %0d frames", lane_checks, frame_count);
    for (int index = 0; index < CASE_COUNT; index++) begin
      lane_case = lane_case_t'(index);
      $display("case %s %0d", lane_case.name(), case_hits[index]);
      if (case_hits[index] == 0) begin
        report_mismatch($sformatf("case %s never reached", lane_case.name()));
      end
    end

    if (gain_checks != 1 << 24) begin
      report_mismatch("gain multiplier not run over all inputs");
    end
    if (blend_checks != 1 << 23) begin
      report_mismatch("blend multiplier not run over all inputs");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("unit test failed");
    end
    $finish;
  end

endmodule
