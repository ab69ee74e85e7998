#!/usr/bin/env python3
# ----------------------------------------------------------------------
# grow_netlist.py
# Netlist copy with unconnected cells added to the top
# ----------------------------------------------------------------------
"""Writes a copy of a synthesized netlist whose top module holds extra,
unconnected instances, as a netlist grown past the frozen outline."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--count", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    header = re.search(rf"^module {re.escape(args.top)}\b", text, re.M)
    if header is None:
        sys.exit(f"no module {args.top} in {args.netlist}")
    end = text.find("\nendmodule", header.end())
    if end < 0:
        sys.exit(f"module {args.top} has no end")

    added = "".join(f"\n  {args.cell} grown_{index} ();" for index in range(args.count))
    with open(args.out, "w") as out:
        out.write(text[:end] + added + text[end:])
    print(f"{args.count} x {args.cell} added to {args.top} in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
