#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_faults.py
# Netlist copies with a broken scan chain
# ----------------------------------------------------------------------
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_map import read_chains  # noqa: E402


# Span of the net on an instance's scan data pin
def scan_data_span(text, instance):
    start = re.search(r"\s" + re.escape(instance) + r"\s*\(", text)
    if not start:
        sys.exit(f"instance {instance} not in the netlist")
    end = text.index(");", start.end())
    pin = re.compile(r"\.SCD\(([^)]*)\)").search(text, start.end(), end)
    if not pin:
        sys.exit(f"instance {instance} has no SCD pin")
    return pin.span(1)


# New scan data nets, all from the same original text
def rewire(text, changes):
    spans = sorted((scan_data_span(text, instance), net) for instance, net in changes.items())
    pieces = []
    last = 0
    for (begin, end), net in spans:
        pieces.append(text[last:begin])
        pieces.append(net)
        last = end
    pieces.append(text[last:])
    return "".join(pieces)


def scan_net(text, instance):
    begin, end = scan_data_span(text, instance)
    return text[begin:end]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains", help="scan_chains.txt of the stitch")
    parser.add_argument("--netlist", required=True, help="stitched Verilog netlist")
    parser.add_argument("--out-dir", required=True, help="folder for the faulty copies")
    parser.add_argument("--bypass-chain", type=int, default=3)
    parser.add_argument("--swap-chain", type=int, default=6)
    args = parser.parse_args()

    chains, _ = read_chains(args.chains)
    with open(args.netlist) as netlist:
        text = netlist.read()
    os.makedirs(args.out_dir, exist_ok=True)

    # ------------------------------------------------------------------
    # One flop left out of a chain
    # ------------------------------------------------------------------
    chain = chains[args.bypass_chain]
    middle = len(chain) // 2
    skipped, follower = chain[middle], chain[middle + 1]
    bypass = rewire(text, {follower: scan_net(text, skipped)})
    path = os.path.join(args.out_dir, "scan_bypass.v")
    with open(path, "w") as out:
        out.write(bypass)
    print(f"{path}: chain {args.bypass_chain} skips {skipped} (position {middle})")

    # ------------------------------------------------------------------
    # Two neighbours in a chain swapped
    # ------------------------------------------------------------------
    # previous -> first -> second -> next becomes previous -> second -> first -> next
    chain = chains[args.swap_chain]
    middle = len(chain) // 2
    first, second, following = chain[middle], chain[middle + 1], chain[middle + 2]
    from_previous = scan_net(text, first)
    from_first = scan_net(text, second)
    from_second = scan_net(text, following)
    swap = rewire(text, {second: from_previous, first: from_second, following: from_first})
    path = os.path.join(args.out_dir, "scan_swap.v")
    with open(path, "w") as out:
        out.write(swap)
    print(f"{path}: chain {args.swap_chain} swaps {first} and {second} (positions {middle}, {middle + 1})")


if __name__ == "__main__":
    main()
