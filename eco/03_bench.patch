# ============================================================================
# 03_bench.patch
# Clip case, case folder plusarg and clip gate fault
# ============================================================================

--- a/tb/dms_tb.sv
+++ b/tb/dms_tb.sv
@@ -103,6 +103,7 @@
   // Lines are timed here once, so the watchdog knows the end cycle and every
   // expected beat can be traced to the cycle of its input beat.
   task automatic read_case();
+    string        folder;
     string        prefix;
     logic [7:0]   command;
     longint       cycle;
@@ -114,7 +115,12 @@
       file_error("no +test=NAME given");
       return;
     end
-    prefix = {"tests/cases/", test_name};
+    folder = "tests/cases/";
+    void'($value$plusargs("cases=%s", folder));
+    if (folder.len() > 0 && folder[folder.len() - 1] != "/") begin
+      folder = {folder, "/"};
+    end
+    prefix = {folder, test_name};
 
     for (int line = 0; line < MAX_LINES; line++) begin
       stimulus[line] = '1;
--- a/design.json
+++ b/design.json
@@ -37,7 +37,8 @@
       "+test=malformed",
       "+test=resets",
       "+test=rowtiming",
-      "+test=random"
+      "+test=random",
+      "+test=clip"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -888,6 +888,131 @@
     return stimulus
 
 
