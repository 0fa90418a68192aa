# ============================================================================
# 01_rtl.patch
# Header bits 31:8 must be zero in a configuration packet
# ============================================================================

--- a/rtl/dms_config.sv
+++ b/rtl/dms_config.sv
@@ -32,6 +32,7 @@
 
   localparam logic [15:0] HEADER_TAG    = 16'hCF61;
   localparam logic [7:0]  PACKET_LENGTH = 8'd10;
+  localparam logic [23:0] FORMAT_FIELDS = 24'd0;
   localparam logic [3:0]  CRC_BEAT      = 4'd9;
   localparam logic [3:0]  EXTRA_BEAT    = 4'd10;
   localparam logic [15:0] CRC_SEED      = 16'hFFFF;
@@ -103,7 +104,10 @@
   assign packet_beat  = config_e0 && !discarding;
   assign first_beat   = packet_beat && !in_packet;
   assign beat_index   = in_packet ? beat_count : 4'd0;
-  assign header_match = (data_e0[47:32] == HEADER_TAG) && (data_e0[7:0] == PACKET_LENGTH);
+  // Bits 15:8 carry the packet format version and bits 31:16 are reserved.
+  // A later format, or a reserved bit set, makes a wrong header.
+  assign header_match = (data_e0[47:32] == HEADER_TAG) && (data_e0[31:8] == FORMAT_FIELDS)
+                        && (data_e0[7:0] == PACKET_LENGTH);
   assign too_long     = packet_beat && (beat_index == EXTRA_BEAT);
   assign closing      = packet_beat && last_e0 && !too_long;
   assign accepted     = closing && (beat_index == CRC_BEAT) && header_good && (crc == data_e0[15:0]);
