#!/usr/bin/env python3
# ----------------------------------------------------------------------
# loop_range_study.py
# Frame loss over offset, drift, amplitude and noise, and after
# transmissions that start no frame, after any gap, short ones and
# gaps under two samples
# ----------------------------------------------------------------------
import argparse
import csv
import math
import os
import sys
import time
from collections import defaultdict
from multiprocessing import Pool

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# The model comes from --model-dir, so that a released and a mended copy
# are measured by the same script. Byte code is not written, so that the
# folders under study stay as they were.
MODEL_DIR = os.path.join(ROOT, "model")
for position, argument in enumerate(sys.argv):
    if argument == "--model-dir" and position + 1 < len(sys.argv):
        MODEL_DIR = os.path.abspath(sys.argv[position + 1])
    elif argument.startswith("--model-dir="):
        MODEL_DIR = os.path.abspath(argument.split("=", 1)[1])
sys.dont_write_bytecode = True
sys.path.insert(0, MODEL_DIR)
import bintan_model as model  # noqa: E402
import gen_cases as cases     # noqa: E402

# ----------------------------------------------------------------------
# Study conditions
# ----------------------------------------------------------------------
AMPLITUDES  = [50, 64, 80, 96, 112, 127]
OFFSETS_HZ  = [-40e3, -20e3, 0.0, 20e3, 40e3]
DRIFTS_PPM  = [-500, -250, 0, 250, 500]
NOISES      = [0.0, 2.0, 6.0]
FRAME_BYTES = 127

PAIR_BYTES     = 6
PAIR_OFFSET_HZ = 40e3
PAIR_SPACING   = 2100
PAIR_SPREAD    = 32
PAIR_ORDERS    = ["-40 then +40 kHz", "+40 then -40 kHz"]

# A transmission that starts no frame, then frame B of the opposite
# offset from its last chip plus a gap drawn up to BURST_GAP samples
BURST_KINDS = ["preamble alone", "wrong first delimiter symbol", "wrong second delimiter symbol"]
BURST_GAP   = 1600

# The same transmissions, and a preamble with the delimiter symbols 7 and
# 3, then frame B from the end of the last pulse plus a short gap: under
# one visit at opposite offsets, near one or two symbols at one offset,
# and up to five symbols at opposite offsets or one
GAP_KINDS      = ["preamble alone", "delimiter symbols 7 and 3", "wrong first delimiter symbol",
                  "wrong second delimiter symbol"]
GAP_SCENARIOS  = ["opposite offsets, 0 to 64 samples", "one offset, 60.5 to 63.5 or 124.5 to 127.5 samples",
                  "either, 0 to 320 samples"]
GAP_AMPLITUDE  = (66.0, 127.0)
GAP_SYMBOLS    = (62.0, 126.0)
GAP_SPREAD     = 1.5
GAP_VISIT      = 64
GAP_WIDE       = 320

# The edge scenarios: frame B at the opposite offset from the end of the
# last pulse of eight or three preamble symbols, or of a preamble with a
# wrong delimiter, plus a gap under two samples, the next sender's
# preamble lying about one chip after the earlier acquisition's grid.
# Half of the trials are without noise, where the patterns of the two
# transmissions repeat from symbol to symbol, and with frame B at either
# end of the drift range.
EDGE_KINDS     = ["preamble alone", "three preamble symbols", "delimiter symbols 7 and 3",
                  "wrong first delimiter symbol", "wrong second delimiter symbol"]
EDGE_GAP       = (0.0, 2.0)
EDGE_FIRST     = (200.0, 202.0)

AMPLITUDE_RANGE = (50.0, 127.0)
DRIFT_RANGE     = (-500.0, 500.0)
NOISE_RANGE     = (0.0, 6.0)
FIRST_CHIP      = (200, 330)
SAMPLE_US       = 0.5
TAIL_HALVES     = 3
SEED_KEY        = 4001
WORST_CELLS     = 10

FIELDS = ["scenario", "trial", "frame", "amplitude", "offset_khz", "drift_ppm", "noise",
          "first_sample", "lost", "symbol_errors", "symbols_sent", "symbols_received", "gap_samples"]


