#!/usr/bin/env python3
# ----------------------------------------------------------------------
# netlist_modules.py
# Cell counts by module and synchronizer first stages
# ----------------------------------------------------------------------
"""Reads the hierarchical gate netlist of synthesis.

Writes the count and area of cells under each instance of the top, and
the flat names of the first-stage flops of every synchronizer module.
"""
import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def plain(name):
    return name[1:] if name.startswith("\\") else name


def base_module(name):
    return re.sub(r"__[0-9a-f]+$", "", re.sub(r"\$\d+$", "", name))


def read_modules(path):
    modules = defaultdict(list)
    current = None
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                current = line.split()[1].split("(")[0]
                continue
            if line.startswith("endmodule"):
                current = None
                continue
            match = INSTANCE.match(line)
            if current and match and match.group(1) not in KEYWORDS:
                modules[current].append((plain(match.group(1)), plain(match.group(2))))
    return modules


def read_areas(lef_paths):
    areas = {}
    for path in lef_paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    areas[macro] = float(words[1]) * float(words[3])
                    macro = None
    return areas


def walk(modules, module, path, visit):
    for cell, name in modules.get(module, []):
        child = path + (name,)
        if cell in modules:
            walk(modules, cell, child, visit)
        else:
            visit(cell, child)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--depth", type=int, default=1)
    parser.add_argument("--sync-modules", nargs="*", default=["sync_2ff", "reset_sync"])
    parser.add_argument("--sync-stage", default="stage1")
    parser.add_argument("--counts", required=True)
    parser.add_argument("--sync-list", required=True)
    args = parser.parse_args()

    modules = read_modules(args.netlist)
    if args.top not in modules:
        sys.exit(f"no module {args.top} in {args.netlist}")
    areas = read_areas(args.lef)

    # Instance paths of each module, so cells can be told by their module
    module_of = {(): args.top}
    def note(module, path):
        for cell, name in modules.get(module, []):
            if cell in modules:
                child = path + (name,)
                module_of[child] = cell
                note(cell, child)
    note(args.top, ())

    counts = defaultdict(lambda: [0, 0.0, 0])
    firsts = []

    def visit(cell, path):
        group = path[:args.depth] if len(path) > args.depth else ()
        entry = counts[group]
        entry[0] += 1
        entry[1] += areas.get(cell, 0.0)
        if "df" in cell:
            entry[2] += 1
        owner = module_of.get(path[:-1], args.top)
        if base_module(owner) in args.sync_modules and path[-1].startswith(args.sync_stage) and "df" in cell:
            firsts.append(".".join(path))

    walk(modules, args.top, (), visit)

    with open(args.counts, "w") as report:
        report.write(f"{'instance':<40} {'module':<20} {'cells':>8} {'flops':>7} {'area um2':>12}\n")
        for group in sorted(counts, key=lambda path: [re.sub(r"\d+", lambda m: m.group().zfill(6), part) for part in path]):
            cells, area, flops = counts[group]
            name = ".".join(group) or "(top level)"
            module = base_module(module_of[group])
            report.write(f"{name:<40} {module:<20} {cells:>8} {flops:>7} {area:>12.1f}\n")
        total = [sum(entry[i] for entry in counts.values()) for i in range(3)]
        report.write(f"{'total':<40} {'':<20} {total[0]:>8} {total[2]:>7} {total[1]:>12.1f}\n")

    with open(args.sync_list, "w") as listing:
        for name in sorted(firsts):
            listing.write(name + "\n")


if __name__ == "__main__":
    main()
