#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_changes.py
# Cells and routes changed between two DEF files
# ----------------------------------------------------------------------
import argparse
import hashlib
import re
import sys

FILL = re.compile(r"^(FILLER_|sg13g2_fill_)")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Count the cells and nets that an ECO changed.")
    parser.add_argument("start", help="DEF of the start")
    parser.add_argument("final", help="DEF of the ECO")
    parser.add_argument("--out", required=True, help="report to write")
    parser.add_argument("--list", type=int, default=40, help="names listed of each kind")
    return parser.parse_args()


def statements(path, section):
    inside = False
    current = []
    with open(path) as def_file:
        for line in def_file:
            if not inside:
                if line.startswith(section + " "):
                    inside = True
                continue
            if line.startswith("END " + section):
                return
            current.append(line.strip())
            if line.rstrip().endswith(";"):
                yield " ".join(current)
                current = []


def read_def(path):
    cells = {}
    for text in statements(path, "COMPONENTS"):
        fields = text.split()
        if len(fields) < 3 or fields[0] != "-":
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|LOCKED) \( (-?\d+) (-?\d+) \) (\S+)", text)
        cells[fields[1]] = (fields[2], place.groups()[1:] if place else None)
    nets = {}
    for text in statements(path, "NETS"):
        fields = text.split()
        if len(fields) < 2 or fields[0] != "-":
            continue
        routed = text.find("+ ROUTED")
        wiring = text[routed:] if routed >= 0 else ""
        nets[fields[1]] = hashlib.sha1(wiring.encode()).hexdigest() if wiring else ""
    return cells, nets


def main():
    args = parse_arguments()
    start_cells, start_nets = read_def(args.start)
    final_cells, final_nets = read_def(args.final)
    if not start_cells or not final_cells:
        sys.exit("no components read")

    def logic(cells):
        return {name: value for name, value in cells.items() if not FILL.match(name) and not FILL.match(value[0])}

    start_logic, final_logic = logic(start_cells), logic(final_cells)
    added = sorted(set(final_logic) - set(start_logic))
    removed = sorted(set(start_logic) - set(final_logic))
    kept = set(start_logic) & set(final_logic)
    resized = sorted(name for name in kept if start_logic[name][0] != final_logic[name][0])
    moved = sorted(name for name in kept if start_logic[name][1] != final_logic[name][1])
    fill_start = len(start_cells) - len(start_logic)
    fill_final = len(final_cells) - len(final_logic)
    fill_changed = sum(1 for name in set(start_cells) - set(start_logic)
                       if start_cells[name] != final_cells.get(name))
    rerouted = sorted(name for name, wiring in final_nets.items() if start_nets.get(name) != wiring)
    unrouted = sorted(name for name in set(start_nets) - set(final_nets))

    rows = [
        ("cells added", len(added)),
        ("cells removed", len(removed)),
        ("cells resized", len(resized)),
        ("cells moved", len(moved)),
        ("nets rerouted or new", len(rerouted)),
        ("nets removed", len(unrouted)),
        ("fill cells, start", fill_start),
        ("fill cells, final", fill_final),
        ("fill cells of the start changed", fill_changed),
    ]
    with open(args.out, "w") as report:
        for label, count in rows:
            report.write(f"{label:<36} {count:8d}\n")
        for label, names in (("added", added), ("removed", removed), ("resized", resized),
                             ("moved", moved), ("rerouted", rerouted)):
            report.write(f"\n{label} (first {min(len(names), args.list)} of {len(names)})\n")
            for name in names[:args.list]:
                report.write(f"  {name}\n")
    for label, count in rows:
        print(f"{label:<36} {count:8d}")


if __name__ == "__main__":
    main()
