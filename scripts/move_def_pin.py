#!/usr/bin/env python3
# ----------------------------------------------------------------------
# move_def_pin.py
# Copy of a DEF with one pin shifted along its edge
# ----------------------------------------------------------------------
"""Writes a copy of a DEF in which one pin's place is shifted by a few
tracks along its edge, as a bad case for the outline check.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--shift", type=float, default=4.2, help="microns along the edge (default 4.2)")
    args = parser.parse_args()

    with open(args.def_file) as def_file:
        text = def_file.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pin = re.search(rf"^    - {re.escape(args.pin)} \+ NET .*?;\n", text, re.M | re.S)
    place = pin and re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", pin.group(0))
    if not place:
        sys.exit(f"{args.def_file}: no placed pin {args.pin}")
    x, y = int(place.group(2)), int(place.group(3))
    step = round(args.shift * units)
    die = list(map(int, re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()))
    on_side_edge = min(x - die[0], die[2] - x) < min(y - die[1], die[3] - y)
    moved_place = (f"+ {place.group(1)} ( {x} {y + step} ) {place.group(4)}" if on_side_edge
                   else f"+ {place.group(1)} ( {x + step} {y} ) {place.group(4)}")
    moved = pin.group(0).replace(place.group(0), moved_place)
    with open(args.out, "w") as out:
        out.write(text[:pin.start()] + moved + text[pin.end():])
    print(f"{args.pin} moved from ( {x} {y} ) to {moved_place.split(' ', 2)[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
