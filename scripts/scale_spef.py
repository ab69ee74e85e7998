#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scale_spef.py
# SPEF copy with every capacitance scaled
# ----------------------------------------------------------------------
"""Writes a copy of a SPEF file whose ground and coupling capacitances and
net totals are multiplied by one factor, as the corners of a nominal
extraction."""
import argparse
import sys


def scale(value, factor):
    return f"{float(value) * factor:.6g}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    section = None
    nets = 0
    with open(args.spef) as source, open(args.out, "w") as out:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if fields and fields[0].startswith("*"):
                section = fields[0]
                if section == "*D_NET":
                    if len(fields) != 3:
                        sys.exit(f"{args.spef}:{number}: unexpected net header: {line.strip()}")
                    line = f"*D_NET {fields[1]} {scale(fields[2], args.factor)}\n"
                    nets += 1
            elif section == "*CAP" and fields:
                if len(fields) not in (3, 4):
                    sys.exit(f"{args.spef}:{number}: unexpected capacitance: {line.strip()}")
                line = " ".join(fields[:-1] + [scale(fields[-1], args.factor)]) + "\n"
            out.write(line)
    if nets == 0:
        sys.exit(f"{args.spef}: no nets found")
    print(f"{nets} nets, capacitance times {args.factor}, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
