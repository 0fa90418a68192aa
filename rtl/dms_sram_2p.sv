// ============================================================================
// dms_sram_2p.sv
// Two-port 1024x32 SRAM macro, 24 bits used
// ============================================================================

module dms_sram_2p (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        write_enable,
  input  logic [9:0]  write_address,
  input  logic [23:0] write_data,
  input  logic        read_enable,
  input  logic [9:0]  read_address,
  output logic [23:0] read_data,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [9:0]  bist_address,
  input  logic [1:0]  bist_data
);

  // ==========================================================================
  // Port enables
  // ==========================================================================

  // Scan shift loads random values into the enable registers, so both ports
  // are held off while scan_en is high, under test as in the function.
  logic write_access;
  logic read_access;
  logic bist_write_access;
  logic bist_read_access;
  logic bist_select;

  assign write_access      = write_enable && !scan_en;
  assign read_access       = read_enable && !scan_en;
  assign bist_write_access = bist_write && !scan_en;
  assign bist_read_access  = bist_read && !scan_en;

  // Scan test uses the functional inputs alone, so that a scan load never
  // changes the BIST enable next to an access.
  assign bist_select = bist_enable && !test_mode;

  // ==========================================================================
  // Macro
  // ==========================================================================

  logic [31:0] write_word;
  logic [31:0] write_mask;
  logic [31:0] bist_word;
  logic [31:0] read_word;
  logic [31:0] unused_port_a_word;

  // Bits 31:24 are never written. The test background repeats the even and
  // odd bit of bist_data over bits 23:0.
  assign write_word = {8'h00, write_data};
  assign write_mask = {8'h00, 24'hFF_FFFF};
  assign bist_word  = {8'h00, {12{bist_data}}};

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
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_select),
    .A_BIST_MEN  (bist_write_access),
    .A_BIST_WEN  (bist_write_access),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_word),
    .A_BIST_BM   (write_mask),
    .B_CLK       (clk),
    .B_MEN       (read_access),
    .B_WEN       (1'b0),
    .B_REN       (read_access),
    .B_ADDR      (read_address),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (read_word),
    .B_BM        (32'd0),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_select),
    .B_BIST_MEN  (bist_read_access),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (bist_read_access),
    .B_BIST_ADDR (bist_address),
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

  // ==========================================================================
  // BIST enable changes
  // ==========================================================================

  // The macro switches its clock, address, data and enables with the BIST
  // enable. Its datasheet allows no access in the cycle before, the cycle
  // of, or the cycle after a change, by the function or by the test.
  logic any_access;

  assign any_access = write_access || read_access || bist_write_access || bist_read_access;

  // Checked one cycle after the cycle after the change
  property quiet_switch;
    @(posedge clk) !$isunknown($past(bist_select, 2)) && ($past(bist_select) != $past(bist_select, 2)) |->
      !$past(any_access, 2) && !$past(any_access) && !any_access;
  endproperty

  assert property (quiet_switch)
    else $error("dms_sram_2p: BIST enable changed next to an access");

  property functional_off_under_test;
    @(posedge clk) bist_select |-> !(write_access || read_access);
  endproperty

  assert property (functional_off_under_test)
    else $error("dms_sram_2p: functional access while the BIST enable is high");

endmodule
