#!/usr/bin/env python3
# ----------------------------------------------------------------------
# drop_spares.py
# Copy of a netlist without its spare cells
# ----------------------------------------------------------------------
"""Writes a copy of a flat Verilog netlist without the instances whose
names start with a prefix. The scan map is checked against this copy,
since the spare flops are scan cells that the plan keeps off the chains."""
import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    instance = re.compile(r"^\s*sg13g2_\w+\s+\\?%s\S*\s*\(.*?\);\n" % re.escape(args.prefix), re.M | re.S)
    kept, count = instance.subn("", text)
    if count == 0:
        raise SystemExit(f"no instance starts with {args.prefix}")
    with open(args.out, "w") as out:
        out.write(kept)
    print(f"{count} instances starting with {args.prefix} left out of {args.out}")


if __name__ == "__main__":
    main()
