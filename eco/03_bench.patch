# ============================================================================
# 03_bench.patch
# Header case and two cases in one bench run
# ============================================================================

--- a/tb/dms_tb.sv
+++ b/tb/dms_tb.sv
@@ -96,19 +96,47 @@
   longint       line_cycle [MAX_LINES];
 
   string        test_name;
+  string        case_names [$];
   int           stimulus_count;
   int           expected_count;
   longint       end_cycle;
-  int           file_errors;
+  int           file_errors = 0;
 
   function automatic void file_error(input string message);
     file_errors++;
     $display("CASE FILE ERROR %s: %s", test_name, message);
   endfunction
 
+  // +test takes one case or a list separated by commas, which are played
+  // one after the other in the same run.
+  function automatic void read_names();
+    string list;
+    int    first = 0;
+
+    test_name = "(none)";
+    if (!$value$plusargs("test=%s", list)) begin
+      file_error("no +test=NAME given");
+      return;
+    end
+    for (int index = 0; index <= list.len(); index++) begin
+      if (index == list.len() || list[index] == ",") begin
+        case_names.push_back(list.substr(first, index - 1));
+        first = index + 1;
+      end
+    end
+    foreach (case_names[index]) begin
+      if (case_names[index].len() == 0) begin
+        file_error($sformatf("empty case name in +test=%s", list));
+      end
+      else if (case_names[index] == "mbist" && case_names.size() > 1) begin
+        file_error("mbist plays alone in its run");
+      end
+    end
+  endfunction
+
   // Lines are timed here once, so the watchdog knows the end cycle and every
   // expected beat can be traced to the cycle of its input beat.
-  task automatic read_case();
+  task automatic read_case(input string name);
     string        folder;
     string        prefix;
     logic [7:0]   command;
@@ -116,11 +144,7 @@
     longint       previous_cycle;
     logic [28:0]  source;
 
-    if (!$value$plusargs("test=%s", test_name)) begin
-      test_name = "(none)";
-      file_error("no +test=NAME given");
-      return;
-    end
+    test_name = name;
     folder = "tests/cases/";
     void'($value$plusargs("cases=%s", folder));
     if (folder.len() > 0 && folder[folder.len() - 1] != "/") begin
@@ -232,9 +256,9 @@
   longint cycle;
   int     expected_index;
   int     observed_index;
-  int     mismatches;
-  int     unknown_cycles;
-  int     assertion_failures;
+  int     mismatches         = 0;
+  int     unknown_cycles     = 0;
+  int     assertion_failures = 0;
   int     status_seen [3];
   longint row_first_cycle;
   logic   row_open;
@@ -242,6 +266,7 @@
   longint latency_maximum;
   longint latency_minimum;
   logic   checking;
+  longint edges = 0;
 
   function automatic void report_mismatch(input string message);
     mismatches++;
@@ -333,7 +358,11 @@
 
   task automatic play_case();
 
-    // Initial reset from the simulator's own start state
+    // Initial reset from the simulator's own start state, or from the end
+    // line of the case before
+    rst_n = 1'b0;
+    test_mode = 1'b0;
+    drive_idle();
     reset_hold = 4 + $urandom_range(4);
     repeat (2) @(posedge clk);
     checking = 1'b1;
@@ -382,6 +411,22 @@
     end
   endtask
 
+  function automatic void clear_case();
+    edges           = 0;
+    cycle           = 0;
+    row_open        = 1'b0;
+    row_clocks      = 0;
+    latency_maximum = 0;
+    latency_minimum = HARD_LIMIT;
+    expected_index  = 0;
+    observed_index  = 0;
+    status_seen     = '{0, 0, 0};
+  endfunction
+
+  int case_mismatches;
+  int case_unknown;
+  int case_failures;
+
   initial begin
     rst_n              = 1'b0;
     scan_en            = 1'b0;
@@ -390,23 +435,22 @@
     mbist_run          = 1'b0;
     drive_idle();
     checking           = 1'b0;
-    cycle              = 0;
-    row_open           = 1'b0;
-    row_clocks         = 0;
-    latency_maximum    = 0;
-    latency_minimum    = HARD_LIMIT;
-    expected_index     = 0;
-    observed_index     = 0;
-    mismatches         = 0;
-    unknown_cycles     = 0;
-    assertion_failures = 0;
-    file_errors        = 0;
-    status_seen        = '{0, 0, 0};
 
-    read_case();
-    if (file_errors == 0) begin
+    // The error counts start at zero from their declarations. Verilator
+    // carried a zero assigned here past the case loop to the verdict, and a
+    // failing run passed.
+    read_names();
+    foreach (case_names[index]) begin
+      if (file_errors != 0) break;
+      clear_case();
+      read_case(case_names[index]);
+      if (file_errors != 0) break;
+
       $display("CASE %s: %0d stimulus lines, %0d expected beats, end at cycle %0d",
                test_name, stimulus_count, expected_count, end_cycle);
+      case_mismatches = mismatches;
+      case_unknown    = unknown_cycles;
+      case_failures   = assertion_failures;
       if (test_name == "mbist") begin
         play_memory_test();
       end
@@ -414,7 +458,8 @@
         play_case();
       end
       $display("CASE %s: %0d cycles, %0d mismatches, %0d unknown, %0d assertion failures",
-               test_name, cycle, mismatches, unknown_cycles, assertion_failures);
+               test_name, cycle, mismatches - case_mismatches, unknown_cycles - case_unknown,
+               assertion_failures - case_failures);
     end
 
     if (file_errors == 0 && mismatches == 0 && assertion_failures == 0) begin
