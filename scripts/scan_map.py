#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_map.py
# Scan chain listing checked and turned into a bench include
# ----------------------------------------------------------------------
import argparse
import re
import sys
from collections import defaultdict

SCAN_CELL = re.compile(r"^\s*(sg13g2_sdf\w+)\s+(\\\S+|\S+)\s", re.M)


def netlist_name(listed):
    plain = listed.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain


def read_chains(path):
    chains = defaultdict(list)
    lockups = defaultdict(list)
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3 or not fields[0].isdigit():
                sys.exit(f"{path}:{number}: expected 'chain clock instance'")
            chain, clock, instance = int(fields[0]), fields[1], netlist_name(fields[2])
            if clock == "lockup":
                lockups[chain].append(instance)
            else:
                chains[chain].append(instance)
    return chains, lockups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains", help="scan_chains.txt of the stitch")
    parser.add_argument("--netlist", required=True, help="stitched Verilog netlist")
    parser.add_argument("--expect", type=int, default=8, help="number of chains")
    parser.add_argument("--out", required=True, help="include file for the bench")
    args = parser.parse_args()

    chains, lockups = read_chains(args.chains)
    with open(args.netlist) as netlist:
        text = netlist.read()

    # ------------------------------------------------------------------
    # Checks against the netlist
    # ------------------------------------------------------------------
    errors = []
    if sorted(chains) != list(range(args.expect)):
        errors.append(f"chains listed {sorted(chains)}, expected 0 to {args.expect - 1}")
    width = re.search(r"^\s*output\s*\[(\d+):0\]\s*scan_out\s*;", text, re.M)
    if not width or int(width.group(1)) + 1 != args.expect:
        errors.append(f"scan_out of the netlist is not {args.expect} bits wide")

    scan_cells = {name for _, name in SCAN_CELL.findall(text)}
    listed = [name for chain in chains.values() for name in chain]
    duplicates = len(listed) - len(set(listed))
    missing = [name for name in listed if name not in scan_cells]
    unlisted = scan_cells - set(listed)
    if duplicates:
        errors.append(f"{duplicates} flops listed twice")
    if missing:
        errors.append(f"{len(missing)} listed flops not in the netlist, first {missing[0]}")
    if unlisted:
        errors.append(f"{len(unlisted)} scan flops of the netlist in no chain, first {sorted(unlisted)[0]}")
    for chain, names in lockups.items():
        for name in names:
            if not re.search(r"\s" + re.escape(name) + r"\s*\(", text):
                errors.append(f"lockup latch {name} of chain {chain} not in the netlist")

    lengths = [len(chains.get(chain, [])) for chain in range(args.expect)]
    print(f"scan listing: {len(chains)} chains, {len(listed)} flops, "
          f"{sum(len(names) for names in lockups.values())} lockup latches, "
          f"{len(scan_cells)} scan flops in the netlist")
    for chain in range(args.expect):
        print(f"  chain {chain}  {lengths[chain]:5d} flops  {len(lockups.get(chain, []))} lockups")
    if errors:
        for error in errors:
            print(f"scan listing error: {error}")
        sys.exit(1)

    # ------------------------------------------------------------------
    # Bench include
    # ------------------------------------------------------------------
    with open(args.out, "w") as out:
        out.write("// ----------------------------------------------------------------------\n")
        out.write(f"// {args.out.rsplit('/', 1)[-1]}\n")
        out.write("// Chain lengths and flop outputs in shift order\n")
        out.write("// ----------------------------------------------------------------------\n")
        out.write(f"localparam int CHAINS     = {args.expect};\n")
        out.write(f"localparam int MAX_LENGTH = {max(lengths)};\n")
        out.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n\n")
        out.write("wire [MAX_LENGTH-1:0] chain_state [CHAINS];\n\n")
        for chain in range(args.expect):
            for position, name in enumerate(chains[chain]):
                out.write(f"assign chain_state[{chain}][{position}] = dut.{name} .Q;\n")
            for position in range(len(chains[chain]), max(lengths)):
                out.write(f"assign chain_state[{chain}][{position}] = 1'b0;\n")


if __name__ == "__main__":
    main()
