#!/usr/bin/env python3
# ----------------------------------------------------------------------
# view_top.py
# Top of the block's ports around its timing model
# ----------------------------------------------------------------------
"""Writes a top module with the block's ports, each wired straight to an
instance of the block, so that a timer reads the block as the chip does:
one cell from its Liberty model."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="netlist of the block")
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    module = re.search(rf"^module\s+{re.escape(args.design)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        sys.exit(f"{args.netlist}: no module {args.design}")
    declared = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", module.group(2), re.M)
    names = [name.strip() for name in module.group(1).split(",")]
    if sorted(name for _, _, name in declared) != sorted(names):
        sys.exit(f"{args.netlist}: port list and declarations of {args.design} differ")

    lines = [f"module {args.design}_chip ({', '.join(names)});"]
    lines += [f"  {direction} {width.strip() + ' ' if width else ''}{name};" for direction, width, name in declared]
    lines.append(f"  {args.design} u_{args.design} (")
    lines.append(",\n".join(f"    .{name}({name})" for name in names))
    lines += ["  );", "endmodule", ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"{len(names)} ports wired to u_{args.design} in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