# ----------------------------------------------------------------------
# Transmitter
# ----------------------------------------------------------------------
def ppdu_symbols(psdu):
    symbols = [0] * 8 + [model.SFD_FIRST, model.SFD_SECOND, len(psdu) & 0xF, len(psdu) >> 4]
    for byte in psdu:
        symbols += [byte & 0xF, byte >> 4]
    return symbols


def burst_symbols(kind, rng):
    """Symbols of a transmission that starts no frame: eight preamble
    symbols, then a wrong delimiter symbol and the symbols that follow it."""
    symbols = [0] * 8
    if kind == 1:
        wrong = [symbol for symbol in range(16) if symbol not in (0, model.SFD_FIRST)]
        symbols += [int(rng.choice(wrong))] + rng.integers(0, 16, 3).tolist()
    elif kind == 2:
        wrong = [symbol for symbol in range(16) if symbol != model.SFD_SECOND]
        symbols += [model.SFD_FIRST, int(rng.choice(wrong))] + rng.integers(0, 16, 2).tolist()
    return symbols


def gap_symbols(kind, rng):
    """Symbols of a transmission of the short-gap scenarios."""
    if kind == 0:
        return [0] * 8
    if kind == 1:
        return [0] * 8 + [model.SFD_FIRST, 3] + rng.integers(0, 16, 2).tolist()
    return burst_symbols(kind - 1, rng)


def edge_symbols(kind, rng):
    """Symbols of a transmission of the edge scenarios."""
    if kind == 1:
        return [0] * 3
    return gap_symbols(0 if kind == 0 else kind - 1, rng)


def chip_period(drift_ppm):
    return 2 * (1 + drift_ppm * 1e-6)


def frame_end(frame):
    return frame["first"] + (32 * len(ppdu_symbols(frame["psdu"])) + 1) * chip_period(frame["drift"])


def baseband(frame, count):
    symbols = frame["symbols"] if "symbols" in frame else ppdu_symbols(frame["psdu"])
    chips = np.array([2 * chip - 1 for symbol in symbols
                      for chip in cases.CHIP_TABLE[symbol]], dtype=float)
    n = np.arange(count, dtype=float)
    x = (n - frame["first"]) / chip_period(frame["drift"])
    z = np.zeros(count, dtype=complex)
    for k in (np.floor(x), np.floor(x) - 1):
        k = k.astype(int)
        valid = (k >= 0) & (k < len(chips))
        index = np.where(valid, k, 0)
        pulse = np.sin(np.pi * (x - index) / 2) * chips[index] * valid
        z += np.where(index % 2 == 0, pulse, 1j * pulse)
    rotation = np.exp(1j * (2 * np.pi * frame["offset"] * n * SAMPLE_US * 1e-6 + frame["phase"]))
    return z * frame["amplitude"] * rotation


def quantize(z, sigma, rng):
    z = z + sigma * (rng.normal(0, 1, len(z)) + 1j * rng.normal(0, 1, len(z)))
    i = np.clip(np.round(z.real), -128, 127).astype(int)
    q = np.clip(np.round(z.imag), -128, 127).astype(int)
    return list(zip(i.tolist(), q.tolist()))


def draw_frame(rng, size, offset, amplitude=None, drift=None, noise=None, first=None):
    if first is None:
        first = rng.integers(FIRST_CHIP[0], FIRST_CHIP[1] + 1) + rng.random()
    return {"first":     float(first),
            "amplitude": rng.uniform(*AMPLITUDE_RANGE) if amplitude is None else amplitude,
            "drift":     rng.uniform(*DRIFT_RANGE) if drift is None else drift,
            "noise":     rng.uniform(*NOISE_RANGE) if noise is None else noise,
            "offset":    offset,
            "phase":     rng.uniform(0, 2 * np.pi),
            "psdu":      rng.bytes(size)}


