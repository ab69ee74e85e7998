#!/usr/bin/env python3
# ----------------------------------------------------------------------
# view_spef.py
# Corner SPEF of the hand-off in picofarads
# ----------------------------------------------------------------------
"""Writes a copy of an extraction with every capacitance in picofarads.

The sign-off scales one extraction to its slow and fast corners through
the capacitance unit (1.12 PF and 0.88 PF), which not every reader
honours, so the copy multiplies the values out and states 1 PF. The
date line is fixed, so a rerun of the same extraction gives the same
file. A file that is already in picofarads can be scaled by --scale,
as the sign-off does to its own extraction.
"""
import argparse
import sys

UNITS = {"PF": 1.0, "FF": 1e-3}
DATE = '*DATE "extraction of the routed block"\n'


def scaled(text, factor):
    return f"{float(text) * factor:.6g}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=1.0, help="factor on top of the file's unit")
    args = parser.parse_args()

    factor = None
    section = None
    nets = 0
    with open(args.spef) as source, open(args.out, "w") as out:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if fields and fields[0].startswith("*") and not fields[0][1:2].isdigit():
                keyword = fields[0]
                if keyword == "*DATE":
                    line = DATE
                elif keyword == "*C_UNIT":
                    if len(fields) != 3 or fields[2].upper() not in UNITS:
                        sys.exit(f"{args.spef}:{number}: unknown capacitance unit: {line.strip()}")
                    factor = float(fields[1]) * UNITS[fields[2].upper()] * args.scale
                    line = "*C_UNIT 1 PF\n"
                elif keyword == "*D_NET":
                    if factor is None:
                        sys.exit(f"{args.spef}:{number}: a net before the capacitance unit")
                    if len(fields) != 3:
                        sys.exit(f"{args.spef}:{number}: unexpected net header: {line.strip()}")
                    line = f"*D_NET {fields[1]} {scaled(fields[2], factor)}\n"
                    nets += 1
                section = keyword
            elif section == "*CAP" and fields:
                if len(fields) not in (3, 4):
                    sys.exit(f"{args.spef}:{number}: unexpected capacitance: {line.strip()}")
                line = " ".join(fields[:-1] + [scaled(fields[-1], factor)]) + "\n"
            out.write(line)
    if nets == 0:
        sys.exit(f"{args.spef}: no nets found")
    print(f"{nets} nets, capacitance times {factor:g} pF, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
