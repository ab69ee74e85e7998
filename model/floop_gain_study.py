#!/usr/bin/env python3
# ----------------------------------------------------------------------
# floop_gain_study.py
# Frame loss against amplitude and carrier offset
# ----------------------------------------------------------------------
import argparse
import csv
import math
import os
import subprocess
import sys
import time
from collections import defaultdict
from multiprocessing import Pool

import numpy as np

# The model under study comes from --model-dir, so that the version of a
# patched copy can be measured with the same script
MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
for position, argument in enumerate(sys.argv):
    if argument == "--model-dir" and position + 1 < len(sys.argv):
        MODEL_DIR = os.path.abspath(sys.argv[position + 1])
sys.path.insert(0, MODEL_DIR)
import bintan_model as model  # noqa: E402
import gen_cases as cases     # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ----------------------------------------------------------------------
# Study conditions
# ----------------------------------------------------------------------
# The case generator requires every frame within 40 kHz to be recovered,
# so that is the edge of the covered range. The outer columns show margin.
COVERED_HZ        = 40e3
OFFSETS_HZ        = [-60e3, -50e3, -40e3, -30e3, -20e3, -10e3, 0.0,
                     10e3, 20e3, 30e3, 40e3, 50e3, 60e3]
AMPLITUDES        = [37, 40, 48, 50, 64, 80, 96, 104, 112, 116, 120, 122, 124, 127]
FULL_SCALE        = 127
NOISE             = 2.0
FRAME_BYTES       = 100
DEFAULT_GAIN      = model.Config().freq_gain
SIDE_GAINS        = [10, 11]
SIDE_OFFSETS      = [-40e3, 0.0, 40e3]
CONFIDENCE        = 0.95
TIMING_AMPLITUDES = [40, 64, 100]
TIMING_FRACTIONS  = [0.0, 0.1, 0.2, 0.3, 0.4, 0.44, 0.48, 0.5]

# Pull-in: visits from the first loop update until the error first falls
# within this bound, on frames that start 40 kHz off
PULL_IN_BOUND_HZ = 5e3

SAMPLE_RATE = 2e6
NCO_HZ      = SAMPLE_RATE / (1 << model.PHASE_BITS)

STUDY_GAIN = DEFAULT_GAIN
SEED_KEY   = 12


def nco_units(hz):
    return hz / NCO_HZ


# ----------------------------------------------------------------------
# One frame on one channel
# ----------------------------------------------------------------------
def channel_run(signal, frame, gain, rng, extra_halves=3):
    halves = int(signal.end(frame) / model.HALF) + extra_halves
    samples = signal.render(halves * model.HALF, rng)
    config = model.Config(freq_gain=gain)
    channel = model.Channel(0)
    frequencies = []
    for half in range(halves):
        channel.visit(samples[half * model.HALF:(half + 1) * model.HALF], config, half)
        frequencies.append(channel.context.frequency)
    return channel, frequencies


def frame_trial(task):
    gain, amplitude, offset, index = task
    # Seeds of run 013, whatever the gain, so that every run sees the same frames
    seed = np.random.SeedSequence([SEED_KEY, int(amplitude * 10), int(offset) + 10**6, index])
    rng = np.random.default_rng(seed)
    signal = cases.ChannelSignal(amplitude=amplitude, noise=NOISE, carrier_hz=offset,
                                 phase=rng.uniform(0, 2 * np.pi))
    frame = signal.add(rng.uniform(1, 2) * model.HALF, FRAME_BYTES, rng)
    channel, frequencies = channel_run(signal, frame, gain, rng)

    # symbols against the frame
    sent = cases.frame_symbols(frame.psdu)[10:]
    beats = channel.beats()
    received = [beat.symbol for beat in beats if not beat.abort]
    errors = sum(a != b for a, b in zip(received, sent)) + max(len(sent) - len(received), 0)
    lost = received != sent or any(beat.abort for beat in beats)

    return (task, lost, not received, errors, len(sent), settled_error(signal, frame, frequencies),
            pull_in(signal, frequencies))


def pull_in(signal, frequencies):
    """Visits from the first update until the error is within the bound, or None."""
    if abs(signal.carrier_hz) != COVERED_HZ:
        return None
    target = nco_units(signal.carrier_hz)
    first = next((n for n, f in enumerate(frequencies) if f != 0), None)
    if first is None:
        return None
    for n in range(first, len(frequencies)):
        if abs(frequencies[n] - target) * NCO_HZ < PULL_IN_BOUND_HZ:
            return n - first + 1
    return None


