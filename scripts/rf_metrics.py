#!/usr/bin/env python3
# ----------------------------------------------------------------------
# rf_metrics.py
# Register file cell area and read-port wire lengths
# ----------------------------------------------------------------------
import argparse
import json
import os
import re
import sys
from collections import defaultdict

# Pins that carry scan, clock or reset rather than read data
NON_DATA_PINS = {"SCD", "SCE", "CLK", "GATE", "GATE_N", "RESET_B", "SET_B"}
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate)")


def plain(name):
    return name.replace("\\", "")


def module_of(instance):
    name = plain(instance)
    return name.split(".", 1)[0] if "." in name else ""


# ----------------------------------------------------------------------
# LEF: cell sizes, pin directions and pin centres
# ----------------------------------------------------------------------
def read_lefs(paths):
    cells = {}
    for path in paths:
        macro = pin = None
        in_port = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": (0.0, 0.0), "pins": {}}
                    cells[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"direction": "INPUT", "centre": None}
                    macro["pins"][words[1]] = pin
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "PORT":
                    in_port = True
                elif pin is not None and words[0] == "RECT" and in_port and pin["centre"] is None:
                    x0, y0, x1, y1 = map(float, words[1:5])
                    pin["centre"] = ((x0 + x1) / 2, (y0 + y1) / 2)
                elif words[0] == "END":
                    if in_port:
                        in_port = False
                    elif pin is not None:
                        pin = None
                    elif len(words) > 1 and words[1] in cells:
                        macro = None
    return cells


# ----------------------------------------------------------------------
# DEF: placement and the wiring of every net
# ----------------------------------------------------------------------
# Sum of the wire segments of one net, in DEF units; vias add nothing
def routed_length(wiring):
    length = 0
    for path in re.split(r"\b(?:ROUTED|NEW)\b", wiring)[1:]:
        path = path.split("RECT")[0].split("VIRTUAL")[0]
        last = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", path):
            if last is None:
                last = (int(x), int(y))
                continue
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            length += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
    return length


def read_def(path):
    units = 1000
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", text)
                place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                components[match.group(1)] = {
                    "master": match.group(2),
                    "location": (int(place.group(1)), int(place.group(2))) if place else None,
                    "orient": place.group(3) if place else "N",
                }
            else:
                head, _, rest = text.partition("+")
                name = head.split()[1]
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                nets[name] = {
                    "pins": [(instance, pin) for instance, pin in pins if instance != "PIN"],
                    "length": routed_length(rest) if "ROUTED" in rest else None,
                    "clock": bool(re.search(r"\+\s*USE\s+CLOCK", rest)),
                }
    return units, components, nets


