// ============================================================================
// xprop_tb.sv
// Four-state check of the control outputs after reset
// ============================================================================

module xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real     PERIOD_NS    = 9.62;
  localparam realtime DRIVE_DELAY  = 100ps;
  localparam int      ROW_BEATS    = 960;
  localparam int      ROW_PERIOD   = 962;
  localparam int      REPORT_LIMIT = 10;

  // ==========================================================================
  // Design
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
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (8'h00),
    .scan_out         (scan_out),
    .mbist_run        (mbist_run),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic next_cycle();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  task automatic idle(input int cycles);
    s_axis_tvalid = 1'b0;
    s_axis_tuser  = 2'b00;
    s_axis_tlast  = 1'b0;
    s_axis_tdata  = '0;
    repeat (cycles) next_cycle();
  endtask

  task automatic beat(input logic [47:0] data, input logic [1:0] user, input logic last);
    s_axis_tvalid = 1'b1;
    s_axis_tuser  = user;
    s_axis_tlast  = last;
    s_axis_tdata  = data;
    next_cycle();
  endtask

  // CRC-16/CCITT-FALSE, six bytes a beat, most significant first
  function automatic logic [15:0] crc_update(input logic [15:0] crc, input logic [47:0] data);
    for (int bit_index = 47; bit_index >= 0; bit_index--) begin
      crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ data[bit_index]) ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

  task automatic packet(input logic corrupt);
    logic [47:0] words [9];
    logic [15:0] crc = 16'hFFFF;

    words[0] = {16'hCF61, 24'h0, 8'd10};
    words[1] = {12'd68, 12'd66, 12'd65, 12'd64};
    words[2] = {12'd260, 12'd258, 12'd257, 12'd256};
    words[3] = {24'h0, 12'd3900, 12'h180};
    words[4] = {16'h0, 16'd4000, 16'd24};
    for (int word = 5; word < 9; word++) begin
      for (int entry = 0; entry < 8; entry++) begin
        words[word][6 * entry +: 6] = 6'(8 * (word - 5) + entry + 16);
      end
    end
    for (int word = 0; word < 9; word++) begin
      beat(words[word], 2'b10, 1'b0);
      crc = crc_update(crc, words[word]);
    end
    beat({32'h0, crc ^ {15'h0, corrupt}}, 2'b10, 1'b1);
  endtask

  task automatic row(input logic start_of_frame, input int beats);
    for (int index = 0; index < beats; index++) begin
      beat({$urandom, $urandom}, {1'b0, start_of_frame && index == 0}, index == beats - 1);
    end
    idle(ROW_PERIOD - beats);
  endtask

  // ==========================================================================
  // Check
  // ==========================================================================

  logic checking = 1'b0;
  int   errors   = 0;
  int   cycles   = 0;

  always @(negedge clk) begin
    if (checking) begin
      cycles++;
      if ($isunknown({m_axis_tvalid, m_axis_tuser, m_axis_tlast,
                      sts_cfg_rejected, sts_cfg_applied, sts_format_error, mbist_done, mbist_fail})) begin
        errors++;
        if (errors <= REPORT_LIMIT) begin
          $display("XPROP ERROR cycle %0d: tvalid %b tuser %b tlast %b rejected %b applied %b format %b mbist done %b fail %b",
                   cycles, m_axis_tvalid, m_axis_tuser, m_axis_tlast,
                   sts_cfg_rejected, sts_cfg_applied, sts_format_error, mbist_done, mbist_fail);
        end
      end
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    rst_n     = 1'b0;
    mbist_run = 1'b0;
    idle(2);
    checking = 1'b1;
    idle(4);
    rst_n = 1'b1;
    idle(20);

    // Configuration, rejected then accepted
    packet(1'b1);
    idle(40);
    packet(1'b0);
    idle(40);

    // Frame of four rows at the minimum row period, then its flush rows
    for (int row_index = 0; row_index < 4; row_index++) begin
      row(row_index == 0, ROW_BEATS);
    end
    idle(4 * ROW_PERIOD);

    // Malformed input: beats without a frame, a frame with a short row
    beat(48'h123, 2'b00, 1'b0);
    idle(40);
    row(1'b1, ROW_BEATS);
    row(1'b0, 500);
    idle(100);

    // Reset during a run, then a fresh frame
    rst_n = 1'b0;
    idle(2);
    rst_n = 1'b1;
    idle(3 * ROW_PERIOD);
    for (int row_index = 0; row_index < 4; row_index++) begin
      row(row_index == 0, ROW_BEATS);
    end
    idle(3 * ROW_PERIOD);

    // Part of a memory self-test, long enough for its first reads and
    // compares, ended by mbist_run, then a frame
    mbist_run = 1'b1;
    idle(1_500);
    mbist_run = 1'b0;
    idle(20);
    packet(1'b0);
    idle(40);
    for (int row_index = 0; row_index < 4; row_index++) begin
      row(row_index == 0, ROW_BEATS);
    end
    idle(3 * ROW_PERIOD);

    $display("XPROP %0d cycles checked, %0d with an unknown control output", cycles, errors);
    if (errors == 0) begin
      $display("XPROP PASS");
    end
    else begin
      $display("XPROP FAIL");
    end
    $finish;
  end

endmodule
