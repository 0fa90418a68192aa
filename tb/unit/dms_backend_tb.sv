// ============================================================================
// dms_backend_tb.sv
// Window to output stream against the interface function
// ============================================================================

module dms_backend_tb;

  localparam int WIDTH    = 1920;
  localparam int STEPS    = 961;
  localparam int LATENCY  = 6;
  localparam int VARIANTS = 3;

  // --------------------------------------------------------------------------
  // Clock, reset and run control
  // --------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst_n;
  int   cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic [14:0]  row_select_e9;
  logic         mirror_left_e9;
  logic         mirror_right_e9;
  logic [159:0] fused_e9;
  logic [9:0]   saturated_e9;
  logic         center_odd_e9;
  logic         valid_e9;
  logic         sof_e9;
  logic         last_e9;
  logic [15:0]  dir_margin;
  logic [15:0]  dir_limit;

  // Window and back-end clocks, gated as in the top level. Each gate is a
  // latch transparent while clk is low, so an enable driven at the falling
  // edge acts on the next rising edge.
  logic window_enable;
  logic window_enable_latched;
  logic window_clk;
  logic backend_enable;
  logic backend_enable_latched;
  logic backend_clk;

  always @(clk or window_enable or backend_enable) begin
    if (!clk) begin
      window_enable_latched  <= window_enable;
      backend_enable_latched <= backend_enable;
    end
  end

  assign window_clk  = clk & window_enable_latched;
  assign backend_clk = clk & backend_enable_latched;

  // Control pipeline from E9 to the edges at which the back end takes it
  logic         center_odd_e10;
  logic [14:10] valid_at;
  logic [14:10] sof_at;
  logic [14:10] last_at;

  always_ff @(posedge clk) begin
    center_odd_e10 <= center_odd_e9;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_at <= '0;
      sof_at   <= '0;
      last_at  <= '0;
    end else begin
      valid_at <= {valid_at[13:10], valid_e9};
      sof_at   <= {sof_at[13:10], sof_e9};
      last_at  <= {last_at[13:10], last_e9};
    end
  end

  // --------------------------------------------------------------------------
  // Devices under test, one chain per direction count
  // --------------------------------------------------------------------------
  logic [95:0] out_data  [VARIANTS];
  logic        out_valid [VARIANTS];
  logic        out_sof   [VARIANTS];
  logic        out_last  [VARIANTS];

  for (genvar v = 0; v < VARIANTS; v++) begin : g_variant
    logic [479:0] window_e10;
    logic [29:0]  saturated_e10;
    logic [2:0]   decision_e13;
    logic [95:0]  rgb_e14;
    logic [95:0]  tdata;
    logic         tvalid;
    logic         tuser;
    logic         tlast;

    dms_window #(
      .NUM_DIRECTIONS  (v + 2)
    ) u_window (
      .clk             (window_clk),
      .row_select_e9   (row_select_e9),
      .mirror_left_e9  (mirror_left_e9),
      .mirror_right_e9 (mirror_right_e9),
      .fused_e9        (fused_e9),
      .saturated_e9    (saturated_e9),
      .window_e10      (window_e10),
      .saturated_e10   (saturated_e10)
    );

    dms_direction #(
      .NUM_DIRECTIONS (v + 2)
    ) u_direction (
      .clk            (backend_clk),
      .window_e10     (window_e10),
      .saturated_e10  (saturated_e10),
      .dir_margin     (dir_margin),
      .dir_limit      (dir_limit),
      .decision_e13   (decision_e13)
    );

    dms_interpolate u_interpolate (
      .clk            (backend_clk),
      .window_e10     (window_e10),
      .center_odd_e10 (center_odd_e10),
      .decision_e13   (decision_e13),
      .rgb_e14        (rgb_e14)
    );

    dms_stream_out u_stream_out (
      .clk            (clk),
      .rst_n          (rst_n),
      .hold_next      (1'b0),
      .rgb_e14        (rgb_e14),
      .valid_e14      (valid_at[14]),
      .sof_e14        (sof_at[14]),
      .last_e14       (last_at[14]),
      .m_axis_tdata   (tdata),
      .m_axis_tvalid  (tvalid),
      .m_axis_tuser   (tuser),
      .m_axis_tlast   (tlast)
    );

    assign out_data[v]  = tdata;
    assign out_valid[v] = tvalid;
    assign out_sof[v]   = tuser;
    assign out_last[v]  = tlast;
  end

  // --------------------------------------------------------------------------
  // Random source
  // --------------------------------------------------------------------------
  // A local xorshift generator gives the same stimulus in every simulator.
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int below(int limit);
    return int'(next_random() % limit);
  endfunction

  // --------------------------------------------------------------------------
  // Run content
  // --------------------------------------------------------------------------
  // Lane pair q carries lane_value[q], and window row p reads lane pair
  // row_map[p], so F(i, j) of pixel x is lane_value[row_map[2+i]][x+j].
  int   lane_value [5][WIDTH];
  bit   lane_sat   [5][WIDTH];
  int   row_map    [5];
  bit   odd_row;
  int   margin;
  int   limit;

  function automatic void fill_lanes(int scenario);
    int level;
    int period;
    int slope_row;
    int slope_column;
    int amplitude;

    level        = below(65536);
    period       = 2 + below(7);
    slope_row    = below(3) - 1;
    slope_column = below(3) - 1;
    if (slope_row == 0 && slope_column == 0) begin
      slope_column = 1;
    end
    amplitude    = 1 + below(30000);

    for (int q = 0; q < 5; q++) begin
      for (int x = 0; x < WIDTH; x++) begin
        case (scenario)
          // uniform
          0: begin
            lane_value[q][x] = below(65536);
            lane_sat[q][x]   = below(16) == 0;
          end
          // small values, many ties
          1: begin
            lane_value[q][x] = below(4);
            lane_sat[q][x]   = below(32) == 0;
          end
          // full scale, heavy saturation
          2: begin
            lane_value[q][x] = (below(3) == 0) ? below(4) : 65535 - below(4);
            lane_sat[q][x]   = below(4) == 0;
          end
          // oriented stripes with noise
          3: begin
            lane_value[q][x] = level / 4 + below(64);
            if (((slope_row * q + slope_column * x + 64 * period) % period) < period / 2) begin
              lane_value[q][x] = lane_value[q][x] + amplitude;
            end
            lane_sat[q][x]   = below(200) == 0;
          end
          // half saturated
          4: begin
            lane_value[q][x] = below(65536);
            lane_sat[q][x]   = below(2) == 0;
          end
          // flat
          5: begin
            lane_value[q][x] = level;
            lane_sat[q][x]   = 1'b0;
          end
          // every sample saturated
          6: begin
            lane_value[q][x] = below(65536);
            lane_sat[q][x]   = 1'b1;
          end
          // ramp with noise
          default: begin
            lane_value[q][x] = (level / 2 + 3 * x + 500 * q + below(16)) % 65536;
            lane_sat[q][x]   = below(64) == 0;
          end
        endcase
      end
    end
  endfunction

  function automatic void choose_rows(int scenario);
    // Border rows read the same lane pair twice, as row mirroring does
    int border;

    border = below(5);
    for (int p = 0; p < 5; p++) begin
      row_map[p] = (scenario == 3) ? p : below(5);
    end
    if (border == 0) begin
      row_map[0] = row_map[4];
      row_map[1] = row_map[3];
    end else if (border == 1) begin
      row_map[3] = row_map[1];
      row_map[4] = row_map[0];
    end
  endfunction

  // --------------------------------------------------------------------------
  // Reference, from the interface function
  // --------------------------------------------------------------------------
  typedef struct {
    int score [4];
    int best;
    int second;
    int excluded;
  } ranking_t;

  function automatic int mirrored(int x);
    if (x < 0) begin
      return -x;
    end
    if (x > WIDTH - 1) begin
      return 2 * (WIDTH - 1) - x;
    end
    return x;
  endfunction

  function automatic int pixel_at(int x, int i, int j);
    return lane_value[row_map[2 + i]][mirrored(x + j)];
  endfunction

  function automatic bit saturated_at(int x, int i, int j);
    return lane_sat[row_map[2 + i]][mirrored(x + j)];
  endfunction

  // |F(ia, ja) - F(ib, jb)| of pixel x, zero when a sample is saturated
  int excluded_terms;

  function automatic int difference(int x, int ia, int ja, int ib, int jb);
    int value;

    if (saturated_at(x, ia, ja) || saturated_at(x, ib, jb)) begin
      excluded_terms++;
      return 0;
    end
    value = pixel_at(x, ia, ja) - pixel_at(x, ib, jb);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int gradient(int x, int direction);
    case (direction)
      0:       return difference(x, 0, -1, 0, 1) + difference(x, 0, -2, 0, 0)
                    + difference(x, 0, 2, 0, 0);
      1:       return difference(x, -1, 0, 1, 0) + difference(x, -2, 0, 0, 0)
                    + difference(x, 2, 0, 0, 0);
      2:       return difference(x, -1, 1, 1, -1) + difference(x, -2, 2, 0, 0)
                    + difference(x, 2, -2, 0, 0);
      default: return difference(x, -1, -1, 1, 1) + difference(x, -2, -2, 0, 0)
                    + difference(x, 2, 2, 0, 0);
    endcase
  endfunction

  // Pair scores of output beat b, the best direction and the runner-up score
  function automatic ranking_t rank_pair(int directions, int b);
    ranking_t ranking;

    excluded_terms = 0;
    for (int d = 0; d < directions; d++) begin
      ranking.score[d] = gradient(2 * b, d) + gradient(2 * b + 1, d);
    end
    ranking.excluded = excluded_terms;
    ranking.best = 0;
    for (int d = 1; d < directions; d++) begin
      if (ranking.score[d] < ranking.score[ranking.best]) begin
        ranking.best = d;
      end
    end
    ranking.second = 1 << 30;
    for (int d = 0; d < directions; d++) begin
      if (d != ranking.best && ranking.score[d] < ranking.second) begin
        ranking.second = ranking.score[d];
      end
    end
    return ranking;
  endfunction

  // Cases that the runs must reach, per variant
  int decisions    [VARIANTS][4];
  int fallbacks    [VARIANTS];
  int ties         [VARIANTS];
  int at_margin    [VARIANTS];
  int below_margin [VARIANTS];
  int at_limit     [VARIANTS];
  int above_limit  [VARIANTS];
  int exclusions;

  // Decision of output beat b as {fallback, code}
  function automatic logic [2:0] pair_decision(int variant, int b);
    ranking_t ranking;
    int       lead;
    int       best_score;
    bit       fallback;

    ranking    = rank_pair(variant + 2, b);
    best_score = ranking.score[ranking.best];
    lead       = ranking.second - best_score;
    fallback   = lead < margin || best_score > limit;

    exclusions += ranking.excluded;
    if (fallback) begin
      fallbacks[variant]++;
    end else begin
      decisions[variant][ranking.best]++;
    end
    if (lead == 0 && !fallback) begin
      ties[variant]++;
    end
    if (margin > 0 && best_score <= limit && lead == margin) begin
      at_margin[variant]++;
    end
    if (margin > 0 && best_score <= limit && lead == margin - 1) begin
      below_margin[variant]++;
    end
    if (lead >= margin && best_score == limit) begin
      at_limit[variant]++;
    end
    if (lead >= margin && best_score == limit + 1) begin
      above_limit[variant]++;
    end
    return {fallback, 2'(ranking.best)};
  endfunction

  function automatic int avg2(int a, int b);
    return (a + b + 1) >> 1;
  endfunction

  function automatic int avg4(int a, int b, int c, int d);
    return (a + b + c + d + 2) >> 2;
  endfunction

  // Returns {B, G, R} of pixel x in the current row. The decision acts only
  // at the R or B site.
  function automatic logic [47:0] reference_pixel(int x, logic [2:0] decision);
    bit fallback;
    int best;
    int red;
    int green;
    int blue;
    int native;
    int cross_average;
    int diagonal_average;

    fallback = decision[2];
    best     = int'(decision[1:0]);
    native   = pixel_at(x, 0, 0);

    if ((x % 2) == int'(odd_row)) begin
      if (!fallback && best == 0) begin
        cross_average = avg2(pixel_at(x, 0, -1), pixel_at(x, 0, 1));
      end else if (!fallback && best == 1) begin
        cross_average = avg2(pixel_at(x, -1, 0), pixel_at(x, 1, 0));
      end else begin
        cross_average = avg4(pixel_at(x, 0, -1), pixel_at(x, 0, 1), pixel_at(x, -1, 0), pixel_at(x, 1, 0));
      end

      if (!fallback && best == 2) begin
        diagonal_average = avg2(pixel_at(x, -1, 1), pixel_at(x, 1, -1));
      end else if (!fallback && best == 3) begin
        diagonal_average = avg2(pixel_at(x, -1, -1), pixel_at(x, 1, 1));
      end else begin
        diagonal_average = avg4(pixel_at(x, -1, -1), pixel_at(x, -1, 1), pixel_at(x, 1, -1), pixel_at(x, 1, 1));
      end

      green = cross_average;
      red   = odd_row ? diagonal_average : native;
      blue  = odd_row ? native : diagonal_average;
    end else begin
      green = native;
      if (odd_row) begin
        red  = avg2(pixel_at(x, -1, 0), pixel_at(x, 1, 0));
        blue = avg2(pixel_at(x, 0, -1), pixel_at(x, 0, 1));
      end else begin
        red  = avg2(pixel_at(x, 0, -1), pixel_at(x, 0, 1));
        blue = avg2(pixel_at(x, -1, 0), pixel_at(x, 1, 0));
      end
    end

    return {blue[15:0], green[15:0], red[15:0]};
  endfunction

  // --------------------------------------------------------------------------
  // Thresholds
  // --------------------------------------------------------------------------
  // Some runs take the margin or limit from a pair of their own data, so
  // that the lead or the best score meets the threshold exactly or misses it
  // by one.
  function automatic bit threshold_edge(bit on_margin);
    ranking_t ranking;
    int       b;
    int       best_score;
    int       lead;

    for (int attempt = 0; attempt < 200; attempt++) begin
      b          = below(STEPS - 1);
      ranking    = rank_pair(2 + below(VARIANTS), b);
      best_score = ranking.score[ranking.best];
      lead       = ranking.second - best_score;
      if (on_margin && lead >= 1 && lead <= 65534) begin
        margin = lead + below(2);
        limit  = 65535;
        return 1'b1;
      end
      if (!on_margin && best_score >= 1 && best_score <= 65535) begin
        margin = 0;
        limit  = best_score - below(2);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void choose_thresholds();
    case (below(8))
      0: begin
        margin = 0;
        limit  = 65535;
      end
      1: begin
        margin = 1;
        limit  = 65535;
      end
      2: begin
        margin = below(4096);
        limit  = 65535;
      end
      3: begin
        margin = 0;
        limit  = below(65536);
      end
      4: begin
        margin = below(65536);
        limit  = below(65536);
      end
      5: begin
        margin = 65535;
        limit  = 0;
      end
      6: begin
        if (!threshold_edge(1'b1)) begin
          margin = 1;
          limit  = 65535;
        end
      end
      default: begin
        if (!threshold_edge(1'b0)) begin
          margin = 0;
          limit  = below(65536);
        end
      end
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Expected beats and output monitor
  // --------------------------------------------------------------------------
  typedef struct packed {
    int                  due;
    logic [2:0][95:0]    data;
    logic                sof;
    logic                last;
  } beat_t;

  beat_t expected [$];
  int    pushed  = 0;
  int    dropped = 0;
  int    checked = 0;
  int    errors  = 0;

  function automatic beat_t expected_beat(int step, bit frame_start);
    beat_t      beat;
    logic [2:0] decision;

    beat.due = cycle + LATENCY;
    for (int v = 0; v < VARIANTS; v++) begin
      decision     = pair_decision(v, step - 1);
      beat.data[v] = {reference_pixel(2*step - 1, decision), reference_pixel(2*step - 2, decision)};
    end
    beat.sof  = frame_start && step == 1;
    beat.last = step == STEPS - 1;
    return beat;
  endfunction

  function automatic void report_error(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, text);
    end
  endfunction

  always @(negedge clk) begin
    beat_t head;
    bit    due_now;

    due_now = expected.size() != 0 && expected[0].due == cycle;
    if (expected.size() != 0 && expected[0].due < cycle) begin
      report_error($sformatf("beat due at %0d was skipped", expected[0].due));
      expected.delete();
    end

    head = '0;
    if (due_now) begin
      head = expected.pop_front();
      checked++;
    end

    for (int v = 0; v < VARIANTS; v++) begin
      if (out_valid[v] !== due_now) begin
        report_error($sformatf("N=%0d tvalid %b, expected %b", v + 2, out_valid[v], due_now));
      end
      if (out_data[v] !== head.data[v]) begin
        report_error($sformatf("N=%0d tdata %h, expected %h", v + 2, out_data[v], head.data[v]));
      end
      if (out_sof[v] !== head.sof || out_last[v] !== head.last) begin
        report_error($sformatf("N=%0d tuser %b tlast %b, expected %b %b", v + 2, out_sof[v], out_last[v],
                               head.sof, head.last));
      end
    end
  end

  // Outputs must fall with the reset, without waiting for a clock
  always @(negedge rst_n) begin
    #1;
    for (int v = 0; v < VARIANTS; v++) begin
      if (out_valid[v] !== 1'b0 || out_data[v] !== '0 || out_sof[v] !== 1'b0 || out_last[v] !== 1'b0) begin
        report_error($sformatf("N=%0d outputs not cleared by reset", v + 2));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Drive
  // --------------------------------------------------------------------------
  // Between runs the window clock runs or stops at random, and the back-end
  // clock too once the last step has left E14. Steps 0 and 1 refill the
  // window completely, so neither may change a result.
  int drain = 0;

  task automatic idle(int cycles);
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      window_enable   = 1'(next_random());
      backend_enable  = (drain > 0) || 1'(next_random());
      drain           = (drain > 0) ? drain - 1 : 0;
      mirror_left_e9  = 1'(next_random());
      mirror_right_e9 = 1'(next_random());
      row_select_e9   = 15'(next_random());
      valid_e9        = 1'b0;
      sof_e9          = 1'(next_random());
      last_e9         = 1'(next_random());
      fused_e9        = {5{next_random()}};
      saturated_e9    = 10'(next_random());
    end
  endtask

  // One run of steps 0 to 960. A reset step above 0 pulls rst_n low in that
  // step and abandons the rest of the run.
  task automatic run(bit frame_start, int reset_step);
    for (int step = 0; step < STEPS; step++) begin
      @(negedge clk);
      window_enable   = 1'b1;
      backend_enable  = 1'b1;
      drain           = LATENCY - 2;
      mirror_left_e9  = step == 1;
      mirror_right_e9 = step == STEPS - 1;
      center_odd_e9   = odd_row;
      valid_e9        = step >= 1;
      sof_e9          = frame_start && step == 1;
      last_e9         = step == STEPS - 1;
      for (int p = 0; p < 5; p++) begin
        row_select_e9[3*p +: 3] = 3'(row_map[p]);
      end

      // Sideband without valid must not reach the port
      if (step == 0) begin
        sof_e9  = 1'(next_random());
        last_e9 = 1'(next_random());
      end

      // The right border step takes no lane data
      for (int q = 0; q < 5; q++) begin
        if (step < STEPS - 1) begin
          fused_e9[32*q +: 16]    = 16'(lane_value[q][2*step]);
          fused_e9[32*q+16 +: 16] = 16'(lane_value[q][2*step+1]);
          saturated_e9[2*q]       = lane_sat[q][2*step];
          saturated_e9[2*q+1]     = lane_sat[q][2*step+1];
        end else begin
          fused_e9[32*q +: 32]    = next_random();
          saturated_e9[2*q +: 2]  = 2'(next_random());
        end
      end

      if (step >= 1) begin
        expected.push_back(expected_beat(step, frame_start));
        pushed++;
      end

      if (reset_step > 0 && step == reset_step) begin
        #2;
        rst_n = 1'b0;
        dropped += expected.size();
        expected.delete();
        idle(3);
        #2;
        rst_n = 1'b1;
        return;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  int runs;
  int seed;

  initial begin
    if (!$value$plusargs("runs=%d", runs)) begin
      runs = 48;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ longint'(seed);
    end

    rst_n          = 1'b0;
    dir_margin     = '0;
    dir_limit      = '1;
    margin         = 0;
    limit          = 65535;
    odd_row        = 1'b0;
    center_odd_e9  = 1'b0;
    window_enable  = 1'b0;
    backend_enable = 1'b0;
    idle(4);
    rst_n = 1'b1;
    idle(4);

    for (int r = 0; r < runs; r++) begin
      int scenario;
      int gap;

      scenario = r % 8;
      gap      = (r % 3 == 0) ? 1 : 8 + below(8);
      odd_row  = below(2) == 1;
      fill_lanes(scenario);
      choose_rows(scenario);

      // Thresholds change only while no beat is in flight
      idle(gap);
      if (gap >= 8) begin
        choose_thresholds();
        dir_margin = 16'(margin);
        dir_limit  = 16'(limit);
      end
      run(r % 6 == 0, 0);
    end

    // Reset in mid-run, then a clean run
    idle(10);
    fill_lanes(0);
    choose_rows(0);
    run(1'b1, 300);
    idle(10);
    fill_lanes(3);
    choose_rows(3);
    run(1'b1, 0);
    idle(LATENCY + 4);

    // Coverage of the cases that the runs were meant to reach
    for (int v = 0; v < VARIANTS; v++) begin
      $display("N=%0d directions %0d %0d %0d %0d, fallback %0d, ties %0d, margin %0d/%0d, limit %0d/%0d",
               v + 2, decisions[v][0], decisions[v][1], decisions[v][2], decisions[v][3],
               fallbacks[v], ties[v], at_margin[v], below_margin[v], at_limit[v], above_limit[v]);
      for (int d = 0; d < v + 2; d++) begin
        if (decisions[v][d] == 0) begin
          report_error($sformatf("N=%0d direction %0d never chosen", v + 2, d));
        end
      end
      if (fallbacks[v] == 0 || ties[v] == 0) begin
        report_error($sformatf("N=%0d fallback or tie case not reached", v + 2));
      end
      if (at_margin[v] == 0 || below_margin[v] == 0 || at_limit[v] == 0 || above_limit[v] == 0) begin
        report_error($sformatf("N=%0d margin or limit edge not reached", v + 2));
      end
    end
    $display("beats %0d, excluded terms %0d", checked, exclusions);
    if (checked != pushed - dropped || expected.size() != 0 || checked < (runs + 1) * 960) begin
      report_error($sformatf("checked %0d of %0d beats", checked, pushed - dropped));
    end
    if (exclusions == 0) begin
      report_error("no saturated term was excluded");
    end

    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
