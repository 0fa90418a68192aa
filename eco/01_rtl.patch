# ============================================================================
# 01_rtl.patch
# Clipped high-gain code takes weight 0 in each fusion lane
# ============================================================================

--- a/rtl/dms_fusion_lane.sv
+++ b/rtl/dms_fusion_lane.sv
@@ -25,16 +25,19 @@
   // A sample whose weight is 32 below the knee fuses to H' whatever Ls is,
   // because (32 x (H' - Ls) + 16) >>> 5 is exactly H' - Ls. Such a sample
   // skips the low-gain and blend stages, which hold on the blend clock, and
-  // takes H' from the high-gain path at E9.
+  // takes H' from the high-gain path at E9. A clipped high-gain code (4095)
+  // takes weight 0 and never skips.
   logic [12:0] high_difference;
   logic [12:0] low_difference;
   logic [11:0] high_net;
+  logic        high_clipped;
   logic        bypass_e4;
 
   assign high_difference = {1'b0, high_code} - {1'b0, black_high};
   assign low_difference  = {1'b0, low_code} - {1'b0, black_low};
   assign high_net        = high_difference[12] ? 12'd0 : high_difference[11:0];
-  assign bypass_e4       = blend_free[high_net[11:7]] && (high_net < knee);
+  assign high_clipped    = &high_code;
+  assign bypass_e4       = blend_free[high_net[11:7]] && (high_net < knee) && !high_clipped;
 
   // Blend clock, open while a sample at E4 to E7 needs the blend
   logic bypass_e5;
@@ -59,11 +62,16 @@
 
   // A sample is marked saturated only where its low-gain code clips. Above
   // the knee the fused value is Ls, which is still valid for scoring.
+  //
+  // A clipped sample carries H' at full scale from E5 on. No 12-bit knee
+  // exceeds it, so the knee comparison at E6 gives it weight 0 and the blend
+  // gives Ls. The forced H' is read nowhere else, because the E9 bypass
+  // never selects a clipped sample.
   logic [11:0] high_sample_e5;
   logic        saturated_e5;
 
   always_ff @(posedge clk) begin
-    high_sample_e5 <= high_net;
+    high_sample_e5 <= high_clipped ? 12'hfff : high_net;
     saturated_e5   <= &low_code;
     bypass_e5      <= bypass_e4;
   end
@@ -191,22 +199,25 @@
   // The lane has no free-running clock to sample the gated clock with, so
   // the rule is checked on the gate's enable at each edge of the lane clock,
   // with the values before that edge. Each sample at E5 to E7 is decided
-  // with the table and knee of the lane edge at which it left E4. The
-  // decision is worked from the table and the knee directly, not from the
-  // mask or the decision registers. The first three lane edges after
-  // start-up are not checked, because E5 to E7 then hold power-up values
-  // that no sample put there.
-  function automatic logic needs_blend(input logic [11:0] sample, input logic [191:0] table_then,
-                                       input logic [11:0] knee_then);
-    return !(table_then[6 * sample[11:7] +: 6] == 6'd32 && sample < knee_then);
+  // with the table and knee of the lane edge at which it left E4, and with
+  // the high-gain code that it had there. The decision is worked from the
+  // code, the table and the knee directly, not from the mask, the clip term
+  // or the decision registers. The first three lane edges after start-up
+  // are not checked, because E5 to E7 then hold power-up values that no
+  // sample put there.
+  function automatic logic needs_blend(input logic [11:0] sample, input logic [11:0] code,
+                                       input logic [191:0] table_then, input logic [11:0] knee_then);
+    return code == 12'd4095 || !(table_then[6 * sample[11:7] +: 6] == 6'd32 && sample < knee_then);
   endfunction
 
   property blend_gate_rule;
-    @(posedge clk) $past(1'b1, 3) && !$isunknown({high_code, black_high, high_sample_e5, high_sample_e6, high_sample_e7}) |->
-      blend_enable == (needs_blend((high_code > black_high) ? high_code - black_high : 12'd0, weight_table, knee)
-                       || needs_blend(high_sample_e5, $past(weight_table, 1), $past(knee, 1))
-                       || needs_blend(high_sample_e6, $past(weight_table, 2), $past(knee, 2))
-                       || needs_blend(high_sample_e7, $past(weight_table, 3), $past(knee, 3)));
+    @(posedge clk) $past(1'b1, 3) && !$isunknown({high_code, $past(high_code, 1), $past(high_code, 2), $past(high_code, 3),
+                                                  black_high, high_sample_e5, high_sample_e6, high_sample_e7}) |->
+      blend_enable == (needs_blend((high_code > black_high) ? high_code - black_high : 12'd0, high_code,
+                                   weight_table, knee)
+                       || needs_blend(high_sample_e5, $past(high_code, 1), $past(weight_table, 1), $past(knee, 1))
+                       || needs_blend(high_sample_e6, $past(high_code, 2), $past(weight_table, 2), $past(knee, 2))
+                       || needs_blend(high_sample_e7, $past(high_code, 3), $past(weight_table, 3), $past(knee, 3)));
   endproperty
 
   assert property (blend_gate_rule)
