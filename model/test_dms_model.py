# =============================================================================
# test_dms_model.py
# Unit tests of the reference model
# =============================================================================

import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dms_model as model
from dms_model import Beat, Config, End, Reset


# =============================================================================
# Helpers
# =============================================================================

def flat_planes(rows, high, low):
    shape = (rows, model.WIDTH)
    return np.full(shape, high, dtype=np.int64), np.full(shape, low, dtype=np.int64)


class Lines:
    def __init__(self):
        self.lines = []
        self.free = 0

    def beat(self, cycle, data=0, sof=False, config=False, last=False):
        self.lines.append(Beat(cycle - self.free, data, sof, config, last))
        self.free = cycle + 1

    def reset(self, cycle, length):
        self.lines.append(Reset(cycle - self.free, length))
        self.free = cycle + length

    def test_mode(self, cycle, level):
        self.lines.append(model.SetTestMode(cycle - self.free, level))
        self.free = cycle

    def packet(self, cycle, words, last=True):
        for index, word in enumerate(words):
            self.beat(cycle + index, word, config=True, last=last and index == len(words) - 1)

    def frame(self, start, words, period):
        for row in range(words.shape[0]):
            for step in range(model.BEATS):
                self.beat(start + row * period + step, int(words[row, step]),
                          sof=row == 0 and step == 0, last=step == model.BEATS - 1)
        return start + (words.shape[0] - 1) * period

    def end(self, cycle):
        self.lines.append(End(cycle - self.free))


def assert_frame_output(beats, rgb):
    assert len(beats) == rgb.shape[0] * model.BEATS
    for beat in beats:
        pair = (tuple(rgb[beat.row, 2 * beat.beat]), tuple(rgb[beat.row, 2 * beat.beat + 1]))
        assert not beat.unchecked
        assert model.unpack_output(beat.data) == pair


def random_words(rows, seed):
    rng = np.random.default_rng(seed)
    high = rng.integers(0, 4096, (rows, model.WIDTH))
    low = rng.integers(0, 4096, (rows, model.WIDTH))
    return high, low, model.pack_beats(high, low)


# =============================================================================
# CRC and packets
# =============================================================================

def test_crc_check_value():
    assert model.crc16(b"123456789") == 0x29B1


def test_packet_round_trip():
    config = Config(black_high=(1, 2, 3, 4095), black_low=(5, 6, 7, 8), ratio=0xABC, knee=123,
                    dir_margin=0x1234, dir_limit=0xFEDC, weight=tuple(range(32)))
    words = config.packet()
    assert model.packet_accepted(words)
    assert Config.from_packet(words) == config


def test_packet_rejections():
    words = Config().packet()
    assert not model.packet_accepted(Config().packet(crc_error=1))
    assert not model.packet_accepted(words[:9])
    assert not model.packet_accepted(words + [0])
    assert not model.packet_accepted([0] * 10)
    wrong_length = [words[0] ^ 1] + words[1:9]
    assert not model.packet_accepted(wrong_length + [model.crc16(model.beat_bytes(wrong_length))])


# Header bits 31:8 as (name, value): each bit alone, the format version at 1
# and at its largest value, every reserved bit, and all of them
FORMAT_FIELDS = ([(f"bit{bit}", 1 << (bit - 8)) for bit in range(8, 32)]
                 + [("version1", 0x000001), ("version255", 0x0000FF), ("reserved", 0xFFFF00),
                    ("all", 0xFFFFFF)])


def header_packet(config, fields):
    words = config.packet()
    words[0] |= fields << 8
    words[9] = model.crc16(model.beat_bytes(words[:9]))
    return words


@pytest.mark.parametrize("name, fields", FORMAT_FIELDS)
def test_header_format_fields_must_be_zero(name, fields):
    config = Config(ratio=0x1A5, knee=2100, weight=tuple(range(32)))
    words = header_packet(config, fields)
    assert words[0] >> 32 == model.PACKET_HEADER and words[0] & 0xFF == model.PACKET_BEATS
    assert not model.packet_accepted(words)
    assert model.packet_accepted(header_packet(config, 0))


