// ============================================================================
// sram_2p_model.sv
// Two-port SRAM model with planted faults
// ============================================================================

// Function of the kit's RM_IHPSG13_2P_1024x32_c2_bm_bist without timing, with
// the faults of sram_2p_model_pkg. Without a fault it gives what the kit's
// model gives, bit for bit, in two and four states.
module RM_IHPSG13_2P_1024x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [9:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [9:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [9:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire        B_DLY,
  output wire [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [9:0]  B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);

  // ==========================================================================
  // Instance
  // ==========================================================================

  int macro = -1;

  initial begin
    macro = sram_2p_model_pkg::macro_index($sformatf("%m"));
    sram_2p_model_pkg::register(macro);
  end

  // ==========================================================================
  // Input multiplexers
  // ==========================================================================

  wire        a_clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        a_enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        a_write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        a_read    = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [9:0]  a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [31:0] a_mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

  wire        b_clock   = B_BIST_EN ? B_BIST_CLK  : B_CLK;
  wire        b_enable  = B_BIST_EN ? B_BIST_MEN  : B_MEN;
  wire        b_write   = B_BIST_EN ? B_BIST_WEN  : B_WEN;
  wire        b_read    = B_BIST_EN ? B_BIST_REN  : B_REN;
  wire [9:0]  b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_data    = B_BIST_EN ? B_BIST_DIN  : B_DIN;
  wire [31:0] b_mask    = B_BIST_EN ? B_BIST_BM   : B_BM;

  // ==========================================================================
  // Faults
  // ==========================================================================

  function automatic logic [9:0] word_of(input logic [9:0] address);
    if (sram_2p_model_pkg::fault_macro == macro &&
        sram_2p_model_pkg::fault_kind == sram_2p_model_pkg::FAULT_ADDRESS &&
        address == 10'(sram_2p_model_pkg::fault_address)) begin
      return address ^ (10'd1 << sram_2p_model_pkg::fault_bit);
    end
    return address;
  endfunction

  function automatic logic [31:0] held(input logic [9:0] word, input logic [31:0] value);
    if (sram_2p_model_pkg::fault_macro == macro && word == 10'(sram_2p_model_pkg::fault_address)) begin
      if (sram_2p_model_pkg::fault_kind == sram_2p_model_pkg::FAULT_STUCK_0) begin
        value[sram_2p_model_pkg::fault_bit] = 1'b0;
      end
      if (sram_2p_model_pkg::fault_kind == sram_2p_model_pkg::FAULT_STUCK_1) begin
        value[sram_2p_model_pkg::fault_bit] = 1'b1;
      end
    end
    return value;
  endfunction

  // ==========================================================================
  // Array and ports
  // ==========================================================================

  logic [31:0] memory [0:1023];
  logic [31:0] a_output;
  logic [31:0] b_output;

  // A write with the read enable also high returns the word as written.
  always @(posedge a_clock) begin
    if (a_enable == 1'b1 && a_write == 1'b1) begin
      memory[word_of(a_address)] <= held(word_of(a_address),
                                         (memory[word_of(a_address)] & ~a_mask) | (a_data & a_mask));
      if (a_read == 1'b1) begin
        a_output <= held(word_of(a_address), (memory[word_of(a_address)] & ~a_mask) | (a_data & a_mask));
      end
    end
    else if (a_enable == 1'b1 && a_read == 1'b1) begin
      a_output <= held(word_of(a_address), memory[word_of(a_address)]);
    end
  end

  always @(posedge b_clock) begin
    if (b_enable == 1'b1 && b_write == 1'b1) begin
      memory[word_of(b_address)] <= held(word_of(b_address),
                                         (memory[word_of(b_address)] & ~b_mask) | (b_data & b_mask));
      if (b_read == 1'b1) begin
        b_output <= held(word_of(b_address), (memory[word_of(b_address)] & ~b_mask) | (b_data & b_mask));
      end
    end
    else if (b_enable == 1'b1 && b_read == 1'b1) begin
      b_output <= held(word_of(b_address), memory[word_of(b_address)]);
    end
  end

  assign A_DOUT = a_output;
  assign B_DOUT = b_output;

  // ==========================================================================
  // Access record
  // ==========================================================================

  // Self-test accesses go to the bench's record, and so do a memory enable
  // in the cycle before, of or after a change of a BIST enable, and a
  // functional enable while a BIST enable is high. Nothing here stops a run.
  wire  any_enable = A_MEN !== 1'b0 || B_MEN !== 1'b0 || A_BIST_MEN !== 1'b0 || B_BIST_MEN !== 1'b0;
  logic a_test_previous    = 1'b0;
  logic a_changed_previous = 1'b0;
  logic a_enable_previous  = 1'b0;
  logic b_test_previous    = 1'b0;
  logic b_changed_previous = 1'b0;
  logic b_enable_previous  = 1'b0;

  always @(posedge A_CLK) begin
    if (A_BIST_EN === 1'b1 && A_BIST_MEN === 1'b1 && (A_BIST_WEN === 1'b1 || A_BIST_REN === 1'b1)) begin
      sram_2p_model_pkg::record_access(macro, A_BIST_WEN === 1'b1, int'(A_BIST_ADDR), A_BIST_DIN, A_BIST_BM);
    end
    if ((A_BIST_EN !== a_test_previous && (any_enable || a_enable_previous)) ||
        (a_changed_previous && any_enable)) begin
      sram_2p_model_pkg::record_enable_change(macro);
    end
    if (A_BIST_EN === 1'b1 && A_MEN !== 1'b0) begin
      sram_2p_model_pkg::record_functional_access(macro);
    end
    a_changed_previous <= A_BIST_EN !== a_test_previous;
    a_test_previous    <= A_BIST_EN;
    a_enable_previous  <= any_enable;
  end

  always @(posedge B_CLK) begin
    if (B_BIST_EN === 1'b1 && B_BIST_MEN === 1'b1 && (B_BIST_WEN === 1'b1 || B_BIST_REN === 1'b1)) begin
      sram_2p_model_pkg::record_access(macro, B_BIST_WEN === 1'b1, int'(B_BIST_ADDR), B_BIST_DIN, B_BIST_BM);
    end
    if ((B_BIST_EN !== b_test_previous && (any_enable || b_enable_previous)) ||
        (b_changed_previous && any_enable)) begin
      sram_2p_model_pkg::record_enable_change(macro);
    end
    if (B_BIST_EN === 1'b1 && B_MEN !== 1'b0) begin
      sram_2p_model_pkg::record_functional_access(macro);
    end
    b_changed_previous <= B_BIST_EN !== b_test_previous;
    b_test_previous    <= B_BIST_EN;
    b_enable_previous  <= any_enable;
  end

endmodule