@@ -430,8 +475,6 @@
   // Watchdog
   // ==========================================================================
 
-  longint edges = 0;
-
   initial begin
     wait (checking);
     forever begin
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -38,6 +38,7 @@
         self.free = 0
         self.frames = []
         self.dropped = []
+        self.counts = None
 
     def _idle(self, cycle):
         idle = cycle - self.free
@@ -1032,6 +1033,84 @@
     return stimulus
 
 
+# Header bits 31:8 of the rejected packets, with the way each packet is sent.
+# Bit 8 alone is format version 1. The last entries add a cut by a pixel
+# beat, an overlong packet, a short packet and a wrong CRC.
+REJECTED_HEADERS = tuple((1 << bit, "whole") for bit in range(24)) + (
+    (0xFFFFFF, "whole"),
+    (0x000001, "cut"),
+    (0x800000, "overlong"),
+    (0xFFFF00, "short"),
+    (0x5A5A5A, "crc"),
+)
+
+
+def header_set(rng):
+    return Config(black_high=tuple(int(value) for value in rng.integers(0, 300, 4)),
+                  black_low=tuple(int(value) for value in rng.integers(0, 100, 4)),
+                  ratio=int(rng.integers(0x100, 0x800)), knee=int(rng.integers(3000, 4096)),
+                  dir_margin=int(rng.integers(0, 200)), dir_limit=int(rng.integers(5000, 60000)),
+                  weight=tuple(int(value) for value in rng.integers(0, 64, 32)))
+
+
+def header_packet(config, fields, crc_error=0):
+    words = config.packet()
+    words[0] |= fields << 8
+    words[9] = model.crc16(model.beat_bytes(words[:9])) ^ crc_error
+    return words
+
+
+def case_header(rng):
+    stimulus = Stimulus()
+    period = model.MIN_PERIOD
+
+    def send_rejected(cycle, words, form, cut_by_frame=False):
+        if form == "cut":
+            stimulus.packet(cycle, words[:6], last=False)
+            if not cut_by_frame:
+                stimulus.beat(cycle + 8, 0x5A5)
+        elif form == "overlong":
+            stimulus.packet(cycle, words + [0x123456, 0x654321])
+        elif form == "short":
+            stimulus.packet(cycle, words[:5])
+        else:
+            stimulus.packet(cycle, words)
+
+    # A rejected packet, a good one and the rejected one again before each
+    # frame. The frame then shows the good set, and the set of the rejected
+    # packet would differ from it in every frame. The first copy of a cut
+    # packet is cut by a pixel beat outside a frame, the second by the start
+    # of frame.
+    start = 200
+    packet_at = 20
+    for fields, form in REJECTED_HEADERS:
+        good = header_set(rng)
+        bad = header_set(rng)
+        words = header_packet(bad, fields, crc_error=0x0001 if form == "crc" else 0)
+        send_rejected(packet_at, words, form)
+        stimulus.packet(packet_at + 20, good.packet())
+        if form == "cut":
+            send_rejected(start - 6, words, form, cut_by_frame=True)
+        else:
+            send_rejected(packet_at + 40, words, form)
+
+        planes = busy_scene(rng, 4, good)
+        if (model.process_frame(*planes, good) == model.process_frame(*planes, bad)).all():
+            raise AssertionError(f"header: the rejected set of fields {fields:06x} gives the good set's output")
+        last = stimulus.frame(start, planes, good, period)
+        packet_at = last + BEATS + 20
+        start = next_frame(last, period)
+
+    # A rejected packet alone leaves the set and gives no applied pulse
+    stimulus.packet(packet_at, header_packet(header_set(rng), 0xFFFFFF))
+    last = stimulus.frame(start, busy_scene(rng, 4, good), good, period)
+    stimulus.end(output_done(last, period) + 64)
+
+    cuts = sum(form == "cut" for _, form in REJECTED_HEADERS)
+    stimulus.counts = (2 * len(REJECTED_HEADERS) + 1, len(REJECTED_HEADERS), cuts)
+    return stimulus
+
+
 CASES = {
     "workload": (case_workload, 1),
     "lanes": (case_lanes, 2),
@@ -1046,6 +1125,7 @@
     "blend": (case_blend, 11),
     "clip": (case_clip, 12),
     "mbist": (case_mbist, 13),
+    "header": (case_header, 14),
 }
 
 
@@ -1158,6 +1238,13 @@
         raise AssertionError(f"clip misses {sorted(missing, key=str)}")
 
 
+def check_header(stimulus, result):
+    if result.counts != stimulus.counts:
+        raise AssertionError(f"header gives status counts {result.counts}, expected {stimulus.counts}")
+    if any(beat.unchecked for beat in result.beats):
+        raise AssertionError("header has output beats that are not checked")
+
+
 def check_dropped(name, stimulus, result):
     for first, last in stimulus.dropped:
         if any(first <= beat.cycle <= last for beat in result.beats):
@@ -1207,6 +1294,8 @@
         check_blend(stimulus)
     if name == "clip":
         check_clip(stimulus)
+    if name == "header":
+        check_header(stimulus, result)
     return stimulus, result
 
 
--- a/design.json
+++ b/design.json
@@ -31,10 +31,10 @@
     "timescale": "1ns/1ps",
     "plusargs": [
       "+test=workload",
-      "+test=fullload",
+      "+test=fullload,blend",
       "+test=dark",
       "+test=lanes",
-      "+test=config",
+      "+test=config,header",
       "+test=borders",
       "+test=malformed",
       "+test=resets",
