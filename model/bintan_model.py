# ----------------------------------------------------------------------
# bintan_model.py
# Bit-exact reference model of the despreader and acquisition
# ----------------------------------------------------------------------
import math
from dataclasses import dataclass, field

import numpy as np

# ----------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------
CHANNELS     = 32
HALF         = 64
PHASE_BITS   = 24
ABORT_METRIC = 1023

SEARCH, SFD1, SFD2, PHR_LO, PHR_HI, PSDU = range(6)
STATE_NAMES = ("SEARCH", "SFD1", "SFD2", "PHR_LO", "PHR_HI", "PSDU")
TRACKING = (SFD1, SFD2, PHR_LO, PHR_HI, PSDU)

PREAMBLE_SYMBOL = 0
SFD_FIRST       = 7
SFD_SECOND      = 10

CHIPS_SYMBOL_0 = "11011001110000110101001000101110"


# ----------------------------------------------------------------------
# Chip sequences
# ----------------------------------------------------------------------
def chip_sequences():
    """IEEE 802.15.4 O-QPSK chips c0..c31 of symbols 0 to 15, as 0/1."""
    base = [int(bit) for bit in CHIPS_SYMBOL_0]
    table = [[base[(n - 4 * symbol) % 32] for n in range(32)] for symbol in range(8)]
    table += [[chip ^ (n & 1) for n, chip in enumerate(table[symbol])] for symbol in range(8)]
    return table


def msk_sequences():
    """MSK-equivalent sequences M_s[k] as +1/-1, one row per symbol."""
    rows = []
    for chips in chip_sequences():
        c = [2 * chip - 1 for chip in chips]
        row = [-c[31] * c[0]]
        row += [(-1) ** (k + 1) * c[k - 1] * c[k] for k in range(1, 32)]
        rows.append(row)
    return np.array(rows, dtype=np.int64)


MSK = msk_sequences()

COSINE = [math.floor(127 * math.cos(2 * math.pi * p / 256) + 0.5) for p in range(256)]
SINE   = [math.floor(127 * math.sin(2 * math.pi * p / 256) + 0.5) for p in range(256)]


# ----------------------------------------------------------------------
# Arithmetic helpers
# ----------------------------------------------------------------------
def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def round_by_8(value):
    magnitude = (abs(value) + 128) >> 8
    return -magnitude if value < 0 else magnitude


def sign(value):
    return (value > 0) - (value < 0)


def derotate(sample, phase):
    i, q = sample
    p = phase >> 16
    c, s = COSINE[p], SINE[p]
    x = i * c + q * s
    y = q * c - i * s
    return saturate(round_by_8(x), 7), saturate(round_by_8(y), 7)


# ----------------------------------------------------------------------
# Configuration snapshot
# ----------------------------------------------------------------------
@dataclass(frozen=True)
class Config:
    ch_enable: int = 0
    th_pre:    int = 0x60
    th_sfd:    int = 0x80
    freq_gain: int = 12
    tl_limit:  int = 4
    pre_max:   int = 15

    @classmethod
    def from_registers(cls, ch_enable, th_pre, th_sfd, loop):
        return cls(ch_enable & 0xFFFFFFFF, th_pre & 0x3FF, th_sfd & 0x3FF,
                   loop & 0xF, (loop >> 8) & 0xF, (loop >> 16) & 0xF)

    def enabled(self, channel):
        return (self.ch_enable >> channel) & 1 == 1


# ----------------------------------------------------------------------
# Channel context
# ----------------------------------------------------------------------
@dataclass
class Context:
    phase:      int = 0
    frequency:  int = 0
    last:       list = field(default_factory=lambda: [(0, 0), (0, 0)])
    history:    list = field(default_factory=lambda: [[0] * 32, [0] * 32])
    state:      int = SEARCH
    candidate:  object = None
    boundary:   int = 0
    timing:     int = 0
    count:      int = 0
    low_nibble: int = 0
    deferred:   object = None


@dataclass
class Beat:
    channel:     int
    symbol:      int
    metric:      int
    visit:       int = -1
    position:    int = -1
    abort:       bool = False
    frame_start: bool = False
    in_frame:    bool = False
    optional:    bool = False


@dataclass
class Cut:
    """Marks a disable or an overrun (abort follows in a frame) or a core reset."""
    channel:       int
    kind:          str
    visit:         int = -1
    abort:         bool = False
    deterministic: bool = True


