// ============================================================================
// dms_config.sv
// Configuration packets, shadow and active register sets
// ============================================================================

module dms_config (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         status_rst_n,
  input  logic         hold_next,
  input  logic         scan_en,
  input  logic [47:0]  data_e0,
  input  logic         config_e0,
  input  logic         pixel_e0,
  input  logic         last_e0,
  input  logic         frame_start_e1,
  output logic [47:0]  black_high,
  output logic [47:0]  black_low,
  output logic [11:0]  ratio,
  output logic [11:0]  knee,
  output logic [15:0]  dir_margin,
  output logic [15:0]  dir_limit,
  output logic [191:0] weight_table,
  output logic [31:0]  blend_free,
  output logic [51:0]  knee_black,
  output logic         knee_zero,
  output logic         sts_cfg_rejected,
  output logic         sts_cfg_applied
);

  // ==========================================================================
  // Packet format
  // ==========================================================================

  localparam logic [15:0] HEADER_TAG    = 16'hCF61;
  localparam logic [7:0]  PACKET_LENGTH = 8'd10;
  localparam logic [23:0] FORMAT_FIELDS = 24'd0;
  localparam logic [3:0]  CRC_BEAT      = 4'd9;
  localparam logic [3:0]  EXTRA_BEAT    = 4'd10;
  localparam logic [15:0] CRC_SEED      = 16'hFFFF;
  localparam logic [15:0] CRC_POLY      = 16'h1021;

  // Set layout, low to high: black_high, black_low, ratio, knee, dir_margin,
  // dir_limit, weight_table
  localparam int SET_BITS = 344;

  localparam logic [SET_BITS-1:0] SET_RESET = {
    {32{6'd32}},
    16'hFFFF,
    16'h0000,
    12'hFFF,
    12'h100,
    48'd0,
    48'd0
  };

  // Blend decision values of a set
  function automatic logic [31:0] blend_free_of(input logic [SET_BITS-1:0] set);
    for (int entry = 0; entry < 32; entry++) begin
      blend_free_of[entry] = set[152 + 6 * entry +: 6] == 6'd32;
    end
  endfunction

  function automatic logic [51:0] knee_black_of(input logic [SET_BITS-1:0] set);
    for (int color = 0; color < 4; color++) begin
      knee_black_of[13 * color +: 13] = {1'b0, set[12 * color +: 12]} + {1'b0, set[119:108]};
    end
  endfunction

  // CRC-16/CCITT-FALSE over one beat, sent from bit 47 down
  function automatic logic [15:0] crc_update(input logic [15:0] crc_in, input logic [47:0] beat);
    logic [15:0] crc;
    logic        feedback;

    crc = crc_in;
    for (int position = 47; position >= 0; position--) begin
      feedback = crc[15] ^ beat[position];
      crc      = {crc[14:0], 1'b0} ^ (feedback ? CRC_POLY : 16'h0000);
    end
    return crc;
  endfunction

  // The update is linear, so the register and beat terms are formed apart
  // and the seed choice waits only for the last XOR.
  localparam logic [15:0] SEED_TERM = crc_update(CRC_SEED, 48'd0);

  // ==========================================================================
  // Packet parser
  // ==========================================================================

  logic        in_packet;
  logic        discarding;
  logic [3:0]  beat_count;
  logic [15:0] crc;
  logic        header_good;

  logic        packet_beat;
  logic        first_beat;
  logic [3:0]  beat_index;
  logic        header_match;
  logic        too_long;
  logic        closing;
  logic        accepted;
  logic        rejected;

  assign packet_beat  = config_e0 && !discarding;
  assign first_beat   = packet_beat && !in_packet;
  assign beat_index   = in_packet ? beat_count : 4'd0;
  // Bits 15:8 carry the packet format version and bits 31:16 are reserved.
  // A later format, or a reserved bit set, makes a wrong header.
  assign header_match = (data_e0[47:32] == HEADER_TAG) && (data_e0[31:8] == FORMAT_FIELDS)
                        && (data_e0[7:0] == PACKET_LENGTH);
  assign too_long     = packet_beat && (beat_index == EXTRA_BEAT);
  assign closing      = packet_beat && last_e0 && !too_long;
  assign accepted     = closing && (beat_index == CRC_BEAT) && header_good && (crc == data_e0[15:0]);
  assign rejected     = (pixel_e0 && in_packet) || too_long || (closing && !accepted);

  // A pixel beat cuts a packet, and ends the discard of an overlong one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet  <= 1'b0;
      discarding <= 1'b0;
      beat_count <= 4'd0;
    end else if (pixel_e0) begin
      in_packet  <= 1'b0;
      discarding <= 1'b0;
    end else if (too_long) begin
      in_packet  <= 1'b0;
      discarding <= !last_e0;
    end else if (packet_beat) begin
      in_packet  <= !last_e0;
      beat_count <= beat_index + 4'd1;
    end else if (config_e0 && last_e0) begin
      discarding <= 1'b0;
    end
  end

  // Running CRC and header check
  logic [15:0] beat_term;
  logic [15:0] register_term;

  assign beat_term     = crc_update(16'h0000, data_e0);
  assign register_term = crc_update(crc, 48'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc         <= CRC_SEED;
      header_good <= 1'b0;
    end else if (packet_beat && beat_index < CRC_BEAT) begin
      crc <= beat_term ^ (first_beat ? SEED_TERM : register_term);
      if (first_beat) begin
        header_good <= header_match;
      end
    end
  end

  // Packet results
  logic accept_e1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_e1 <= 1'b0;
    end else begin
      accept_e1 <= accepted;
    end
  end

  // The status outputs take the self-test hold as a synchronous clear, so
  // that their fall is a timed path to the ports
  always_ff @(posedge clk or negedge status_rst_n) begin
    if (!status_rst_n) begin
      sts_cfg_rejected <= 1'b0;
    end else if (hold_next) begin
      sts_cfg_rejected <= 1'b0;
    end else begin
      sts_cfg_rejected <= rejected;
    end
  end

  // ==========================================================================
  // Staging
  // ==========================================================================

  logic                staging_clk;
  logic [SET_BITS-1:0] staging;

  dms_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (config_e0),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  // Beats 1 to 8 carry the set. Every field is rewritten by a packet of
  // exactly ten beats, so a rejected packet leaves nothing that a later good
  // packet could pick up.
  always_ff @(posedge staging_clk) begin
    if (packet_beat) begin
      case (beat_index)
        4'd1: staging[47:0]    <= data_e0;
        4'd2: staging[95:48]   <= data_e0;
        4'd3: staging[119:96]  <= data_e0[23:0];
        4'd4: staging[151:120] <= data_e0[31:0];
        4'd5: staging[199:152] <= data_e0;
        4'd6: staging[247:200] <= data_e0;
        4'd7: staging[295:248] <= data_e0;
        4'd8: staging[343:296] <= data_e0;
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Shadow set
  // ==========================================================================

  // Both set gates stay open while the reset is asserted. A simulator that
  // starts the reset net low has no falling edge to act on, and the sets
  // then take their reset values at the clock edges instead.
  logic                shadow_clk;
  logic [SET_BITS-1:0] shadow;
  logic                shadow_fresh;

  dms_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (accept_e1 || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow <= SET_RESET;
    end else begin
      shadow <= staging;
    end
  end

  // Written since the last frame start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_fresh <= 1'b0;
    end else if (accept_e1) begin
      shadow_fresh <= 1'b1;
    end else if (frame_start_e1) begin
      shadow_fresh <= 1'b0;
    end
  end

  // ==========================================================================
  // Active set
  // ==========================================================================

  logic                active_clk;
  logic [SET_BITS-1:0] active;

  dms_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (frame_start_e1 || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= SET_RESET;
    end else begin
      active <= shadow;
    end
  end

  // Blend decision values, loaded from the shadow set at the edge that
  // loads the active set. The lanes' blend gates take their enables from
  // these registers, so that no adder or table compare lies ahead of the
  // gate latch.
  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      blend_free <= blend_free_of(SET_RESET);
      knee_black <= knee_black_of(SET_RESET);
      knee_zero  <= SET_RESET[119:108] == 12'd0;
    end else begin
      blend_free <= blend_free_of(shadow);
      knee_black <= knee_black_of(shadow);
      knee_zero  <= shadow[119:108] == 12'd0;
    end
  end

  always_ff @(posedge clk or negedge status_rst_n) begin
    if (!status_rst_n) begin
      sts_cfg_applied <= 1'b0;
    end else if (hold_next) begin
      sts_cfg_applied <= 1'b0;
    end else begin
      sts_cfg_applied <= frame_start_e1 && shadow_fresh;
    end
  end

  // ==========================================================================
  // Clock-gate rules
  // ==========================================================================

  // The rules run at both clock edges and check each gated clock at the
  // falling edge. Their terms are taken at the rising edge that ends each
  // earlier cycle, where the gate latch takes its enable, so a reset that
  // falls in the low phase counts in that cycle. $past(x, 2k-1) is x at the
  // end of the k-th cycle back. A packet is taken as accepted when its
  // closing beat gives no rejection pulse.
  property staging_gate_rule;
    @(edge clk) clk && !$isunknown($past(config_e0)) |->
      staging_clk == ($past(scan_en) || $past(config_e0));
  endproperty

  property shadow_gate_rule;
    @(edge clk) clk && !$isunknown($past(rst_n, 3)) |->
      shadow_clk == ($past(scan_en) || !$past(rst_n) || ($past(closing, 3) && !$past(sts_cfg_rejected)));
  endproperty

  property active_gate_rule;
    @(edge clk) clk && !$isunknown($past(rst_n)) |->
      active_clk == ($past(scan_en) || !$past(rst_n) || $past(frame_start_e1));
  endproperty

  assert property (staging_gate_rule)
    else $error("dms_config: staging clock gate %0s",
                $sampled(staging_clk) ? "passed an edge that its rule holds" : "held an edge that its rule passes");

  assert property (shadow_gate_rule)
    else $error("dms_config: shadow clock gate %0s",
                $sampled(shadow_clk) ? "passed an edge that its rule holds" : "held an edge that its rule passes");

  // The decision values always match the active set
  property decision_values_rule;
    @(negedge clk) !$isunknown(active) |->
      blend_free == blend_free_of(active) && knee_black == knee_black_of(active)
      && knee_zero == (active[119:108] == 12'd0);
  endproperty

  assert property (decision_values_rule)
    else $error("dms_config: blend decision values differ from the active set");

  assert property (active_gate_rule)
    else $error("dms_config: active clock gate %0s",
                $sampled(active_clk) ? "passed an edge that its rule holds" : "held an edge that its rule passes");

  // Field outputs
  assign black_high   = active[47:0];
  assign black_low    = active[95:48];
  assign ratio        = active[107:96];
  assign knee         = active[119:108];
  assign dir_margin   = active[135:120];
  assign dir_limit    = active[151:136];
  assign weight_table = active[343:152];

endmodule
