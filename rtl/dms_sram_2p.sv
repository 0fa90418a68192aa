// ============================================================================
// dms_sram_2p.sv
// Two-port 1024x32 SRAM macro, 24 bits used
// ============================================================================

module dms_sram_2p (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [9:0]  write_address,
  input  logic [23:0] write_data,
  input  logic        read_enable,
  input  logic [9:0]  read_address,
  output logic [23:0] read_data
);

  // ==========================================================================
  // Port enables
  // ==========================================================================

  // Scan shift loads random values into the enable registers, so both ports
  // are held off while scan_en is high.
  logic write_access;
  logic read_access;

  assign write_access = write_enable && !scan_en;
  assign read_access  = read_enable && !scan_en;

  // ==========================================================================
  // Macro
  // ==========================================================================

  logic [31:0] write_word;
  logic [31:0] write_mask;
  logic [31:0] read_word;
  logic [31:0] unused_port_a_word;

  assign write_word = {8'h00, write_data};
  assign write_mask = {8'h00, 24'hFF_FFFF};

  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_access),
    .A_WEN       (write_access),
    .A_REN       (1'b0),
    .A_ADDR      (write_address),
    .A_DIN       (write_word),
    .A_DLY       (1'b1),
    .A_DOUT      (unused_port_a_word),
    .A_BM        (write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (read_access),
    .B_WEN       (1'b0),
    .B_REN       (read_access),
    .B_ADDR      (read_address),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (read_word),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (10'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  logic [7:0] unused_read_bits;

  assign read_data        = read_word[23:0];
  assign unused_read_bits = read_word[31:24];

  // ==========================================================================
  // Same-address access
  // ==========================================================================

  // The macro has no conflict handling: a read of the address being written
  // returns undefined data.
  property distinct_addresses;
    @(posedge clk) (write_access && read_access) |-> (write_address != read_address);
  endproperty

  assert property (distinct_addresses)
    else $error("dms_sram_2p: read and write of address %0d in one cycle", write_address);

endmodule
