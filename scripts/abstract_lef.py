#!/usr/bin/env python3
# ----------------------------------------------------------------------
# abstract_lef.py
# Pins cut out of the abstract's obstructions
# ----------------------------------------------------------------------
"""Rewrites the block's abstract LEF for the chip.

The router's abstract obstructs every occupied layer over the whole die,
pins included, so a chip router could reach neither the signal pins nor
the supply straps. Each obstruction is rewritten as the die less the pin
shapes on its layer, and the tool's own first line gives way to a banner
that names the generator.
"""
import argparse
import re
import sys

UNITS = 1000


def to_units(text):
    return round(float(text) * UNITS)


def to_microns(value):
    return f"{value / UNITS:.3f}".rstrip("0").rstrip(".")


def subtract(box, holes):
    """Rectangles that cover box less the holes."""
    x0, y0, x1, y1 = box
    holes = [(max(a, x0), max(b, y0), min(c, x1), min(d, y1)) for a, b, c, d in holes]
    holes = [hole for hole in holes if hole[0] < hole[2] and hole[1] < hole[3]]
    edges = sorted({y0, y1} | {hole[1] for hole in holes} | {hole[3] for hole in holes})
    slabs = []
    for low, high in zip(edges, edges[1:]):
        spans = sorted((hole[0], hole[2]) for hole in holes if hole[1] <= low and hole[3] >= high)
        free, start = [], x0
        for left, right in spans:
            if left > start:
                free.append((start, left))
            start = max(start, right)
        if start < x1:
            free.append((start, x1))
        slabs.append((low, high, free))

    # A free span that goes on into the next slab grows upwards
    rects, growing = [], {}
    for low, high, free in slabs:
        still = {span: growing.pop(span, low) for span in free}
        rects.extend((span[0], bottom, span[1], low) for span, bottom in growing.items())
        growing = still
    rects.extend((span[0], bottom, span[1], y1) for span, bottom in growing.items())
    return sorted(rects, key=lambda rect: (rect[1], rect[0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract as the router wrote it")
    parser.add_argument("out")
    parser.add_argument("--banner", required=True, help="banner line that names the generator")
    args = parser.parse_args()

    with open(args.lef) as lef:
        text = lef.read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not size or not obs:
        sys.exit(f"{args.lef}: no SIZE or no OBS section")
    die = (0, 0, to_units(size.group(1)), to_units(size.group(2)))

    pins = {}
    for body in re.findall(r"^  PIN \S+\n(.*?)^  END \S+\n", text, re.M | re.S):
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                pins.setdefault(layer, []).append(tuple(to_units(word) for word in words[1:5]))
    layers = re.findall(r"^\s*LAYER (\S+) ;", obs.group(1), re.M)
    if not layers:
        sys.exit(f"{args.lef}: OBS names no layer")

    lines = ["  OBS"]
    for layer in layers:
        lines.append(f"    LAYER {layer} ;")
        for rect in subtract(die, pins.get(layer, [])):
            lines.append("     RECT  " + " ".join(to_microns(value) for value in rect) + " ;")
    lines.append("  END")
    text = text[:obs.start()] + "\n".join(lines) + "\n" + text[obs.end():]

    name = args.out.rsplit("/", 1)[-1]
    rule = "# " + "-" * 70
    banner = f"{rule}\n# {name}\n# {args.banner}\n{rule}\n"
    text = re.sub(r"\A(#[^\n]*\n)*", banner, text, count=1)
    with open(args.out, "w") as out:
        out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
