# =============================================================================
# dms_model.py
# Bit-exact and cycle-exact reference model of dms_top
# =============================================================================

from dataclasses import dataclass, field

import numpy as np

WIDTH       = 1920
BEATS       = 960
LAST_STEP   = 960
MIN_PERIOD  = 962
MIN_HEIGHT  = 4
NO_LINE     = 0x1FFFFFFF

# Output beat b is presented 17 cycles after step b of the run two rows
# later, which is 2T + 17 after its own input beat when rows are evenly spaced
LATENCY     = 17

# Status pulse delay from the cycle of its event
PULSE_DELAY = {"rejected": 2, "applied": 3, "format": 2}

PACKET_BEATS  = 10
PACKET_HEADER = 0xCF61
PACKET_FORMAT = 0


# =============================================================================
# Configuration set and packets (Dannevirke-DMS interface datasheet, sections 3.3 and 6)
# =============================================================================

def crc16(data):
    crc = 0xFFFF
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            if crc & 0x8000:
                crc = ((crc << 1) ^ 0x1021) & 0xFFFF
            else:
                crc = (crc << 1) & 0xFFFF
    return crc


def beat_bytes(words):
    return b"".join(int(word).to_bytes(6, "big") for word in words)


@dataclass(frozen=True)
class Config:
    black_high: tuple = (0, 0, 0, 0)
    black_low: tuple = (0, 0, 0, 0)
    ratio: int = 0x100
    knee: int = 4095
    dir_margin: int = 0
    dir_limit: int = 0xFFFF
    weight: tuple = (32,) * 32

    def packet(self, crc_error=0):
        words = [(PACKET_HEADER << 32) | PACKET_BEATS]
        for levels in (self.black_high, self.black_low):
            words.append(sum((level & 0xFFF) << (12 * k) for k, level in enumerate(levels)))
        words.append((self.ratio & 0xFFF) | ((self.knee & 0xFFF) << 12))
        words.append((self.dir_margin & 0xFFFF) | ((self.dir_limit & 0xFFFF) << 16))
        for group in range(4):
            entries = self.weight[8 * group:8 * group + 8]
            words.append(sum((entry & 0x3F) << (6 * j) for j, entry in enumerate(entries)))
        words.append(crc16(beat_bytes(words)) ^ crc_error)
        return words

    @staticmethod
    def from_packet(words):
        def levels(word):
            return tuple((word >> (12 * k)) & 0xFFF for k in range(4))

        weight = []
        for word in words[5:9]:
            weight.extend((word >> (6 * j)) & 0x3F for j in range(8))
        return Config(
            black_high=levels(words[1]),
            black_low=levels(words[2]),
            ratio=words[3] & 0xFFF,
            knee=(words[3] >> 12) & 0xFFF,
            dir_margin=words[4] & 0xFFFF,
            dir_limit=(words[4] >> 16) & 0xFFFF,
            weight=tuple(weight),
        )


def packet_accepted(words):
    if len(words) != PACKET_BEATS:
        return False
    header = words[0]
    if (header >> 32) & 0xFFFF != PACKET_HEADER or header & 0xFF != PACKET_BEATS:
        return False

    # Bits 15:8 hold the format version, 0 for this block, and bits 31:16
    # are reserved. A later format would be read differently, so it is
    # rejected as a wrong header.
    if (header >> 8) & 0xFFFFFF != PACKET_FORMAT:
        return False

    return crc16(beat_bytes(words[:9])) == words[9] & 0xFFFF


# =============================================================================
# Fusion (Dannevirke-DMS interface datasheet, section 5.1)
# =============================================================================

def color_map(rows, width):
    row = np.arange(rows)[:, None] % 2
    column = np.arange(width)[None, :] % 2
    return 2 * row + column


def fuse(high, low, config):
    high = np.asarray(high, dtype=np.int64)
    low = np.asarray(low, dtype=np.int64)
    color = color_map(*high.shape)

    high_net = np.maximum(high - np.array(config.black_high)[color], 0)
    low_net = np.maximum(low - np.array(config.black_low)[color], 0)
    low_scaled = (low_net * config.ratio + 128) >> 8

    # Only a clipped low-gain code is saturated; the knee just selects Ls
    saturated = low == 4095
    weight = np.array(config.weight, dtype=np.int64)[high_net >> 7]
    weight = np.where(high_net >= config.knee, 0, weight)

    # Clipped high-gain code, weight 0 whatever the knee
    weight = np.where(high == 4095, 0, weight)

    # numpy's >> on int64 is arithmetic, as the blend needs
    blend = (weight * (high_net - low_scaled) + 16) >> 5
    fused = np.clip(low_scaled + blend, 0, 65535)
    return fused, saturated