# =============================================================================
# Fusion
# =============================================================================

def test_fusion_weight_32_selects_high_gain():
    config = Config(ratio=0x3A7)
    for high in range(0, 4095, 37):
        for low in range(0, 4096, 211):
            fused, _ = model.fuse_sample(high, low, config)
            assert fused == high


def test_fusion_weight_0_or_knee_selects_scaled_low_gain():
    for ratio in (0, 0x100, 0x2C5, 0xFFF):
        zero_weight = Config(ratio=ratio, weight=(0,) * 32)
        at_knee = Config(ratio=ratio, knee=2000)
        for high, low in ((0, 4095), (1999, 17), (4095, 0), (3000, 2500), (2000, 4094), (2500, 4095)):
            scaled = (low * ratio + 128) >> 8
            assert model.fuse_sample(high, low, zero_weight) == (scaled, low == 4095)
            if high >= 2000:
                assert model.fuse_sample(high, low, at_knee) == (scaled, low == 4095)


def test_saturation_marks_only_clipped_low_gain_code():
    high, low = np.meshgrid(np.arange(0, 4096, 13), np.arange(0, 4096, 13))
    for knee in (0, 1000, 4095):
        config = Config(black_high=(30,) * 4, black_low=(20,) * 4, ratio=0x800, knee=knee)
        _, saturated = model.fuse(high, low, config)
        assert (saturated == (low == 4095)).all()


def test_design_review_r1_example():
    config = Config(weight=(32,) * 32)
    assert model.fuse_sample(1000, 960, config)[0] == 1000


def test_fusion_clamps():
    # Weight 63 on a dark high-gain sample pulls far below zero
    config = Config(ratio=0xFFF, weight=(63,) * 32)
    assert model.fuse_sample(0, 4095, config)[0] == 0

    # The scaled low gain tops out at 65504, below the upper clamp
    top = Config(ratio=0xFFF, knee=0)
    assert model.fuse_sample(4095, 4095, top)[0] == 65504

    high, low = np.meshgrid(np.arange(0, 4096, 15), np.arange(0, 4096, 15))
    for weight in (0, 1, 31, 32, 33, 63):
        for ratio in (0, 0x100, 0xFFF):
            fused, _ = model.fuse(high, low, Config(ratio=ratio, weight=(weight,) * 32))
            assert fused.min() >= 0 and fused.max() <= 65535


def test_black_level_per_color():
    config = Config(black_high=(10, 20, 30, 40), black_low=(1, 2, 3, 4))
    high = np.array([[100, 100], [100, 100]])
    low = np.array([[50, 50], [50, 50]])
    fused, _ = model.fuse(high, low, config)
    assert fused.tolist() == [[90, 80], [70, 60]]

    above_code = Config(black_high=(4095,) * 4, weight=(0,) * 32)
    fused, _ = model.fuse(high, low, above_code)
    assert (fused == 50).all()


def test_weight_index_is_high_gain_level():
    weight = tuple((index * 2) % 64 for index in range(32))
    config = Config(ratio=0, weight=weight)
    for index in range(32):
        high = index * 128 + 64
        expected = (weight[index] * high + 16) >> 5
        assert model.fuse_sample(high, 0, config)[0] == expected


# =============================================================================
# Clipped high-gain code
# =============================================================================

# Black level 256 and ratio 8.0 put L = 600 at Ls = 2752 and L = 4095 at
# Ls = 30712.
CLIP_LOW    = 600
CLIP_SCALED = 2752


def clip_config(black_high, knee, weight=16):
    return Config(black_high=(black_high,) * 4, black_low=(256,) * 4, ratio=0x800, knee=knee,
                  weight=(weight,) * 32)


def previous_release_fuse(high, low, config, color):
    high_net = max(high - config.black_high[color], 0)
    low_net = max(low - config.black_low[color], 0)
    scaled = (low_net * config.ratio + 128) >> 8
    weight = 0 if high_net >= config.knee else config.weight[high_net >> 7]
    return min(max(scaled + ((weight * (high_net - scaled) + 16) >> 5), 0), 65535)


