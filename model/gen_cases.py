#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_cases.py
# Stimulus and expected beats for the testbench runs
# ----------------------------------------------------------------------
import argparse
import os
import sys
from collections import Counter

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bintan_model as model  # noqa: E402

ROOT  = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

# ----------------------------------------------------------------------
# Stream timing
# ----------------------------------------------------------------------
# Beats are interleaved round-robin over the 32 channels, so every channel
# completes a half at the end of each period of 2,048 beats (3,840 cycles).
PERIOD = model.CHANNELS * model.HALF
SAMPLE_US = 0.5

# Event triggers are beat counts inside a period. At QUIET every visit of
# the previous half is over and the next half is 224 beats (420 cycles) away.
# At BUSY (1,080 cycles after the halves completed) the visits of the
# previous half are still being served.
QUIET = 1792
BUSY  = 576

# The directed runs below place a snapshot at a chosen cycle of one visit.
# Their offsets were read from the scheduler in simulation and hold only
# for the present RTL and bench timing, so they must be measured again
# after a change to either. The bench starts every case with the clocks in
# the same phase, so a case keeps its timing in any place of a run.
#
# latch_window: cycles from the completion of channel 0 to the write, so
# that the new values reach the core one cycle after pipe 1 latched the
# configuration for channel 1, where a latch one or two cycles late would
# take them
LATCH_WAIT = 18
# stale_visit: beats into the period; the clear lands 69 cycles after the
# load of channel 13 and the set 39 cycles later, 90 cycles before the
# end of its search
STALE_OFFSET = 550
# dropped_visit: the clear lands while channel 29 waits in the queue, 1,800
# cycles before it reaches the head; the set lands 106 cycles after the
# load that took its place
DROP_OFFSET = 200
DROP_RISE = 1308

# ----------------------------------------------------------------------
# Bench file format
# ----------------------------------------------------------------------
MAGIC        = 0xB1D50001
HEADER_WORDS = 16

EVENT_WRITE          = 1
EVENT_READ_CHECK     = 2
EVENT_WAIT_SNAPSHOT  = 3
EVENT_CORE_ASSERT    = 4
EVENT_CORE_RELEASE   = 5
EVENT_FABRIC_ASSERT  = 6
EVENT_FABRIC_RELEASE = 7
EVENT_READY_MODE     = 8
EVENT_WAIT_CYCLES    = 9
EVENT_COUNTERS       = 10
EVENT_FIGURE         = 11
EVENT_REGISTER_SUITE = 12
EVENT_WAIT_READY     = 13
EVENT_READ_AT_LEAST  = 14

READY_ALWAYS = 0
READY_RANDOM = 1
READY_STOP   = 2

ENTRY_BEAT       = 0
ENTRY_CUT_ENABLE = 1
ENTRY_CUT_RESET  = 2

REG_ID, REG_CH_ENABLE, REG_TH_PRE, REG_TH_SFD, REG_LOOP = 0x000, 0x004, 0x008, 0x00C, 0x010
REG_STATUS, REG_WINDOWS, REG_OVERRUNS, REG_FRAMES = 0x014, 0x018, 0x01C, 0x020
REG_ABORTS, REG_OVERRUN_MAP = 0x024, 0x028
RESET_REGISTERS = {REG_CH_ENABLE: 0, REG_TH_PRE: 0x60, REG_TH_SFD: 0x80, REG_LOOP: 0x000F040C}
REGISTER_MASKS  = {REG_CH_ENABLE: 0xFFFFFFFF, REG_TH_PRE: 0x3FF, REG_TH_SFD: 0x3FF,
                   REG_LOOP: 0x000F0F0F}


# ----------------------------------------------------------------------
# O-QPSK half-sine transmitter
# ----------------------------------------------------------------------
CHIP_TABLE = model.chip_sequences()


def frame_symbols(psdu):
    symbols = [0] * 8 + [model.SFD_FIRST, model.SFD_SECOND]
    symbols += [len(psdu) & 0xF, len(psdu) >> 4]
    for byte in psdu:
        symbols += [byte & 0xF, byte >> 4]
    return symbols


def frame_chips(psdu):
    return np.array([2 * chip - 1 for symbol in frame_symbols(psdu)
                     for chip in CHIP_TABLE[symbol]], dtype=float)


def half_sine(chips, t):
    """Baseband at chip times t: even chips on I, odd chips on Q one chip later."""
    out = np.zeros(len(t), dtype=complex)
    newest = np.floor(t).astype(int)
    for k in (newest, newest - 1):
        valid = (k >= 0) & (k < len(chips))
        index = np.where(valid, k, 0)
        pulse = np.sin(np.pi * (t - index) / 2) * chips[index] * valid
        out += np.where(index % 2 == 0, pulse, 1j * pulse)
    return out


class Frame:
    def __init__(self, start, psdu, disturbed=None):
        self.start = start
        self.psdu = bytes(psdu)
        self.disturbed = disturbed

    def samples(self, drift_ppm):
        return 64 * len(frame_symbols(self.psdu)) / (1 + drift_ppm * 1e-6)


