#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_spares.py
# Placed block held to the spare plan
# ----------------------------------------------------------------------
"""Checks the spare islands of a placed or routed DEF against the
settings of release 2.3.

Exits 1 and names each failed item: an island missing or not whole, a
spare cell that is not fixed, an input not tied to its island's tie
cell, an output that drives a net, a spare on a scan chain, a design
scan flop off the chains, a register out of reach of a spare kind, or
an ID tie cell that is missing or drives more than its read logic.
"""
import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from check_floorplan import placed_box, read_def, read_lef, read_settings  # noqa: E402

FLOPS = re.compile(r"^sg13g2_(s?dfrbpq?_\d|sdfbbp_\d|dllrq_\d)$")


def centre(component, master):
    x0, y0, x1, y1 = placed_box(component, master)
    return (x0 + x1) / 2, (y0 + y1) / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", required=True, help="chain list of the scan stitch")
    parser.add_argument("--json")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    components = design["components"]
    failures = []

    prefix = settings["spare_prefix"]
    columns = int(settings["spare_columns"])
    rows = int(settings["spare_rows"])
    reach = float(settings["spare_reach"])
    mix_words = settings["spare_mix"].split()
    plan = Counter({f"sg13g2_{kind}": int(count) for kind, count in zip(mix_words[::2], mix_words[1::2])})
    tie_low, low_pin = settings["spare_tie_low"].split()
    tie_high, high_pin = settings["spare_tie_high"].split()
    tied_high = set(settings["spare_tied_high_pins"].split())
    fanout = int(settings["spare_tie_fanout"])
    pins = Counter()
    for master_name, count in plan.items():
        for pin, info in masters[master_name]["pins"].items():
            if info["use"] == "SIGNAL" and info["direction"] == "INPUT" and pin != "CLK":
                pins["high" if pin in tied_high else "low"] += count
    plan[tie_low] += -(-pins["low"] // fanout)
    plan[tie_high] += -(-pins["high"] // fanout)
    scan_flops = set(settings["scan_flops"].split())

    # Islands by name
    islands = defaultdict(list)
    for name, component in components.items():
        if name.startswith(prefix):
            match = re.match(re.escape(prefix) + r"(\d+)_(\d+)_", name)
            islands[match.group(0)[:-1] if match else name].append(name)
    expected = [f"{prefix}{column}_{row}" for row in range(rows) for column in range(columns)]
    for island in expected:
        found = Counter(components[name]["master"] for name in islands.get(island, []))
        if not found:
            failures.append(f"island {island}: missing, 0 of {sum(plan.values())} cells")
        elif found != plan:
            short = {master: plan[master] - found[master] for master in plan if found[master] != plan[master]}
            extra = sorted(master for master in found if master not in plan)
            failures.append(f"island {island}: cells differ from the plan, short {short}, extra {extra}")
    for island in sorted(set(islands) - set(expected)):
        failures.append(f"island {island}: not in the plan")

    spares = {name for names in islands.values() for name in names}
    for name in sorted(spares):
        if components[name]["status"] != "FIXED":
            failures.append(f"spare {name}: {components[name]['status']}, not fixed")

    # Inputs tied, outputs open
    net_of = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net
    for name in sorted(spares):
        master_name = components[name]["master"]
        island = re.match(re.escape(prefix) + r"\d+_\d+", name).group(0)
        for pin, info in masters[master_name]["pins"].items():
            if info["use"] != "SIGNAL":
                continue
            net = net_of.get((name, pin))
            if info["direction"] == "INPUT" and pin == "CLK":
                if net is None:
                    failures.append(f"spare {name}/{pin}: clock pin open")
            elif info["direction"] == "INPUT":
                tie = re.compile(re.escape(island) + r"_tie_(low|high)_\d+$")
                drivers = [instance for instance, driver_pin in design["nets"].get(net, [])
                           if tie.match(instance) and driver_pin in (low_pin, high_pin)]
                if not drivers:
                    failures.append(f"spare {name}/{pin}: not tied to a tie cell of {island}")
            elif re.search(r"_tie_(low|high)_\d+$", name):
                others = [instance for instance, _ in design["nets"].get(net, []) if instance != name]
                strays = [instance for instance in others if not instance.startswith(island + "_")]
                if strays:
                    failures.append(f"spare {name}/{pin}: drives {strays[0]} outside its island")
                if len(others) > fanout:
                    failures.append(f"spare {name}/{pin}: {len(others)} loads, over {fanout}")
            elif net is not None and len(design["nets"][net]) > 1:
                failures.append(f"spare {name}/{pin}: output drives net {net}")

    # Scan chains
    chained = set()
    with open(args.chains) as listing:
        for line in listing:
            fields = line.split()
            if len(fields) == 3 and fields[1] != "lockup":
                chained.add(fields[2].replace("\\", ""))
    for name in sorted(spares & chained):
        failures.append(f"spare {name}: on a scan chain")
    off_chain = sorted(name for name, component in components.items()
                       if component["master"] in scan_flops and name not in spares and name not in chained)
    for name in off_chain[:10]:
        failures.append(f"scan flop {name}: on no chain")
    if len(off_chain) > 10:
        failures.append(f"scan flops on no chain: {len(off_chain)} in all")

    # Reach of every register to each kind
    kinds = defaultdict(list)
    for name in spares:
        kinds[components[name]["master"]].append(centre(components[name], masters[components[name]["master"]]))
    registers = [name for name, component in components.items()
                 if name not in spares and FLOPS.match(component["master"])]
    worst = {}
    for master_name in sorted(plan):
        places = kinds.get(master_name, [])
        farthest = (0.0, None)
        for name in registers:
            x, y = centre(components[name], masters[components[name]["master"]])
            nearest = min((abs(x - px) + abs(y - py) for px, py in places), default=float("inf"))
            if nearest > farthest[0]:
                farthest = (nearest, name)
        worst[master_name] = farthest
        if farthest[0] > reach:
            failures.append(f"reach {master_name}: {farthest[1]} lies {farthest[0]:.1f} um from the nearest, "
                            f"over {reach:.0f} um")

    # ID tie cells
    id_pattern = settings["id_tie_cells"].replace(".", r"\.").replace("*", ".*")
    id_ties = sorted(name for name in components if re.fullmatch(id_pattern, name))
    id_distance = 0.0
    if not id_ties:
        failures.append(f"ID tie cells: none matches {settings['id_tie_cells']}")
    for name in id_ties:
        output = "L_HI" if components[name]["master"] == tie_high else "L_LO"
        loads = [(instance, pin) for instance, pin in design["nets"].get(net_of.get((name, output)), []) if instance != name]
        if len(loads) != 1:
            failures.append(f"ID tie {name}: {len(loads)} loads, not one")
            continue
        load = components.get(loads[0][0])
        if load:
            tx, ty = centre(components[name], masters[components[name]["master"]])
            lx, ly = centre(load, masters[load["master"]])
            id_distance = max(id_distance, abs(tx - lx) + abs(ty - ly))

    # Figures
    area = sum(masters[components[name]["master"]]["width"] * masters[components[name]["master"]]["height"]
               for name in spares)
    figures = {
        "islands": len([island for island in expected if island in islands]),
        "spare_cells": len(spares),
        "spare_area_um2": round(area, 1),
        "registers": len(registers),
        "chained_flops": len(chained),
        "farthest_register_um": {master: round(distance, 1) for master, (distance, _) in worst.items()},
        "id_ties": len(id_ties),
        "id_tie_farthest_load_um": round(id_distance, 1),
    }
    for key, value in figures.items():
        print(f"{key:24s} {value}")
    for failure in failures:
        print(f"FAIL {failure}")
    if args.json:
        with open(args.json, "w") as out:
            json.dump({"figures": figures, "failures": failures}, out, indent=2)
    if failures:
        print(f"spare plan check failed: {len(failures)} items")
        return 1
    print("spare plan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