def settled_error(signal, frame, frequencies):
    """RMS frequency error in kHz over the second half of the PSDU visits."""
    first = int((frame.start + (12 + len(frame.psdu)) * model.HALF) // model.HALF)
    last = int(signal.end(frame) // model.HALF)
    window = np.array(frequencies[first:last], dtype=float) - nco_units(signal.carrier_hz)
    return float(np.sqrt(np.mean(window ** 2))) * NCO_HZ / 1e3


# ----------------------------------------------------------------------
# Dead frame
# ----------------------------------------------------------------------
# A frame whose PHR announces 127 bytes but whose sender stops after 10
# holds the channel in PSDU on noise alone for about 234 visits. The
# next frame of the same sender must still be received.
DEAD_AMPLITUDE  = 50
DEAD_NOISE      = 6.0
DEAD_ANNOUNCED  = 127
DEAD_SENT_BYTES = 10


class CutSignal(cases.ChannelSignal):
    """A transmitter whose frames may stop after their first symbols."""

    def render(self, count, rng):
        n = np.arange(count, dtype=float)
        z = np.zeros(count, dtype=complex)
        for frame in self.frames:
            t = (n - frame.start) * (1 + self.drift_ppm * 1e-6) * 0.5
            chips = cases.frame_chips(frame.psdu)
            if getattr(frame, "sent", None) is not None:
                chips = chips[:32 * frame.sent]
            z += cases.half_sine(chips, t)
        z *= self.amplitude * np.exp(1j * (2 * np.pi * self.carrier_hz * n * cases.SAMPLE_US * 1e-6
                                           + self.phase))
        z += rng.normal(0, self.noise, count) + 1j * rng.normal(0, self.noise, count)
        i = np.clip(np.round(z.real), -128, 127).astype(int)
        q = np.clip(np.round(z.imag), -128, 127).astype(int)
        return list(zip(i.tolist(), q.tolist()))


def dead_frame_trial(task):
    offset, index = task
    seed = np.random.SeedSequence([SEED_KEY, 7, int(offset) + 10**6, index])
    rng = np.random.default_rng(seed)
    signal = CutSignal(amplitude=DEAD_AMPLITUDE, noise=DEAD_NOISE, carrier_hz=offset,
                       phase=rng.uniform(0, 2 * np.pi))
    dead = signal.add(rng.uniform(1, 2) * model.HALF, DEAD_ANNOUNCED, rng)
    dead.sent = 12 + 2 * DEAD_SENT_BYTES
    frame = signal.add(signal.end(dead) + rng.uniform(2, 3) * model.HALF, FRAME_BYTES, rng)
    channel, frequencies = channel_run(signal, frame, STUDY_GAIN, rng)

    # the next frame's beats follow the dead frame's 2 + 254 beats
    sent = cases.frame_symbols(frame.psdu)[10:]
    beats = [beat for beat in channel.beats() if not beat.abort]
    received = [beat.symbol for beat in beats[2 + 2 * DEAD_ANNOUNCED:]]
    lost = received != sent

    stop = int((dead.start + 32 * model.HALF) // model.HALF)
    last = int(signal.end(dead) // model.HALF)
    drift = (frequencies[last] - frequencies[stop]) * NCO_HZ / 1e3
    return task, lost, drift


# ----------------------------------------------------------------------
# Weakest accepted level
# ----------------------------------------------------------------------
def accepted(amplitude, offset, fraction, phase):
    rng = np.random.default_rng(1)
    signal = cases.ChannelSignal(amplitude=amplitude, noise=0.0, carrier_hz=offset, phase=phase)
    frame = signal.add(2 * model.HALF + fraction, 2, rng)
    channel, _ = channel_run(signal, frame, STUDY_GAIN, rng)
    received = [beat.symbol for beat in channel.beats() if not beat.abort]
    return received == cases.frame_symbols(frame.psdu)[10:]


def weakest_level(task):
    offset, fraction, phase = task
    for tenths in range(250, 500, 2):
        if accepted(tenths / 10, offset, fraction, phase):
            return task, tenths / 10
    return task, None


# ----------------------------------------------------------------------
# Loop gain and settled error
# ----------------------------------------------------------------------
# A noiseless frame 5 kHz off starts the loop from zero, so the first
# update over the true offset is the fraction corrected in one visit.
# The timings stay clear of a quarter chip, where the discriminator is
# biased (see timing_error).
def loop_gain(task):
    amplitude, fraction, phase = task
    offset = 5e3
    rng = np.random.default_rng(1)
    signal = cases.ChannelSignal(amplitude=amplitude, noise=0.0, carrier_hz=offset, phase=phase)
    frame = signal.add(2 * model.HALF + fraction, 2, rng)
    _, frequencies = channel_run(signal, frame, STUDY_GAIN, rng)
    first = next(f for f in frequencies if f != 0)
    return task, first / nco_units(offset)


def timing_error(task):
    amplitude, fraction, seed = task
    rng = np.random.default_rng(seed)
    signal = cases.ChannelSignal(amplitude=amplitude, noise=NOISE, phase=rng.uniform(0, 2 * np.pi))
    frame = signal.add(2 * model.HALF + fraction, 40, rng)
    _, frequencies = channel_run(signal, frame, STUDY_GAIN, rng)
    return task, settled_error(signal, frame, frequencies)


# ----------------------------------------------------------------------
# Statistics
# ----------------------------------------------------------------------
def binomial_cdf(k, n, p):
    if p <= 0.0:
        return 1.0
    if p >= 1.0:
        return 0.0 if k < n else 1.0
    total = 0.0
    for j in range(k + 1):
        total += math.exp(math.lgamma(n + 1) - math.lgamma(j + 1) - math.lgamma(n - j + 1)
                          + j * math.log(p) + (n - j) * math.log1p(-p))
    return total


def upper_bound(k, n, confidence=CONFIDENCE):
    """One-sided Clopper-Pearson upper bound of a rate seen k times in n."""
    if k >= n:
        return 1.0
    low, high = k / n, 1.0
    for _ in range(60):
        middle = (low + high) / 2
        if binomial_cdf(k, n, middle) > 1 - confidence:
            low = middle
        else:
            high = middle
    return high


# ----------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------
def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def percent(k, n):
    if k == 0:
        return "0"
    return f"{100 * k / n:.2f}"


def khz(offset):
    return f"{offset / 1e3:+.0f}" if offset else "0"


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Frame loss of the frequency loop.")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "floop-study"))
    parser.add_argument("--frames", type=int, default=400)
    parser.add_argument("--side-frames", type=int, default=200)
    parser.add_argument("--workers", type=int, default=8)
    parser.add_argument("--model-dir", default=MODEL_DIR, help="folder of the model under study")
    parser.add_argument("--gain", type=int, default=DEFAULT_GAIN, help="LOOP gain field of the sweep")
    parser.add_argument("--noise", type=float, default=2.0, help="noise sigma per component")
    parser.add_argument("--amplitudes", help="comma list in place of the weakest level and the standard list")
    parser.add_argument("--offsets", help="comma list of carrier offsets in kHz")
    parser.add_argument("--dead-frames", type=int, default=0, help="trials of the dead frame")
    args = parser.parse_args()
    global NOISE, OFFSETS_HZ, STUDY_GAIN
    NOISE = args.noise
    if args.offsets:
        OFFSETS_HZ = [float(offset) * 1e3 for offset in args.offsets.split(",")]
    gain = args.gain
    STUDY_GAIN = gain
    os.makedirs(args.out, exist_ok=True)

    start = time.time()
    commit = subprocess.run(["git", "-C", ROOT, "rev-parse", "--short", "HEAD"],
                            capture_output=True, text=True).stdout.strip()
    changed = subprocess.run(["git", "-C", ROOT, "status", "--porcelain", "model/bintan_model.py",
                              "model/gen_cases.py"],
                             capture_output=True, text=True).stdout.strip()
    where = os.path.relpath(MODEL_DIR, ROOT)
    report = [f"model in {where} of commit {commit}" + (" with local changes" if changed else ""),
              f"{FRAME_BYTES}-byte frames, noise sigma {NOISE} per component, no drift, "
              f"gain field {gain}", ""]

    phases = np.linspace(0, 2 * np.pi, 8, endpoint=False)
    with Pool(args.workers) as pool:

        # weakest accepted level, noiseless
        tasks = [(offset, fraction, phase) for offset in (-COVERED_HZ, 0.0, COVERED_HZ)
                 for fraction in (0.0, 0.5) for phase in phases]
        levels = defaultdict(list)
        for (offset, fraction, _), level in pool.map(weakest_level, tasks):
            levels[offset, fraction].append(level)
        rows = [[khz(offset), "chip boundary" if fraction == 0 else "quarter chip",
                 f"{min(levels[offset, fraction]):.1f}", f"{max(levels[offset, fraction]):.1f}"]
                for offset in (-COVERED_HZ, 0.0, COVERED_HZ) for fraction in (0.0, 0.5)]
        weakest = math.ceil(max(min(levels[offset, 0.0]) for offset in (-COVERED_HZ, 0.0, COVERED_HZ)))
        report += ["Weakest amplitude of a noiseless frame that is received, over 8 carrier phases",
                   "", rst_table(["Offset kHz", "Sample timing", "Lowest", "Highest"], rows), ""]
        amplitudes = [weakest] + [a for a in AMPLITUDES if a > weakest]
        if args.amplitudes:
            amplitudes = [int(a) for a in args.amplitudes.split(",")]

        # loop gain per visit, noiseless
        tasks = [(amplitude, fraction, phase) for amplitude in amplitudes
                 for fraction in (0.0, 0.25, 0.75) for phase in phases[::2]]
        gains = defaultdict(list)
        for (amplitude, _, _), value in pool.map(loop_gain, tasks):
            gains[amplitude].append(value)

        # settled error against sample timing, zero offset
        tasks = [(amplitude, fraction, seed) for amplitude in TIMING_AMPLITUDES
                 for fraction in TIMING_FRACTIONS for seed in range(16)]
        timing = defaultdict(list)
        for (amplitude, fraction, _), value in pool.map(timing_error, tasks):
            timing[amplitude, fraction].append(value)
        rows = [[f"{fraction / 2:.3f}"] + [f"{np.median(timing[amplitude, fraction]):.1f} / "
                                          f"{max(timing[amplitude, fraction]):.1f}"
                                          for amplitude in TIMING_AMPLITUDES]
                for fraction in TIMING_FRACTIONS]
        report += ["Settled frequency error in kHz (median / worst of 16 frames) against the "
                   "sample time after a chip boundary, in chips", "",
                   rst_table(["Timing"] + [f"Amplitude {a}" for a in TIMING_AMPLITUDES], rows), ""]

        # frame sweep, then the other gain exponents
        tasks = [(gain, amplitude, offset, index) for amplitude in amplitudes
                 for offset in OFFSETS_HZ for index in range(args.frames)]
        tasks += [(gain, amplitude, offset, index) for gain in SIDE_GAINS
                  for amplitude in (weakest, 64, 120, FULL_SCALE)
                  for offset in SIDE_OFFSETS for index in range(args.side_frames)
                  if gain != args.gain]
        sweep_start = time.time()
        sweep_frames = len(tasks)
        points = defaultdict(lambda: [0, 0, 0, 0, 0, [], []])
        for done, (task, lost, missed, errors, symbols, rms, visits) in enumerate(
                pool.imap_unordered(frame_trial, tasks, chunksize=8), 1):
            point = points[task[:3]]
            point[0] += 1
            point[1] += lost
            point[2] += missed
            point[3] += errors
            point[4] += symbols
            point[5].append(rms)
            if abs(task[2]) == COVERED_HZ:
                point[6].append(visits)
            if done % 5000 == 0:
                print(f"{done} of {len(tasks)} frames, {time.time() - sweep_start:.0f} s", flush=True)
        dead = defaultdict(lambda: [0, 0, []])
        tasks = [(offset, index) for offset in (-COVERED_HZ, COVERED_HZ) for index in range(args.dead_frames)]
        for (offset, _), lost, drift in pool.imap_unordered(dead_frame_trial, tasks, chunksize=4):
            dead[offset][0] += 1
            dead[offset][1] += lost
            dead[offset][2].append(drift)
    sweep_seconds = time.time() - sweep_start

    # per point
    with open(os.path.join(args.out, "points.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["gain", "amplitude", "offset_hz", "frames", "lost", "not_acquired",
                         "symbol_errors", "symbols", "loss_rate", "loss_upper95", "symbol_error_rate",
                         "rms_error_khz_median"])
        for (point_gain, amplitude, offset), (n, lost, missed, errors, symbols, rms, _) in sorted(points.items()):
            writer.writerow([point_gain, amplitude, int(offset), n, lost, missed, errors, symbols,
                             f"{lost / n:.4f}", f"{upper_bound(lost, n):.4f}",
                             f"{errors / symbols:.5f}", f"{np.median(rms):.2f}"])

    # loss grid and pooled table, when the sweep ran
    if args.frames:
        # loss grid at the default gain
        frames = args.frames
        report += [f"Frame loss in % at gain field {gain}, {frames} frames a point "
                   f"(0 means below {100 * upper_bound(0, frames):.2f}% at {CONFIDENCE:.0%} confidence)", ""]
        header = ["Amplitude"] + [khz(offset) for offset in OFFSETS_HZ]
        rows = [[amplitude] + [percent(points[gain, amplitude, offset][1], frames)
                               for offset in OFFSETS_HZ] for amplitude in amplitudes]
        report += [rst_table(header, rows), ""]

        # pooled over the covered range
        covered = [offset for offset in OFFSETS_HZ if abs(offset) <= COVERED_HZ]
        rows = []
        for amplitude in amplitudes:
            pooled = [points[gain, amplitude, offset] for offset in covered]
            n = sum(p[0] for p in pooled)
            lost = sum(p[1] for p in pooled)
            missed = sum(p[2] for p in pooled)
            errors = sum(p[3] for p in pooled)
            symbols = sum(p[4] for p in pooled)
            rms = np.concatenate([p[5] for p in pooled])
            visits = [v for p in pooled for v in p[6]]
            settled = [v for v in visits if v is not None]
            rows.append([amplitude, f"{np.mean(gains[amplitude]):.2f}", n, lost, missed,
                         f"{100 * lost / n:.2f}", f"{100 * upper_bound(lost, n):.2f}",
                         f"{errors / symbols:.2e}" if errors else "0",
                         f"{np.median(rms):.1f}", f"{100 * np.mean(rms > 20):.1f}",
                         f"{np.median(settled):.0f}" if settled else "-",
                         f"{np.percentile(settled, 90):.0f}" if settled else "-",
                         len(visits) - len(settled)])
        report += [f"Pooled over offsets within {COVERED_HZ / 1e3:.0f} kHz (gain per visit noiseless, "
                   f"settled error median in kHz and share of frames over 20 kHz in %)",
                   f"and pull-in from 40 kHz in visits to {PULL_IN_BOUND_HZ / 1e3:.0f} kHz, median, 90th "
                   f"percentile and frames that never got there)",
                   "", rst_table(["Amplitude", "Gain/visit", "Frames", "Lost", "Not acq.", "Loss %",
                                  "Upper %", "SER", "Error", "Over 20", "Pull-in", "P90", "Never"], rows), ""]

    # other gain exponents
    side_gains = [g for g in SIDE_GAINS + [DEFAULT_GAIN] if g != gain] if args.side_frames else []
    rows = []
    for amplitude in (weakest, 64, 120, FULL_SCALE) if side_gains else ():
        row = [amplitude]
        for side in side_gains + [gain]:
            pooled = [points[side, amplitude, offset] for offset in SIDE_OFFSETS]
            n = sum(p[0] for p in pooled)
            lost = sum(p[1] for p in pooled)
            rms = np.concatenate([p[5] for p in pooled])
            row += [f"{lost}/{n}", f"{np.median(rms):.1f}"]
        rows.append(row)
    header = ["Amplitude"]
    for side in side_gains + [gain]:
        header += [f"Lost, {side}", f"RMS kHz, {side}"]
    if side_gains:
        report += ["Gain fields at -40, 0 and +40 kHz", "", rst_table(header, rows), ""]

    if args.dead_frames:
        rows = [[khz(offset), n, lost, f"{np.median(np.abs(drifts)):.1f}",
                 f"{np.percentile(np.abs(drifts), 95):.1f}", f"{np.max(np.abs(drifts)):.1f}"]
                for offset, (n, lost, drifts) in sorted(dead.items())]
        report += [f"Dead frame: PHR of {DEAD_ANNOUNCED} bytes, sender stops after {DEAD_SENT_BYTES}, "
                   f"amplitude {DEAD_AMPLITUDE}, sigma {DEAD_NOISE}; next frame of {FRAME_BYTES} bytes "
                   f"lost, and the frequency drift over the dead part in kHz (median, 95th percentile "
                   f"and largest of its magnitude)", "",
                   rst_table(["Offset kHz", "Trials", "Next lost", "Drift", "P95", "Largest"], rows), ""]

    report += [f"{sweep_frames} frames and {2 * args.dead_frames} dead-frame trials in {sweep_seconds:.0f} s on {args.workers} workers, "
               f"{time.time() - start:.0f} s in all"]
    text = "\n".join(report) + "\n"
    with open(os.path.join(args.out, "summary.rst"), "w") as handle:
        handle.write(text)
    print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
