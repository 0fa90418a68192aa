// ============================================================================
// dms_tb.sv
// Self-checking top-level testbench of dms_top
// ============================================================================

module dms_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int          MAX_LINES         = 1 << 18;
  localparam int          END_MARGIN        = 4_000;
  localparam longint      HARD_LIMIT        = 8_000_000;
  localparam int          REPORT_LIMIT      = 10;
  localparam logic [28:0] NO_LINE           = 29'h1FFF_FFFF;
  localparam logic [7:0]  COMMAND_BEAT      = 8'h00;
  localparam logic [7:0]  COMMAND_RESET     = 8'h01;
  localparam logic [7:0]  COMMAND_END       = 8'h02;
  localparam logic [7:0]  COMMAND_TEST_MODE = 8'h03;

  // Inputs change this long after the rising edge and outputs are sampled at
  // the falling edge. Verilator lets a process resumed at the rising edge race
  // the design's registers, so nothing is driven or read at that edge.
  localparam realtime     DRIVE_DELAY       = 100ps;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic        clk = 1'b0;
  logic        rst_n;
  logic [47:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic [1:0]  s_axis_tuser;
  logic        s_axis_tlast;
  logic [95:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic        sts_cfg_rejected;
  logic        sts_cfg_applied;
  logic        sts_format_error;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  dms_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tuser     (s_axis_tuser),
    .s_axis_tlast     (s_axis_tlast),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tuser     (m_axis_tuser),
    .m_axis_tlast     (m_axis_tlast),
    .sts_cfg_rejected (sts_cfg_rejected),
    .sts_cfg_applied  (sts_cfg_applied),
    .sts_format_error (sts_format_error),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Clock
  // ==========================================================================

  real period_ns = 9.62;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [79:0]  stimulus [MAX_LINES];
  logic [159:0] expected [MAX_LINES];
  logic [31:0]  status_expected [3];
  longint       line_cycle [MAX_LINES];

  string        test_name;
  int           stimulus_count;
  int           expected_count;
  longint       end_cycle;
  int           file_errors;

  function automatic void file_error(input string message);
    file_errors++;
    $display("CASE FILE ERROR %s: %s", test_name, message);
  endfunction

  // Lines are timed here once, so the watchdog knows the end cycle and every
  // expected beat can be traced to the cycle of its input beat.
  task automatic read_case();
    string        folder;
    string        prefix;
    logic [7:0]   command;
    longint       cycle;
    longint       previous_cycle;
    logic [28:0]  source;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "(none)";
      file_error("no +test=NAME given");
      return;
    end
    folder = "tests/cases/";
    void'($value$plusargs("cases=%s", folder));
    if (folder.len() > 0 && folder[folder.len() - 1] != "/") begin
      folder = {folder, "/"};
    end
    prefix = {folder, test_name};

    for (int line = 0; line < MAX_LINES; line++) begin
      stimulus[line] = '1;
      expected[line] = '1;
    end
    status_expected[0] = '1;
    status_expected[1] = '1;
    status_expected[2] = '1;

    $readmemh({prefix, ".stim.hex"}, stimulus);
    $readmemh({prefix, ".exp.hex"}, expected);
    $readmemh({prefix, ".sts.hex"}, status_expected);

    // Stimulus timing
    if (stimulus[0] === '1) begin
      file_error("stim file missing or empty");
      return;
    end
    stimulus_count = 0;
    cycle = 0;
    for (int line = 0; line < MAX_LINES; line++) begin
      command = stimulus[line][63:56];
      cycle += stimulus[line][79:64];
      line_cycle[line] = cycle;
      if (command == COMMAND_END) begin
        stimulus_count = line + 1;
        break;
      end
      if (command == COMMAND_BEAT) begin
        cycle += 1;
      end
      else if (command == COMMAND_RESET && stimulus[line][15:0] != 0) begin
        cycle += stimulus[line][15:0];
      end
      else if (command != COMMAND_TEST_MODE) begin
        file_error($sformatf("stim line %0d holds an unknown command or a zero reset length (%h)",
                             line, stimulus[line]));
        return;
      end
    end
    if (stimulus_count == 0) begin
      file_error("stim file has no end line");
      return;
    end
    end_cycle = cycle;
    if (end_cycle > HARD_LIMIT) begin
      file_error($sformatf("end line at cycle %0d, beyond the limit of %0d", end_cycle, HARD_LIMIT));
      return;
    end

    // Expected beats
    expected_count = 0;
    while (expected_count < MAX_LINES && expected[expected_count][159:128] != 32'hFFFF_FFFF) begin
      expected_count++;
    end
    if (expected_count == MAX_LINES) begin
      file_error("exp file longer than the testbench holds");
    end
    previous_cycle = -1;
    for (int index = 0; index < expected_count; index++) begin
      cycle = expected[index][159:128];
      source = expected[index][124:96];
      if (cycle <= previous_cycle || cycle >= end_cycle) begin
        file_error($sformatf("exp line %0d: cycle %0d out of order or after the end cycle %0d",
                             index, cycle, end_cycle));
        return;
      end
      if (source != NO_LINE && (source >= stimulus_count || stimulus[source][63:56] != COMMAND_BEAT)) begin
        file_error($sformatf("exp line %0d: input line %0d is not a beat", index, source));
        return;
      end
      previous_cycle = cycle;
    end

    if ($isunknown({status_expected[0], status_expected[1], status_expected[2]}) ||
        status_expected[2] == 32'hFFFF_FFFF) begin
      file_error("sts file missing or short");
    end
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic drive_idle();
    s_axis_tvalid = 1'b0;
    s_axis_tuser  = 2'b00;
    s_axis_tlast  = 1'b0;
    s_axis_tdata  = '0;
  endtask

  task automatic drive_beat(input logic [79:0] word);
    s_axis_tvalid = 1'b1;
    s_axis_tuser  = word[50:49];
    s_axis_tlast  = word[51];
    s_axis_tdata  = word[47:0];
  endtask

  // ==========================================================================
  // Output checks
  // ==========================================================================

  longint cycle;
  int     expected_index;
  int     observed_index;
  int     mismatches;
  int     unknown_cycles;
  int     assertion_failures;
  int     status_seen [3];
  longint row_first_cycle;
  logic   row_open;
  longint row_clocks;
  longint latency_maximum;
  longint latency_minimum;
  logic   checking;

  function automatic void report_mismatch(input string message);
    mismatches++;
    if (mismatches <= REPORT_LIMIT) begin
      $display("MISMATCH cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic string output_text();
    return $sformatf("valid %b user %b last %b data %h",
                     m_axis_tvalid, m_axis_tuser, m_axis_tlast, m_axis_tdata);
  endfunction

  task automatic check_cycle();
    logic [159:0] word;
    logic         data_checked;
    logic [28:0]  source;
    longint       latency;

    // Unknown outputs
    if ($isunknown({m_axis_tvalid, m_axis_tuser, m_axis_tlast,
                    sts_cfg_rejected, sts_cfg_applied, sts_format_error})) begin
      unknown_cycles++;
      report_mismatch($sformatf("unknown control output: %s, sts %b%b%b", output_text(),
                                sts_cfg_rejected, sts_cfg_applied, sts_format_error));
    end

    // Status pulses
    status_seen[0] += (sts_cfg_rejected === 1'b1);
    status_seen[1] += (sts_cfg_applied === 1'b1);
    status_seen[2] += (sts_format_error === 1'b1);

    // Expected beat or idle
    if (expected_index < expected_count && expected[expected_index][159:128] == cycle[31:0]) begin
      word = expected[expected_index];
      data_checked = !word[125];
      if (m_axis_tvalid !== 1'b1 || m_axis_tuser !== word[127] || m_axis_tlast !== word[126] ||
          (data_checked && m_axis_tdata !== word[95:0])) begin
        report_mismatch($sformatf("expected beat %0d: user %b last %b data %s, got %s",
                                  expected_index, word[127], word[126],
                                  data_checked ? $sformatf("%h", word[95:0]) : "not checked",
                                  output_text()));
      end
      expected_index++;
    end
    else if (m_axis_tvalid !== 1'b0 || m_axis_tuser !== 1'b0 || m_axis_tlast !== 1'b0 ||
             m_axis_tdata !== '0) begin
      report_mismatch($sformatf("expected no beat, got %s", output_text()));
    end

    // Latency as presented, pairing the n-th beat seen with the n-th expected
    if (m_axis_tvalid === 1'b1 && observed_index < expected_count) begin
      source = expected[observed_index][124:96];
      if (source != NO_LINE) begin
        latency = cycle - line_cycle[source];
        if (latency > latency_maximum) latency_maximum = latency;
        if (latency < latency_minimum) latency_minimum = latency;
      end
    end
    if (m_axis_tvalid === 1'b1) observed_index++;

    // Row length as presented
    if (m_axis_tvalid === 1'b1) begin
      if (!row_open) begin
        row_open = 1'b1;
        row_first_cycle = cycle;
      end
      if (m_axis_tlast === 1'b1) begin
        row_open = 1'b0;
        if (cycle - row_first_cycle + 1 > row_clocks) row_clocks = cycle - row_first_cycle + 1;
      end
    end
  endtask

  task automatic finish_cycle();
    @(negedge clk);
    if (rst_n === 1'b0) row_open = 1'b0;
    check_cycle();
    @(posedge clk);
    #(DRIVE_DELAY);
    cycle++;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  int reset_hold;

  task automatic play_case();

    // Initial reset from the simulator's own start state
    reset_hold = 4 + $urandom_range(4);
    repeat (2) @(posedge clk);
    checking = 1'b1;
    repeat (reset_hold - 2) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;

    for (int line = 0; line < stimulus_count; line++) begin
      repeat (stimulus[line][79:64]) begin
        drive_idle();
        finish_cycle();
      end
      case (stimulus[line][63:56])
        COMMAND_BEAT: begin
          drive_beat(stimulus[line]);
          finish_cycle();
        end
        COMMAND_RESET: begin
          rst_n = 1'b0;
          drive_idle();
          repeat (stimulus[line][15:0]) finish_cycle();
          rst_n = 1'b1;
        end
        COMMAND_TEST_MODE: begin
          test_mode = stimulus[line][0];
        end
        default: ;
      endcase
    end
    drive_idle();

    // Status counts and figures
    for (int index = 0; index < 3; index++) begin
      if (status_seen[index] != status_expected[index]) begin
        report_mismatch($sformatf("%s pulses: expected %0d, got %0d",
                                  index == 0 ? "sts_cfg_rejected" :
                                  index == 1 ? "sts_cfg_applied" : "sts_format_error",
                                  status_expected[index], status_seen[index]));
      end
    end
    if (test_name == "workload") begin
      $display("FIGURE row_clocks %0d", row_clocks);
      $display("FIGURE latency_clocks %0d", latency_maximum);
      $display("FIGURE latency_spread_clocks %0d",
               latency_maximum >= latency_minimum ? latency_maximum - latency_minimum : 0);
    end
  endtask

  initial begin
    rst_n              = 1'b0;
    scan_en            = 1'b0;
    test_mode          = 1'b0;
    scan_in            = '0;
    drive_idle();
    checking           = 1'b0;
    cycle              = 0;
    row_open           = 1'b0;
    row_clocks         = 0;
    latency_maximum    = 0;
    latency_minimum    = HARD_LIMIT;
    expected_index     = 0;
    observed_index     = 0;
    mismatches         = 0;
    unknown_cycles     = 0;
    assertion_failures = 0;
    file_errors        = 0;
    status_seen        = '{0, 0, 0};

    read_case();
    if (file_errors == 0) begin
      $display("CASE %s: %0d stimulus lines, %0d expected beats, end at cycle %0d",
               test_name, stimulus_count, expected_count, end_cycle);
      play_case();
      $display("CASE %s: %0d cycles, %0d mismatches, %0d unknown, %0d assertion failures",
               test_name, cycle, mismatches, unknown_cycles, assertion_failures);
    end

    if (file_errors == 0 && mismatches == 0 && assertion_failures == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  longint edges = 0;

  initial begin
    wait (checking);
    forever begin
      @(posedge clk);
      edges++;
      if (edges > end_cycle + reset_hold + END_MARGIN || edges > HARD_LIMIT) begin
        $display("WATCHDOG timeout in %s: %0d clocks, end line at cycle %0d", test_name, edges, end_cycle);
        $display("BENCH FAIL");
        $finish;
        break;
      end
    end
  end

  // ==========================================================================
  // Output stream assertions
  // ==========================================================================

  int row_beats;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_beats <= 0;
    end
    else if (m_axis_tvalid) begin
      row_beats <= m_axis_tlast ? 0 : row_beats + 1;
    end
  end

  function automatic void assertion_failed(input string message);
    assertion_failures++;
    if (assertion_failures <= REPORT_LIMIT) begin
      $display("ASSERTION cycle %0d: %s", cycle, message);
    end
  endfunction

  row_length : assert property (@(posedge clk) disable iff (!rst_n || !checking)
                                m_axis_tvalid |-> row_beats < 960)
    else assertion_failed("more than 960 beats in an output row");

  row_end : assert property (@(posedge clk) disable iff (!rst_n || !checking)
                             m_axis_tvalid && m_axis_tlast |-> row_beats == 959)
    else assertion_failed($sformatf("tlast on beat %0d of an output row", row_beats));

  row_start : assert property (@(posedge clk) disable iff (!rst_n || !checking)
                               m_axis_tvalid && m_axis_tuser |-> row_beats == 0)
    else assertion_failed($sformatf("tuser on beat %0d of an output row", row_beats));

  row_gap : assert property (@(posedge clk) disable iff (!rst_n || !checking)
                             m_axis_tvalid && !m_axis_tlast |=> m_axis_tvalid)
    else assertion_failed("gap inside an output row");

  reset_quiet : assert property (@(posedge clk) disable iff (!checking)
                                 !rst_n |-> !m_axis_tvalid)
    else assertion_failed("m_axis_tvalid while rst_n is low");

  idle_zero : assert property (@(posedge clk) disable iff (!checking)
                               !m_axis_tvalid |-> m_axis_tdata == '0 && !m_axis_tuser && !m_axis_tlast)
    else assertion_failed("m_axis_tdata, tuser or tlast not zero without tvalid");

endmodule