class ChannelSignal:
    """One transmitter seen through the channelizer, in receiver samples."""

    def __init__(self, amplitude=60.0, noise=2.0, carrier_hz=0.0, drift_ppm=0.0, phase=0.0):
        self.amplitude = amplitude
        self.noise = noise
        self.carrier_hz = carrier_hz
        self.drift_ppm = drift_ppm
        self.phase = phase
        self.frames = []

    def add(self, start, length, rng, disturbed=None):
        psdu = rng.integers(0, 256, length).tolist()
        frame = Frame(start, psdu, disturbed)
        self.frames.append(frame)
        return frame

    def end(self, frame):
        return frame.start + frame.samples(self.drift_ppm)

    def reason(self):
        """Why a frame of this transmitter need not come through, or None."""
        if self.amplitude < 50:
            return f"weak signal (amplitude {self.amplitude:.0f})"
        if self.noise > 6:
            return f"noisy (sigma {self.noise:.1f})"
        if abs(self.carrier_hz) > 40e3 or abs(self.drift_ppm) > 500:
            return (f"large offsets ({self.carrier_hz / 1e3:.0f} kHz, "
                    f"{self.drift_ppm:.0f} ppm)")
        return None

    def render(self, count, rng):
        n = np.arange(count, dtype=float)
        z = np.zeros(count, dtype=complex)
        for frame in self.frames:
            t = (n - frame.start) * (1 + self.drift_ppm * 1e-6) * 0.5
            z += half_sine(frame_chips(frame.psdu), t)
        z *= self.amplitude * np.exp(1j * (2 * np.pi * self.carrier_hz * n * SAMPLE_US * 1e-6
                                           + self.phase))
        z += rng.normal(0, self.noise, count) + 1j * rng.normal(0, self.noise, count)
        i = np.clip(np.round(z.real), -128, 127).astype(int)
        q = np.clip(np.round(z.imag), -128, 127).astype(int)
        return list(zip(i.tolist(), q.tolist()))