def pin_point(components, cells, units, instance, pin):
    component = components[instance]
    width, height = cells[component["master"]]["size"]
    centre = cells[component["master"]]["pins"].get(pin, {}).get("centre") or (width / 2, height / 2)
    x, y = centre
    orient = component["orient"]
    if orient in ("S", "FN"):
        x = width - x
    if orient in ("S", "FS"):
        y = height - y
    origin_x, origin_y = component["location"]
    return origin_x / units + x, origin_y / units + y


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--module", default="u_softchip_rf", help="instance of the register file")
    parser.add_argument("--json", required=True, help="report file")
    parser.add_argument("--top", type=int, default=5, help="longest nets listed")
    args = parser.parse_args()

    cells = read_lefs(args.lef)
    units, components, nets = read_def(args.def_file)
    prefix = args.module + "."

    # ------------------------------------------------------------------
    # Area
    # ------------------------------------------------------------------
    members = [name for name in components if plain(name).startswith(prefix)]
    if not members:
        sys.exit(f"no instance under {args.module} in {args.def_file}")
    area = 0.0
    by_master = defaultdict(int)
    for name in members:
        master = components[name]["master"]
        width, height = cells[master]["size"]
        area += width * height
        by_master[master] += 1
    flops = sum(count for master, count in by_master.items() if re.match(r"sg13g2_s?df", master))
    clock_gates = sum(count for master, count in by_master.items() if "lgcp" in master)
    xs = [components[name]["location"][0] / units for name in members]
    ys = [components[name]["location"][1] / units for name in members]

    # ------------------------------------------------------------------
    # Read-port nets
    # ------------------------------------------------------------------
    # Nets driven from inside the register file that reach data pins of
    # other units, directly or through the router's repeaters at the top
    def direction(instance, pin):
        return cells[components[instance]["master"]]["pins"].get(pin, {}).get("direction", "INPUT")

    driver_of = {}
    loads_of = {}
    for name, net in nets.items():
        drivers = [(i, p) for i, p in net["pins"] if direction(i, p) == "OUTPUT"]
        driver_of[name] = drivers[0] if drivers else None
        loads_of[name] = [(i, p) for i, p in net["pins"] if direction(i, p) != "OUTPUT"]
    net_of_output = {driver: name for name, driver in driver_of.items() if driver}

    def is_repeater(instance):
        return module_of(instance) == "" and REPEATER.match(components[instance]["master"])

    def outputs_of(instance):
        pins = cells[components[instance]["master"]]["pins"]
        return [net_of_output.get((instance, pin)) for pin, data in pins.items()
                if data["direction"] == "OUTPUT" and net_of_output.get((instance, pin))]

    # Synthesis leaves shared logic and the router its repair cells at the
    # top level, which is no unit, so such cells are looked through
    def readers(name, seen):
        found = set()
        for instance, pin in loads_of[name]:
            if pin in NON_DATA_PINS or plain(instance).startswith(prefix):
                continue
            if module_of(instance):
                found.add(module_of(instance))
                continue
            for output in outputs_of(instance):
                if output not in seen:
                    seen.add(output)
                    found |= readers(output, seen)
        return found

    # The net and the repeater nets after it that still lead to a reader,
    # which leaves out the scan output buffers
    def tree(name, seen):
        total = [name]
        for instance, pin in loads_of[name]:
            if pin in NON_DATA_PINS or not is_repeater(instance):
                continue
            for output in outputs_of(instance):
                if output not in seen and readers(output, {output}):
                    seen.add(output)
                    total += tree(output, seen)
        return total

    method = "routed"
    read_nets = []
    for name, net in nets.items():
        driver = driver_of[name]
        if net["clock"] or not driver or not plain(driver[0]).startswith(prefix):
            continue
        reached = readers(name, {name})
        if not reached:
            continue
        lengths = []
        for member in tree(name, {name}):
            length = nets[member]["length"]
            if length is None:
                method = "half-perimeter"
                points = [pin_point(components, cells, units, i, p) for i, p in nets[member]["pins"]]
                length_um = (max(p[0] for p in points) - min(p[0] for p in points)
                             + max(p[1] for p in points) - min(p[1] for p in points)) if points else 0.0
            else:
                length_um = length / units
            lengths.append(length_um)
        read_nets.append({
            "net": plain(name),
            "driver": f"{plain(driver[0])}/{driver[1]}",
            "readers": sorted(reached),
            "length_um": round(lengths[0], 2),
            "with_repeaters_um": round(sum(lengths), 2),
            "repeaters": len(lengths) - 1,
        })

    if not read_nets:
        sys.exit(f"no net leaves {args.module} for another unit")
    by_length = sorted(read_nets, key=lambda entry: entry["length_um"], reverse=True)
    by_tree = sorted(read_nets, key=lambda entry: entry["with_repeaters_um"], reverse=True)
    reader_counts = defaultdict(int)
    for entry in read_nets:
        for reader in entry["readers"]:
            reader_counts[plain(reader)] += 1

    report = {
        "def": args.def_file,
        "module": args.module,
        "cells": len(members),
        "flops": flops,
        "clock_gates": clock_gates,
        "cell_area_um2": round(area, 1),
        "bounding_box_um": [round(min(xs), 2), round(min(ys), 2), round(max(xs), 2), round(max(ys), 2)],
        "length_method": method,
        "read_net_rule": f"driven from {args.module}, reaching a data pin of another unit",
        "read_nets": len(read_nets),
        "read_nets_by_reader": dict(sorted(reader_counts.items())),
        "longest_net": by_length[0],
        "longest_nets": by_length[:args.top],
        "longest_with_repeaters": by_tree[0],
        "mean_length_um": round(sum(entry["length_um"] for entry in read_nets) / len(read_nets), 2),
    }
    os.makedirs(os.path.dirname(os.path.abspath(args.json)), exist_ok=True)
    with open(args.json, "w") as out:
        json.dump(report, out, indent=2)
        out.write("\n")

    # ------------------------------------------------------------------
    # Summary
    # ------------------------------------------------------------------
    longest, widest = by_length[0], by_tree[0]
    print(f"{args.module}: {len(members)} cells ({flops} flops, {clock_gates} clock gates), "
          f"cell area {area:.1f} um2")
    print(f"read-port nets: {len(read_nets)}, {method} lengths, mean {report['mean_length_um']} um, "
          f"readers {', '.join(f'{k} {v}' for k, v in report['read_nets_by_reader'].items())}")
    print(f"longest net: {longest['net']} {longest['length_um']} um, from {longest['driver']} "
          f"to {', '.join(longest['readers'])}")
    print(f"longest with repeaters: {widest['net']} {widest['with_repeaters_um']} um "
          f"over {widest['repeaters'] + 1} nets")
    print(f"report: {args.json}")


if __name__ == "__main__":
    main()
