#!/usr/bin/env python3
# ----------------------------------------------------------------------
# move_pin.py
# Copy of an abstract with one pin mirrored across
# ----------------------------------------------------------------------
"""Writes a copy of an abstract LEF in which one pin's shapes are
mirrored to the opposite edge of the block, as a bad case for the
abstract check.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("out")
    parser.add_argument("--pin", required=True)
    args = parser.parse_args()

    with open(args.lef) as lef:
        text = lef.read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    pin = re.search(rf"^  PIN {re.escape(args.pin)}\n.*?^  END {re.escape(args.pin)}\n", text, re.M | re.S)
    if not size or not pin:
        sys.exit(f"{args.lef}: no SIZE or no pin {args.pin}")
    width, height = float(size.group(1)), float(size.group(2))

    def mirror(match):
        x0, y0, x1, y1 = map(float, match.group(2, 3, 4, 5))
        if x0 == 0 or x1 == width:
            x0, x1 = width - x1, width - x0
        else:
            y0, y1 = height - y1, height - y0
        return f"{match.group(1)}RECT  " + " ".join(f"{value:.3f}".rstrip("0").rstrip(".") for value in (x0, y0, x1, y1)) + " ;"

    moved = re.sub(r"^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;", mirror, pin.group(0), flags=re.M)
    with open(args.out, "w") as out:
        out.write(text[:pin.start()] + moved + text[pin.end():])
    return 0


if __name__ == "__main__":
    sys.exit(main())
