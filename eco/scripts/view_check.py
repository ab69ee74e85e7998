#!/usr/bin/env python3
# ----------------------------------------------------------------------
# view_check.py
# Timing model against flat timing, port by port
# ----------------------------------------------------------------------
"""Compares the port timing of the block's Liberty model with flat timing
of its netlist at each corner, and fails on every arc of the model that
is tighter than flat timing.

Both sides come from one timer with the same drivers, loads, derates,
uncertainty and port delays, so a port's slack differs only by the
model. The figures are counted from the clock edge at the clock source
and hold the clock driver and the margins of the constraints:

    setup   latest data arrival at the pin, before the next edge
    hold    earliest data change at the pin, after the edge
    output  clock to output delay at the pin, latest and earliest

The margin of an arc is how much more pessimistic the model is; it must
not be negative. A port path that flat timing has and the model lacks
fails too.
"""
import argparse
import re
import sys
from collections import defaultdict

HEADER = ["port", "direction", "side", "edge", "slack", "arrival", "clock", "period", "delay"]
KINDS = {
    ("input", "max"): "setup",
    ("input", "min"): "hold",
    ("output", "max"): "clock to output, max",
    ("output", "min"): "clock to output, min",
}
ORDER = list(KINDS.values())


class CheckError(Exception):
    pass


def read_timing(path):
    paths = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header != HEADER:
            raise CheckError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            words = line.rstrip("\n").split("\t")
            if len(words) != len(HEADER):
                raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
            row = dict(zip(HEADER, words))
            try:
                for key in ("slack", "arrival", "period"):
                    row[key] = float(row[key])
                row["delay"] = None if row["delay"] == "-" else float(row["delay"])
            except ValueError:
                raise CheckError(f"{path}:{number}: not a number in '{line.strip()}'")
            if row["direction"] == "input" and row["delay"] is None:
                raise CheckError(f"{path}:{number}: input without its delay")
            paths[(row["port"], row["direction"], row["side"], row["edge"])] = row
    if not paths:
        raise CheckError(f"{path}: no port paths")
    return paths


def figure(row, kind):
    """The arc's figure and the sign that makes a larger one pessimistic."""
    if kind == "setup":
        return row["period"] - row["delay"] - row["slack"], 1
    if kind == "hold":
        return row["delay"] - row["slack"], 1
    if kind == "clock to output, max":
        return row["arrival"], 1
    return row["arrival"], -1


def compare(flat, model):
    """Per port, kind and edge: model figure, flat figure, margin."""
    arcs = {}
    failures = []
    for key, flat_row in flat.items():
        port, direction, side, edge = key
        kind = KINDS[(direction, side)]
        model_row = model.get(key)
        if model_row is None:
            failures.append(f"{port} {kind} {edge}: flat timing has a path, the model has none")
            continue
        flat_value, sign = figure(flat_row, kind)
        model_value, _ = figure(model_row, kind)
        arcs[(port, kind, edge)] = (model_value, flat_value, sign * (model_value - flat_value), flat_row["clock"])
    extra = sorted({key[0] for key in model if key not in flat})
    return arcs, failures, extra


def worst_edges(arcs):
    worst = {}
    for (port, kind, edge), values in arcs.items():
        if (port, kind) not in worst or values[2] < worst[(port, kind)][2]:
            worst[(port, kind)] = values
    return worst


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def simple_table(header, rows, aligns):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(text).rjust(width) if align == "r" else str(text).ljust(width)
                 for text, width, align in zip(row, widths, aligns)]
        return "  ".join(cells).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def ns(value):
    return f"{value:.3f}"


def ps(value):
    return f"{value * 1000:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", action="append", required=True, metavar="NAME:FLAT:MODEL",
                        help="port timing of flat timing and of the model at one corner")
    parser.add_argument("--out", required=True, help="comparison table")
    parser.add_argument("--title", default="Liberty model against flat timing")
    args = parser.parse_args()

    corners = []
    results = {}
    failures = []
    try:
        for item in args.corner:
            try:
                name, flat_path, model_path = item.split(":")
            except ValueError:
                raise CheckError(f"--corner {item}: expected NAME:FLAT:MODEL")
            arcs, missing, extra = compare(read_timing(flat_path), read_timing(model_path))
            corners.append(name)
            results[name] = arcs
            failures += [f"{name}: {text}" for text in missing]
            failures += [f"{name}: {port} {kind} {edge}: model {ns(model)} ns, flat {ns(flat)} ns, "
                         f"{ps(-margin)} ps optimistic"
                         for (port, kind, edge), (model, flat, margin, _) in sorted(arcs.items()) if margin < -1e-6]
            if extra:
                print(f"{name}: ports with paths only in the model: {' '.join(extra)}")
    except (OSError, CheckError) as error:
        print(f"view check failed: {error}", file=sys.stderr)
        return 1

    worst = {corner: worst_edges(results[corner]) for corner in corners}
    ports = sorted({port for corner in corners for port, _ in worst[corner]}, key=natural)
    rows = []
    for port in ports:
        kinds = [kind for kind in ORDER if any((port, kind) in worst[corner] for corner in corners)]
        for index, kind in enumerate(kinds):
            clock = next(worst[corner][(port, kind)][3] for corner in corners if (port, kind) in worst[corner])
            row = [port if index == 0 else "", clock if index == 0 else "", kind]
            for corner in corners:
                values = worst[corner].get((port, kind))
                row += [ns(values[0]), ns(values[1]), ps(values[2])] if values else ["", "", "missing"]
            rows.append(row)
    header = ["Port", "Clock", "Arc"]
    for corner in corners:
        title = corner.capitalize()
        header += [f"{title} Liberty (ns)", f"{title} flat (ns)", f"{title} margin (ps)"]

    summary = []
    for corner in corners:
        for kind in ORDER:
            margins = [values[2] for (port, arc), values in worst[corner].items() if arc == kind]
            if margins:
                summary.append(f"{corner:5s} {kind:21s} {len(margins):4d} ports, margin {ps(min(margins))} "
                               f"to {ps(max(margins))} ps")

    lines = [args.title, "", *summary, "", *simple_table(header, rows, "lll" + "rrr" * len(corners)), ""]
    verdict = (f"view check failed: {len(failures)} arcs tighter than flat timing" if failures
               else f"view check passed: {sum(len(results[corner]) for corner in corners)} arcs, none tighter "
                    f"than flat timing")
    lines.append(verdict)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(summary))
    for text in failures[:20]:
        print(f"FAIL {text}")
    if len(failures) > 20:
        print(f"... and {len(failures) - 20} more, see {args.out}")
    print(verdict)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