@pytest.mark.parametrize("color", range(4))
def test_clipped_code_above_broken_knee_takes_scaled_low_gain(color):
    for weight, previous in ((32, 3895), (16, 3324), (0, CLIP_SCALED)):
        config = clip_config(200, 4000, weight)
        assert previous_release_fuse(4095, CLIP_LOW, config, color) == previous
        assert model.fuse_sample(4095, CLIP_LOW, config, color) == (CLIP_SCALED, False)

        # One code below the clip keeps its table weight
        expected = previous_release_fuse(4094, CLIP_LOW, config, color)
        assert model.fuse_sample(4094, CLIP_LOW, config, color) == (expected, False)


@pytest.mark.parametrize("color", range(4))
def test_knee_at_clip_level_is_unchanged(color):
    # Knee 4095 - 200 keeps the rule, knee 4096 - 200 breaks it
    kept = clip_config(200, 3895)
    assert model.fuse_sample(4095, CLIP_LOW, kept, color)[0] == CLIP_SCALED
    assert previous_release_fuse(4095, CLIP_LOW, kept, color) == CLIP_SCALED
    assert model.fuse_sample(4094, CLIP_LOW, kept, color)[0] == 3323
    assert previous_release_fuse(4094, CLIP_LOW, kept, color) == 3323

    broken = clip_config(200, 3896)
    assert previous_release_fuse(4095, CLIP_LOW, broken, color) == 3324
    assert model.fuse_sample(4095, CLIP_LOW, broken, color)[0] == CLIP_SCALED


def test_black_level_at_full_scale():
    # Every H' is 0. Knee 1 bypasses all but the clipped code, knee 0 none.
    knee_one = clip_config(4095, 1, weight=32)
    for high in (4095, 4094, 100, 0):
        assert previous_release_fuse(high, CLIP_LOW, knee_one, 0) == 0
    assert model.fuse_sample(4095, CLIP_LOW, knee_one)[0] == CLIP_SCALED
    for high in (4094, 100, 0):
        assert model.fuse_sample(high, CLIP_LOW, knee_one)[0] == 0

    knee_zero = clip_config(4095, 0, weight=32)
    for high in (4095, 4094, 100, 0):
        assert previous_release_fuse(high, CLIP_LOW, knee_zero, 0) == CLIP_SCALED
        assert model.fuse_sample(high, CLIP_LOW, knee_zero)[0] == CLIP_SCALED


def test_both_codes_clipped_under_broken_knee():
    config = clip_config(200, 4000, weight=32)
    assert previous_release_fuse(4095, 4095, config, 0) == 3895
    assert model.fuse_sample(4095, 4095, config) == (30712, True)

    # The fused value differs from the previous release, the gradients not,
    # because a saturated sample is left out of every score
    high, low = flat_planes(6, 3000, 500)
    high[2, 100] = low[2, 100] = 4095
    fused, saturated = model.fuse(high, low, config)
    assert fused[2, 100] == 30712 and saturated[2, 100]
    previous = fused.copy()
    previous[2, 100] = 3895
    for num_directions in (2, 3, 4):
        _, gradients = model.score_directions(model.Window(fused, saturated), config, num_directions)
        _, previous_gradients = model.score_directions(model.Window(previous, saturated), config,
                                                       num_directions)
        assert (gradients == previous_gradients).all()


def test_saturation_unchanged_by_clipped_high_gain():
    high, low = np.meshgrid(np.arange(0, 4096, 13), np.arange(0, 4096, 13))
    high[:, -1] = 4095
    low[-1, :] = 4095
    for knee in (0, 3895, 3896, 4095):
        _, saturated = model.fuse(high, low, clip_config(200, knee, weight=32))
        assert (saturated == (low == 4095)).all()


