# ============================================================================
# 02_model.patch
# Reference model rejects header bits 31:8 set
# ============================================================================

--- a/model/dms_model.py
+++ b/model/dms_model.py
@@ -23,6 +23,7 @@
 
 PACKET_BEATS  = 10
 PACKET_HEADER = 0xCF61
+PACKET_FORMAT = 0
 
 
 # =============================================================================
@@ -92,6 +93,13 @@
     header = words[0]
     if (header >> 32) & 0xFFFF != PACKET_HEADER or header & 0xFF != PACKET_BEATS:
         return False
+
+    # Bits 15:8 hold the format version, 0 for this block, and bits 31:16
+    # are reserved. A later format would be read differently, so it is
+    # rejected as a wrong header.
+    if (header >> 8) & 0xFFFFFF != PACKET_FORMAT:
+        return False
+
     return crc16(beat_bytes(words[:9])) == words[9] & 0xFFFF
 
 
--- a/model/test_dms_model.py
+++ b/model/test_dms_model.py
@@ -97,6 +97,29 @@
     assert not model.packet_accepted(wrong_length + [model.crc16(model.beat_bytes(wrong_length))])
 
 
+# Header bits 31:8 as (name, value): each bit alone, the format version at 1
+# and at its largest value, every reserved bit, and all of them
+FORMAT_FIELDS = ([(f"bit{bit}", 1 << (bit - 8)) for bit in range(8, 32)]
+                 + [("version1", 0x000001), ("version255", 0x0000FF), ("reserved", 0xFFFF00),
+                    ("all", 0xFFFFFF)])
+
+
+def header_packet(config, fields):
+    words = config.packet()
+    words[0] |= fields << 8
+    words[9] = model.crc16(model.beat_bytes(words[:9]))
+    return words
+
+
+@pytest.mark.parametrize("name, fields", FORMAT_FIELDS)
+def test_header_format_fields_must_be_zero(name, fields):
+    config = Config(ratio=0x1A5, knee=2100, weight=tuple(range(32)))
+    words = header_packet(config, fields)
+    assert words[0] >> 32 == model.PACKET_HEADER and words[0] & 0xFF == model.PACKET_BEATS
+    assert not model.packet_accepted(words)
+    assert model.packet_accepted(header_packet(config, 0))
+
+
 # =============================================================================
 # Fusion
 # =============================================================================
@@ -477,6 +500,56 @@
     assert result.counts == (4, 0, 1)
 
 
+def test_header_format_rejected_at_tlast_and_set_kept():
+    kept = Config(black_high=(90, 80, 70, 60), ratio=0x2A0, knee=3000, weight=(20,) * 32)
+    high, low, words = random_words(4, 17)
+    lines = Lines()
+    lines.packet(10, kept.packet())
+    closing = []
+    for index, (_, fields) in enumerate(FORMAT_FIELDS):
+        start = 40 + 20 * index
+        lines.packet(start, header_packet(Config(ratio=0x100 + index), fields))
+        closing.append(start + model.PACKET_BEATS - 1)
+    last = lines.frame(closing[-1] + 50, words, 962)
+    lines.end(last + 3000)
+    result = model.simulate(lines.lines)
+
+    assert result.events["rejected"] == closing
+    assert result.pulses["rejected"] == [cycle + 2 for cycle in closing]
+    assert result.counts == (len(FORMAT_FIELDS), 1, 0)
+    assert_frame_output(result.beats, model.process_frame(high, low, kept))
+
+
+def test_header_format_alone_gives_no_applied_pulse():
+    high, low, words = random_words(4, 18)
+    lines = Lines()
+    lines.packet(10, header_packet(Config(ratio=0x300), 0x000001))
+    last = lines.frame(100, words, 962)
+    lines.end(last + 3000)
+    result = model.simulate(lines.lines)
+    assert result.counts == (1, 0, 0)
+    assert_frame_output(result.beats, model.process_frame(high, low))
+
+
+def test_header_format_with_other_faults_rejected_once():
+    bad = header_packet(Config(ratio=0x321), 0x800000)
+    lines = Lines()
+
+    # Cut by a pixel beat outside a frame, at that beat
+    lines.packet(10, bad[:6], last=False)
+    lines.beat(20, 0)
+
+    # Overlong, at beat 11 only
+    lines.packet(40, bad + [0x123, 0x456])
+
+    # Short, at its tlast
+    lines.packet(70, bad[:5])
+    lines.end(200)
+    result = model.simulate(lines.lines)
+    assert result.events["rejected"] == [20, 40 + model.PACKET_BEATS, 74]
+    assert result.counts == (3, 0, 1)
+
+
 def test_reset_synchronizer_ignores_two_cycles():
     for offset, frames in ((0, 0), (1, 0), (2, 1)):
         lines = Lines()
