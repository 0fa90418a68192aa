// ============================================================================
// dms_reset_tb.sv
// Low-phase resets, late inputs and the self-test output clear
// ============================================================================

module dms_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int      MAX_CYCLES      = 1 << 16;
  localparam int      WATCHDOG_CYCLES = 60_000;
  localparam int      REPORT_LIMIT    = 20;

  // Stream and self-test timing
  localparam int      ROW_BEATS       = 960;
  localparam int      ROW_PERIOD      = 962;
  localparam int      OUTPUT_DELAY    = 17;
  localparam int      TEST_CLOCKS     = 19_209;

  // Case timing
  localparam int      ROW_CUT_BEAT    = 300;
  localparam int      ROW_TEST_BEAT   = 400;
  localparam int      TEST_CUT        = 5_001;
  localparam int      TEST_HOLD       = 40;

  // Each cycle is sampled shortly after the edge that starts it and just
  // before the edge that ends it, so that a register that takes a clear one
  // edge late is seen.
  localparam realtime EARLY_SAMPLE    = 300ps;
  localparam realtime LATE_SAMPLE     = 200ps;
  localparam realtime RESET_AFTER_LOW = 2400ps;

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

  // Every input changes this long after the rising edge, 0.1 ns as in the
  // top-level testbench unless +input_delay_ns sets it
  real input_delay_ns = 0.1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ==========================================================================
  // Expected ports
  // ==========================================================================

  typedef struct packed {
    bit       valid;
    bit       user;
    bit       last;
    bit       rejected;
    bit       applied;
    bit       format_error;
    bit       done;
    bit [7:0] fail;
  } ports_t;

  // Every cycle is expected idle with all ports low unless a step of the
  // case says otherwise. fail_free leaves mbist_fail unchecked.
  ports_t expect_early [MAX_CYCLES];
  ports_t expect_late  [MAX_CYCLES];
  bit     fail_free    [MAX_CYCLES];

  function automatic void clear_expectations();
    for (int index = 0; index < MAX_CYCLES; index++) begin
      expect_early[index] = '0;
      expect_late[index]  = '0;
      fail_free[index]    = 1'b0;
    end
  endfunction

  function automatic void expect_beat(input longint at, input bit user, input bit last);
    expect_early[at].valid = 1'b1;
    expect_early[at].user  = user;
    expect_early[at].last  = last;
    expect_late[at]        = expect_early[at];
  endfunction

  function automatic void expect_rejected(input longint at);
    expect_early[at].rejected = 1'b1;
    expect_late[at].rejected  = 1'b1;
  endfunction

  function automatic void expect_applied(input longint at);
    expect_early[at].applied = 1'b1;
    expect_late[at].applied  = 1'b1;
  endfunction

  function automatic void expect_format_error(input longint at);
    expect_early[at].format_error = 1'b1;
    expect_late[at].format_error  = 1'b1;
  endfunction

  function automatic void expect_test(input longint first, input longint last, input bit done,
                                      input bit [7:0] fail, input bit free);
    for (longint at = first; at <= last && at < MAX_CYCLES; at++) begin
      expect_early[at].done = done;
      expect_late[at].done  = done;
      expect_early[at].fail = fail;
      expect_late[at].fail  = fail;
      fail_free[at]         = free;
    end
  endfunction

  // Stream and status expectations from the late sample of cycle at on are
  // dropped, and those of the self-test ports with test_ports, since a hold
  // leaves them alone. The early sample of that cycle is dropped with early.
  function automatic ports_t without_stream(input ports_t ports, input bit test_ports);
    ports_t kept = '0;

    if (!test_ports) begin
      kept.done = ports.done;
      kept.fail = ports.fail;
    end
    return kept;
  endfunction

  function automatic void cut(input longint at, input bit early, input bit test_ports);
    for (longint index = at; index < MAX_CYCLES; index++) begin
      expect_late[index] = without_stream(expect_late[index], test_ports);
      if (index > at || early) begin
        expect_early[index] = without_stream(expect_early[index], test_ports);
      end
      if (test_ports) begin
        fail_free[index] = 1'b0;
      end
    end
  endfunction

  // ==========================================================================
  // Port checks
  // ==========================================================================

  longint  cycle            = 0;
  realtime cycle_start      = 0;
  logic    checking         = 1'b0;
  int      mismatches       = 0;
  int      samples          = 0;
  bit      reset_high_phase = 1'b0;
  longint  reset_fall       = -1;
  longint  reset_rise       = -1;

  function automatic void report(input string message);
    mismatches++;
    if (mismatches <= REPORT_LIMIT) begin
      $display("MISMATCH %s", message);
    end
  endfunction

  function automatic void check_sample(input longint at, input bit late);
    ports_t      expected = late ? expect_late[at] : expect_early[at];
    string       sample   = late ? "late" : "early";
    logic [14:0] seen;
    logic [14:0] mask;

    samples++;
    seen = {m_axis_tvalid, m_axis_tuser, m_axis_tlast, sts_cfg_rejected, sts_cfg_applied,
            sts_format_error, mbist_done, mbist_fail};
    mask = fail_free[at] ? 15'h7F00 : 15'h7FFF;
    if (((seen ^ 15'(expected)) & mask) !== 15'd0) begin
      report($sformatf("cycle %0d %s: valid %b user %b last %b rejected %b applied %b format %b done %b fail %h, expected %b %b %b %b %b %b %b %s",
                       at, sample, m_axis_tvalid, m_axis_tuser, m_axis_tlast,
                       sts_cfg_rejected, sts_cfg_applied, sts_format_error, mbist_done, mbist_fail,
                       expected.valid, expected.user, expected.last, expected.rejected, expected.applied,
                       expected.format_error, expected.done,
                       fail_free[at] ? "any" : $sformatf("%h", expected.fail)));
    end
    if (m_axis_tvalid !== 1'b1 && m_axis_tdata !== 96'd0) begin
      report($sformatf("cycle %0d %s: m_axis_tdata %h without m_axis_tvalid", at, sample, m_axis_tdata));
    end
  endfunction

  // The early sample of the cycle in which rst_n falls in the low phase
  // precedes the fall. The interface datasheet, section 9, fixes only that
  // the beat and pulse of that cycle are lost, so that sample is not judged.
  initial begin
    forever begin
      @(posedge clk);
      cycle++;
      cycle_start = $realtime;
      #(EARLY_SAMPLE);
      if (checking && cycle < MAX_CYCLES && !(cycle == reset_fall && !reset_high_phase)) begin
        check_sample(cycle, 1'b0);
      end
      #(period_ns * 1ns - EARLY_SAMPLE - LATE_SAMPLE);
      if (checking && cycle < MAX_CYCLES) check_sample(cycle, 1'b1);
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    forever begin
      @(posedge clk);
      if (cycle > WATCHDOG_CYCLES) begin
        $display("WATCHDOG timeout after %0d cycles", cycle);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic next_cycle();
    @(posedge clk);
    #(input_delay_ns * 1ns);
  endtask

  task automatic wait_cycle(input longint target);
    while (cycle < target) next_cycle();
  endtask

  task automatic drive_idle();
    s_axis_tvalid = 1'b0;
    s_axis_tuser  = 2'b00;
    s_axis_tlast  = 1'b0;
    s_axis_tdata  = '0;
  endtask

  task automatic idle_until(input longint target);
    drive_idle();
    wait_cycle(target);
  endtask

  task automatic beat(input logic [47:0] data, input logic [1:0] user, input logic last);
    s_axis_tvalid = 1'b1;
    s_axis_tuser  = user;
    s_axis_tlast  = last;
    s_axis_tdata  = data;
    next_cycle();
    drive_idle();
  endtask

  // A pixel beat outside a frame
  task automatic lone_beat();
    beat(48'h3C3_C3C_3C3_C3C, 2'b00, 1'b0);
  endtask

  // --------------------------------------------------------------------------
  // Configuration packet
  // --------------------------------------------------------------------------

  logic [47:0] packet [10];
  bit          packet_pending = 1'b0;

  function automatic logic [15:0] crc_update(input logic [15:0] crc, input logic [47:0] word);
    for (int position = 47; position >= 0; position--) begin
      crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ word[position]) ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

  function automatic void build_packet();
    logic [15:0] crc = 16'hFFFF;

    packet[0] = {16'hCF61, 16'h0000, 8'h00, 8'd10};
    packet[1] = {12'd72, 12'd70, 12'd69, 12'd68};
    packet[2] = {12'd264, 12'd262, 12'd261, 12'd260};
    packet[3] = {24'd0, 12'd3_800, 12'h1A0};
    packet[4] = {16'd0, 16'd3_000, 16'd16};
    for (int word = 5; word < 9; word++) begin
      for (int entry = 0; entry < 8; entry++) begin
        packet[word][6 * entry +: 6] = 6'(63 - 8 * (word - 5) - entry);
      end
    end
    for (int word = 0; word < 9; word++) begin
      crc = crc_update(crc, packet[word]);
    end
    packet[9] = {32'd0, crc};
  endfunction

  task automatic send_packet(input int first, input int last);
    for (int word = first; word <= last; word++) begin
      beat(packet[word], 2'b10, word == 9);
    end
  endtask

  // --------------------------------------------------------------------------
  // Frames
  // --------------------------------------------------------------------------

  // Output row c of a frame is presented from 2T + 17 cycles after input row
  // c starts, flush rows included.
  function automatic void expect_frame(input longint start, input int rows, input int period);
    longint first;

    for (int row = 0; row < rows; row++) begin
      first = start + (row + 2) * period + OUTPUT_DELAY;
      for (int index = 0; index < ROW_BEATS; index++) begin
        expect_beat(first + index, row == 0 && index == 0, index == ROW_BEATS - 1);
      end
    end
    if (packet_pending) expect_applied(start + 3);
    packet_pending = 1'b0;
  endfunction

  task automatic send_frame(input int rows, input int period);
    longint start = cycle;

    expect_frame(start, rows, period);
    for (int row = 0; row < rows; row++) begin
      idle_until(start + row * period);
      for (int index = 0; index < ROW_BEATS; index++) begin
        beat(48'({$urandom, $urandom}), {1'b0, row == 0 && index == 0}, index == ROW_BEATS - 1);
      end
    end
  endtask

  // A packet and a frame of four rows after a reset or a test. The wait
  // covers the last output row and the minimum vertical blanking.
  task automatic recover();
    longint start;

    idle_until(cycle + 20);
    send_packet(0, 9);
    packet_pending = 1'b1;
    idle_until(cycle + 5);
    start = cycle;
    send_frame(4, ROW_PERIOD);
    idle_until(start + 6 * ROW_PERIOD + ROW_BEATS);
  endtask

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  // Called in cycle c. rst_n falls 2.4 ns after the falling edge of clk, or
  // with +reset_phase=high as the inputs change. It is low in cycle c+1 and
  // rises in cycle c+2, where the task returns. The fall is timed from the
  // rising edge, because a late input delay can pass the falling edge of
  // cycle c before the task is called.
  task automatic pulse_reset();
    realtime fall_time = cycle_start + period_ns * 0.5ns + RESET_AFTER_LOW;

    reset_fall = cycle;
    if (!reset_high_phase) begin
      if ($realtime > fall_time) begin
        report($sformatf("inputs presented at %0.3f ns come after the low-phase fall of rst_n",
                         input_delay_ns));
      end
      else begin
        #(fall_time - $realtime);
      end
    end
    rst_n = 1'b0;
    cut(reset_fall, reset_high_phase, 1'b1);
    packet_pending = 1'b0;
    $display("RESET rst_n falls at %0t in cycle %0d, rises in cycle %0d", $realtime, reset_fall,
             reset_fall + 2);
    next_cycle();
    next_cycle();
    rst_n = 1'b1;
    reset_rise = cycle;
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  // Idle block, 20 cycles after the release of the first reset. Beats in
  // cycles r and r+1 of the release are not seen, and the one in r+2 is
  // ignored as having no frame.
  task automatic reset_blanking();
    idle_until(cycle + 20);
    pulse_reset();
    lone_beat();
    lone_beat();
    expect_format_error(cycle + 2);
    lone_beat();
    recover();
  endtask

  // Reset at beat 300 of output row 0, while input row 2 arrives. The rest
  // of that row has no frame after the release, and each beat from r+2 on
  // gives its own pulse.
  task automatic reset_row();
    longint start;
    longint row_end;

    idle_until(cycle + 20);
    start   = cycle;
    row_end = start + 2 * ROW_PERIOD + ROW_BEATS - 1;
    fork
      send_frame(3, ROW_PERIOD);
      begin
        wait_cycle(start + 2 * ROW_PERIOD + OUTPUT_DELAY + ROW_CUT_BEAT);
        pulse_reset();
        for (longint at = reset_rise + 2; at <= row_end; at++) begin
          expect_format_error(at + 2);
        end
      end
    join
    recover();
  endtask

  // Packet A is accepted, packet B is cut after its beat 4. The reset drops
  // A, so the next frame applies nothing. The rest of B after the release
  // is a short packet with a wrong header, rejected at its tlast. Then a
  // good packet is applied at the frame start after it.
  task automatic reset_packet();
    longint start;

    idle_until(cycle + 20);
    send_packet(0, 9);
    packet_pending = 1'b1;
    idle_until(cycle + 10);
    send_packet(0, 4);
    pulse_reset();
    idle_until(reset_rise + 2);
    expect_rejected(cycle + 6);
    send_packet(5, 9);
    idle_until(cycle + 20);
    start = cycle;
    send_frame(4, ROW_PERIOD);
    idle_until(start + 6 * ROW_PERIOD + ROW_BEATS);
    recover();
  endtask

  // Reset with mbist_run held high, in a cycle whose capture edge is that of
  // a read, 5,001 cycles into a test that has found a stuck bit in word 0 of
  // the high-gain SRAM of pair 0. The fail bits clear as rst_n falls, and a
  // new test starts as if mbist_run had risen in cycle r+2. Beats in r+2
  // and r+3 are lost to its hold.
  task automatic reset_selftest();
    longint start;
    longint restart;
    longint stop;

    idle_until(cycle + 20);
    sram_2p_model_pkg::plant(0, sram_2p_model_pkg::FAULT_STUCK_1, 0, 0);
    mbist_run = 1'b1;
    start = cycle;
    expect_test(start + 5, start + TEST_CUT - 2, 1'b0, 8'h00, 1'b1);
    expect_test(start + TEST_CUT - 1, start + TEST_CUT - 1, 1'b0, 8'h01, 1'b0);
    idle_until(start + TEST_CUT);
    pulse_reset();

    restart = reset_rise + 2;
    stop    = restart + TEST_CLOCKS + 10;
    expect_test(restart + 5, restart + TEST_CLOCKS - 1, 1'b0, 8'h00, 1'b1);
    expect_test(restart + TEST_CLOCKS, stop + 1, 1'b1, 8'h01, 1'b0);
    expect_test(stop + 2, MAX_CYCLES - 1, 1'b0, 8'h01, 1'b0);
    idle_until(restart);
    lone_beat();
    lone_beat();
    idle_until(stop);
    mbist_run = 1'b0;
    idle_until(stop + 7);
    sram_2p_model_pkg::clear();
    recover();
  endtask

  // mbist_run presented high in cycle n at beat 400 of output row 0. The
  // beat of n+1 is presented, and from n+2 to m+6 every functional output
  // is low. Beats of the cut row from m+7 on have no frame.
  task automatic selftest_row();
    longint start;
    longint row_end;
    longint request;
    longint stop;

    idle_until(cycle + 20);
    start   = cycle;
    row_end = start + 2 * ROW_PERIOD + ROW_BEATS - 1;
    fork
      send_frame(3, ROW_PERIOD);
      begin
        wait_cycle(start + 2 * ROW_PERIOD + OUTPUT_DELAY + ROW_TEST_BEAT);
        request = cycle;
        mbist_run = 1'b1;
        cut(request + 2, 1'b1, 1'b0);
        $display("TEST mbist_run presented high in cycle %0d, beat %0d of output row 0", request,
                 ROW_TEST_BEAT);
        wait_cycle(request + TEST_HOLD);
        stop = cycle;
        mbist_run = 1'b0;
        for (longint at = stop + 7; at <= row_end; at++) begin
          expect_format_error(at + 2);
        end
      end
    join
    recover();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  string test_name;
  string phase_name = "low";
  int    rule_breaks;

  initial begin
    rst_n     = 1'b0;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = '0;
    mbist_run = 1'b0;
    drive_idle();
    clear_expectations();
    $timeformat(-9, 2, " ns", 0);
    build_packet();

    // The period is read again, since the clock's block may not have run yet
    test_name = "";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("reset_phase=%s", phase_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("input_delay_ns=%f", input_delay_ns));
    reset_high_phase = phase_name == "high";
    if (phase_name != "high" && phase_name != "low") begin
      report($sformatf("+reset_phase=%s is neither low nor high", phase_name));
    end
    $display("CASE %s, rst_n falling in the %s phase of clk, period %0.3f ns, inputs at %0.3f ns",
             test_name, phase_name, period_ns, input_delay_ns);

    // A delay outside the cycle would drive into the wrong cycle
    if (!(input_delay_ns > 0.0 && input_delay_ns < period_ns)) begin
      report($sformatf("+input_delay_ns=%0.3f is not inside the period of %0.3f ns", input_delay_ns,
                       period_ns));
      $display("BENCH FAIL");
      $finish;
    end

    // Outputs are judged from the third cycle of the first reset, which a
    // netlist started from a random state needs.
    next_cycle();
    next_cycle();
    checking = 1'b1;
    idle_until(6);
    rst_n = 1'b1;
    sram_2p_model_pkg::watching = 1'b1;

    case (test_name)
      "reset_blanking": reset_blanking();
      "reset_row":      reset_row();
      "reset_packet":   reset_packet();
      "reset_selftest": reset_selftest();
      "selftest_row":   selftest_row();
      "late_inputs":    recover();
      default:          report($sformatf("unknown +test=%s", test_name));
    endcase

    // SRAM datasheet rules at every BIST enable change
    sram_2p_model_pkg::watching = 1'b0;
    rule_breaks = 0;
    for (int macro = 0; macro < sram_2p_model_pkg::MACROS; macro++) begin
      rule_breaks += sram_2p_model_pkg::enable_changes[macro] + sram_2p_model_pkg::functional_access[macro];
    end
    if (rule_breaks != 0) begin
      report($sformatf("%0d SRAM enables next to a BIST enable change or under test", rule_breaks));
    end
    if (samples == 0) begin
      report("no cycle was checked");
    end

    $display("CASE %s: %0d cycles, %0d samples, %0d mismatches", test_name, cycle, samples, mismatches);
    if (mismatches == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