# ----------------------------------------------------------------------
# Scenario: stream, bench events and the model in step
# ----------------------------------------------------------------------
class Scenario:
    def __init__(self, name, stream, seed, summary):
        self.name = name
        self.stream = stream
        self.summary = summary
        self.rng = np.random.default_rng(seed)
        self.signals = [ChannelSignal(noise=2.0, phase=self.rng.uniform(0, 2 * np.pi))
                        for _ in range(model.CHANNELS)]
        self.block = model.Block()
        self.events = []
        self.registers = dict(RESET_REGISTERS)
        self.base = 0
        self.halves_done = 0
        self.samples = None
        self.exact_windows = True
        self.figure_halves = 0
        self.notes = []

    # signals
    def channel(self, number, **settings):
        signal = self.signals[number]
        for key, value in settings.items():
            setattr(signal, key, value)
        return signal

    def render(self, halves):
        count = model.HALF * halves
        self.samples = [signal.render(count, self.rng) for signal in self.signals]

    # triggers
    def quiet(self):
        return self.base + PERIOD * self.halves_done + QUIET

    def busy(self):
        assert self.halves_done >= 1
        return self.base + PERIOD * self.halves_done + BUSY

    def event(self, trigger, action, first=0, second=0):
        if self.events:
            assert trigger >= self.events[-1][0], (self.name, trigger, self.events[-1])
        self.events.append((trigger, action, first & 0xFFFFFFFF, second & 0xFFFFFFFF))

    # model
    def config(self):
        r = self.registers
        return model.Config.from_registers(r[REG_CH_ENABLE], r[REG_TH_PRE], r[REG_TH_SFD],
                                           r[REG_LOOP])

    def start(self):
        self.block.core_reset()
        self.block.configure(self.config())

    def advance(self, halves, stale=0):
        for _ in range(halves):
            first = self.base // model.CHANNELS + model.HALF * self.halves_done
            self.block.half([self.samples[c][first:first + model.HALF]
                             for c in range(model.CHANNELS)], stale=stale)
            self.halves_done += 1

    def write_during_visits(self, address, value, early, late, trigger=None, wait=0):
        """Writes a configuration register while the visits of the next half run.

        Visits of the channels in early have latched the old values, those of
        the channels in late have not started yet. Every other channel must
        come out the same either way, which is checked here. The write is made
        wait cycles after trigger, by default when the half is complete.
        """
        old = self.config()
        self.registers[address] = value & REGISTER_MASKS[address]
        new = self.config()
        first = self.base // model.CHANNELS + model.HALF * self.halves_done
        latched = []
        for channel in self.block.channels:
            samples = self.samples[channel.number][first:first + model.HALF]
            context = channel.context if channel.context is not None else model.Context()
            outcomes = [model.visit(context, samples, config, channel.number)
                        for config in (old, new)]
            if (early >> channel.number) & 1:
                latched.append(old)
            elif (late >> channel.number) & 1:
                latched.append(new)
            else:
                assert outcomes[0] == outcomes[1], (self.name, channel.number, "depends on "
                                                    "the configuration in an undecided visit")
                latched.append(new)
        # the last channel has just completed the half: the first visit of each
        # pipe is under way and decides its last windows after the write lands
        if trigger is None:
            trigger = self.base + PERIOD * (self.halves_done + 1)
        if wait:
            self.event(trigger, EVENT_WAIT_CYCLES, wait)
        self.event(trigger, EVENT_WRITE, address, value)
        first = self.base // model.CHANNELS + model.HALF * self.halves_done
        self.block.half([self.samples[c][first:first + model.HALF]
                         for c in range(model.CHANNELS)], latched=latched)
        self.halves_done += 1
        self.block.configure(new)

    def mark_last_visit_optional(self, mask):
        last = self.block.half_index - 1
        for channel in self.block.channels:
            if (mask >> channel.number) & 1:
                for item in channel.items:
                    if isinstance(item, model.Beat) and item.visit == last and not item.abort:
                        item.optional = True

    # bench actions
    def write(self, address, value, trigger=None):
        trigger = self.quiet() if trigger is None else trigger
        self.event(trigger, EVENT_WRITE, address, value)
        if address in REGISTER_MASKS:
            self.registers[address] = value & REGISTER_MASKS[address]
            self.block.configure(self.config())
        if address == REG_CH_ENABLE:
            self.event(trigger, EVENT_WAIT_SNAPSHOT)

    def read_check(self, address, value, trigger=None):
        trigger = self.quiet() if trigger is None else trigger
        self.event(trigger, EVENT_READ_CHECK, address, value)

    def enables(self, clear=0, set_=0, restore=0, busy=False, delay=0):
        """One CH_ENABLE write, and a second one that sets the restore mask again."""
        trigger = (self.busy() + delay) if busy else self.quiet()
        value = (self.registers[REG_CH_ENABLE] & ~clear) | set_
        if busy:
            self.mark_last_visit_optional(clear)
            self.exact_windows = False
        cuts = [len(ch.items) for ch in self.block.channels]
        self.write(REG_CH_ENABLE, value, trigger)
        if restore:
            self.write(REG_CH_ENABLE, value | restore, trigger)
        if busy:
            self.undetermine_cuts(cuts)

    def undetermine_cuts(self, since):
        for channel, first in zip(self.block.channels, since):
            for item in channel.items[first:]:
                if isinstance(item, model.Cut):
                    item.deterministic = False

    def core_reset(self, busy, reads=()):
        trigger = self.busy() if busy else self.quiet()
        if busy:
            self.mark_last_visit_optional((1 << model.CHANNELS) - 1)
        self.event(trigger, EVENT_CORE_ASSERT)
        self.event(trigger, EVENT_WAIT_READY, 0)
        self.event(trigger, EVENT_READ_CHECK, REG_CH_ENABLE, self.registers[REG_CH_ENABLE])
        for address, value in reads:
            self.event(trigger, EVENT_READ_CHECK, address, value)
        self.event(trigger, EVENT_CORE_RELEASE)
        self.event(trigger, EVENT_WAIT_READY, 1)
        self.event(trigger, EVENT_WAIT_CYCLES, 200)
        self.event(trigger, EVENT_READ_CHECK, REG_WINDOWS, 0)
        self.event(trigger, EVENT_READ_CHECK, REG_OVERRUN_MAP, 0)
        self.block.core_reset()
        self.block.configure(self.config())
        self.base = trigger
        self.halves_done = 0

    def fabric_reset(self, assert_trigger, halves_held, first_read=REG_CH_ENABLE):
        self.event(assert_trigger, EVENT_FABRIC_ASSERT)
        self.advance(halves_held)
        trigger = self.quiet()
        self.event(trigger, EVENT_FABRIC_RELEASE, first_read, RESET_REGISTERS.get(first_read, 0))
        self.event(trigger, EVENT_WAIT_SNAPSHOT)
        self.registers = dict(RESET_REGISTERS)
        self.block.configure(self.config())
        for address, value in RESET_REGISTERS.items():
            self.read_check(address, value, trigger)

    def ready(self, mode, parameter=0, trigger=None):
        trigger = self.quiet() if trigger is None else trigger
        self.event(trigger, EVENT_READY_MODE, mode, parameter)

    def overrun_storm(self, halves_stopped):
        """Stops the symbol stream long enough for every channel to overrun.

        The stop starts when the visits of the last half are over. Beats of
        later visits may be cut off, and each channel then aborts a frame in
        progress. Every channel restarts from the defaults within a half of
        the end of the stop, and in noise its state no longer depends on when,
        so visits from the second half after the stop are exact again.
        """
        self.ready(READY_STOP, halves_stopped * PERIOD * 15 // 8)
        self.exact_windows = False
        first = self.block.half_index
        self.advance(halves_stopped)
        for channel in self.block.channels:
            for item in channel.items:
                if isinstance(item, model.Beat) and item.visit >= first and not item.abort:
                    item.optional = True
            channel.overrun(self.block.half_index, deterministic=False)
        self.halves_done += 1
        self.block.half_index += 1
        for channel in self.block.channels:
            channel.invalidate()

    def finish(self, figure=False, overrun_map=0):
        end = self.base + PERIOD * self.halves_done
        self.event(end, EVENT_WAIT_CYCLES, 4500)
        if self.exact_windows:
            self.event(end, EVENT_READ_CHECK, REG_WINDOWS, self.block.windows)
        if overrun_map:
            self.event(end, EVENT_READ_AT_LEAST, REG_OVERRUNS, bin(overrun_map).count("1"))
        else:
            self.event(end, EVENT_READ_CHECK, REG_OVERRUNS, 0)
        self.event(end, EVENT_READ_CHECK, REG_OVERRUN_MAP, overrun_map)
        for address, value in self.registers.items():
            self.event(end, EVENT_READ_CHECK, address, value)
        self.event(end, EVENT_COUNTERS)
        if figure:
            self.event(end, EVENT_FIGURE, self.halves_done)
        self.total_beats = end

    # output
    def entries(self):
        table = []
        for channel in self.block.channels:
            words = []
            skip_abort = False
            for item in channel.items:
                if isinstance(item, model.Cut):
                    kind = ENTRY_CUT_RESET if item.kind == "reset" else ENTRY_CUT_ENABLE
                    words.append(kind << 17 | item.deterministic << 15 | item.abort << 14
                                 | (item.visit & 0x3F) << 19)
                    skip_abort = item.kind != "reset" and item.abort
                    continue
                if skip_abort and item.abort:
                    skip_abort = False
                    continue
                position = item.position if item.position >= 0 else 0
                words.append(item.symbol | item.metric << 4 | item.in_frame << 14
                             | item.frame_start << 15 | item.optional << 16
                             | (item.visit & 0x3F) << 19 | position << 25)
            table.append(words)
        return table

    def write_files(self, directory):
        table = self.entries()
        events = self.events
        header = [0] * HEADER_WORDS
        header[0] = MAGIC
        header[1] = self.stream.number
        header[2] = self.total_beats
        header[3] = len(events)
        header[4] = HEADER_WORDS
        header[5] = HEADER_WORDS + 4 * len(events)
        header[6] = self.figure_halves
        header[7] = int(self.total_beats * 15 / 8) + 60000
        header[8] = sum(len(words) for words in table)
        body = []
        for event in events:
            body += list(event)
        start = header[5] + 2 * model.CHANNELS
        starts, counts, entries = [], [], []
        for words in table:
            starts.append(start + len(entries))
            counts.append(len(words))
            entries += words
        words = header + body + starts + counts + entries
        path = os.path.join(directory, f"{self.name}.hex")
        with open(path, "w") as handle:
            handle.write(f"// {self.name}.hex: events and expected beats of the {self.name} run\n")
            handle.write("// generated by model/gen_cases.py, do not edit\n")
            handle.write(f"// {self.summary}\n")
            for word in words:
                handle.write(f"{word:08x}\n")
        self.stream.extend(self.samples, self.total_beats)

    # sanity check against the transmitted frames
    def check_frames(self):
        recovered, failures = 0, []
        run_end = self.base // model.CHANNELS + model.HALF * self.halves_done
        for number, channel in enumerate(self.block.channels):
            received = decode_frames(channel.beats())
            signal = self.signals[number]
            for frame in signal.frames:
                if frame.psdu in received:
                    received.remove(frame.psdu)
                    recovered += 1
                    continue
                where = f"channel {number} frame at half {frame.start / model.HALF:.2f}"
                reason = frame.disturbed or signal.reason()
                if reason is not None:
                    self.notes.append(f"{where} not recovered: {reason}")
                elif signal.end(frame) + model.HALF > run_end:
                    failures.append(f"{where} ends after the run")
                else:
                    failures.append(f"{where} missed: {self.diagnose(number, frame)}")
        return recovered, failures

    def diagnose(self, number, frame):
        first = int(frame.start // model.HALF)
        last = int(self.signals[number].end(frame) // model.HALF) + 1
        steps = [entry for entry in self.block.log if entry[1] == number
                 and entry[0] in ("confirm", "decide") and first <= entry[2] <= last]
        return " ".join(f"{entry[0]}@{entry[2]}:{entry[3]}" + (
            f"/{entry[4]}:{entry[5]}:{entry[6]}" if entry[0] == "decide" else "")
            for entry in steps) or "no preamble confirmed"


def decode_frames(beats):
    frames = []
    symbols = []
    for beat in beats:
        if beat.abort:
            symbols = []
            continue
        symbols.append(beat.symbol)
        if len(symbols) >= 2:
            length = symbols[0] | (symbols[1] & 7) << 4
            if len(symbols) == 2 + 2 * length:
                data = symbols[2:]
                frames.append(bytes(data[2 * k] | data[2 * k + 1] << 4 for k in range(length)))
                symbols = []
    return frames


class Stream:
    """Sample stream file, shared by the runs that name its number."""

    def __init__(self, number, summary):
        self.number = number
        self.summary = summary
        self.beats = 0
        self.samples = None

    def extend(self, samples, beats):
        if self.samples is None or beats > self.beats:
            self.samples, self.beats = samples, beats

    def write(self, directory):
        path = os.path.join(directory, f"stream_{self.number}.hex")
        with open(path, "w") as handle:
            handle.write(f"// stream_{self.number}.hex: {self.summary}\n")
            handle.write("// generated by model/gen_cases.py, do not edit; {Q, I} per beat\n")
            for beat in range(self.beats):
                i, q = self.samples[beat % model.CHANNELS][beat // model.CHANNELS]
                handle.write(f"{(q & 0xFF) << 8 | (i & 0xFF):04x}\n")


# ----------------------------------------------------------------------
# Helpers for the runs
# ----------------------------------------------------------------------
def decision_positions(scenario):
    positions = Counter()
    deferred = 0
    for entry in scenario.block.log:
        if entry[0] == "decide":
            positions[entry[3]] += 1
        if entry[0] == "track" and entry[3] == -1:
            deferred += 1
    return positions, deferred


# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------
def run_smoke(streams):
    sc = Scenario("smoke", streams[0], 101, "four clean frames, default configuration")
    for number in range(model.CHANNELS):
        sc.channel(number, noise=1.5)
    for number in (0, 7, 18, 31):
        signal = sc.channel(number, amplitude=sc.rng.uniform(55, 90))
        signal.add(sc.rng.uniform(0.5, 1.5) * model.HALF, 1, sc.rng)
    halves = 16
    sc.render(halves)
    sc.event(0, EVENT_READ_CHECK, REG_ID, 0x42530100)
    sc.write(REG_CH_ENABLE, 0xFFFFFFFF, 0)
    sc.start()
    sc.advance(halves)
    sc.finish()
    return sc


def run_workload(streams, name="workload"):
    summary = "every channel enabled, one frame on each"
    if name == "backpressure":
        summary += ", symbol stream stalls"
    sc = Scenario(name, streams[1], 202, summary)
    rng = sc.rng
    for number in range(model.CHANNELS):
        amplitude = rng.uniform(55, 110) if number not in (6, 23) else rng.uniform(25, 35)
        if number == 11:
            amplitude = 170.0
        signal = sc.channel(number, amplitude=amplitude, noise=rng.uniform(1, 5),
                            carrier_hz=rng.uniform(-20e3, 20e3), drift_ppm=rng.uniform(-100, 100))
        signal.add(rng.uniform(0.3, 2.5) * model.HALF, int(rng.choice([1, 2])), rng)
    halves = 20
    sc.render(halves)
    sc.write(REG_CH_ENABLE, 0xFFFFFFFF, 0)
    sc.start()
    if name == "backpressure":
        # random stalls throughout, and two long stops while every channel is in a frame
        sc.ready(READY_RANDOM, 128, 0)
        sc.advance(13)
        sc.ready(READY_STOP, 1500, sc.base + PERIOD * 13 + 700)
        sc.advance(2)
        sc.ready(READY_STOP, 1200, sc.base + PERIOD * 15 + 100)
        sc.ready(READY_RANDOM, 40, sc.base + PERIOD * 16 + 100)
        sc.advance(halves - 15)
        sc.finish()
    else:
        sc.advance(halves)
        sc.figure_halves = halves
        sc.finish(figure=True)
    return sc


def run_registers(streams):
    sc = Scenario("registers", streams[2], 303,
                  "register suite, configuration changes latched per visit")
    rng = sc.rng
    for number in range(model.CHANNELS):
        sc.channel(number, amplitude=rng.uniform(55, 90), noise=rng.uniform(1, 4),
                   carrier_hz=(1 if number % 2 else -1) * rng.uniform(10e3, 35e3))
    # frames whose acquisition meets the configuration changes below
    for number, half in {3: 2.2, 9: 2.4, 12: 5.1, 17: 1.6, 25: 2.1, 28: 4.2, 30: 1.3}.items():
        sc.signals[number].add(half * model.HALF, 1, rng, "configuration changed during it")
    halves = 17
    sc.render(halves)
    sc.event(0, EVENT_REGISTER_SUITE)
    sc.start()
    sc.advance(1)
    sc.write(REG_TH_PRE, 0x58)
    sc.write(REG_CH_ENABLE, 0xFFFFFFFF)
    sc.advance(4)
    sc.write(REG_TH_SFD, 0x3FF)
    sc.advance(2)
    sc.write(REG_TH_SFD, 0x0A0)
    sc.write(REG_LOOP, 0x00020508)
    sc.advance(2)
    sc.write(REG_LOOP, 0x000F050E)
    sc.write(REG_TH_PRE, 0x3FF)
    sc.advance(1)
    sc.write(REG_TH_PRE, 0x060)
    sc.write(REG_TH_SFD, 0x080)
    sc.advance(halves - 10)
    sc.finish()
    return sc


def run_boundaries(streams):
    sc = Scenario("boundaries", streams[3], 404,
                  "decisions at positions 60 to 3 of a visit, deferred tracking reads")
    rng = sc.rng
    targets = [61, 62, 62, 63, 63, 63, 0, 0, 0, 1, 1, 2, 60, 62, 63, 0,
               62, 63, 63, 0, 0, 1, 61, 62, 63, 0, 63, 62, 0, 1, 63, 0]
    for number, target in enumerate(targets):
        drift = 0.0 if number < 16 else float(rng.choice([-1, 1]) * rng.uniform(500, 1200))
        signal = sc.channel(number, amplitude=rng.uniform(55, 90), noise=rng.uniform(1, 3),
                            drift_ppm=drift)
        start = (1 + (number % 3)) * model.HALF + target + rng.uniform(0.0, 0.35)
        length = 0 if number in (5, 21) else (2 if number % 4 == 0 else 1)
        signal.add(start + drift * 1e-6 * 704, length, rng)
    halves = 20
    sc.render(halves)
    sc.write(REG_CH_ENABLE, 0xFFFFFFFF, 0)
    sc.start()
    sc.advance(halves)
    sc.finish()
    positions, deferred = decision_positions(sc)
    edge = {p: positions[p] for p in (60, 61, 62, 63, 0, 1, 2, 3)}
    sc.notes.append(f"decisions by position near the visit edge {edge}, "
                    f"deferred tracking reads {deferred}")
    return sc


def run_offsets(streams):
    sc = Scenario("offsets", streams[4], 505, "carrier offsets to 60 kHz and drift to 3000 ppm")
    rng = sc.rng
    for number in range(model.CHANNELS):
        carrier = float(rng.choice([-1, 1]) * rng.uniform(5e3, 60e3))
        drift = float(rng.choice([-1, 1]) * rng.uniform(300, 3000))
        signal = sc.channel(number, amplitude=rng.uniform(50, 100), noise=rng.uniform(1, 5),
                            carrier_hz=carrier, drift_ppm=drift)
        if number < 30:
            signal.add(rng.uniform(0.5, 2.5) * model.HALF, int(rng.choice([2, 3])), rng)
    # clipped input and the highest loop gain drive the frequency into saturation
    for number, carrier in ((30, -40e3), (31, 45e3)):
        signal = sc.channel(number, amplitude=170.0, carrier_hz=carrier, drift_ppm=0.0)
        signal.add(19.5 * model.HALF, 1, rng, "loop gain raised until the frequency saturates")
    halves = 24
    sc.render(halves)
    sc.write(REG_LOOP, 0x000F030C, 0)
    sc.write(REG_CH_ENABLE, 0xFFFFFFFF, 0)
    sc.start()
    sc.advance(21)
    sc.write(REG_LOOP, 0x000F030F)
    sc.advance(halves - 21)
    sc.finish()
    steps = Counter(entry[7] for entry in sc.block.log if entry[0] == "track")
    deferred = decision_positions(sc)[1]
    sc.notes.append(f"timing steps {dict(steps)}, deferred tracking reads {deferred}")
    return sc


def run_enables(streams):
    sc = Scenario("enables", streams[5], 606, "channel enable changes, aborts and restarts")
    rng = sc.rng
    for number in range(model.CHANNELS):
        sc.channel(number, amplitude=rng.uniform(55, 90), noise=rng.uniform(1, 3))

    def frame(number, half, length, disturbed=None):
        start = half * model.HALF + rng.uniform(0, 32)
        return sc.signals[number].add(start, length, rng, disturbed)

    for number in (2, 26):
        frame(number, 1.0, 3, "disabled in the frame")
    frame(5, 1.0, 3, "enable toggled in the frame")
    for number in range(12, 20):
        frame(number, 1.0, 3, "enable toggled while its visit may run")
    for number in (24, 25, 27, 28):
        frame(number, 1.0, 3, "disabled while its visit may run")
    frame(8, 3.0, 1, "enable toggled in the preamble")
    frame(11, 5.0, 1, "disabled in the preamble")
    frame(22, 2.5, 2, "enabled in the frame")
    for number in (20, 21):
        frame(number, 5.0, 1)
    for number in (0, 1, 3, 9, 30, 31):
        frame(number, rng.uniform(0.5, 5.0), int(rng.choice([1, 2])))
    halves = 22
    sc.render(halves)
    sc.write(REG_CH_ENABLE, 0xFFFFFFFF & ~(0xF << 20), 0)
    sc.start()
    sc.advance(3)
    sc.enables(set_=1 << 20 | 1 << 21)
    sc.advance(2)
    sc.enables(clear=1 << 11)
    sc.advance(1)
    sc.enables(clear=1 << 8, restore=1 << 8)
    sc.advance(1)
    sc.enables(set_=1 << 11)
    sc.advance(7)
    sc.enables(clear=1 << 2 | 1 << 26 | 1 << 5 | 1 << 29, set_=1 << 22,
               restore=1 << 5 | 1 << 29)
    sc.advance(1)
    stopped = 1 << 24 | 1 << 25 | 1 << 27 | 1 << 28
    sc.enables(clear=0xFF << 12 | stopped, restore=0xFF << 12, busy=True)
    sc.advance(2)
    sc.enables(set_=1 << 2 | stopped)
    sc.advance(halves - 17)
    sc.finish()
    return sc


def run_core_reset(streams):
    sc = Scenario("core_reset", streams[6], 707, "core reset alone while frames are running")
    rng = sc.rng
    for number in range(model.CHANNELS):
        signal = sc.channel(number, amplitude=rng.uniform(55, 90), noise=rng.uniform(1, 3))
        if number % 3:
            signal.add(rng.uniform(0.2, 0.9) * model.HALF, int(rng.choice([2, 3])), rng,
                       "core reset in the frame")
        else:
            signal.add(rng.uniform(10.5, 11.5) * model.HALF, 1, rng)
    first, halves = 13, 13
    sc.render(first + halves + 1)
    sc.write(REG_TH_SFD, 0x70, 0)
    sc.write(REG_CH_ENABLE, 0xFFFFFFFF, 0)
    sc.start()
    sc.advance(first)
    sc.core_reset(busy=True, reads=((REG_TH_SFD, 0x70),))
    sc.advance(halves)
    sc.finish()
    return sc


def run_fabric_reset(streams):
    sc = Scenario("fabric_reset", streams[7], 808, "fabric reset alone while frames are running")
    rng = sc.rng
    for number in range(model.CHANNELS):
        signal = sc.channel(number, amplitude=rng.uniform(55, 90), noise=rng.uniform(1, 3))
        if number % 3:
            signal.add(rng.uniform(0.2, 0.9) * model.HALF, int(rng.choice([1, 2])), rng,
                       "fabric reset disabled it in the frame")
        else:
            signal.add(rng.uniform(10.3, 11.0) * model.HALF, 1, rng,
                       "acquisition may restart when the channels are enabled again")
    halves = 26
    sc.render(halves)
    sc.write(REG_TH_PRE, 0x50, 0)
    sc.write(REG_LOOP, 0x000F050B, 0)
    sc.write(REG_CH_ENABLE, 0xFFFFFFFF, 0)
    sc.start()
    sc.advance(12)
    sc.fabric_reset(sc.base + PERIOD * 12 + 500, 1)
    sc.write(REG_CH_ENABLE, 0xFFFFFFFF)
    sc.advance(halves - 13)
    sc.finish()
    return sc


def run_config_latch(streams):
    sc = Scenario("config_latch", streams[9], 1010,
                  "configuration written while visits run, latched per visit")
    rng = sc.rng
    # channels 0 and 1 are visited first after a half completes, 24 to 31 last
    early, late_sfd, late_loop = 0x00000003, 0xF0000000, 0x0F000000
    for number in range(model.CHANNELS):
        # opposite carrier offsets, so that the highest loop gain saturates both ways
        carrier = (1 if number % 2 else -1) * rng.uniform(15e3, 30e3)
        signal = sc.channel(number, amplitude=rng.uniform(55, 90), noise=rng.uniform(1, 3),
                            carrier_hz=carrier)
        if early >> number & 1:
            # decisions late in the visit, after the write has landed
            signal.add(model.HALF + rng.uniform(52, 60), 1, rng)
        elif late_sfd >> number & 1:
            signal.add(rng.uniform(1.05, 1.85) * model.HALF, 1, rng, "delimiter refused on purpose")
        elif late_loop >> number & 1:
            signal.add(rng.uniform(2.1, 2.6) * model.HALF, 1, rng)
        elif number % 3 == 0:
            signal.add(rng.uniform(2.1, 2.6) * model.HALF, 0, rng)
    halves = 18
    sc.render(halves)
    sc.write(REG_CH_ENABLE, 0xFFFFFFFF, 0)
    sc.start()
    sc.advance(10)
    # first delimiter symbol of the early and late frames
    sc.write_during_visits(REG_TH_SFD, 0x3FF, early, late_sfd)
    sc.write(REG_TH_SFD, 0x080)
    sc.advance(3)
    # early frames in their PSDU, late ones at their PHR, the others idle
    sc.write_during_visits(REG_LOOP, 0x000F040F, early, late_sfd | late_loop)
    sc.advance(halves - sc.halves_done)
    sc.finish()
    return sc


def run_latch_window(streams, wait=LATCH_WAIT):
    sc = Scenario("latch_window", streams[11], 1212,
                  "snapshot landing between the latch of pipe 1 and its end")
    rng = sc.rng
    for number in range(model.CHANNELS):
        sc.channel(number, amplitude=rng.uniform(55, 90), noise=rng.uniform(1, 3))
    # the first delimiter symbol of channel 1 is decided in the visit of half 9
    signal = sc.channel(1, amplitude=70.0)
    signal.add(0.45 * model.HALF, 1, rng)
    halves = 16
    sc.render(halves)
    sc.write(REG_CH_ENABLE, 0xFFFFFFFF, 0)
    sc.start()
    sc.advance(9)
    # channels 0 and 1 have latched the old threshold when the write lands
    complete = sc.base + PERIOD * (sc.halves_done + 1) - model.CHANNELS
    sc.write_during_visits(REG_TH_SFD, 0x3FF, 0x00000003, 0, complete, wait)
    sc.write(REG_TH_SFD, 0x080)
    sc.advance(halves - sc.halves_done)
    sc.finish()
    return sc


def run_stale_visit(streams, offset=STALE_OFFSET):
    sc = Scenario("stale_visit", streams[12], 1313,
                  "enable cleared and set inside the visit of a channel in a frame")
    rng = sc.rng
    for number in range(model.CHANNELS):
        sc.channel(number, amplitude=rng.uniform(55, 90), noise=rng.uniform(1, 3))
    # decisions near position 56, late in the visit, and a second frame that
    # must be found from the default state
    signal = sc.channel(13, amplitude=75.0)
    signal.add(56, 1, rng, "enable pulse inside a visit")
    signal.add(15.0 * model.HALF + 40, 1, rng)
    halves = 31
    sc.render(halves)
    sc.write(REG_CH_ENABLE, 0xFFFFFFFF, 0)
    sc.start()
    sc.advance(13)
    # both edges land in the visit of half 13, before its first PSDU decision
    trigger = sc.base + PERIOD * (sc.halves_done + 1) + offset
    sc.write(REG_CH_ENABLE, 0xFFFFFFFF & ~(1 << 13), trigger)
    sc.write(REG_CH_ENABLE, 0xFFFFFFFF, trigger)
    sc.advance(1, stale=1 << 13)
    sc.advance(halves - sc.halves_done)
    sc.finish()
    return sc


def run_dropped_visit(streams, offset=DROP_OFFSET, rise=DROP_RISE):
    sc = Scenario("dropped_visit", streams[13], 1414,
                  "enable cleared while queued and set while its visit would run")
    rng = sc.rng
    for number in range(model.CHANNELS):
        sc.channel(number, amplitude=rng.uniform(55, 90), noise=rng.uniform(1, 3))
    signal = sc.channel(29, amplitude=75.0)
    signal.add(0.3 * model.HALF + 40, 1, rng, "disabled while its visit was queued")
    signal.add(15.0 * model.HALF + 20, 1, rng)
    halves = 30
    sc.render(halves)
    sc.write(REG_CH_ENABLE, 0xFFFFFFFF, 0)
    sc.start()
    sc.advance(12)
    # the clear lands while the visit of half 12 waits in the queue, in the
    # frame, and the set once the queue has passed it
    period = sc.base + PERIOD * (sc.halves_done + 1)
    sc.write(REG_CH_ENABLE, 0xFFFFFFFF & ~(1 << 29), period + offset)
    sc.advance(1)
    sc.write(REG_CH_ENABLE, 0xFFFFFFFF, period + rise)
    sc.advance(halves - sc.halves_done)
    sc.finish()
    return sc


def run_overrun(streams):
    sc = Scenario("overrun", streams[8], 909,
                  "symbol stream stopped until every channel overruns")
    rng = sc.rng
    for pair in range(0, model.CHANNELS, 2):
        # the two pipes decide within a few positions of each other
        first, second = rng.uniform(0.2, 0.6) * model.HALF, rng.uniform(18.2, 18.8) * model.HALF
        for number, offset in ((pair, 0), (pair + 1, pair // 2 % 7 - 3)):
            signal = sc.channel(number, amplitude=rng.uniform(55, 90), noise=rng.uniform(1, 3))
            signal.add(first + offset, 1, rng, "overrun in the frame")
            signal.add(second + offset, 1, rng)
    halves = 34
    sc.render(halves)
    sc.write(REG_CH_ENABLE, 0xFFFFFFFF, 0)
    sc.start()
    sc.advance(13)
    sc.overrun_storm(3)
    sc.advance(halves - sc.halves_done)
    sc.finish(overrun_map=0xFFFFFFFF)
    return sc


def run_collisions(streams):
    sc = Scenario("collisions", streams[10], 1111,
                  "decision beats meeting abort beats in the output FIFO")
    rng = sc.rng
    for number in range(model.CHANNELS):
        signal = sc.channel(number, amplitude=rng.uniform(60, 90), noise=rng.uniform(1, 2))
        signal.add(rng.uniform(0.2, 0.5) * model.HALF, 6, rng,
                   "disabled in the frame" if number >= 16 else None)
    halves = 26
    sc.render(halves)
    sc.write(REG_CH_ENABLE, 0xFFFFFFFF, 0)
    sc.ready(READY_RANDOM, 128, 0)
    sc.start()
    sc.advance(14)
    # Eight channels are cut off in their frames. Beats are held in the FIFO by
    # a stop of the symbol stream, and the write is placed so that the abort
    # beats enter the FIFO in the cycle of a decision beat of channel 13.
    sc.ready(READY_STOP, 600, sc.busy() - 220)
    sc.enables(clear=0x00FF0000, busy=True, delay=-7)
    sc.advance(3)
    sc.ready(READY_STOP, 600, sc.busy() - 220)
    sc.enables(clear=0xFF000000, busy=True, delay=-5)
    sc.advance(halves - 17)
    sc.finish()
    return sc

RUNS = [run_smoke, run_workload, lambda s: run_workload(s, "backpressure"),
        run_registers, run_boundaries, run_offsets, run_enables, run_core_reset,
        run_fabric_reset, run_overrun, run_config_latch, run_collisions,
        run_latch_window, run_stale_visit, run_dropped_visit]


def main():
    parser = argparse.ArgumentParser(description="Writes the bench cases and checks the frames.")
    parser.add_argument("--out", default=CASES)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    streams = [Stream(0, "four frames on an otherwise quiet block"),
               Stream(1, "one frame on each channel, used by workload and backpressure"),
               Stream(2, "frames around configuration changes"),
               Stream(3, "frames placed on the visit edge"),
               Stream(4, "carrier offset and sample clock drift"),
               Stream(5, "frames around channel enable changes"),
               Stream(6, "frames before and after a core reset"),
               Stream(7, "frames before and after a fabric reset"),
               Stream(8, "frames before and after overruns"),
               Stream(9, "frames meeting configuration writes"),
               Stream(10, "frames cut off while others decide"),
               Stream(11, "a delimiter decided as the threshold changes"),
               Stream(12, "a frame whose visit turns stale"),
               Stream(13, "a frame whose queued visit is dropped")]
    failed = False
    for run in RUNS:
        scenario = run(streams)
        scenario.write_files(args.out)
        recovered, failures = scenario.check_frames()
        beats = sum(len(ch.beats()) for ch in scenario.block.channels)
        print(f"{scenario.name:13s} {scenario.total_beats:6d} beats in, {beats:4d} beats out, "
              f"{recovered} frames recovered")
        for note in scenario.notes:
            print(f"{'':13s} {note}")
        for failure in failures:
            print(f"{'':13s} FAILED {failure}")
            failed = True
    for stream in streams:
        stream.write(args.out)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