def test_configurations_keeping_knee_rule_are_unchanged():
    rng = np.random.default_rng(12)
    codes = [0, 1, 127, 128, 2048, 4093, 4094, 4095]
    for _ in range(200):
        black_high = tuple(int(value) for value in rng.integers(0, 4096, 4))
        config = Config(black_high=black_high,
                        black_low=tuple(int(value) for value in rng.integers(0, 4096, 4)),
                        ratio=int(rng.integers(0, 4096)),
                        knee=int(rng.integers(0, 4096 - max(black_high))),
                        weight=tuple(int(value) for value in rng.integers(0, 64, 32)))
        for color in range(4):
            for high in codes + [int(value) for value in rng.integers(0, 4096, 4)]:
                for low in (0, int(rng.integers(0, 4096)), 4095):
                    assert model.fuse_sample(high, low, config, color)[0] == \
                        previous_release_fuse(high, low, config, color)


def test_only_clipped_codes_change_under_broken_knee():
    config = Config(black_high=(10, 200, 700, 3000), black_low=(5, 6, 7, 8), ratio=0x3A0, knee=4095,
                    weight=tuple(range(16, 48)))
    high = np.random.default_rng(13).integers(3000, 4096, (8, model.WIDTH))
    low = np.random.default_rng(14).integers(0, 4096, (8, model.WIDTH))
    fused, _ = model.fuse(high, low, config)
    color = model.color_map(*high.shape)
    previous = np.vectorize(lambda h, l, k: previous_release_fuse(int(h), int(l), config, int(k)))(
        high, low, color)
    assert (high == 4095).any()
    assert (fused[high != 4095] == previous[high != 4095]).all()
    assert (fused != previous).any()


# =============================================================================
# Window and demosaic
# =============================================================================

def test_mirroring_keeps_colors():
    for size in (4, 5, 6, model.WIDTH):
        index = np.arange(-2, size + 2)
        mirrored = model.mirror(index, size)
        assert ((mirrored - index) % 2 == 0).all()
        assert mirrored.min() >= 0 and mirrored.max() < size
    assert model.mirror(np.array([-1, -2, 1920, 1921]), 1920).tolist() == [1, 2, 1918, 1917]


def test_flat_gray_scene_demosaics_to_gray():
    for num_directions in (2, 3, 4):
        high, low = flat_planes(6, 1000, 250)
        config = Config(black_high=(64,) * 4, black_low=(16,) * 4, ratio=0x400)
        rgb = model.process_frame(high, low, config, num_directions)
        assert (rgb == 936).all()


def test_gray_with_saturation_stays_gray():
    high, low = flat_planes(5, 4095, 3000)
    config = Config(ratio=0x200, knee=3000)
    rgb = model.process_frame(high, low, config)
    assert (rgb == 6000).all()