+# =============================================================================
+# Clipped high-gain codes
+# =============================================================================
+
+# The clip level less the black level is 3895, 3975, 3795 and 3998, so knee
+# 4000 lies above it in every color. At ratio 8.0 a clipped sample fuses to
+# about 8 L', far from its H'.
+CLIP_BLACK_HIGH = (200, 120, 300, 97)
+CLIP_BLACK_LOW  = (256, 250, 260, 240)
+CLIP_BYPASS     = (32,) * 32
+CLIP_LOWER      = (32,) * 24 + (16, 8, 0, 31, 33, 16, 63, 1)
+CLIP_MIXED      = (32,) * 24 + (16, 8, 0, 31, 33, 32, 32, 16)
+
+
+def clip_config(black_high, knee, weight):
+    return Config(black_high=black_high, black_low=CLIP_BLACK_LOW, ratio=0x800, knee=knee,
+                  dir_margin=20, dir_limit=40000, weight=weight)
+
+
+def clip_scene(rng, rows, config):
+    high = rng.integers(0, 4096, (rows, WIDTH))
+    low = rng.integers(0, 4096, (rows, WIDTH))
+
+    # A third of the samples at 4093 to 4095, a few with the low gain clipped too
+    near = rng.random(high.shape) < 0.33
+    high = np.where(near, rng.integers(4093, 4096, high.shape), high)
+    low = np.where(near & (rng.random(high.shape) < 0.1), 4095, low)
+
+    # Dark run of bypassed samples with lone clipped codes in it
+    color = model.color_map(rows, WIDTH)
+    dark = slice(600, 900)
+    high[:, dark] = np.array(config.black_high)[color][:, dark] + rng.integers(0, 60, (rows, 300))
+    low[:, dark] = np.array(config.black_low)[color][:, dark] + rng.integers(0, 8, (rows, 300))
+    lone = np.arange(620, 880, 37)
+    high[:, lone] = rng.choice([4094, 4095], (rows, len(lone)))
+    return np.clip(high, 0, 4095), np.clip(low, 0, 4095)
+
+
+def lone_clip_scene(rng, rows, config):
+    color = model.color_map(rows, WIDTH)
+    high = np.array(config.black_high)[color] + rng.integers(0, 100, (rows, WIDTH))
+    low = np.array(config.black_low)[color] + rng.integers(0, 12, (rows, WIDTH))
+
+    # Each row has a lone clipped code at run step 0 in one lane and at step
+    # 959 in the other, the lanes swapping every four rows, and more at
+    # random steps at least eight apart. Lone codes of 4094 stay bypassed.
+    for row in range(rows):
+        parity = (row // 4) % 2
+        columns = [parity, WIDTH - 2 + (1 - parity)]
+        step = int(rng.integers(8, 40))
+        while step <= BEATS - 9:
+            columns.append(2 * step + int(rng.integers(0, 2)))
+            step += int(rng.integers(8, 40))
+        for index, column in enumerate(columns):
+            high[row, column] = 4095 if index < 2 or rng.random() < 0.8 else 4094
+            low[row, column] = 4095 if rng.random() < 0.1 else int(rng.integers(300, 4000))
+    return np.clip(high, 0, 4095), np.clip(low, 0, 4095)
+
+
+def early_clip_row(rng, config):
+    high, low = busy_scene(rng, 1, config)
+    high[0, 2 * 956:] = 4095
+    low[0, 2 * 956:] = rng.integers(300, 4000, 8)
+    return model.pack_beats(high, low)[0]
+
+
+def case_clip(rng):
+    stimulus = Stimulus()
+    period = model.MIN_PERIOD
+    level = (200,) * 4
+    full = (4095,) * 4
+    frames = (
+        # Knee above the clip level less the black level, at and around the clip
+        (clip_config(CLIP_BLACK_HIGH, 4000, CLIP_BYPASS), clip_scene),
+        (clip_config(CLIP_BLACK_HIGH, 4000, CLIP_LOWER), clip_scene),
+        (clip_config(CLIP_BLACK_HIGH, 4000, CLIP_MIXED), clip_scene),
+
+        # Knee exactly at the clip level less the black level, then one above
+        (clip_config(level, 3895, CLIP_LOWER), clip_scene),
+        (clip_config(level, 3895, CLIP_MIXED), clip_scene),
+        (clip_config(level, 3896, CLIP_LOWER), clip_scene),
+        (clip_config(level, 3896, CLIP_MIXED), clip_scene),
+
+        # Black level at full scale with knee 1 and 0, black level 0
+        (clip_config(full, 1, CLIP_BYPASS), clip_scene),
+        (clip_config(full, 0, CLIP_BYPASS), clip_scene),
+        (clip_config((0,) * 4, 4095, CLIP_BYPASS), clip_scene),
+        (clip_config((0,) * 4, 4095, CLIP_MIXED), clip_scene),
+
+        # Lone clipped codes in all ten lanes
+        (clip_config(CLIP_BLACK_HIGH, 4000, CLIP_BYPASS), lone_clip_scene),
+    )
+    start = 100
+    packet_at = 20
+    for config, scene in frames:
+        rows = 8 if scene is lone_clip_scene else 4
+        stimulus.packet(packet_at, config.packet())
+        last = stimulus.frame(start, scene(rng, rows, config), config, period)
+        packet_at = output_done(last, period) + 20
+        start = next_frame(last, period)
+
+    # Start of frame 961 to 963 cycles after the last row start, right after
+    # clipped codes at steps 956 to 959, each applying a set that keeps the
+    # knee rule. The beats still in the pipeline then are masked.
+    first = Config(black_high=level, black_low=CLIP_BLACK_LOW, ratio=0x800, knee=3800, weight=CLIP_BYPASS)
+    second = Config(black_low=CLIP_BLACK_LOW, ratio=0x800, knee=4000, weight=(32,) * 30 + (16, 32))
+    row_period = 1540
+    sets = (first, second, first, second)
+    stimulus.packet(packet_at, sets[0].packet())
+    for number, config in enumerate(sets):
+        high, low = busy_scene(rng, 4, config)
+        words = model.pack_beats(high, low)
+        if number < len(sets) - 1:
+            words[3] = early_clip_row(rng, config)
+        for row in range(4):
+            stimulus.row(start + row * row_period, words[row], sof=row == 0)
+            if row == 2 and number < len(sets) - 1:
+                stimulus.packet(start + row * row_period + BEATS + 100, sets[number + 1].packet())
+        stimulus.frames.append((model.unpack_beats(words), config))
+        last = start + 3 * row_period
+        start = last + BEATS + 1 + number
+    stimulus.end(output_done(last, row_period) + 64)
+    return stimulus
+
+
 CASES = {
     "workload": (case_workload, 1),
     "lanes": (case_lanes, 2),
@@ -900,6 +1025,7 @@
     "rowtiming": (case_rowtiming, 9),
     "random": (case_random, 10),
     "blend": (case_blend, 11),
+    "clip": (case_clip, 12),
 }
 
 
@@ -964,6 +1090,54 @@
             raise AssertionError(f"blend has {int(bypassed.sum())} samples that skip the blend")
 
 
+def check_clip(stimulus):
+    found = set()
+    for (high, low), config in stimulus.frames:
+        rows = high.shape[0]
+        black_high = np.array(config.black_high)
+        color = model.color_map(rows, WIDTH)
+        high_net = np.maximum(high - black_high[color], 0)
+        bypassed = (np.array(config.weight)[high_net >> 7] == 32) & (high_net < config.knee) & (high != 4095)
+        clipped = high == 4095
+        broken = (config.knee > 4095 - black_high)[color]
+
+        for k in range(4):
+            here = clipped & broken & (color == k)
+            if here.any():
+                found.add(("broken", k, config.weight[(4095 - config.black_high[k]) >> 7] == 32))
+            if (here & (low == 4095)).any():
+                found.add(("both clipped", k))
+            if ((high == 4094) & broken & (color == k)).any():
+                found.add(("below clip", k))
+        if clipped.any() and (config.knee == 4095 - black_high).all():
+            found.add("knee at clip")
+        if clipped.any() and (config.knee == 4096 - black_high).all():
+            found.add("knee above clip")
+        if clipped.any() and (black_high == 4095).all():
+            found.add(("full black level", config.knee))
+        if clipped.any() and (black_high == 0).all():
+            found.add("zero black level")
+
+        # Lone clipped codes, with the same lane bypassed three steps either side
+        for row, column in zip(*np.nonzero(clipped & broken)):
+            lane = slice(max(column - 6, column % 2), column + 7, 2)
+            neighbours = bypassed[row, lane].sum()
+            if neighbours == len(range(WIDTH)[lane]) - 1:
+                found.add(("lone", row % 4, column % 2))
+                if column // 2 in (0, BEATS - 1):
+                    found.add(("lone at end", row % 4, column % 2, column // 2))
+
+    wanted = {("broken", k, bypass) for k in range(4) for bypass in (False, True)}
+    wanted |= {(name, k) for k in range(4) for name in ("both clipped", "below clip")}
+    wanted |= {"knee at clip", "knee above clip", "zero black level", ("full black level", 0), ("full black level", 1)}
+    wanted |= {("lone", residue, parity) for residue in range(4) for parity in range(2)}
+    wanted |= {("lone at end", residue, parity, step)
+               for residue in range(4) for parity in range(2) for step in (0, BEATS - 1)}
+    missing = wanted - found
+    if missing:
+        raise AssertionError(f"clip misses {sorted(missing, key=str)}")
+
+
 def check_dropped(name, stimulus, result):
     for first, last in stimulus.dropped:
         if any(first <= beat.cycle <= last for beat in result.beats):
@@ -1011,6 +1185,8 @@
         check_bright_edges(stimulus, num_directions)
     if name == "blend":
         check_blend(stimulus)
+    if name == "clip":
+        check_clip(stimulus)
     return stimulus, result
 
 
--- a/tests/gate_faults.py
+++ b/tests/gate_faults.py
@@ -85,8 +85,8 @@
     {
         "name": "knee_compare_low",
         "file": "rtl/dms_fusion_lane.sv",
-        "old": "  assign bypass_e4       = blend_free[high_net[11:7]] && (high_net < knee);\n",
-        "new": "  assign bypass_e4       = blend_free[high_net[11:7]] && 1'b0;\n",
+        "old": "  assign bypass_e4       = blend_free[high_net[11:7]] && (high_net < knee) && !high_clipped;\n",
+        "new": "  assign bypass_e4       = blend_free[high_net[11:7]] && 1'b0 && !high_clipped;\n",
         "run": "dark",
         "message": "dms_fusion_lane: blend clock gate enabled for an edge that its rule holds",
     },
@@ -107,6 +107,14 @@
         "message": "dms_fusion_lane: blend clock gate enabled for an edge that its rule holds",
     },
     {
+        "name": "clip_term_wide",
+        "file": "rtl/dms_fusion_lane.sv",
+        "old": "  assign bypass_e4       = blend_free[high_net[11:7]] && (high_net < knee) && !high_clipped;\n",
+        "new": "  assign bypass_e4       = blend_free[high_net[11:7]] && (high_net < knee) && !(&high_code[11:1]);\n",
+        "run": "clip",
+        "message": "dms_fusion_lane: blend clock gate enabled for an edge that its rule holds",
+    },
+    {
         "name": "blend_decision_late",
         "file": "rtl/dms_fusion_lane.sv",
         "old": "  assign blend_enable = !(bypass_e4 && bypass_e5 && bypass_e6 && bypass_e7);\n",
