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
  logic        mbist_run;
  logic        mbist_done;
  logic [7:0]  mbist_fail;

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
    .scan_out         (scan_out),
    .mbist_run        (mbist_run),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail)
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
  string        case_names [$];
  int           stimulus_count;
  int           expected_count;
  longint       end_cycle;
  int           file_errors = 0;

  function automatic void file_error(input string message);
    file_errors++;
    $display("CASE FILE ERROR %s: %s", test_name, message);
  endfunction

  // +test takes one case or a list separated by commas, which are played
  // one after the other in the same run.
  function automatic void read_names();
    string list;
    int    first = 0;

    test_name = "(none)";
    if (!$value$plusargs("test=%s", list)) begin
      file_error("no +test=NAME given");
      return;
    end
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list[index] == ",") begin
        case_names.push_back(list.substr(first, index - 1));
        first = index + 1;
      end
    end
    foreach (case_names[index]) begin
      if (case_names[index].len() == 0) begin
        file_error($sformatf("empty case name in +test=%s", list));
      end
      else if (case_names[index] == "mbist" && case_names.size() > 1) begin
        file_error("mbist plays alone in its run");
      end
    end
  endfunction

  // Lines are timed here once, so the watchdog knows the end cycle and every
  // expected beat can be traced to the cycle of its input beat.
  task automatic read_case(input string name);
    string        folder;
    string        prefix;
    logic [7:0]   command;
    longint       cycle;
    longint       previous_cycle;
    logic [28:0]  source;

    test_name = name;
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
  int     mismatches         = 0;
  int     unknown_cycles     = 0;
  int     assertion_failures = 0;
  int     status_seen [3];
  longint row_first_cycle;
  logic   row_open;
  longint row_clocks;
  longint latency_maximum;
  longint latency_minimum;
  logic   checking;
  longint edges = 0;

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

    // Initial reset from the simulator's own start state, or from the end
    // line of the case before
    rst_n = 1'b0;
    test_mode = 1'b0;
    drive_idle();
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

  function automatic void clear_case();
    edges           = 0;
    cycle           = 0;
    row_open        = 1'b0;
    row_clocks      = 0;
    latency_maximum = 0;
    latency_minimum = HARD_LIMIT;
    expected_index  = 0;
    observed_index  = 0;
    status_seen     = '{0, 0, 0};
  endfunction

  int case_mismatches;
  int case_unknown;
  int case_failures;

  initial begin
    rst_n              = 1'b0;
    scan_en            = 1'b0;
    test_mode          = 1'b0;
    scan_in            = '0;
    mbist_run          = 1'b0;
    drive_idle();
    checking           = 1'b0;

    // The error counts start at zero from their declarations. Verilator
    // carried a zero assigned here past the case loop to the verdict, and a
    // failing run passed.
    read_names();
    foreach (case_names[index]) begin
      if (file_errors != 0) break;
      clear_case();
      read_case(case_names[index]);
      if (file_errors != 0) break;

      $display("CASE %s: %0d stimulus lines, %0d expected beats, end at cycle %0d",
               test_name, stimulus_count, expected_count, end_cycle);
      case_mismatches = mismatches;
      case_unknown    = unknown_cycles;
      case_failures   = assertion_failures;
      if (test_name == "mbist") begin
        play_memory_test();
      end
      else begin
        play_case();
      end
      $display("CASE %s: %0d cycles, %0d mismatches, %0d unknown, %0d assertion failures",
               test_name, cycle, mismatches - case_mismatches, unknown_cycles - case_unknown,
               assertion_failures - case_failures);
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

  // ==========================================================================
  // Memory self-test run
  // ==========================================================================

  // Timing of the interface datasheet, section 12.2, from the cycle n in
  // which a test starts, the cycle m in which mbist_run is first presented
  // low and the cycle r in which rst_n rises. A read of operation i meets its
  // SRAM at edge n+7+i and reaches mbist_fail in cycle n+10+i (specification,
  // section 13.3). The hold ends as a release of rst_n in cycle m+5 would.
  localparam int     TEST_CLOCKS       = 19_209;
  localparam int     TEST_OPERATIONS   = 19_200;
  localparam int     TESTED_WORDS      = 960;
  localparam int     MACROS            = 8;
  localparam int     HOLD_START        = 2;
  localparam int     FAIL_CLEAR        = 5;
  localparam int     FIRST_EDGE        = 7;
  localparam int     FAIL_SEEN         = 10;
  localparam int     DONE_FALL         = 2;
  localparam int     LAST_EDGE         = 3;
  localparam int     HOLD_END          = 6;
  localparam int     RELEASE           = 7;
  localparam int     RESTART           = 6;
  localparam int     RESET_START       = 2;
  localparam int     REPLAY_ORIGIN     = RELEASE - RESET_START;
  localparam longint MEMORY_TEST_LIMIT = 800_000;

  localparam int     FAULT_NONE        = sram_2p_model_pkg::FAULT_NONE;
  localparam int     FAULT_STUCK_0     = sram_2p_model_pkg::FAULT_STUCK_0;
  localparam int     FAULT_STUCK_1     = sram_2p_model_pkg::FAULT_STUCK_1;
  localparam int     FAULT_ADDRESS     = sram_2p_model_pkg::FAULT_ADDRESS;

  // --------------------------------------------------------------------------
  // March C- reference
  // --------------------------------------------------------------------------

  // Word of the value 0 or 1 in background g
  function automatic logic [23:0] background_word(input int background, input logic one);
    logic [23:0] zero = background == 0 ? 24'h00_0000 : 24'hAA_AAAA;
    return one ? ~zero : zero;
  endfunction

  function automatic logic element_reads_one(input int element);
    return element == 2 || element == 4;
  endfunction

  function automatic logic element_writes_one(input int element);
    return element == 1 || element == 3;
  endfunction

  function automatic logic element_down(input int element);
    return element == 3 || element == 4;
  endfunction

  // Index of the first read under test that a planted fault makes differ,
  // or -1. The fault acts as the SRAM model applies it.
  function automatic int first_failing_operation(input int kind, input int address, input int bit_index);
    logic [23:0] words [1024];
    int          operation = 0;
    int          word;
    int          reached;
    logic [23:0] value;

    if (kind == FAULT_NONE) return -1;
    for (int background = 0; background < 2; background++) begin
      for (int element = 0; element < 6; element++) begin
        for (int step = 0; step < TESTED_WORDS; step++) begin
          word = element_down(element) ? TESTED_WORDS - 1 - step : step;
          reached = (kind == FAULT_ADDRESS && word == address) ? word ^ (1 << bit_index) : word;
          if (element != 0) begin
            value = words[reached];
            if (reached == address && kind == FAULT_STUCK_0) value[bit_index] = 1'b0;
            if (reached == address && kind == FAULT_STUCK_1) value[bit_index] = 1'b1;
            if (value !== background_word(background, element_reads_one(element))) return operation;
            operation++;
          end
          if (element != 5) begin
            words[reached] = background_word(background, element_writes_one(element));
            operation++;
          end
        end
      end
    end
    return -1;
  endfunction

  // --------------------------------------------------------------------------
  // Port reference
  // --------------------------------------------------------------------------

  logic       memory_checking = 1'b0;
  logic       reference_reset = 1'b1;
  logic       test_running    = 1'b0;
  longint     test_start      = -1;
  longint     test_end        = -1;
  longint     ready_cycle     = 0;
  int         failing_operation [MACROS];
  logic [7:0] fail_before     = '0;
  logic       expected_done   = 1'b0;
  logic [7:0] expected_fail   = '0;
  logic       expected_hold   = 1'b0;
  longint     done_rise       = -1;
  longint     format_errors [$];

  // Fail bits of the last test in cycle, counting only the reads that it
  // issued: every read whose SRAM edge is at most m+3.
  function automatic logic [7:0] fail_in(input longint at);
    logic [7:0] bits = '0;
    for (int macro = 0; macro < MACROS; macro++) begin
      if (failing_operation[macro] >= 0 && at >= test_start + FAIL_SEEN + failing_operation[macro] &&
          (test_end < 0 || test_start + FIRST_EDGE + failing_operation[macro] <= test_end + LAST_EDGE)) begin
        bits[macro] = 1'b1;
      end
    end
    return bits;
  endfunction

  // Expected ports of the current cycle, from the inputs driven in it
  function automatic void predict();
    if (rst_n !== 1'b1) begin
      reference_reset = 1'b1;
      test_running    = 1'b0;
      test_start      = -1;
      test_end        = -1;
      fail_before     = '0;
      expected_done   = 1'b0;
      expected_fail   = '0;
      expected_hold   = 1'b0;
      return;
    end
    if (reference_reset) begin
      reference_reset = 1'b0;
      ready_cycle     = cycle + RESET_START;
    end

    if (test_running && mbist_run === 1'b0) begin
      test_running = 1'b0;
      test_end     = cycle;
      ready_cycle  = cycle + RESTART;
    end
    else if (!test_running && mbist_run === 1'b1 && test_mode !== 1'b1 && cycle >= ready_cycle) begin
      fail_before  = test_start < 0 ? fail_before : fail_in(HARD_LIMIT);
      test_running = 1'b1;
      test_start   = cycle;
      test_end     = -1;
      done_rise    = -1;
      for (int macro = 0; macro < MACROS; macro++) begin
        failing_operation[macro] = macro != sram_2p_model_pkg::fault_macro ? -1 :
          first_failing_operation(sram_2p_model_pkg::fault_kind, sram_2p_model_pkg::fault_address,
                                  sram_2p_model_pkg::fault_bit);
      end
    end

    expected_done = test_start >= 0 && cycle >= test_start + TEST_CLOCKS &&
                    (test_end < 0 || cycle < test_end + DONE_FALL);
    expected_fail = test_start >= 0 && cycle >= test_start + FAIL_CLEAR ? fail_in(cycle) : fail_before;
    expected_hold = test_start >= 0 && cycle >= test_start + HOLD_START &&
                    (test_end < 0 || cycle <= test_end + HOLD_END);
  endfunction

  // Port checks at the falling edge
  always @(negedge clk) begin
    if (memory_checking) begin
      predict();
      if ($isunknown({mbist_done, mbist_fail})) begin
        report_mismatch($sformatf("mbist_done %b mbist_fail %b unknown", mbist_done, mbist_fail));
      end
      else if (mbist_done !== expected_done || mbist_fail !== expected_fail) begin
        report_mismatch($sformatf("mbist_done %b mbist_fail %b, expected %b %b (test from cycle %0d, ended %0d)",
                                  mbist_done, mbist_fail, expected_done, expected_fail, test_start, test_end));
      end
      if (expected_hold && {sts_cfg_rejected, sts_cfg_applied, sts_format_error} !== 3'b000) begin
        report_mismatch($sformatf("status pulse while the function is held: rejected %b applied %b format %b",
                                  sts_cfg_rejected, sts_cfg_applied, sts_format_error));
      end
      if (mbist_done === 1'b1 && done_rise < 0) done_rise = cycle;
      if (sts_format_error === 1'b1) format_errors.push_back(cycle);
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  // One process steps the cycles and runs the checks, and the scenario
  // waits for the cycles that it needs. Every task call is built inline, so
  // stepping from each place of the scenario took minutes to build.
  logic   memory_stepping = 1'b0;
  longint run_rise        = -1;

  initial begin
    wait (memory_stepping);
    forever begin
      finish_cycle();
      sram_2p_model_pkg::bench_cycle = cycle;
      if (cycle == run_rise) mbist_run = 1'b1;
    end
  end

  task automatic next_cycle();
    longint now = cycle;
    wait (cycle > now);
  endtask

  task automatic memory_wait(input longint target);
    drive_idle();
    wait (cycle >= target);
  endtask

  // A pixel beat outside a frame, which the block ignores with one
  // sts_format_error pulse two cycles later, if it is accepted
  task automatic lone_beat();
    s_axis_tvalid = 1'b1;
    s_axis_tuser  = 2'b00;
    s_axis_tlast  = 1'b0;
    s_axis_tdata  = 48'h5A5_A5A_5A5_A5A;
    next_cycle();
    drive_idle();
  endtask

  task automatic check_format_errors(input longint pulse, input string where);
    if (format_errors.size() != 1 || format_errors[0] != pulse) begin
      report_mismatch($sformatf("%s: sts_format_error expected in cycle %0d alone, seen in %p",
                                where, pulse, format_errors));
    end
    format_errors.delete();
  endtask

  task automatic start_test();
    mbist_run = 1'b1;
    next_cycle();
    if (test_start != cycle - 1) begin
      report_mismatch($sformatf("bench: test did not start in cycle %0d", cycle - 1));
    end
  endtask

  // --------------------------------------------------------------------------
  // Replay of the case
  // --------------------------------------------------------------------------

  longint case_cycles [];

  // The case plays with its cycle 0 at origin, the cycle in which rst_n would
  // rise before it. With cut set, mbist_run rises in that cycle and every
  // beat due from the start of the hold on is dropped from the expected ones.
  task automatic replay_case(input longint origin, input longint cut);
    int     count = expected_count;
    longint target;

    for (int index = 0; index < count; index++) begin
      expected[index][159:128] = 32'(case_cycles[index] + origin);
    end
    if (cut >= 0) begin
      while (expected_count > 0 && expected[expected_count - 1][159:128] >= cut + HOLD_START) begin
        expected_count--;
      end
    end
    expected_index = 0;
    observed_index = 0;
    status_seen    = '{0, 0, 0};
    run_rise       = cut;

    for (int line = 0; line < stimulus_count; line++) begin
      target = origin + line_cycle[line];
      if (target < cycle) begin
        report_mismatch($sformatf("bench: replay line %0d due in cycle %0d", line, target));
      end
      memory_wait(target);
      case (stimulus[line][63:56])
        COMMAND_BEAT: begin
          drive_beat(stimulus[line]);
          next_cycle();
        end
        COMMAND_RESET: begin
          rst_n = 1'b0;
          memory_wait(cycle + stimulus[line][15:0]);
          rst_n = 1'b1;
        end
        COMMAND_TEST_MODE: begin
          test_mode = stimulus[line][0];
        end
        default: ;
      endcase
    end
    drive_idle();

    // The case's status events all come before its second frame's output
    // rows, so a cut there leaves the counts whole.
    for (int index = 0; index < 3; index++) begin
      if (status_seen[index] != status_expected[index]) begin
        report_mismatch($sformatf("replay from cycle %0d: %s pulses: expected %0d, got %0d", origin,
                                  index == 0 ? "sts_cfg_rejected" :
                                  index == 1 ? "sts_cfg_applied" : "sts_format_error",
                                  status_expected[index], status_seen[index]));
      end
    end
    if (expected_index != expected_count) begin
      report_mismatch($sformatf("replay from cycle %0d: %0d of %0d beats seen", origin,
                                expected_index, expected_count));
    end
    expected_count = count;
    expected_index = count;
    run_rise       = -1;
  endtask

  // --------------------------------------------------------------------------
  // Access record
  // --------------------------------------------------------------------------

  // Every SRAM must see the elements of the specification, section 13.1, at
  // one operation a clock from edge n+7.
  task automatic check_record(input longint start);
    int index;
    int backgrounds = 0;

    for (int macro = 0; macro < MACROS; macro++) begin
      if (sram_2p_model_pkg::operations[macro] != TEST_OPERATIONS ||
          sram_2p_model_pkg::first_edge[macro] != start + FIRST_EDGE ||
          sram_2p_model_pkg::last_edge[macro] != start + FIRST_EDGE + TEST_OPERATIONS - 1 ||
          sram_2p_model_pkg::shared_edges[macro] != 0) begin
        report_mismatch($sformatf("SRAM %0d: %0d operations at edges %0d to %0d, %0d edges with two, expected %0d from edge %0d",
                                  macro, sram_2p_model_pkg::operations[macro], sram_2p_model_pkg::first_edge[macro],
                                  sram_2p_model_pkg::last_edge[macro], sram_2p_model_pkg::shared_edges[macro],
                                  TEST_OPERATIONS, start + FIRST_EDGE));
      end
      if (sram_2p_model_pkg::wrong_masks[macro] != 0) begin
        report_mismatch($sformatf("SRAM %0d: %0d writes with a mask other than bits 23:0",
                                  macro, sram_2p_model_pkg::wrong_masks[macro]));
      end
      if (sram_2p_model_pkg::element_count[macro] != 12) begin
        report_mismatch($sformatf("SRAM %0d: %0d elements, expected 12", macro, sram_2p_model_pkg::element_count[macro]));
        continue;
      end
      for (int background = 0; background < 2; background++) begin
        for (int element = 0; element < 6; element++) begin
          index = 6 * background + element;
          if (sram_2p_model_pkg::element_pattern[macro][index] !=
                (element == 0 ? sram_2p_model_pkg::PATTERN_WRITE :
                 element == 5 ? sram_2p_model_pkg::PATTERN_READ : sram_2p_model_pkg::PATTERN_READ_WRITE) ||
              (element != 5 && sram_2p_model_pkg::element_value[macro][index] !==
                                 background_word(background, element_writes_one(element))) ||
              sram_2p_model_pkg::element_first[macro][index] != (element_down(element) ? TESTED_WORDS - 1 : 0) ||
              sram_2p_model_pkg::element_last[macro][index] != (element_down(element) ? 0 : TESTED_WORDS - 1) ||
              sram_2p_model_pkg::element_words[macro][index] != TESTED_WORDS) begin
            report_mismatch($sformatf("SRAM %0d, background %0d, element M%0d: pattern %0d, writes %h, words %0d to %0d (%0d)",
                                      macro, background, element, sram_2p_model_pkg::element_pattern[macro][index],
                                      sram_2p_model_pkg::element_value[macro][index],
                                      sram_2p_model_pkg::element_first[macro][index],
                                      sram_2p_model_pkg::element_last[macro][index],
                                      sram_2p_model_pkg::element_words[macro][index]));
          end
        end
      end
    end

    // Figures as the SRAM of bit 0 saw them
    for (int element = 0; element < sram_2p_model_pkg::element_count[0]; element++) begin
      backgrounds += sram_2p_model_pkg::element_pattern[0][element] == sram_2p_model_pkg::PATTERN_WRITE;
    end
    $display("FIGURE mbist_clocks %0d", done_rise - start);
    $display("FIGURE mbist_operations %0d", sram_2p_model_pkg::operations[0]);
    $display("FIGURE mbist_backgrounds %0d", backgrounds);
    $display("FIGURE mbist_elements %0d", backgrounds > 0 ? sram_2p_model_pkg::element_count[0] / backgrounds : 0);
  endtask

  // --------------------------------------------------------------------------
  // Planted faults
  // --------------------------------------------------------------------------

  // Three faults in each SRAM: a stuck-at-0 and a stuck-at-1 bit and an
  // address whose accesses go to another tested word. Words and bits are
  // spread over both ends of the ranges.
  localparam int FAULT_WORD  [3][MACROS] = '{'{0, 138, 269, 400, 531, 662, 793, 959},
                                             '{959, 1, 733, 620, 507, 394, 281, 168},
                                             '{5, 300, 700, 17, 512, 900, 123, 958}};
  localparam int FAULT_BIT   [3][MACROS] = '{'{0, 7, 14, 21, 4, 11, 18, 23},
                                             '{23, 20, 17, 14, 11, 8, 5, 2},
                                             '{0, 9, 8, 4, 9, 2, 6, 1}};
  localparam int FAULT_KINDS [3]         = '{FAULT_STUCK_0, FAULT_STUCK_1, FAULT_ADDRESS};

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  task automatic play_memory_test();
    longint start;
    longint stop;
    longint released;
    int     operation;
    int     kind;
    int     macro;

    end_cycle = MEMORY_TEST_LIMIT;
    case_cycles = new[expected_count];
    for (int index = 0; index < expected_count; index++) begin
      case_cycles[index] = expected[index][159:128];
    end
    expected_index = expected_count;
    sram_2p_model_pkg::clear();

    // Initial reset from the simulator's own start state
    reset_hold = 4 + $urandom_range(4);
    repeat (2) @(posedge clk);
    checking = 1'b1;
    repeat (reset_hold - 2) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    memory_checking = 1'b1;
    memory_stepping = 1'b1;
    sram_2p_model_pkg::watching = 1'b1;

    // One fault model at each result bit
    for (int index = 0; index < MACROS; index++) begin
      if (sram_2p_model_pkg::instances[index] != 1) begin
        report_mismatch($sformatf("SRAM %0d: %0d instances of the fault model", index,
                                  sram_2p_model_pkg::instances[index]));
      end
    end
    if (sram_2p_model_pkg::unplaced != 0) begin
      report_mismatch($sformatf("%0d SRAM models outside g_pair[k].u_high and u_low",
                                sram_2p_model_pkg::unplaced));
    end

    // Good memories from idle, every access recorded. A stuck bit in a word
    // that the test leaves out changes nothing.
    memory_wait(30);
    sram_2p_model_pkg::plant(6, FAULT_STUCK_0, 1000, 3);
    sram_2p_model_pkg::start_record();
    start_test();
    start = test_start;
    memory_wait(start + TEST_CLOCKS + 20);
    mbist_run = 1'b0;
    stop = cycle;
    memory_wait(stop + RELEASE - 1);
    format_errors.delete();
    lone_beat();
    lone_beat();
    memory_wait(stop + RELEASE + 3);
    check_format_errors(stop + RELEASE + 2, "beats in cycles m+6 and m+7");
    sram_2p_model_pkg::stop_record();
    check_record(start);
    replay_case(stop + REPLAY_ORIGIN, -1);

    // Good memories from mid-frame, with the first output beat of a row as
    // the first one lost. A stuck bit above bit 23 changes nothing, in the
    // test or in the frame after it.
    rst_n = 1'b0;
    memory_wait(cycle + 4);
    rst_n = 1'b1;
    sram_2p_model_pkg::plant(3, FAULT_STUCK_1, 100, 31);
    start = cycle + 9_732;
    replay_case(cycle, start);
    if (test_start != start) begin
      report_mismatch($sformatf("bench: mid-frame test started in cycle %0d, not %0d", test_start, start));
    end
    memory_wait(start + TEST_CLOCKS + 5);
    mbist_run = 1'b0;
    stop = cycle;
    replay_case(stop + REPLAY_ORIGIN, -1);
    sram_2p_model_pkg::clear();

    // Each planted fault in turn, every test at full length, ended three
    // cycles after mbist_done rises, with the next test requested at once or
    // after idle cycles. Then the stuck-at-1 bit of the last SRAM twice more,
    // with mbist_run falling so that its failing read would meet the SRAM
    // one edge after the last one that an end allows, and then at that edge.
    // Last its address fault, with rst_n asserted after the fail bit rises.
    memory_wait(cycle + 10);
    for (int number = 0; number < 3 * MACROS + 3; number++) begin
      macro = number < 3 * MACROS ? number / 3 : MACROS - 1;
      kind  = number < 3 * MACROS ? number % 3 : number < 3 * MACROS + 2 ? 1 : 2;
      sram_2p_model_pkg::plant(macro, FAULT_KINDS[kind], FAULT_WORD[kind][macro], FAULT_BIT[kind][macro]);
      if (mbist_run !== 1'b1) begin
        start_test();
      end
      else begin
        memory_wait(ready_cycle + 1);
      end
      start = test_start;
      operation = failing_operation[macro];
      if (operation < 0) begin
        report_mismatch($sformatf("bench: fault %0d is not found by the reference", number));
        break;
      end

      if (number < 3 * MACROS) begin
        memory_wait(start + TEST_CLOCKS + 3);
      end
      else if (number == 3 * MACROS) begin
        memory_wait(start + FIRST_EDGE + operation - LAST_EDGE - 1);
      end
      else if (number == 3 * MACROS + 1) begin
        memory_wait(start + FIRST_EDGE + operation - LAST_EDGE);
      end
      else begin
        memory_wait(start + FAIL_SEEN + operation + 3);
        rst_n = 1'b0;
        sram_2p_model_pkg::clear();
        memory_wait(cycle + 3);
        rst_n = 1'b1;
        released = cycle;
        format_errors.delete();
        next_cycle();
        lone_beat();
        lone_beat();
        lone_beat();
        memory_wait(released + RESET_START + 4);
        if (format_errors.size() != 0) begin
          report_mismatch($sformatf("beats in cycles r+1 to r+3: sts_format_error seen in %p", format_errors));
        end
        break;
      end

      mbist_run = 1'b0;
      stop = cycle;
      memory_wait(stop + 1);
      if (number % 2 == 0) begin
        mbist_run = 1'b1;
      end
      memory_wait(stop + LAST_EDGE + 1);
      sram_2p_model_pkg::clear();
      if (number % 2 == 1) begin
        memory_wait(stop + 12);
      end
    end

    // Good memories right after rst_n, started by the fault tests
    start = test_start;
    memory_wait(start + TEST_CLOCKS + 10);
    mbist_run = 1'b0;
    stop = cycle;
    replay_case(stop + REPLAY_ORIGIN, -1);

    // Good memories, mbist_run falling in mid-test. Beats in cycles n-1 and
    // n are accepted, and only the pulse of the first is presented.
    memory_wait(cycle + 20);
    format_errors.delete();
    lone_beat();
    mbist_run = 1'b1;
    lone_beat();
    start = test_start;
    memory_wait(start + 7_000);
    check_format_errors(start + 1, "beats in cycles n-1 and n");
    mbist_run = 1'b0;
    stop = cycle;
    memory_wait(stop + RELEASE - 1);
    format_errors.delete();
    lone_beat();
    lone_beat();
    memory_wait(stop + RELEASE + 3);
    check_format_errors(stop + RELEASE + 2, "beats in cycles m+6 and m+7");
    replay_case(stop + REPLAY_ORIGIN, -1);

    // Shortest request, mbist_run high in one cycle
    memory_wait(cycle + 20);
    start_test();
    mbist_run = 1'b0;
    stop = cycle;
    memory_wait(stop + RELEASE - 1);
    format_errors.delete();
    lone_beat();
    lone_beat();
    memory_wait(stop + RELEASE + 3);
    check_format_errors(stop + RELEASE + 2, "beats in cycles n+7 and n+8");
    replay_case(stop + REPLAY_ORIGIN, -1);

    // Scan test mode, in which mbist_run is ignored and the function is not
    // held: a beat in the cycle after mbist_run rises gives its pulse.
    memory_wait(cycle + 20);
    test_mode = 1'b1;
    memory_wait(cycle + 4);
    format_errors.delete();
    mbist_run = 1'b1;
    start = cycle;
    memory_wait(start + 2);
    lone_beat();
    memory_wait(start + TEST_CLOCKS + 10);
    check_format_errors(start + 4, "beat in test_mode, cycle n+2");
    mbist_run = 1'b0;
    memory_wait(cycle + 4);
    test_mode = 1'b0;

    // Good memories, rst_n asserted in mid-test with mbist_run falling
    memory_wait(cycle + 20);
    start_test();
    start = test_start;
    memory_wait(start + 5_000);
    rst_n = 1'b0;
    mbist_run = 1'b0;
    memory_wait(cycle + 2);
    rst_n = 1'b1;
    replay_case(cycle, -1);

    // SRAM datasheet rules over the whole run
    memory_wait(cycle + 20);
    memory_checking = 1'b0;
    sram_2p_model_pkg::watching = 1'b0;
    for (int index = 0; index < MACROS; index++) begin
      if (sram_2p_model_pkg::enable_changes[index] != 0 || sram_2p_model_pkg::functional_access[index] != 0) begin
        report_mismatch($sformatf("SRAM %0d: %0d cycles with a memory enable next to a BIST enable change, %0d with a functional enable under test",
                                  index, sram_2p_model_pkg::enable_changes[index],
                                  sram_2p_model_pkg::functional_access[index]));
      end
    end
  endtask


endmodule