def fuse_sample(high, low, config, color=0):
    row, column = divmod(color, 2)
    fused, saturated = fuse(np.full((2, 2), high), np.full((2, 2), low), config)
    return int(fused[row, column]), bool(saturated[row, column])


# =============================================================================
# Window, scoring and interpolation (Dannevirke-DMS interface datasheet, sections 5.2 to 5.4)
# =============================================================================

def mirror(index, size):
    index = np.abs(index)
    index = np.where(index >= size, 2 * (size - 1) - index, index)
    return np.clip(index, 0, size - 1)


class Window:
    def __init__(self, fused, saturated):
        rows, width = fused.shape
        row_index = mirror(np.arange(-2, rows + 2), rows)
        column_index = mirror(np.arange(-2, width + 2), width)
        self.fused = fused[row_index][:, column_index]
        self.saturated = saturated[row_index][:, column_index]
        self.rows = rows
        self.width = width

    def sample(self, i, j):
        return self.fused[2 + i:2 + i + self.rows, 2 + j:2 + j + self.width]

    def flag(self, i, j):
        return self.saturated[2 + i:2 + i + self.rows, 2 + j:2 + j + self.width]

    def difference(self, first, second):
        value = np.abs(self.sample(*first) - self.sample(*second))
        return np.where(self.flag(*first) | self.flag(*second), 0, value)


DIRECTION_TERMS = (
    (((0, -1), (0, 1)), ((0, -2), (0, 0)), ((0, 2), (0, 0))),
    (((-1, 0), (1, 0)), ((-2, 0), (0, 0)), ((2, 0), (0, 0))),
    (((-1, 1), (1, -1)), ((-2, 2), (0, 0)), ((2, -2), (0, 0))),
    (((-1, -1), (1, 1)), ((-2, -2), (0, 0)), ((2, 2), (0, 0))),
)

FALLBACK = -1


def score_directions(window, config, num_directions):
    if num_directions not in (2, 3, 4):
        raise ValueError("NUM_DIRECTIONS must be 2, 3 or 4")
    pixel_gradients = np.stack([
        sum(window.difference(first, second) for first, second in terms)
        for terms in DIRECTION_TERMS[:num_directions]
    ])

    # One decision per output pair, from the sum of its two pixels' gradients
    pair = pixel_gradients[:, :, 0::2] + pixel_gradients[:, :, 1::2]
    gradients = np.repeat(pair, 2, axis=2)

    # argmin returns the first minimum, so the lower code wins a tie
    best = np.argmin(gradients, axis=0)
    ordered = np.sort(gradients, axis=0)
    best_gradient = ordered[0]
    runner_up = ordered[1]

    fallback = (runner_up - best_gradient < config.dir_margin) | (best_gradient > config.dir_limit)
    decision = np.where(fallback, FALLBACK, best)
    return decision, gradients


def average2(first, second):
    return (first + second + 1) >> 1


def average4(first, second, third, fourth):
    return (first + second + third + fourth + 2) >> 2


def interpolate(window, decision):
    F = window.sample
    native = F(0, 0)

    # Green at red and blue sites
    green_horizontal = average2(F(0, -1), F(0, 1))
    green_vertical = average2(F(-1, 0), F(1, 0))
    green_bilinear = average4(F(0, -1), F(0, 1), F(-1, 0), F(1, 0))
    green = np.where(decision == 0, green_horizontal,
                     np.where(decision == 1, green_vertical, green_bilinear))

    # Blue at red, red at blue
    diagonal = np.where(decision == 2, average2(F(-1, 1), F(1, -1)),
                        np.where(decision == 3, average2(F(-1, -1), F(1, 1)),
                                 average4(F(-1, -1), F(-1, 1), F(1, -1), F(1, 1))))

    # Site colors
    color = color_map(window.rows, window.width)
    red = np.choose(color, (native, green_horizontal, green_vertical, diagonal))
    green = np.choose(color, (green, native, native, green))
    blue = np.choose(color, (diagonal, green_vertical, green_horizontal, native))
    return np.stack([red, green, blue], axis=-1)


def demosaic(fused, saturated, config, num_directions=4):
    window = Window(fused, saturated)
    decision, _ = score_directions(window, config, num_directions)
    return interpolate(window, decision)