# ----------------------------------------------------------------------
# Receiver
# ----------------------------------------------------------------------
def receive(samples):
    channel = model.Channel(0)
    config = model.Config()
    for half in range(len(samples) // model.HALF):
        channel.visit(samples[half * model.HALF:(half + 1) * model.HALF], config, half)
    return channel.beats()


def judge(frame, beats):
    sent = ppdu_symbols(frame["psdu"])[10:]
    received = [beat.symbol for beat in beats if not beat.abort]
    errors = sum(a != b for a, b in zip(received, sent)) + max(len(sent) - len(received), 0)
    lost = errors > 0 or any(beat.abort for beat in beats)
    return {"amplitude": round(frame["amplitude"], 2), "offset_khz": frame["offset"] / 1e3,
            "drift_ppm": round(frame["drift"], 1), "noise": round(frame["noise"], 2),
            "first_sample": round(frame["first"], 3), "lost": int(lost), "symbol_errors": errors,
            "symbols_sent": len(sent), "symbols_received": len(received)}


def frame_trial(task):
    cell, trial = task
    a, o, d, s = cell
    rng = np.random.default_rng(np.random.SeedSequence([SEED_KEY, 1, a, o, d, s, trial]))
    frame = draw_frame(rng, FRAME_BYTES, OFFSETS_HZ[o], AMPLITUDES[a], DRIFTS_PPM[d], NOISES[s])
    count = (math.ceil(frame_end(frame) / model.HALF) + TAIL_HALVES) * model.HALF
    beats = receive(quantize(baseband(frame, count), frame["noise"], rng))
    return cell, [dict(judge(frame, beats), scenario="single", trial=trial, frame="-")]


def pair_trial(task):
    order, trial = task
    rng = np.random.default_rng(np.random.SeedSequence([SEED_KEY, 2, order, trial]))
    lead = PAIR_OFFSET_HZ if order else -PAIR_OFFSET_HZ
    first = draw_frame(rng, PAIR_BYTES, lead)
    start = first["first"] + PAIR_SPACING + rng.uniform(-PAIR_SPREAD, PAIR_SPREAD)
    second = draw_frame(rng, PAIR_BYTES, -lead, first=start)
    count = (math.ceil(frame_end(second) / model.HALF) + TAIL_HALVES) * model.HALF

    # each frame's noise holds until the next frame's first chip
    sigma = np.where(np.arange(count) < start, first["noise"], second["noise"])
    beats = receive(quantize(baseband(first, count) + baseband(second, count), sigma, rng))

    # A's symbols are all decided before B's first chip
    early = [beat for beat in beats if beat.visit * model.HALF + beat.position < start]
    late = [beat for beat in beats if beat.visit * model.HALF + beat.position >= start]
    return order, [dict(judge(first, early), scenario=PAIR_ORDERS[order], trial=trial, frame="A"),
                   dict(judge(second, late), scenario=PAIR_ORDERS[order], trial=trial, frame="B")]


def burst_trial(task):
    kind, order, trial = task
    rng = np.random.default_rng(np.random.SeedSequence([SEED_KEY, 3, kind, order, trial]))
    lead = PAIR_OFFSET_HZ if order else -PAIR_OFFSET_HZ
    burst = draw_frame(rng, 0, lead)
    burst["symbols"] = burst_symbols(kind, rng)
    start = burst["first"] + 32 * len(burst["symbols"]) * chip_period(burst["drift"]) + rng.uniform(0, BURST_GAP)
    frame = draw_frame(rng, PAIR_BYTES, -lead, first=start)
    count = (math.ceil(frame_end(frame) / model.HALF) + TAIL_HALVES) * model.HALF
    sigma = np.where(np.arange(count) < start, burst["noise"], frame["noise"])
    beats = receive(quantize(baseband(burst, count) + baseband(frame, count), sigma, rng))
    return (kind, order), [dict(judge(frame, beats), scenario=f"{BURST_KINDS[kind]}, {PAIR_ORDERS[order]}",
                                trial=trial, frame="B")]


def gap_trial(task):
    scenario, kind, trial = task
    rng = np.random.default_rng(np.random.SeedSequence([SEED_KEY, 4, scenario, kind, trial]))
    opposite = scenario == 0 or (scenario == 2 and rng.random() < 0.5)
    if opposite:
        lead = PAIR_OFFSET_HZ if rng.random() < 0.5 else -PAIR_OFFSET_HZ
        offsets = (lead, -lead)
    else:
        offset = rng.uniform(-PAIR_OFFSET_HZ, PAIR_OFFSET_HZ)
        offsets = (offset, offset)
    if scenario == 0:
        gap = rng.uniform(0, GAP_VISIT)
    elif scenario == 1:
        gap = GAP_SYMBOLS[int(rng.integers(0, 2))] + rng.uniform(-GAP_SPREAD, GAP_SPREAD)
    else:
        gap = rng.uniform(0, GAP_WIDE)
    burst = draw_frame(rng, 0, offsets[0], amplitude=rng.uniform(*GAP_AMPLITUDE))
    burst["symbols"] = gap_symbols(kind, rng)
    start = burst["first"] + (32 * len(burst["symbols"]) + 1) * chip_period(burst["drift"]) + gap
    frame = draw_frame(rng, PAIR_BYTES, offsets[1], first=start)
    count = (math.ceil(frame_end(frame) / model.HALF) + TAIL_HALVES) * model.HALF
    sigma = np.where(np.arange(count) < start, burst["noise"], frame["noise"])
    beats = receive(quantize(baseband(burst, count) + baseband(frame, count), sigma, rng))
    return (scenario, kind), [dict(judge(frame, beats), scenario=f"{GAP_SCENARIOS[scenario]}, {GAP_KINDS[kind]}",
                                   trial=trial, frame="B", gap_samples=round(gap, 2))]


def edge_trial(task):
    kind, order, trial = task
    rng = np.random.default_rng(np.random.SeedSequence([SEED_KEY, 5, kind, order, trial]))
    lead = PAIR_OFFSET_HZ if order else -PAIR_OFFSET_HZ
    quiet = rng.random() < 0.5
    burst = draw_frame(rng, 0, lead, amplitude=rng.uniform(*GAP_AMPLITUDE), first=rng.uniform(*EDGE_FIRST),
                       noise=0.0 if quiet else None)
    burst["symbols"] = edge_symbols(kind, rng)
    gap = rng.uniform(*EDGE_GAP)
    start = burst["first"] + (32 * len(burst["symbols"]) + 1) * chip_period(burst["drift"]) + gap
    frame = draw_frame(rng, PAIR_BYTES, -lead, first=start, noise=0.0 if quiet else None,
                       drift=float(rng.choice(DRIFT_RANGE)) if quiet else None)
    count = (math.ceil(frame_end(frame) / model.HALF) + TAIL_HALVES) * model.HALF
    sigma = np.where(np.arange(count) < start, burst["noise"], frame["noise"])
    beats = receive(quantize(baseband(burst, count) + baseband(frame, count), sigma, rng))
    return (kind, order), [dict(judge(frame, beats), scenario=f"edge, {EDGE_KINDS[kind]}, {PAIR_ORDERS[order]}",
                                trial=trial, frame="B", gap_samples=round(gap, 2))]


def alone_trial(trial):
    """A frame alone, its amplitude, offset, drift and sigma drawn over the whole range."""
    rng = np.random.default_rng(np.random.SeedSequence([SEED_KEY, 6, trial]))
    frame = draw_frame(rng, PAIR_BYTES, rng.uniform(-PAIR_OFFSET_HZ, PAIR_OFFSET_HZ))
    count = (math.ceil(frame_end(frame) / model.HALF) + TAIL_HALVES) * model.HALF
    beats = receive(quantize(baseband(frame, count), frame["noise"], rng))
    return trial, [dict(judge(frame, beats), scenario="alone", trial=trial, frame="-")]


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------
def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def khz(offset):
    return f"{offset / 1e3:+.0f}" if offset else "0"


def ppm(drift):
    return f"{drift:+d}" if drift else "0"


def report(args, singles, pairs, bursts, gaps, edges, alone, seconds):
    title = f"Loop range of the model in {MODEL_DIR}"
    arguments = " ".join(sys.argv[1:]) or "(defaults)"
    text = [title, "=" * len(title), "",
            f"Arguments ``{arguments}``: frames of {FRAME_BYTES} bytes, {args.trials} in each of "
            f"{len(singles)} cells, {args.pair_trials} pairs of {PAIR_BYTES}-byte frames each way and "
            f"{args.bursts} such frames each way after each of {len(BURST_KINDS)} transmissions that start "
            f"no frame, and {args.gaps} after each of {len(GAP_KINDS)} in each of {len(GAP_SCENARIOS)} "
            f"short-gap scenarios, {args.edges} each way after each of {len(EDGE_KINDS)} in the edge "
            f"scenarios and {args.alone} frames alone drawn over the whole range, "
            f"in {seconds:.0f} s on {args.workers} workers.", ""]

    # lost per drift and amplitude
    lost = defaultdict(int)
    for (a, o, d, s), rows in singles.items():
        for row in rows:
            lost["amplitude", d, a] += row["lost"]
            lost["noise", d, s] += row["lost"]
    each = args.trials * len(OFFSETS_HZ) * len(NOISES)
    rows = [[ppm(drift)] + [lost["amplitude", d, a] for a in range(len(AMPLITUDES))]
            for d, drift in enumerate(DRIFTS_PPM)]
    text += [f"Frames lost per drift and amplitude in LSB, of {each} each, over all offsets and noise", "",
             rst_table(["Drift ppm"] + [str(amplitude) for amplitude in AMPLITUDES], rows), ""]

    # lost per drift and noise
    each = args.trials * len(OFFSETS_HZ) * len(AMPLITUDES)
    rows = [[ppm(drift)] + [lost["noise", d, s] for s in range(len(NOISES))]
            for d, drift in enumerate(DRIFTS_PPM)]
    text += [f"Frames lost per drift and noise, of {each} each, over all offsets and amplitudes", "",
             rst_table(["Drift ppm"] + [f"Sigma {noise:g}" for noise in NOISES], rows), ""]

    # pairs
    rows = []
    for order, name in enumerate(PAIR_ORDERS):
        trials = pairs.get(order, [])
        a = [row for row in trials if row["frame"] == "A"]
        b = [row for row in trials if row["frame"] == "B"]
        rows.append([name, len(b), sum(row["lost"] for row in a), sum(row["lost"] for row in b),
                     sum(row["symbol_errors"] for row in a), sum(row["symbol_errors"] for row in b)])
    text += [f"Frame pairs on one channel, B {PAIR_SPACING} +/- {PAIR_SPREAD} samples after A, "
             f"amplitude, drift and sigma drawn for each frame", "",
             rst_table(["Order", "Pairs", "A lost", "B lost", "A symbol errors", "B symbol errors"], rows), ""]

    # transmissions that start no frame
    if args.bursts:
        rows = [[BURST_KINDS[kind], PAIR_ORDERS[order], len(bursts[kind, order]),
                 sum(row["lost"] for row in bursts[kind, order]),
                 sum(row["symbol_errors"] for row in bursts[kind, order])]
                for kind in range(len(BURST_KINDS)) for order in range(len(PAIR_ORDERS))]
        text += [f"Frame B after a transmission of the opposite offset that starts no frame on its "
                 f"channel, B 0 to {BURST_GAP} samples after its last chip, amplitude, drift and sigma "
                 f"drawn for each", "",
                 rst_table(["Transmission", "Order", "Trials", "B lost", "B symbol errors"], rows), ""]

    # short gaps
    if args.gaps:
        rows = []
        for scenario in range(len(GAP_SCENARIOS)):
            for kind in range(len(GAP_KINDS)):
                trials = gaps[scenario, kind]
                lost = sorted(row["gap_samples"] for row in trials if row["lost"])
                rows.append([GAP_SCENARIOS[scenario], GAP_KINDS[kind], len(trials), len(lost),
                             sum(row["symbol_errors"] for row in trials),
                             ", ".join(f"{gap:.1f}" for gap in lost[:6]) + (" ..." if len(lost) > 6 else "")
                             or "-"])
        text += ["Frame B after a transmission that starts no frame on its channel, B's first chip the "
                 "gap after the end of the last pulse, the transmission's amplitude 66 to 127 LSB, "
                 "amplitude, drift and sigma drawn for each", "",
                 rst_table(["Gap", "Transmission", "Trials", "B lost", "B symbol errors", "Gaps of lost frames"],
                           rows), ""]

    # gaps under two samples
    if args.edges:
        rows = []
        for kind in range(len(EDGE_KINDS)):
            for order in range(len(PAIR_ORDERS)):
                trials = edges[kind, order]
                lost = sorted(row["gap_samples"] for row in trials if row["lost"])
                rows.append([EDGE_KINDS[kind], PAIR_ORDERS[order], len(trials), len(lost),
                             sum(row["symbol_errors"] for row in trials),
                             ", ".join(f"{gap:.2f}" for gap in lost[:6]) + (" ..." if len(lost) > 6 else "")
                             or "-"])
        text += [f"Frame B of the opposite offset after a transmission that starts no frame, B's first chip "
                 f"{EDGE_GAP[0]:g} to {EDGE_GAP[1]:g} samples after the end of the last pulse, the transmission's "
                 f"first chip {EDGE_FIRST[0]:g} to {EDGE_FIRST[1]:g} samples from the reset and its amplitude "
                 f"{GAP_AMPLITUDE[0]:g} to {GAP_AMPLITUDE[1]:g} LSB, amplitude and drift drawn for each, and sigma 0 "
                 f"and B's drift at an end of the range in half of the trials", "",
                 rst_table(["Transmission", "Order", "Trials", "B lost", "B symbol errors", "Gaps of lost frames"],
                           rows), ""]

    # frames alone over the whole range
    if args.alone:
        lost = [row for row in alone.values() for row in row if row["lost"]]
        text += [f"Frames alone of {PAIR_BYTES} bytes, amplitude {AMPLITUDE_RANGE[0]:g} to {AMPLITUDE_RANGE[1]:g} LSB, "
                 f"offset within {PAIR_OFFSET_HZ / 1e3:g} kHz, drift within {DRIFT_RANGE[1]:g} ppm and sigma "
                 f"{NOISE_RANGE[0]:g} to {NOISE_RANGE[1]:g} drawn for each: {len(lost)} of {args.alone} lost", ""]
        if lost:
            rows = [[row["trial"], row["amplitude"], f"{row['offset_khz']:+.1f}", row["drift_ppm"], row["noise"],
                     row["symbol_errors"]] for row in sorted(lost, key=lambda row: row["trial"])[:WORST_CELLS]]
            text += [rst_table(["Trial", "Amplitude", "Offset kHz", "Drift ppm", "Sigma", "Symbol errors"], rows), ""]

    # worst cells
    cells = sorted(((sum(row["lost"] for row in rows), sum(row["symbol_errors"] for row in rows), cell)
                    for cell, rows in singles.items()), key=lambda item: (-item[0], -item[1], item[2]))
    rows = [[AMPLITUDES[a], khz(OFFSETS_HZ[o]), ppm(DRIFTS_PPM[d]), f"{NOISES[s]:g}", f"{n}/{args.trials}", e]
            for n, e, (a, o, d, s) in cells[:WORST_CELLS] if n or e]
    if rows:
        text += ["Worst cells", "",
                 rst_table(["Amplitude", "Offset kHz", "Drift ppm", "Sigma", "Lost", "Symbol errors"], rows)]
    else:
        text += ["No cell lost a frame or a symbol."]
    return "\n".join(text) + "\n"


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Frame loss of the loops over the specified range.")
    parser.add_argument("--model-dir", default=MODEL_DIR, help="folder of bintan_model.py and gen_cases.py")
    parser.add_argument("--trials", type=int, default=4, help="frames a cell")
    parser.add_argument("--pair-trials", type=int, default=200, help="frame pairs each way")
    parser.add_argument("--bursts", type=int, default=0,
                        help="trials each way of each transmission that starts no frame")
    parser.add_argument("--gaps", type=int, default=0,
                        help="trials of each transmission in each short-gap scenario")
    parser.add_argument("--edges", type=int, default=0,
                        help="trials each way of each transmission in the edge scenarios, gaps under two samples")
    parser.add_argument("--alone", type=int, default=0,
                        help="frames alone drawn over the whole range")
    parser.add_argument("--workers", type=int, default=8)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "loop-range"))
    parser.add_argument("--fail-on-loss", action="store_true", help="exit 1 when a frame is lost")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    start = time.time()

    cells = [(a, o, d, s) for a in range(len(AMPLITUDES)) for o in range(len(OFFSETS_HZ))
             for d in range(len(DRIFTS_PPM)) for s in range(len(NOISES))]
    singles = defaultdict(list)
    pairs = defaultdict(list)
    bursts = defaultdict(list)
    gaps = defaultdict(list)
    edges = defaultdict(list)
    alone = defaultdict(list)
    with Pool(args.workers) as pool:
        tasks = [(order, trial) for order in range(len(PAIR_ORDERS)) for trial in range(args.pair_trials)]
        for order, rows in pool.imap_unordered(pair_trial, tasks, chunksize=4):
            pairs[order] += rows
        tasks = [(kind, order, trial) for kind in range(len(BURST_KINDS))
                 for order in range(len(PAIR_ORDERS)) for trial in range(args.bursts)]
        for key, rows in pool.imap_unordered(burst_trial, tasks, chunksize=4):
            bursts[key] += rows
        tasks = [(scenario, kind, trial) for scenario in range(len(GAP_SCENARIOS))
                 for kind in range(len(GAP_KINDS)) for trial in range(args.gaps)]
        for key, rows in pool.imap_unordered(gap_trial, tasks, chunksize=4):
            gaps[key] += rows
        tasks = [(kind, order, trial) for kind in range(len(EDGE_KINDS))
                 for order in range(len(PAIR_ORDERS)) for trial in range(args.edges)]
        for key, rows in pool.imap_unordered(edge_trial, tasks, chunksize=4):
            edges[key] += rows
        for key, rows in pool.imap_unordered(alone_trial, range(args.alone), chunksize=4):
            alone[key] += rows
        tasks = [(cell, trial) for cell in cells for trial in range(args.trials)]
        for cell, rows in pool.imap_unordered(frame_trial, tasks, chunksize=2):
            singles[cell] += rows
    seconds = time.time() - start

    # trials in a fixed order
    records = [row for cell in cells for row in sorted(singles[cell], key=lambda row: row["trial"])]
    records += [row for order in sorted(pairs)
                for row in sorted(pairs[order], key=lambda row: (row["trial"], row["frame"]))]
    records += [row for key in sorted(bursts) for row in sorted(bursts[key], key=lambda row: row["trial"])]
    records += [row for key in sorted(gaps) for row in sorted(gaps[key], key=lambda row: row["trial"])]
    records += [row for key in sorted(edges) for row in sorted(edges[key], key=lambda row: row["trial"])]
    records += [row for key in sorted(alone) for row in alone[key]]
    with open(os.path.join(args.out, "loop_range.csv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(records)
    with open(os.path.join(args.out, "loop_range.rst"), "w") as handle:
        handle.write(report(args, singles, pairs, bursts, gaps, edges, alone, seconds))

    frames = [row for row in records if row["scenario"] == "single"]
    lost = sum(row["lost"] for row in frames)
    errors = sum(row["symbol_errors"] for row in frames)
    lead = sum(row["lost"] for row in records if row["frame"] == "A")
    follow = sum(row["lost"] for order in pairs for row in pairs[order] if row["frame"] == "B")
    after = sum(row["lost"] for rows in bursts.values() for row in rows)
    short = sum(row["lost"] for rows in gaps.values() for row in rows)
    edge = sum(row["lost"] for rows in edges.values() for row in rows)
    single = sum(row["lost"] for rows in alone.values() for row in rows)
    print(f"{len(frames)} frames, {lost} lost, {errors} symbol errors; "
          f"{sum(len(rows) for rows in pairs.values()) // 2} pairs, {lead} A and {follow} B lost; "
          f"{sum(len(rows) for rows in bursts.values())} frames after a transmission that starts no frame, "
          f"{after} lost; {sum(len(rows) for rows in gaps.values())} after a short gap, {short} lost; "
          f"{sum(len(rows) for rows in edges.values())} after a gap under two samples, {edge} lost; "
          f"{len(alone)} alone, {single} lost; {seconds:.0f} s, {os.path.relpath(args.out)}")
    return 1 if args.fail_on_loss and lost + lead + follow + after + short + edge + single else 0


if __name__ == "__main__":
    sys.exit(main())
