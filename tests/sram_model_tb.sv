// ============================================================================
// sram_model_tb.sv
// Random pin activity printed from one SRAM model
// ============================================================================

// Built once with the kit's model and once with the project's, from the same
// seed. The two printouts must be equal line for line.
module sram_model_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real     PERIOD_NS   = 10.0;
  localparam realtime DRIVE_DELAY = 1ns;
  localparam int      CYCLES      = 200_000;

  // ==========================================================================
  // Macro
  // ==========================================================================

  logic        clk = 1'b0;
  logic        a_men, a_wen, a_ren, b_men, b_wen, b_ren;
  logic [9:0]  a_addr, b_addr;
  logic [31:0] a_din, a_bm, b_din, b_bm;
  logic        a_bist_en, a_bist_men, a_bist_wen, a_bist_ren;
  logic        b_bist_en, b_bist_men, b_bist_wen, b_bist_ren;
  logic [9:0]  a_bist_addr, b_bist_addr;
  logic [31:0] a_bist_din, a_bist_bm, b_bist_din, b_bist_bm;
  wire  [31:0] a_dout, b_dout;

  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men),
    .A_WEN       (a_wen),
    .A_REN       (a_ren),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        (a_bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (a_bist_en),
    .A_BIST_MEN  (a_bist_men),
    .A_BIST_WEN  (a_bist_wen),
    .A_BIST_REN  (a_bist_ren),
    .A_BIST_ADDR (a_bist_addr),
    .A_BIST_DIN  (a_bist_din),
    .A_BIST_BM   (a_bist_bm),
    .B_CLK       (clk),
    .B_MEN       (b_men),
    .B_WEN       (b_wen),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        (b_bm),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (b_bist_en),
    .B_BIST_MEN  (b_bist_men),
    .B_BIST_WEN  (b_bist_wen),
    .B_BIST_REN  (b_bist_ren),
    .B_BIST_ADDR (b_bist_addr),
    .B_BIST_DIN  (b_bist_din),
    .B_BIST_BM   (b_bist_bm)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Addresses come from a few words, so that reads find written data and
  // the ports meet on one word. Unknown values are drawn only with +unknown,
  // for a four-state simulator.
  logic unknown_values = 1'b0;

  function automatic logic [9:0] address();
    logic [9:0] value = 10'($urandom_range(7)) | (10'($urandom_range(1)) << 9);
    if (unknown_values && $urandom_range(99) == 0) value[$urandom_range(9)] = 1'bx;
    return value;
  endfunction

  function automatic logic [31:0] word();
    logic [31:0] value = $urandom;
    if (unknown_values && $urandom_range(19) == 0) value[$urandom_range(31)] = 1'bx;
    return value;
  endfunction

  function automatic logic control(input int percent);
    if (unknown_values && $urandom_range(199) == 0) return 1'bx;
    return $urandom_range(99) < percent;
  endfunction

  // Both ports writing one word in one edge is left out: the models give it
  // no order.
  task automatic draw();
    a_men       = control(60);
    a_wen       = control(50);
    a_ren       = control(50);
    a_addr      = address();
    a_din       = word();
    a_bm        = word();
    b_men       = control(60);
    b_wen       = control(50);
    b_ren       = control(50);
    b_addr      = address();
    b_din       = word();
    b_bm        = word();
    a_bist_en   = control(30);
    a_bist_men  = control(60);
    a_bist_wen  = control(50);
    a_bist_ren  = control(50);
    a_bist_addr = address();
    a_bist_din  = word();
    a_bist_bm   = word();
    b_bist_en   = control(30);
    b_bist_men  = control(60);
    b_bist_wen  = control(50);
    b_bist_ren  = control(50);
    b_bist_addr = address();
    b_bist_din  = word();
    b_bist_bm   = word();
    if ((a_bist_en ? a_bist_addr : a_addr) === (b_bist_en ? b_bist_addr : b_addr)) begin
      b_wen      = 1'b0;
      b_bist_wen = 1'b0;
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    unknown_values = $test$plusargs("unknown");
    draw();
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      #(DRIVE_DELAY);
      $display("%0d %b %b", cycle, a_dout, b_dout);
      draw();
    end
    $display("SRAM MODEL DONE %0d cycles", CYCLES);
    $finish;
  end

endmodule