# ----------------------------------------------------------------------
# One visit
# ----------------------------------------------------------------------
def visit(context, samples, config, channel=0, index=0, log=None):
    """Runs one visit of 64 samples; returns the saved context and the beats."""
    ctx = Context(context.phase, context.frequency, list(context.last),
                  [list(context.history[0]), list(context.history[1])],
                  context.state, context.candidate, context.boundary,
                  context.timing, context.count, context.low_nibble,
                  context.deferred)
    beats = []

    # derotation
    phase = ctx.phase
    rotated = []
    for sample in samples:
        rotated.append(derotate(sample, phase))
        phase = (phase + ctx.frequency) % (1 << PHASE_BITS)

    # soft chips and discriminator
    older = list(ctx.last) + rotated
    chips = [list(ctx.history[0]), list(ctx.history[1])]
    error = 0
    for n in range(HALF):
        i_now, q_now = rotated[n]
        i_old, q_old = older[n]
        imaginary = q_now * i_old - i_now * q_old
        real = i_now * i_old + q_now * q_old
        chips[n % 2].append(saturate((imaginary + 32) >> 6, 4))
        if abs(imaginary) > abs(real):
            error -= real * sign(imaginary)

    # correlation sums for positions -2 to 63
    def window(position):
        end = 32 + position // 2
        return chips[position % 2][end - 31:end + 1]

    sums = {position: MSK @ np.array(window(position), dtype=np.int64)
            for position in range(-2, HALF)}

    def track(position, symbol, peak):
        early = int(sums[position - 1][symbol])
        late = int(sums[position + 1][symbol])
        if late > peak and late >= early:
            ctx.timing += 1
        elif early > peak and early > late:
            ctx.timing -= 1
        step = 0
        if ctx.timing >= config.tl_limit:
            step, ctx.timing = 1, 0
        elif ctx.timing <= -config.tl_limit:
            step, ctx.timing = -1, 0
        ctx.boundary += step
        if log is not None:
            log.append(("track", channel, index, position, symbol, early, late, step))

    def emit(symbol, metric, position, frame_start, in_frame):
        beats.append(Beat(channel, symbol, metric, index, position, False,
                          frame_start, in_frame))

    # tracking read carried over from a decision at 63
    if ctx.deferred is not None:
        symbol, peak = ctx.deferred
        ctx.deferred = None
        track(-1, symbol, peak)

    # search and decisions
    for position in range(HALF):
        values = sums[position]
        if ctx.state == SEARCH:
            if int(values[PREAMBLE_SYMBOL]) >= config.th_pre:
                a = ctx.candidate
                if a is not None and 62 <= position - a <= 66:
                    ctx.state = SFD1
                    ctx.boundary = position + 64
                    ctx.timing = 0
                    ctx.count = 0
                    ctx.candidate = None
                    if log is not None:
                        log.append(("confirm", channel, index, position))
                elif a is None or position - a > 66:
                    ctx.candidate = position
            continue
        if position != ctx.boundary:
            continue

        symbol = int(np.argmax(values))
        peak = int(values[symbol])
        metric = max(peak, 0)
        state = ctx.state
        ctx.boundary = position + 64
        if log is not None:
            log.append(("decide", channel, index, position, STATE_NAMES[state], symbol, peak))

        if state == SFD1:
            if symbol == PREAMBLE_SYMBOL:
                ctx.count += 1
                if ctx.count >= config.pre_max:
                    ctx.state = SEARCH
            elif symbol == SFD_FIRST and peak >= config.th_sfd:
                ctx.state = SFD2
            else:
                ctx.state = SEARCH
        elif state == SFD2:
            ctx.state = PHR_LO if symbol == SFD_SECOND and peak >= config.th_sfd else SEARCH
        elif state == PHR_LO:
            ctx.low_nibble = symbol
            ctx.state = PHR_HI
            emit(symbol, metric, position, True, True)
        elif state == PHR_HI:
            length = ((symbol & 7) << 4) | ctx.low_nibble
            if length == 0:
                ctx.state = SEARCH
            else:
                ctx.state = PSDU
                ctx.count = 2 * length
            emit(symbol, metric, position, False, length != 0)
        elif state == PSDU:
            ctx.count -= 1
            if ctx.count == 0:
                ctx.state = SEARCH
            emit(symbol, metric, position, False, ctx.count != 0)

        if ctx.state == SEARCH:
            ctx.candidate = None
        elif position == HALF - 1:
            ctx.deferred = (symbol, peak)
        else:
            track(position, symbol, peak)

    # save
    if ctx.state in TRACKING:
        ctx.frequency = saturate(ctx.frequency + ((error << config.freq_gain) >> 8), 24)
        ctx.boundary -= HALF
    ctx.phase = phase
    ctx.last = [rotated[62], rotated[63]]
    ctx.history = [chips[0][32:], chips[1][32:]]
    if ctx.candidate is not None:
        ctx.candidate -= HALF
        if ctx.candidate < -67:
            ctx.candidate = None
    return ctx, beats


