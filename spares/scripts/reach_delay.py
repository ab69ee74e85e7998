#!/usr/bin/env python3
# ----------------------------------------------------------------------
# reach_delay.py
# Delay of a detour through an X1 spare gate
# ----------------------------------------------------------------------
"""Prints the delay that a metal-only fix adds to a path when it sends a
net from its driver to a spare gate and back, for detours of several
lengths, at the slow corner.

The driver and the spare are both X1 inverters, the worst of the X1
spares. Each half of the detour is a wire of the flow's signal wire
values, loaded by an X1 input at its end. The added delay is the
driver's delay into the first half less its delay into the pin alone,
the spare's delay into the second half, and both halves' wire delay.
"""
import argparse
import re


def table(cell_text, arc, pin):
    match = re.search(r"pin \(%s\)(.*?)\n    }\n" % pin, cell_text, re.S)
    body = match.group(1)
    found = re.search(arc + r" \(\w+\) \{\s*index_1 \(\"([^\"]+)\"\);\s*index_2 \(\"([^\"]+)\"\);\s*values \((.*?)\);",
                      body, re.S)
    slews = [float(value) for value in found.group(1).split(",")]
    loads = [float(value) for value in found.group(2).split(",")]
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", found.group(3))]
    return slews, loads, rows


def lookup(grid, slew, load):
    slews, loads, rows = grid

    def bracket(axis, value):
        for index in range(len(axis) - 2):
            if value <= axis[index + 1]:
                return index
        return len(axis) - 2

    i = bracket(slews, slew)
    j = bracket(loads, load)
    ts = (slew - slews[i]) / (slews[i + 1] - slews[i])
    tl = (load - loads[j]) / (loads[j + 1] - loads[j])
    low = rows[i][j] + (rows[i][j + 1] - rows[i][j]) * tl
    high = rows[i + 1][j] + (rows[i + 1][j + 1] - rows[i + 1][j]) * tl
    return low + (high - low) * ts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("liberty", help="slow corner Liberty of the cells")
    parser.add_argument("--cell", default="sg13g2_inv_1")
    parser.add_argument("--res-per-um", type=float, required=True, help="kohm per um")
    parser.add_argument("--cap-per-um", type=float, required=True, help="pF per um")
    parser.add_argument("--slew", type=float, default=0.2, help="input slew in ns")
    parser.add_argument("--detours", default="200,300,400,440,500")
    args = parser.parse_args()

    with open(args.liberty) as liberty:
        text = liberty.read()
    start = text.index("cell (%s)" % args.cell)
    cell_text = text[start:text.index("\n  cell (", start + 1)]
    pin_cap = float(re.search(r"pin \(A\)\s*\{[^}]*?capacitance : ([\d.]+);", cell_text, re.S).group(1))
    delays = [table(cell_text, arc, "Y") for arc in ("cell_rise", "cell_fall")]

    def delay(load):
        return max(lookup(grid, args.slew, load) for grid in delays)

    print("%-10s %10s %10s %10s %10s" % ("detour_um", "driver_ns", "spare_ns", "wire_ns", "added_ns"))
    for detour in (float(value) for value in args.detours.split(",")):
        half = detour / 2
        wire_cap = half * args.cap_per_um
        wire_res = half * args.res_per_um
        driver = delay(wire_cap + pin_cap) - delay(pin_cap)
        spare = delay(wire_cap + pin_cap)
        wire = 2 * wire_res * (wire_cap / 2 + pin_cap)
        print("%-10.0f %10.3f %10.3f %10.3f %10.3f" % (detour, driver, spare, wire, driver + spare + wire))


if __name__ == "__main__":
    main()