def test_vertical_stripes_choose_vertical():
    high = np.tile(np.repeat(np.array([200, 1200]), 4), (8, model.WIDTH // 8))
    low = high // 4
    config = Config(ratio=0x400, dir_margin=16)
    window = model.Window(*model.fuse(high, low, config))
    decision, _ = model.score_directions(window, config, 2)
    assert (decision[:, 8:-8] != 0).all()
    assert (decision[:, 12::8] == 1).all()


def test_tie_goes_to_lower_code():
    high, low = flat_planes(5, 500, 0)
    config = Config()
    for num_directions in (2, 3, 4):
        decision, gradients = model.score_directions(
            model.Window(*model.fuse(high, low, config)), config, num_directions)
        assert (gradients == 0).all()
        assert (decision == 0).all()
    margin = Config(dir_margin=1)
    decision, _ = model.score_directions(model.Window(*model.fuse(high, low, margin)), margin, 4)
    assert (decision == model.FALLBACK).all()


BRIGHT_EDGE_CONFIG = Config(black_high=(64, 60, 60, 66), black_low=(16, 15, 15, 17), ratio=0x800,
                            knee=3800, dir_margin=64)


def bright_edge_planes(config, rows=6):
    # High gain clipped everywhere, low gain stepping from L' = 1,000 to
    # L' = 3,000 between columns 959 and 960
    color = model.color_map(rows, model.WIDTH)
    low_net = np.tile(np.where(np.arange(model.WIDTH) < 960, 1000, 3000), (rows, 1))
    high = np.full((rows, model.WIDTH), 4095, dtype=np.int64)
    low = low_net + np.array(config.black_low)[color]
    return high, low


def test_bright_edge_above_knee_is_scored():
    config = BRIGHT_EDGE_CONFIG
    high, low = bright_edge_planes(config)
    fused, saturated = model.fuse(high, low, config)
    assert set(np.unique(fused[:, 954:960]).tolist()) == {8000}
    assert set(np.unique(fused[:, 960:966]).tolist()) == {24000}
    assert not saturated.any()

    # The pairs on either side of the edge choose vertical
    decision, gradients = model.score_directions(model.Window(fused, saturated), config, 4)
    assert (decision[:, 958:962] == 1).all()
    assert (gradients[1, :, 958:962] == 0).all()
    assert (gradients[0, :, 958:962] >= 48000).all()

    # Green at the red and blue sites stays on its own side of the edge,
    # where the bilinear fallback would mix both sides at columns 959 and 960
    rgb = model.process_frame(high, low, config)
    assert (rgb[0::2, 958, 1] == 8000).all() and (rgb[1::2, 959, 1] == 8000).all()
    assert (rgb[0::2, 960, 1] == 24000).all() and (rgb[1::2, 961, 1] == 24000).all()


def test_clipped_low_gain_code_is_excluded_from_scoring():
    config = BRIGHT_EDGE_CONFIG
    high, low = bright_edge_planes(config)
    for clipped in (4095, 4094):
        spot_low = low.copy()
        spot_low[2, 100] = clipped
        fused, saturated = model.fuse(high, spot_low, config)
        assert saturated[2, 100] == (clipped == 4095)
        assert saturated.sum() == (clipped == 4095)
        _, gradients = model.score_directions(model.Window(fused, saturated), config, 4)
        near = gradients[:, :, 96:105]
        if clipped == 4095:
            assert (near == 0).all()
        else:
            assert (near > 0).any()


def test_beat_packing_round_trip():
    high, low, words = random_words(3, 1)
    assert words.shape == (3, model.BEATS)
    back_high, back_low = model.unpack_beats(words)
    assert (back_high == high).all() and (back_low == low).all()
    pair = ((1, 2, 3), (4, 5, 65535))
    assert model.unpack_output(model.pack_output(*pair)) == pair


# =============================================================================
# Cycle-level model
# =============================================================================

def test_latency_is_two_periods_plus_17():
    high, low, words = random_words(6, 2)
    period = 1540
    lines = Lines()
    last = lines.frame(100, words, period)
    lines.end(last + 2 * period + 1200)
    result = model.simulate(lines.lines)
    cycles = model.line_cycles(lines.lines)

    assert len(result.beats) == 6 * model.BEATS
    assert result.counts == (0, 0, 0)
    for beat in result.beats:
        assert beat.cycle - cycles[beat.line] == 2 * period + model.LATENCY
        assert beat.cycle == 100 + (beat.row + 2) * period + beat.beat + model.LATENCY
        assert beat.sof == (beat.row == 0 and beat.beat == 0)
        assert beat.last == (beat.beat == model.BEATS - 1)

    rgb = model.process_frame(high, low)
    first = result.beats[model.BEATS + 7]
    assert model.unpack_output(first.data) == (tuple(rgb[1, 14]), tuple(rgb[1, 15]))


def test_packet_applied_at_frame_start():
    config = Config(black_high=(100,) * 4, weight=(16,) * 32)
    high, low, words = random_words(4, 3)
    lines = Lines()
    lines.packet(10, Config(ratio=5).packet())
    lines.packet(30, config.packet())
    last = lines.frame(40, words, 962)
    lines.end(last + 3000)
    result = model.simulate(lines.lines)

    assert result.counts == (0, 1, 0)
    rgb = model.process_frame(high, low, config)
    assert model.unpack_output(result.beats[0].data)[0] == tuple(rgb[0, 0])


@pytest.mark.parametrize("gap", [1, 2])
def test_packet_ending_just_before_start_of_frame_is_applied(gap):
    config = Config(black_high=(70, 75, 72, 68), black_low=(20, 22, 21, 19), ratio=0x2D0, knee=3500,
                    dir_margin=30, dir_limit=40000, weight=tuple(range(0, 64, 2)))
    high, low, words = random_words(4, 11)
    lines = Lines()
    crc_cycle = 200 + model.PACKET_BEATS - 1
    lines.packet(200, config.packet())
    last = lines.frame(crc_cycle + gap, words, 962)
    lines.end(last + 3000)
    result = model.simulate(lines.lines)

    assert result.events["applied"] == [crc_cycle + gap]
    assert result.counts == (0, 1, 0)
    assert_frame_output(result.beats, model.process_frame(high, low, config))


def test_packet_rejections_counted():
    lines = Lines()
    good = Config(ratio=7).packet()
    lines.packet(10, Config().packet(crc_error=4))
    lines.packet(30, good[:5])
    lines.packet(50, good + [0, 0])
    lines.packet(80, good[:6], last=False)
    lines.beat(90, 0, sof=False)
    lines.end(200)
    result = model.simulate(lines.lines)
    assert result.counts == (4, 0, 1)


def test_header_format_rejected_at_tlast_and_set_kept():
    kept = Config(black_high=(90, 80, 70, 60), ratio=0x2A0, knee=3000, weight=(20,) * 32)
    high, low, words = random_words(4, 17)
    lines = Lines()
    lines.packet(10, kept.packet())
    closing = []
    for index, (_, fields) in enumerate(FORMAT_FIELDS):
        start = 40 + 20 * index
        lines.packet(start, header_packet(Config(ratio=0x100 + index), fields))
        closing.append(start + model.PACKET_BEATS - 1)
    last = lines.frame(closing[-1] + 50, words, 962)
    lines.end(last + 3000)
    result = model.simulate(lines.lines)

    assert result.events["rejected"] == closing
    assert result.pulses["rejected"] == [cycle + 2 for cycle in closing]
    assert result.counts == (len(FORMAT_FIELDS), 1, 0)
    assert_frame_output(result.beats, model.process_frame(high, low, kept))


def test_header_format_alone_gives_no_applied_pulse():
    high, low, words = random_words(4, 18)
    lines = Lines()
    lines.packet(10, header_packet(Config(ratio=0x300), 0x000001))
    last = lines.frame(100, words, 962)
    lines.end(last + 3000)
    result = model.simulate(lines.lines)
    assert result.counts == (1, 0, 0)
    assert_frame_output(result.beats, model.process_frame(high, low))


def test_header_format_with_other_faults_rejected_once():
    bad = header_packet(Config(ratio=0x321), 0x800000)
    lines = Lines()

    # Cut by a pixel beat outside a frame, at that beat
    lines.packet(10, bad[:6], last=False)
    lines.beat(20, 0)

    # Overlong, at beat 11 only
    lines.packet(40, bad + [0x123, 0x456])

    # Short, at its tlast
    lines.packet(70, bad[:5])
    lines.end(200)
    result = model.simulate(lines.lines)
    assert result.events["rejected"] == [20, 40 + model.PACKET_BEATS, 74]
    assert result.counts == (3, 0, 1)


def test_reset_synchronizer_ignores_two_cycles():
    for offset, frames in ((0, 0), (1, 0), (2, 1)):
        lines = Lines()
        lines.reset(20, 2)
        lines.beat(22 + offset, 0, sof=True)
        lines.end(22 + offset + 100)
        simulator = model.Simulator()
        simulator.simulate(lines.lines)
        assert simulator.frame_count == frames


def test_test_mode_bypasses_reset_synchronizer():
    lines = Lines()
    lines.test_mode(10, True)
    lines.reset(20, 2)
    lines.beat(22, 0, sof=True)
    lines.end(200)
    simulator = model.Simulator()
    simulator.simulate(lines.lines)
    assert simulator.frame_count == 1


def test_test_mode_change_before_release_settles():
    lines = [Reset(20, 2), model.SetTestMode(1, True), End(100)]
    with pytest.raises(ValueError):
        model.simulate(lines)


def test_reset_after_row_1_ignores_rest_of_frame():
    period = 1540
    _, _, words = random_words(4, 12)
    lines = Lines()
    lines.packet(20, Config(ratio=0x200, knee=1000, dir_margin=8).packet())

    # Reset between rows 1 and 2, then rows 2 and 3 on time without start of frame
    for row in range(4):
        if row == 2:
            lines.reset(100 + period + 1200, 2)
        for step in range(model.BEATS):
            lines.beat(100 + row * period + step, int(words[row, step]), sof=row == 0 and step == 0,
                       last=step == model.BEATS - 1)

    # The next frame after the minimum blanking uses the reset values
    next_high, next_low, next_words = random_words(4, 13)
    next_start = 100 + 3 * period + model.BEATS - 1 + 3 * period
    last = lines.frame(next_start, next_words, period)
    lines.end(last + 2 * period + 1200)
    result = model.simulate(lines.lines)

    assert result.counts == (0, 1, 2 * model.BEATS)
    assert result.events["format"][0] == 100 + 2 * period
    assert all(beat.cycle >= next_start for beat in result.beats)
    assert_frame_output(result.beats, model.process_frame(next_high, next_low))


@pytest.mark.parametrize("offset, taken", [(0, False), (1, False), (2, True)])
def test_start_of_frame_after_reset_release(offset, taken):
    period = 1540
    high, low, words = random_words(4, 14)
    lines = Lines()
    lines.reset(500, 2)
    release = 502
    last = lines.frame(release + offset, words, period)
    lines.end(last + 2 * period + 1200)
    result = model.simulate(lines.lines)

    if taken:
        assert result.counts == (0, 0, 0)
        assert_frame_output(result.beats, model.process_frame(high, low))
    else:
        assert result.beats == []
        # Beats of cycles n and n+1 pass no check, every later one is "no frame"
        assert result.counts == (0, 0, 4 * model.BEATS - 2 + offset)
        assert min(result.events["format"]) == release + 2


def test_reset_drops_beats_in_flight():
    high, low, words = random_words(5, 5)
    lines = Lines()
    last = lines.frame(10, words, 962)
    flush_start = last + 962
    lines.reset(flush_start + 300, 2)
    lines.end(flush_start + 3000)
    result = model.simulate(lines.lines)
    assert max(beat.cycle for beat in result.beats) == flush_start + 299
    assert len(result.beats) == 3 * model.BEATS + 300 - model.LATENCY


@pytest.mark.parametrize("gap, kept", [(1, 0), (2, 0), (3, 1), (4, 1)])
def test_status_pulse_lost_at_reset(gap, kept):
    lines = Lines()
    lines.beat(100 - gap, 0)
    lines.reset(100, 2)
    lines.beat(110 - gap, 0, config=True, last=True)
    lines.reset(110, 2)
    lines.end(300)
    result = model.simulate(lines.lines)
    assert result.counts == (kept, 0, kept)
    assert all(pulse == event + 2 for pulse, event in zip(result.pulses["format"], result.events["format"]))


@pytest.mark.parametrize("gap, kept", [(3, 0), (4, 1)])
def test_applied_pulse_lost_at_reset(gap, kept):
    lines = Lines()
    lines.packet(20, Config(ratio=9).packet())
    lines.beat(100 - gap, 0, sof=True)
    lines.reset(100, 2)
    lines.end(300)
    assert model.simulate(lines.lines).counts == (0, kept, 0)


@pytest.mark.parametrize("gap, kept", [(model.BEATS + 1, 0), (model.BEATS + 2, 1)])
def test_malformed_run_pulse_lost_at_reset(gap, kept):
    lines = Lines()
    lines.beat(2000 - gap, 0, sof=True, last=True)
    lines.reset(2000, 2)
    lines.end(2200)
    result = model.simulate(lines.lines)
    assert result.counts == (0, 0, kept)
    assert result.pulses["format"] == [2000 - gap + model.BEATS + 1] * kept


@pytest.mark.parametrize("gap, kept", [(2, 0), (3, 1)])
def test_short_frame_pulse_lost_at_reset(gap, kept):
    _, _, words = random_words(2, 16)
    lines = Lines()
    last = lines.frame(10, words, 962)
    flush_start = last + 962
    lines.reset(flush_start + gap, 2)
    lines.end(flush_start + 3000)
    result = model.simulate(lines.lines)
    assert result.counts == (0, 0, kept)
    assert result.beats == []


def test_flush_rows_follow_measured_period():
    high, low, words = random_words(4, 6)
    lines = Lines()
    starts = [10, 1010, 2010, 2990]
    for row, start in enumerate(starts):
        for step in range(model.BEATS):
            lines.beat(start + step, int(words[row, step]), sof=row == 0 and step == 0,
                       last=step == model.BEATS - 1)
    lines.end(starts[-1] + 3000)
    result = model.simulate(lines.lines)
    row_starts = [beat.cycle - model.LATENCY for beat in result.beats if beat.beat == 0]
    assert row_starts == [2010, 2990, 2990 + 980, 2990 + 2 * 980]


def test_malformed_rows_counted_and_used():
    high, low, words = random_words(4, 7)
    lines = Lines()
    for row in range(4):
        start = 10 + row * 1000
        for step in range(model.BEATS):
            if row == 1 and 100 <= step < 110:
                continue
            lines.beat(start + step, int(words[row, step]), sof=row == 0 and step == 0,
                       last=step == model.BEATS - 1)
    lines.end(4000 + 3000)
    result = model.simulate(lines.lines)
    assert result.counts == (0, 0, 1)

    words[1, 100:110] = 0
    rgb = model.process_frame(*model.unpack_beats(words))
    beat = result.beats[model.BEATS + 50]
    assert model.unpack_output(beat.data) == (tuple(rgb[1, 100]), tuple(rgb[1, 101]))
    assert result.beats[model.BEATS + 105].line == model.NO_LINE


def test_rows_of_wrong_length_are_used_as_they_stand():
    period = 962
    _, _, words = random_words(5, 15)
    lines = Lines()
    for row in range(5):
        start = 100 + row * period
        steps = {1: 900, 2: model.BEATS + 1}.get(row, model.BEATS)
        for step in range(steps):
            lines.beat(start + step, int(words[row, step % model.BEATS]), sof=row == 0 and step == 0,
                       last=step == steps - 1)
    lines.end(100 + 6 * period + 3000)
    result = model.simulate(lines.lines)

    # Short row, long row, and the long row's beat at step 960
    assert result.counts == (0, 0, 3)
    assert result.events["format"][1] == 100 + 2 * period + model.BEATS

    written = words.copy()
    written[1, 900:] = 0
    assert_frame_output(result.beats, model.process_frame(*model.unpack_beats(written)))


def test_short_frame_is_unchecked():
    high, low, words = random_words(3, 8)
    lines = Lines()
    last = lines.frame(10, words, 962)
    lines.end(last + 3000)
    result = model.simulate(lines.lines)
    assert result.counts == (0, 0, 1)
    assert len(result.beats) == 3 * model.BEATS
    assert all(beat.unchecked for beat in result.beats)


@pytest.mark.parametrize("num_directions", [2, 3, 4])
def test_stimulus_words_round_trip(num_directions):
    lines = [Beat(5, 0xABCDEF012345, True, False, True), Reset(3, 2), model.SetTestMode(4, True),
             Beat(2, 1, False, True, True), End(9)]
    assert [model.decode_line(line.word()) for line in lines] == lines
    assert model.simulate(lines, num_directions).counts == (1, 0, 0)


def test_stimulus_file_read_back(tmp_path):
    lines = [Beat(2, 0x123, True, False, False), Reset(7, 4), End(50)]
    path = tmp_path / "case.stim.hex"
    path.write_text("// comment line\n" + "".join(f"{line.word():020x}\n" for line in lines))
    assert model.read_stimulus(path) == lines
    assert model.line_cycles(lines) == [2, 10, 64]