def process_frame(high, low, config=Config(), num_directions=4):
    fused, saturated = fuse(high, low, config)
    return demosaic(fused, saturated, config, num_directions)


def direction_statistics(high, low, config, num_directions=4):
    fused, saturated = fuse(high, low, config)
    window = Window(fused, saturated)
    decision, gradients = score_directions(window, config, num_directions)
    ordered = np.sort(gradients, axis=0)
    advantage = ordered[1] - ordered[0]
    best_gradient = ordered[0]
    within_limit = best_gradient <= config.dir_limit
    return {
        "decisions": {code: int(np.sum(decision == code)) for code in range(FALLBACK, num_directions)},
        "tie_taken": int(np.sum((advantage == 0) & (decision != FALLBACK))),
        "advantage_at_margin": int(np.sum((advantage == config.dir_margin) & within_limit)),
        "advantage_below_margin": int(np.sum((advantage == config.dir_margin - 1) & within_limit)),
        "best_at_limit": int(np.sum((best_gradient == config.dir_limit) & (advantage >= config.dir_margin))),
        "best_above_limit": int(np.sum((best_gradient == config.dir_limit + 1) & (advantage >= config.dir_margin))),
    }


# =============================================================================
# Beat packing
# =============================================================================

def pack_beats(high, low):
    high = np.asarray(high, dtype=np.int64)
    low = np.asarray(low, dtype=np.int64)
    return (high[:, 0::2] | (low[:, 0::2] << 12)
            | (high[:, 1::2] << 24) | (low[:, 1::2] << 36))


def unpack_beats(words):
    words = np.asarray(words, dtype=np.int64)
    rows = words.shape[0]
    high = np.empty((rows, 2 * words.shape[1]), dtype=np.int64)
    low = np.empty_like(high)
    high[:, 0::2] = words & 0xFFF
    low[:, 0::2] = (words >> 12) & 0xFFF
    high[:, 1::2] = (words >> 24) & 0xFFF
    low[:, 1::2] = (words >> 36) & 0xFFF
    return high, low


def pack_output(first, second):
    values = [int(value) for value in (*first, *second)]
    return sum(value << (16 * index) for index, value in enumerate(values))


def unpack_output(word):
    values = [(word >> (16 * index)) & 0xFFFF for index in range(6)]
    return tuple(values[0:3]), tuple(values[3:6])


# =============================================================================
# Stimulus and expected beats
# =============================================================================

@dataclass
class Beat:
    idle: int
    data: int = 0
    sof: bool = False
    config: bool = False
    last: bool = False

    def word(self):
        return ((self.idle << 64) | (int(self.last) << 51) | (int(self.config) << 50)
                | (int(self.sof) << 49) | (self.data & 0xFFFFFFFFFFFF))


@dataclass
class Reset:
    idle: int
    length: int

    def word(self):
        return (self.idle << 64) | (0x01 << 56) | self.length


@dataclass
class End:
    idle: int

    def word(self):
        return (self.idle << 64) | (0x02 << 56)


@dataclass
class SetTestMode:
    idle: int
    level: bool

    def word(self):
        return (self.idle << 64) | (0x03 << 56) | int(self.level)


def decode_line(word):
    idle = (word >> 64) & 0xFFFF
    command = (word >> 56) & 0xFF
    if command == 0x00:
        return Beat(idle, word & 0xFFFFFFFFFFFF, bool((word >> 49) & 1),
                    bool((word >> 50) & 1), bool((word >> 51) & 1))
    if command == 0x01:
        return Reset(idle, word & 0xFFFF)
    if command == 0x02:
        return End(idle)
    if command == 0x03:
        return SetTestMode(idle, bool(word & 1))
    raise ValueError(f"unknown stimulus command {command:#x}")


def read_hex(path):
    with open(path) as handle:
        return [int(text, 16) for text in (line.split("//")[0].strip() for line in handle) if text]


def read_stimulus(path):
    return [decode_line(word) for word in read_hex(path)]


@dataclass
class OutputBeat:
    cycle: int
    sof: bool
    last: bool
    unchecked: bool
    line: int
    data: int
    frame: int
    row: int
    beat: int

    def word(self):
        return ((self.cycle << 128) | (int(self.sof) << 127) | (int(self.last) << 126)
                | (int(self.unchecked) << 125) | (self.line << 96) | self.data)