# ----------------------------------------------------------------------
# Channel and block
# ----------------------------------------------------------------------
class Channel:
    def __init__(self, number):
        self.number = number
        self.context = None
        self.in_frame = False
        self.items = []
        self.visits = 0

    def visit(self, samples, config, index, optional=False, log=None):
        context = self.context if self.context is not None else Context()
        self.context, beats = visit(context, samples, config, self.number, index, log)
        self.visits += 1
        for beat in beats:
            beat.optional = optional
            self.in_frame = beat.in_frame
        self.items += beats
        return beats

    def disable(self, index, kind="enable", deterministic=True):
        self.items.append(Cut(self.number, kind, index, self.in_frame, deterministic))
        aborted = self.in_frame
        if aborted:
            self.items.append(Beat(self.number, 0, ABORT_METRIC, index, abort=True))
        self.in_frame = False
        return aborted

    def overrun(self, index, deterministic=True):
        aborted = self.disable(index, "overrun", deterministic)
        self.invalidate()
        return aborted

    def invalidate(self):
        self.context = None

    def core_reset(self, index):
        self.items.append(Cut(self.number, "reset", index))
        self.context = None
        self.in_frame = False
        self.items.append(Beat(self.number, 0, ABORT_METRIC, index, abort=True))

    def beats(self):
        return [item for item in self.items if isinstance(item, Beat)]


class Block:
    """Channels of the block, advanced one half of every channel at a time."""

    def __init__(self):
        self.channels = [Channel(c) for c in range(CHANNELS)]
        self.config = Config()
        self.half_index = 0
        self.windows = 0
        self.frames = 0
        self.aborts = 0
        self.log = []

    def core_reset(self):
        self.config = Config()
        self.windows = 0
        self.frames = 0
        self.aborts = CHANNELS
        for channel in self.channels:
            channel.core_reset(self.half_index)

    def configure(self, config):
        for channel in self.channels:
            was, now = self.config.enabled(channel.number), config.enabled(channel.number)
            if was and not now:
                self.aborts += channel.disable(self.half_index)
            elif now and not was:
                channel.invalidate()
        self.config = config

    def half(self, samples, optional=False, latched=None, stale=0):
        """samples[channel][n] = (I, Q) for n = 0 to 63 of this half.

        latched[channel] is the configuration a visit latched, where it is not
        the current one. The visits of the channels in the mask stale were
        marked stale before their first decision: they send no beat and
        leave the context invalid.
        """
        for channel in self.channels:
            if (stale >> channel.number) & 1:
                channel.invalidate()
                self.windows += HALF
            elif self.config.enabled(channel.number):
                config = self.config if latched is None else latched[channel.number]
                beats = channel.visit(samples[channel.number], config,
                                      self.half_index, optional, self.log)
                self.windows += HALF
                self.frames += sum(beat.frame_start for beat in beats)
        self.half_index += 1


# ----------------------------------------------------------------------
# Whole stream
# ----------------------------------------------------------------------
def expected_beats(stream, config):
    """Beats each channel must send for a round-robin stream after a core reset.

    stream holds (I, Q) per accepted beat, channel = beat index mod 32, and
    config is the snapshot in force for every visit. Returns, per channel, the
    ordered (symbol, metric) pairs, the reset abort beat first.
    """
    block = Block()
    block.core_reset()
    block.configure(config)
    halves = len(stream) // (CHANNELS * HALF)
    for half in range(halves):
        first = half * CHANNELS * HALF
        block.half([[stream[first + CHANNELS * n + c] for n in range(HALF)]
                    for c in range(CHANNELS)])
    return [[(beat.symbol, beat.metric) for beat in channel.beats()]
            for channel in block.channels]
