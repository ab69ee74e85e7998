#!/usr/bin/env python3
# ----------------------------------------------------------------------
# area_figures.py
# Area figures of a placed or routed layout
# ----------------------------------------------------------------------
"""Area figures of a layout from its DEF, for comparing outlines.

Die and core area, macro area, the rows' area (the core free of macros,
their halos and blockages, where cells can stand), the standard-cell
area without fill cells, the placed utilization (standard cells and
macros over the core) and the placed standard-cell density (standard
cells over the rows' area). With --module, also the local density of
that unit: the mean cell area over window area of the 30 um windows in
which the unit's cells hold at least 60% of the cell area, by cell
origin. Exits 1 when the DEF has no rows or cells.
"""
import argparse
import json
import statistics
import sys
from collections import defaultdict

from check_floorplan import read_def, read_lef

FILL_PREFIXES = ("sg13g2_fill", "sg13g2_decap")
WINDOW_UM = 30.0
UNIT_SHARE = 0.6


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--core", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"),
                        help="core box of the settings, in um")
    parser.add_argument("--name", default="", help="label of the layout in the output")
    parser.add_argument("--module", help="instance whose local density is given, such as u_softchip_rf")
    parser.add_argument("--json", help="write the figures here")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    x0, y0, x1, y1 = design["die"]
    cx0, cy0, cx1, cy1 = args.core
    rows = 0.0
    for site, rx0, _ry, rx1, count_y, _step_y in design["rows"]:
        height = masters[f"site {site}"]["height"]
        rows += (rx1 - rx0) * height * max(count_y, 1)
    cells = fill = macros = 0.0
    count = 0
    windows = defaultdict(lambda: [0.0, 0.0])
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            sys.exit(f"no LEF for {component['master']}")
        area = master["width"] * master["height"]
        if master["block"]:
            macros += area
        elif component["master"].startswith(FILL_PREFIXES):
            fill += area
        else:
            cells += area
            count += 1
            window = windows[(int(component["x"] // WINDOW_UM), int(component["y"] // WINDOW_UM))]
            window[0] += area
            if args.module and name.startswith(args.module + "."):
                window[1] += area
    if rows <= 0 or count == 0:
        sys.exit(f"{args.def_file}: no rows or no standard cells")
    core = (cx1 - cx0) * (cy1 - cy0)
    figures = {
        "layout": args.name or args.def_file,
        "die_um2": round((x1 - x0) * (y1 - y0), 1),
        "core_um2": round(core, 1),
        "macro_um2": round(macros, 1),
        "rows_um2": round(rows, 1),
        "cells": count,
        "cell_um2": round(cells, 1),
        "fill_um2": round(fill, 1),
        "placed_utilization": round((cells + macros) / core, 4),
        "cell_density_free_core": round(cells / rows, 4),
    }
    if args.module:
        unit = [total / WINDOW_UM ** 2 for total, own in windows.values() if own >= UNIT_SHARE * total and own > 0]
        if not unit:
            sys.exit(f"{args.def_file}: no window held by {args.module}")
        figures[f"{args.module}_windows"] = len(unit)
        figures[f"{args.module}_local_density"] = round(statistics.mean(unit), 4)
    for key, value in figures.items():
        print(f"{key:24s} {value}")
    if args.json:
        with open(args.json, "w") as out:
            json.dump(figures, out, indent=2)
            out.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
