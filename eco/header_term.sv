// ============================================================================
// header_term.sv
// New header term at the D input of header_good
// ============================================================================

// The release 2.1 netlist forms D of header_good as one AO21:
// (first_beat && match) || (!first_beat && header_good). The patched RTL adds
// (data_e0[31:8] == 24'd0) to match, which at that pin is
// D && (!first_beat || data_e0[31:8] == 24'd0).
module dms_header_term (
  input  logic [31:8] header_bits,
  input  logic        first_beat_n,
  input  logic        header_next,
  output logic        header_next_eco
);

  localparam logic [23:0] FORMAT_FIELDS = 24'd0;

  assign header_next_eco = header_next && (first_beat_n || (header_bits == FORMAT_FIELDS));

endmodule
