// ============================================================================
// scan_shift_tb.sv
// Scan shift through all eight chains of a netlist
// ============================================================================

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Chain lengths, from the scan chain file
  `include "scan_chain_lengths.svh"

  // ==========================================================================
  // Settings
  // ==========================================================================

  // One window of random bits, then one window for each bit of the register
  // position. At the end of window w every register holds bit w-1 of its
  // own position, so a register out of order is found.
  localparam real     PERIOD_NS    = 40.0;
  localparam realtime DRIVE_DELAY  = 1ns;
  localparam int      WINDOW       = LONGEST_CHAIN;
  localparam int      WINDOWS      = 1 + $clog2(LONGEST_CHAIN);
  localparam int      SHIFTS       = WINDOW * WINDOWS;
  localparam int      REPORT_LIMIT = 10;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        clk = 1'b0;
  logic        rst_n;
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
  logic        mbist_done;
  logic [7:0]  mbist_fail;

  dms_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .s_axis_tdata     (48'h0),
    .s_axis_tvalid    (1'b0),
    .s_axis_tuser     (2'b00),
    .s_axis_tlast     (1'b0),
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
    .mbist_run        (1'b0),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Register outputs in shift order, position 0 next to scan_in
  wire [LONGEST_CHAIN-1:0] chain_state [CHAIN_COUNT];

  `include "scan_chain_probes.svh"

  // ==========================================================================
  // Shift
  // ==========================================================================

  logic pattern [CHAIN_COUNT][SHIFTS];
  int   errors = 0;

  function automatic void report_error(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("SCAN ERROR %s", message);
    end
  endfunction

  // Bit of the pattern that ends window w in register position
  function automatic logic window_bit(input int chain, input int window, input int position);
    if (window == 0 || position >= CHAIN_LENGTH[chain]) begin
      return 1'($urandom);
    end
    return 1'(position >> (window - 1));
  endfunction

  task automatic check_registers(input int shifts_done);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        if (chain_state[chain][position] !== pattern[chain][shifts_done - 1 - position]) begin
          report_error($sformatf("chain %0d, register %0d after %0d shifts: %b, expected %b",
                                 chain, position, shifts_done, chain_state[chain][position],
                                 pattern[chain][shifts_done - 1 - position]));
        end
      end
    end
  endtask

  initial begin
    test_mode = 1'b1;
    scan_en   = 1'b1;
    rst_n     = 1'b1;
    scan_in   = '0;

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int shift = 0; shift < SHIFTS; shift++) begin
        pattern[chain][shift] = window_bit(chain, shift / WINDOW, WINDOW - 1 - shift % WINDOW);
      end
    end

    // Once a chain is full, scan_out returns the bit that went in one chain
    // length earlier.
    for (int shift = 0; shift <= SHIFTS; shift++) begin
      @(posedge clk);
      #(DRIVE_DELAY);
      if (shift < SHIFTS) begin
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
          scan_in[chain] = pattern[chain][shift];
        end
      end
      @(negedge clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (shift >= CHAIN_LENGTH[chain] &&
            scan_out[chain] !== pattern[chain][shift - CHAIN_LENGTH[chain]]) begin
          report_error($sformatf("chain %0d, shift %0d: scan_out %b, expected %b", chain, shift,
                                 scan_out[chain], pattern[chain][shift - CHAIN_LENGTH[chain]]));
        end
      end
      if (shift > 0 && shift % WINDOW == 0) begin
        check_registers(shift);
      end
    end

    $display("SCAN %0d chains, %0d to %0d registers, %0d shifts, %0d errors",
             CHAIN_COUNT, SHORTEST_CHAIN, LONGEST_CHAIN, SHIFTS, errors);
    if (errors == 0) begin
      $display("SCAN PASS");
    end
    else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
