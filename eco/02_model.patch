# ============================================================================
# 02_model.patch
# Clipped high-gain code rule in the reference model
# ============================================================================

--- a/model/dms_model.py
+++ b/model/dms_model.py
@@ -119,6 +119,9 @@
     weight = np.array(config.weight, dtype=np.int64)[high_net >> 7]
     weight = np.where(high_net >= config.knee, 0, weight)
 
+    # Clipped high-gain code, weight 0 whatever the knee
+    weight = np.where(high == 4095, 0, weight)
+
     # numpy's >> on int64 is arithmetic, as the blend needs
     blend = (weight * (high_net - low_scaled) + 16) >> 5
     fused = np.clip(low_scaled + blend, 0, 65535)
--- a/model/test_dms_model.py
+++ b/model/test_dms_model.py
@@ -171,6 +171,130 @@
 
 
 # =============================================================================
+# Clipped high-gain code
+# =============================================================================
+
+# Black level 256 and ratio 8.0 put L = 600 at Ls = 2752 and L = 4095 at
+# Ls = 30712.
+CLIP_LOW    = 600
+CLIP_SCALED = 2752
+
+
+def clip_config(black_high, knee, weight=16):
+    return Config(black_high=(black_high,) * 4, black_low=(256,) * 4, ratio=0x800, knee=knee,
+                  weight=(weight,) * 32)
+
+
+def previous_release_fuse(high, low, config, color):
+    high_net = max(high - config.black_high[color], 0)
+    low_net = max(low - config.black_low[color], 0)
+    scaled = (low_net * config.ratio + 128) >> 8
+    weight = 0 if high_net >= config.knee else config.weight[high_net >> 7]
+    return min(max(scaled + ((weight * (high_net - scaled) + 16) >> 5), 0), 65535)
+
+
+@pytest.mark.parametrize("color", range(4))
+def test_clipped_code_above_broken_knee_takes_scaled_low_gain(color):
+    for weight, previous in ((32, 3895), (16, 3324), (0, CLIP_SCALED)):
+        config = clip_config(200, 4000, weight)
+        assert previous_release_fuse(4095, CLIP_LOW, config, color) == previous
+        assert model.fuse_sample(4095, CLIP_LOW, config, color) == (CLIP_SCALED, False)
+
+        # One code below the clip keeps its table weight
+        expected = previous_release_fuse(4094, CLIP_LOW, config, color)
+        assert model.fuse_sample(4094, CLIP_LOW, config, color) == (expected, False)
+
+
+@pytest.mark.parametrize("color", range(4))
+def test_knee_at_clip_level_is_unchanged(color):
+    # Knee 4095 - 200 keeps the rule, knee 4096 - 200 breaks it
+    kept = clip_config(200, 3895)
+    assert model.fuse_sample(4095, CLIP_LOW, kept, color)[0] == CLIP_SCALED
+    assert previous_release_fuse(4095, CLIP_LOW, kept, color) == CLIP_SCALED
+    assert model.fuse_sample(4094, CLIP_LOW, kept, color)[0] == 3323
+    assert previous_release_fuse(4094, CLIP_LOW, kept, color) == 3323
+
+    broken = clip_config(200, 3896)
+    assert previous_release_fuse(4095, CLIP_LOW, broken, color) == 3324
+    assert model.fuse_sample(4095, CLIP_LOW, broken, color)[0] == CLIP_SCALED
+
+
+def test_black_level_at_full_scale():
+    # Every H' is 0. Knee 1 bypasses all but the clipped code, knee 0 none.
+    knee_one = clip_config(4095, 1, weight=32)
+    for high in (4095, 4094, 100, 0):
+        assert previous_release_fuse(high, CLIP_LOW, knee_one, 0) == 0
+    assert model.fuse_sample(4095, CLIP_LOW, knee_one)[0] == CLIP_SCALED
+    for high in (4094, 100, 0):
+        assert model.fuse_sample(high, CLIP_LOW, knee_one)[0] == 0
+
+    knee_zero = clip_config(4095, 0, weight=32)
+    for high in (4095, 4094, 100, 0):
+        assert previous_release_fuse(high, CLIP_LOW, knee_zero, 0) == CLIP_SCALED
+        assert model.fuse_sample(high, CLIP_LOW, knee_zero)[0] == CLIP_SCALED
+
+
+def test_both_codes_clipped_under_broken_knee():
+    config = clip_config(200, 4000, weight=32)
+    assert previous_release_fuse(4095, 4095, config, 0) == 3895
+    assert model.fuse_sample(4095, 4095, config) == (30712, True)
+
+    # The fused value differs from the previous release, the gradients not,
+    # because a saturated sample is left out of every score
+    high, low = flat_planes(6, 3000, 500)
+    high[2, 100] = low[2, 100] = 4095
+    fused, saturated = model.fuse(high, low, config)
+    assert fused[2, 100] == 30712 and saturated[2, 100]
+    previous = fused.copy()
+    previous[2, 100] = 3895
+    for num_directions in (2, 3, 4):
+        _, gradients = model.score_directions(model.Window(fused, saturated), config, num_directions)
+        _, previous_gradients = model.score_directions(model.Window(previous, saturated), config,
+                                                       num_directions)
+        assert (gradients == previous_gradients).all()
+
+
+def test_saturation_unchanged_by_clipped_high_gain():
+    high, low = np.meshgrid(np.arange(0, 4096, 13), np.arange(0, 4096, 13))
+    high[:, -1] = 4095
+    low[-1, :] = 4095
+    for knee in (0, 3895, 3896, 4095):
+        _, saturated = model.fuse(high, low, clip_config(200, knee, weight=32))
+        assert (saturated == (low == 4095)).all()
+
+
+def test_configurations_keeping_knee_rule_are_unchanged():
+    rng = np.random.default_rng(12)
+    codes = [0, 1, 127, 128, 2048, 4093, 4094, 4095]
+    for _ in range(200):
+        black_high = tuple(int(value) for value in rng.integers(0, 4096, 4))
+        config = Config(black_high=black_high,
+                        black_low=tuple(int(value) for value in rng.integers(0, 4096, 4)),
+                        ratio=int(rng.integers(0, 4096)),
+                        knee=int(rng.integers(0, 4096 - max(black_high))),
+                        weight=tuple(int(value) for value in rng.integers(0, 64, 32)))
+        for color in range(4):
+            for high in codes + [int(value) for value in rng.integers(0, 4096, 4)]:
+                for low in (0, int(rng.integers(0, 4096)), 4095):
+                    assert model.fuse_sample(high, low, config, color)[0] == \
+                        previous_release_fuse(high, low, config, color)
+
+
+def test_only_clipped_codes_change_under_broken_knee():
+    config = Config(black_high=(10, 200, 700, 3000), black_low=(5, 6, 7, 8), ratio=0x3A0, knee=4095,
+                    weight=tuple(range(16, 48)))
+    high = np.random.default_rng(13).integers(3000, 4096, (8, model.WIDTH))
+    low = np.random.default_rng(14).integers(0, 4096, (8, model.WIDTH))
+    fused, _ = model.fuse(high, low, config)
+    color = model.color_map(*high.shape)
+    previous = np.vectorize(lambda h, l, k: previous_release_fuse(int(h), int(l), config, int(k)))(
+        high, low, color)
+    assert (high == 4095).any()
+    assert (fused[high != 4095] == previous[high != 4095]).all()
+    assert (fused != previous).any()
+
+
+# =============================================================================
 # Window and demosaic
 # =============================================================================
 
