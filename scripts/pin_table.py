#!/usr/bin/env python3
# ----------------------------------------------------------------------
# pin_table.py
# Pin table of the routed block from its DEF
# ----------------------------------------------------------------------
import argparse
import fnmatch
import re
import sys
from collections import OrderedDict

GROUPS = [
    ("Sample stream", ["s_axis_*"]),
    ("Symbol stream", ["m_sym_*"]),
    ("AHB-Lite slave", ["ahb_*"]),
    ("Clocks and resets", ["clk", "rst_n", "hclk", "hresetn"]),
    ("Test", ["test_mode", "scan_en", "scan_in*", "scan_out*"]),
    ("Supplies", ["VDD", "VSS"]),
]

DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}

# Shape offsets turned by the pin's orientation
TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class TableError(Exception):
    pass


# ----------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------
def read_def(path):
    with open(path) as handle:
        text = handle.read()

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        raise TableError(f"{path}: no UNITS, DIEAREA or PINS section")
    dbu = float(units.group(1))
    die_box = [int(value) / dbu for value in die.groups()]

    pins = []
    for entry in section.group(1).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            raise TableError(f"{path}: cannot read pin entry '{' '.join(words[:6])}'")
        pin = {"name": words[1], "direction": None, "shapes": []}
        layer = None
        place = None
        index = 2
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "LAYER":
                layer = words[index + 1]
                numbers = [int(value) for value in words[index + 3:index + 10] if value.lstrip("-").isdigit()]
                pin["shapes"].append((layer, numbers[:4]))
            elif word in ("PLACED", "FIXED", "COVER"):
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            index += 1
        if place is None or not pin["shapes"] or pin["direction"] is None:
            raise TableError(f"{path}: pin {pin['name']} has no placement, shape or direction")
        x, y, orientation = place
        turn = TURNS[orientation]
        boxes = []
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            ax, ay = turn(x0, y0)
            bx, by = turn(x1, y1)
            boxes.append((layer, [(x + min(ax, bx)) / dbu, (y + min(ay, by)) / dbu,
                                  (x + max(ax, bx)) / dbu, (y + max(ay, by)) / dbu]))
        pin["boxes"] = boxes
        pins.append(pin)
    return die_box, pins


# ----------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------
def um(value):
    return f"{value:,.2f}"


def edge_of(box, die):
    x0, y0, x1, y1 = box
    touches = []
    if abs(x0 - die[0]) < 1e-6:
        touches.append(("west", (y0 + y1) / 2))
    if abs(x1 - die[2]) < 1e-6:
        touches.append(("east", (y0 + y1) / 2))
    if abs(y0 - die[1]) < 1e-6:
        touches.append(("south", (x0 + x1) / 2))
    if abs(y1 - die[3]) < 1e-6:
        touches.append(("north", (x0 + x1) / 2))
    if len(touches) != 1:
        return None
    return touches[0]


def group_of(name):
    base = name.split("[", 1)[0]
    for group, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
            return group
    return None


def signal_row(bits, die):
    """One row for a single pin or a whole bus, positions in bit order."""
    placed = []
    for bit, pin in bits:
        if len(pin["boxes"]) != 1:
            raise TableError(f"signal pin {pin['name']} has {len(pin['boxes'])} shapes")
        layer, box = pin["boxes"][0]
        found = edge_of(box, die)
        if found is None:
            raise TableError(f"signal pin {pin['name']} is not on exactly one die edge")
        placed.append((bit, DIRECTIONS[pin["direction"]], found[0], layer, found[1]))

    kinds = {(direction, edge, layer) for _, direction, edge, layer, _ in placed}
    if len(kinds) != 1:
        raise TableError(f"bus {bits[0][1]['name']} spreads over directions, edges or layers: {sorted(kinds)}")
    direction, edge, layer = kinds.pop()

    first, last = placed[0], placed[-1]
    if len(placed) == 1:
        name = bits[0][1]["name"]
        where = um(first[4])
    else:
        name = f"{bits[0][1]['name'].split('[')[0]}[{last[0]}:{first[0]}]"
        steps = [b[4] - a[4] for a, b in zip(placed, placed[1:])]
        where = f"{um(first[4])} to {um(last[4])}"
        if max(steps) - min(steps) < 0.01:
            where += f", pitch {abs(steps[0]):.2f}"
    return (edge, first[4]), (name, direction, edge, layer, where)


def supply_row(pin):
    layers = {layer for layer, _ in pin["boxes"]}
    centres = sorted((box[0] + box[2]) / 2 for _, box in pin["boxes"])
    widths = {round(box[2] - box[0], 3) for _, box in pin["boxes"]}
    if len(layers) != 1:
        raise TableError(f"supply pin {pin['name']} on several layers: {sorted(layers)}")
    steps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
    where = f"x {um(centres[0])} to {um(centres[-1])}, {len(centres)} straps"
    if len(steps) == 1:
        where += f", pitch {steps.pop():.2f}"
    if len(widths) == 1:
        where += f", {widths.pop():.2f} wide"
    bottom = min(box[1] for _, box in pin["boxes"])
    top = max(box[3] for _, box in pin["boxes"])
    where += f", y {um(bottom)} to {um(top)}"
    return pin["name"], DIRECTIONS[pin["direction"]], "top face", layers.pop(), where


def build_rows(die, pins):
    grouped = OrderedDict((group, []) for group, _ in GROUPS)
    buses = OrderedDict()
    for pin in pins:
        group = group_of(pin["name"])
        if group is None:
            raise TableError(f"pin {pin['name']} belongs to no interface")
        if group == "Supplies":
            grouped[group].append((("", 0.0), supply_row(pin)))
            continue
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        key = (group, match.group(1) if match else pin["name"])
        buses.setdefault(key, []).append((int(match.group(2)) if match else 0, pin))

    for (group, _), bits in buses.items():
        bits.sort(key=lambda item: item[0])
        grouped[group].append(signal_row(bits, die))
    return [(group, [row for _, row in sorted(rows, key=lambda item: item[0])])
            for group, rows in grouped.items() if rows]


# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------
def simple_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_table(groups, out, source, commit):
    rows = []
    for group, group_rows in groups:
        for index, row in enumerate(group_rows):
            rows.append([group if index == 0 else ""] + list(row))
    lines = [
        f".. Generated by scripts/pin_table.py from {source}{f' at commit {commit}' if commit else ''}, do not edit",
        ".. " + "-" * 70,
        f".. {out.split('/')[-1]}",
        ".. Pin table of the routed block",
        ".. " + "-" * 70,
        "",
    ]
    lines += simple_table(["Interface", "Pin", "Dir", "Edge", "Layer", "Position (um)"], rows)
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(rows)


def main():
    parser = argparse.ArgumentParser(description="Pin table of the routed block")
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    parser.add_argument("--commit", default="")
    args = parser.parse_args()

    try:
        die, pins = read_def(args.def_file)
        groups = build_rows(die, pins)
    except (OSError, TableError) as error:
        print(f"pin table failed: {error}", file=sys.stderr)
        return 1
    count = write_table(groups, args.out, args.def_file, args.commit)
    print(f"{len(pins)} pins in {count} rows written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