@dataclass
class Result:
    beats: list
    events: dict
    end_cycle: int
    resets: list
    pulses: dict

    @property
    def counts(self):
        return tuple(len(self.events[name]) for name in ("rejected", "applied", "format"))


# =============================================================================
# Cycle-level model (Dannevirke-DMS interface datasheet, sections 3.2, 4, 7 to 9)
# =============================================================================

@dataclass
class _Run:
    start: int
    data: list = field(default_factory=lambda: [0] * BEATS)
    lines: list = field(default_factory=lambda: [NO_LINE] * BEATS)
    malformed: bool = False


@dataclass
class _Frame:
    number: int
    start: int
    config: Config
    rows: list = field(default_factory=list)
    period: int = None
    flush_starts: list = None

    @property
    def timer(self):
        if self.period is None:
            return None
        return self.rows[-1].start + self.period


class Simulator:
    def __init__(self, num_directions=4):
        if num_directions not in (2, 3, 4):
            raise ValueError("NUM_DIRECTIONS must be 2, 3 or 4")
        self.num_directions = num_directions
        self.beats = []
        self.events = {"rejected": [], "applied": [], "format": []}
        self.pulses = {"rejected": [], "applied": [], "format": []}
        self.resets = []
        self.frame_count = 0
        self.end_cycle = None
        self._clear()

        # rst_n rises in cycle 0, so beats of cycles 0 and 1 are ignored
        self.accept_from = 2
        self.settled_from = 2
        self.test_mode = False

    def _clear(self):
        self.shadow = Config()
        self.active = Config()
        self.shadow_written = False
        self.packet = None
        self.discarding = False
        self.frame = None
        self.run = None

    # -------------------------------------------------------------------------
    # Stimulus lines
    # -------------------------------------------------------------------------

    def simulate(self, lines):
        cycle = 0
        for index, line in enumerate(lines):
            cycle += line.idle
            self._advance(cycle)
            if isinstance(line, Beat):
                if cycle >= self.accept_from:
                    self._beat(index, cycle, line)
                cycle += 1
            elif isinstance(line, Reset):
                self._reset(cycle, line.length)
                cycle += line.length
            elif isinstance(line, SetTestMode):
                self._set_test_mode(cycle, line.level)
            else:
                self.end_cycle = cycle
                break
        self._advance(float("inf"))
        if self.end_cycle is None:
            self.end_cycle = cycle
        self.beats.sort(key=lambda beat: beat.cycle)
        return Result(self.beats, self.events, self.end_cycle, self.resets, self.pulses)

    # -------------------------------------------------------------------------
    # Status events and their pulses
    # -------------------------------------------------------------------------

    def _event(self, kind, t, delay=None):
        self.events[kind].append(t)
        self.pulses[kind].append(t + (PULSE_DELAY[kind] if delay is None else delay))

    # -------------------------------------------------------------------------
    # Timed events before cycle t
    # -------------------------------------------------------------------------

    def _advance(self, t):
        while True:
            run = self.run
            frame = self.frame
            if run is not None and run.start + LAST_STEP < t:
                self.run = None
                if run.malformed or NO_LINE in run.lines:
                    self._event("format", run.start + LAST_STEP + 1, delay=0)
            elif frame is not None and frame.flush_starts is None and frame.timer is not None \
                    and frame.timer < t:
                start = frame.timer
                frame.flush_starts = [start, start + frame.period]
                if len(frame.rows) < MIN_HEIGHT:
                    self._event("format", start)
            elif frame is not None and frame.flush_starts is not None \
                    and frame.flush_starts[1] + LAST_STEP < t:
                self._end_frame(frame, None)
                self.frame = None
            else:
                return

    # -------------------------------------------------------------------------
    # Input beats
    # -------------------------------------------------------------------------

    def _beat(self, index, t, line):
        # A configuration beat leaves its run step empty
        if line.config:
            self._configuration_beat(t, line)
            return

        # Any pixel beat ends a packet
        if self.packet is not None:
            self._event("rejected", t)
        self.packet = None
        self.discarding = False

        run = self.run
        if run is not None:
            step = t - run.start
            if step < BEATS:
                self._take(run, step, index, line)
            else:
                self._event("format", t)
            return

        frame = self.frame
        if frame is None:
            if line.sof:
                self._start_frame(index, t, line)
            else:
                self._event("format", t)
        elif frame.flush_starts is not None:
            self._event("format", t)
        elif line.sof:
            self._event("format", t)
            self._end_frame(frame, None)
            self._start_frame(index, t, line)
        else:
            frame.period = t - frame.rows[-1].start
            self._start_row(frame, index, t, line)

    def _take(self, run, step, index, line):
        run.data[step] = line.data
        run.lines[step] = index
        if line.last != (step == BEATS - 1) or (line.sof and step > 0):
            run.malformed = True

    def _start_frame(self, index, t, line):
        previous = self.active
        self.active = self.shadow
        if self.shadow_written:
            self._event("applied", t)
            self.shadow_written = False

        # Beats of an earlier frame still in the pipeline may see the new set
        if self.active != previous:
            for beat in self.beats:
                if beat.cycle >= t:
                    beat.unchecked = True
                    beat.data = 0

        self.frame = _Frame(self.frame_count, t, self.active)
        self.frame_count += 1
        self._start_row(self.frame, index, t, line)

    def _start_row(self, frame, index, t, line):
        self.run = _Run(t)
        frame.rows.append(self.run)
        self._take(self.run, 0, index, line)

    # -------------------------------------------------------------------------
    # Configuration packets
    # -------------------------------------------------------------------------

    def _configuration_beat(self, t, line):
        if self.packet is None and not self.discarding:
            self.packet = []
        if self.packet is not None:
            self.packet.append(line.data)
            if len(self.packet) > PACKET_BEATS:
                self._event("rejected", t)
                self.packet = None
                self.discarding = True
        if line.last:
            if self.packet is not None:
                if packet_accepted(self.packet):
                    self.shadow = Config.from_packet(self.packet)
                    self.shadow_written = True
                else:
                    self._event("rejected", t)
            self.packet = None
            self.discarding = False

    # -------------------------------------------------------------------------
    # Reset
    # -------------------------------------------------------------------------

    def _reset(self, t, length):
        if self.frame is not None:
            self._end_frame(self.frame, t)
        self.beats = [beat for beat in self.beats if beat.cycle < t]

        # Status pulses not yet presented are lost, that of cycle t included
        for kind in self.events:
            kept = [index for index, pulse in enumerate(self.pulses[kind]) if pulse < t]
            self.events[kind] = [self.events[kind][index] for index in kept]
            self.pulses[kind] = [self.pulses[kind][index] for index in kept]

        self.resets.append((t, length))
        self._clear()
        self.settled_from = t + length + 2

        # In test_mode the synchronizer is bypassed and the beat of the
        # release cycle is accepted
        self.accept_from = t + length if self.test_mode else self.settled_from

    # A change of test_mode while the synchronizer still holds the reset
    # would end or restart the reset, which the interface leaves undefined
    def _set_test_mode(self, t, level):
        if t < self.settled_from:
            raise ValueError(f"test_mode changes in cycle {t}, before the reset release has settled")
        self.test_mode = bool(level)

    # -------------------------------------------------------------------------
    # Output rows of a frame
    # -------------------------------------------------------------------------

    def _end_frame(self, frame, reset_cycle):
        height = len(frame.rows)
        starts = [run.start for run in frame.rows] + (frame.flush_starts or [])
        count = min(height, len(starts) - 2)
        if count <= 0:
            return

        # Content of a frame below the minimum height is unspecified
        unchecked = height < MIN_HEIGHT and reset_cycle is None
        if not unchecked:
            words = np.array([run.data for run in frame.rows], dtype=np.int64)
            high, low = unpack_beats(words)
            rgb = process_frame(high, low, frame.config, self.num_directions)

        for row in range(count):
            start = starts[row + 2]
            lines = frame.rows[row].lines
            for beat in range(BEATS):
                cycle = start + beat + LATENCY
                if reset_cycle is not None and cycle >= reset_cycle:
                    break
                data = 0
                if not unchecked:
                    data = pack_output(rgb[row, 2 * beat], rgb[row, 2 * beat + 1])
                self.beats.append(OutputBeat(
                    cycle=cycle, sof=(row == 0 and beat == 0), last=(beat == BEATS - 1),
                    unchecked=unchecked, line=lines[beat], data=data,
                    frame=frame.number, row=row, beat=beat))


def simulate(lines, num_directions=4):
    return Simulator(num_directions).simulate(lines)


def line_cycles(lines):
    cycles = []
    cycle = 0
    for line in lines:
        cycle += line.idle
        cycles.append(cycle)
        if isinstance(line, Beat):
            cycle += 1
        elif isinstance(line, Reset):
            cycle += line.length
    return cycles
