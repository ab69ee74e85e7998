#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_floorplan.py
# Placed block held to its floorplan and scan targets
# ----------------------------------------------------------------------
"""Checks a placed DEF of the block against the flow settings.

Exits 1 and names each failed item when the starting utilization, the
aspect, a macro's edge or orientation, a keep-out, a pin side, the scan
chains or the routing layers stray from their targets.
"""
import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def read_settings(path):
    script = (f"source {path}\n"
              "foreach name [info vars] { if {![array exists $name] && $name ni {argv argv0 argc env tcl_interactive auto_path tcl_library tcl_patchLevel tcl_version tcl_pkgPath tcl_platform errorInfo errorCode}} { puts \"$name\\t[string map {\\n { }} [set $name]]\" } }\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    return dict(line.split("\t", 1) for line in result.stdout.splitlines() if "\t" in line)


def read_lef(paths):
    masters = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for name, width, height in re.findall(r"^SITE\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            masters[f"site {name}"] = {"width": float(width), "height": float(height), "block": False, "pins": {}}
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                use = re.search(r"USE (\w+)", pin_body)
                rects = [tuple(map(float, r)) for r in re.findall(r"RECT ([\d.\-]+) ([\d.\-]+) ([\d.\-]+) ([\d.\-]+)", pin_body)]
                pins[pin] = {"direction": direction.group(1) if direction else "INPUT",
                             "use": use.group(1) if use else "SIGNAL", "rects": rects}
            masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                             "block": "CLASS BLOCK" in body, "pins": pins}
    return masters


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "blockages": [], "nets": {}, "routed_layers": set()}
    with open(path) as def_file:
        text = def_file.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = list(map(float, re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()))
    design["die"] = [value / units for value in die]
    for row in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        site = row.group(1)
        x, y, count_x, count_y, step_x, step_y = map(float, row.groups()[1:])
        design["rows"].append((site, x / units, y / units, (x + count_x * step_x) / units, count_y, step_y / units))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for name, master, status, x, y, orient in re.findall(r"- (\S+) (\S+)(?: \+ SOURCE \w+)?(?: \+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+))? ;", section.group(1)):
        design["components"][name.replace("\\", "")] = {"master": master, "status": status or "UNPLACED",
                                                       "x": float(x or 0) / units, "y": float(y or 0) / units, "orient": orient or "N"}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for block in re.split(r"\n\s*- ", section.group(1))[1:]:
        name = block.split()[0].replace("\\", "")
        layer = re.search(r"LAYER (\S+)", block)
        place = re.search(r"(?:PLACED|FIXED) \( (\S+) (\S+) \)", block)
        if place:
            design["pins"][name] = {"x": float(place.group(1)) / units, "y": float(place.group(2)) / units,
                                    "layer": layer.group(1) if layer else None}
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for rect in re.findall(r"- PLACEMENT.*?RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", section.group(1), re.S):
            design["blockages"].append([float(value) / units for value in rect])
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if section:
        for block in re.split(r"\n\s*- ", section.group(1))[1:]:
            name = block.split()[0].replace("\\", "")
            head = block.split("+")[0]
            design["nets"][name] = [(inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
            for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", block):
                design["routed_layers"].add(layer)
    return design


def placed_box(component, master):
    width, height = master["width"], master["height"]
    if ORIENT.get(component["orient"], "R0") in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_side(component, master):
    """Edge of the placed macro that holds its signal pins."""
    lows = [rect[1] for pin in master["pins"].values() if pin["use"] == "SIGNAL" for rect in pin["rects"]]
    highs = [rect[3] for pin in master["pins"].values() if pin["use"] == "SIGNAL" for rect in pin["rects"]]
    lower = max(highs) < master["height"] / 2
    upper = min(lows) > master["height"] / 2
    orient = ORIENT.get(component["orient"], "R0")
    if lower or upper:
        flipped = orient in ("MX", "R180")
        return "south" if lower != flipped else "north"
    return "unknown"


def report(figures, failures, json_path):
    figures["failures"] = failures
    if json_path:
        with open(json_path, "w") as out:
            json.dump(figures, out, indent=2)
    for key, value in figures.items():
        if key != "failures":
            print(f"{key:<22} {value}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{'floorplan check failed' if failures else 'floorplan check passed'}: {len(failures)} failure(s)")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--start", help="DEF of the floorplan, whose cells make the starting area; default the placed DEF")
    parser.add_argument("--sync-list", help="synchronizer first stages, which may end no chain")
    parser.add_argument("--lef", nargs="*", help="LEF files in place of those the settings name")
    parser.add_argument("--tolerance", type=float, help="utilization tolerance; default the settings' fp_util_tolerance")
    parser.add_argument("--record-utilization", action="store_true",
                        help="report the starting utilization without holding it to the settings' window")
    parser.add_argument("--chain-tolerance", type=int, help="flops by which the chains may differ; default 1%% of the longest, at least 1")
    parser.add_argument("--outline-only", action="store_true", help="check the outline and the starting utilization alone")
    parser.add_argument("--json", help="write the figures and items here")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lefs = args.lef or [settings["tech_lef"], settings["cell_lef"]] + [
        next(path for path in (f"{settings['platform']}/lef/{macro}.lef", f"{settings['kit']}/sg13g2_sram/lef/{macro}.lef")
             if os.path.exists(path)) for macro in settings["macros"].split()]
    masters = read_lef(lefs)
    design = read_def(args.def_file)
    failures = []
    figures = {}

    def check(ok, item, detail=""):
        if not ok:
            failures.append(f"{item}: {detail}" if detail else item)

    # Outline and starting utilization
    design["rows"] = [(x, y, x_end, y + (count_y - 1) * step_y + masters[f"site {site}"]["height"])
                      for site, x, y, x_end, count_y, step_y in design["rows"]]
    x0 = min(row[0] for row in design["rows"])
    y0 = min(row[1] for row in design["rows"])
    x1 = max(row[2] for row in design["rows"])
    y1 = max(row[3] for row in design["rows"])
    core_area = (x1 - x0) * (y1 - y0)
    start = read_def(args.start) if args.start else design
    scan_map = dict(zip(settings["scan_flop_map"].split()[0::2], settings["scan_flop_map"].split()[1::2]))
    cell_area = macro_area = 0.0
    for name, component in start["components"].items():
        master = masters.get(component["master"])
        if master is None:
            continue
        if master["block"]:
            macro_area += master["width"] * master["height"]
        else:
            twin = masters.get(scan_map.get(component["master"], component["master"]), master)
            cell_area += twin["width"] * twin["height"]
    utilization = (cell_area + macro_area) / core_area
    target = float(settings["fp_utilization"])
    tolerance = args.tolerance if args.tolerance is not None else float(settings["fp_util_tolerance"])
    figures.update(core_um=[round(x1 - x0, 2), round(y1 - y0, 2)], die_um=design["die"][2:],
                   utilization=round(utilization, 4), cell_area_um2=round(cell_area, 1), macro_area_um2=round(macro_area, 1))
    check(args.record_utilization or abs(utilization - target) <= tolerance, "starting utilization",
          f"{utilization:.4f} against {target} +/- {tolerance}")
    fixed_die = [float(value) for value in settings["fp_die"].split()]
    fixed_core = [float(value) for value in settings["fp_core"].split()]
    check(all(abs(a - b) < 0.005 for a, b in zip(design["die"], fixed_die)), "die as frozen",
          f"{design['die']} against {fixed_die}")
    check(all(abs(a - b) < 0.005 for a, b in zip((x0, y0, x1, y1), fixed_core)), "core as frozen",
          f"{[round(v, 2) for v in (x0, y0, x1, y1)]} against {fixed_core}")
    aspect = (design["die"][2] - design["die"][0]) / (design["die"][3] - design["die"][1])
    check(abs(aspect - float(settings["fp_aspect"])) <= 0.02, "die aspect", f"{aspect:.3f}")
    if args.outline_only:
        return report(figures, failures, args.json)

    # Macros: edge, orientation, pins towards the logic
    blocks = {name: component for name, component in design["components"].items()
              if masters.get(component["master"], {}).get("block")}
    buffers = sorted(name for name, c in blocks.items() if c["master"] == settings["sram_512x32"])
    contexts = {name: c for name, c in blocks.items() if c["master"] == settings["sram_256x64"]}
    channel = float(settings["fp_pin_channel"])
    check(len(buffers) == 4 and len(contexts) == 2, "macro count", f"{len(buffers)} buffers, {len(contexts)} context banks")
    boxes = {name: placed_box(c, masters[c["master"]]) for name, c in blocks.items()}
    near = lambda a, b: abs(a - b) < 0.01
    if len(buffers) == 4:
        h = masters[settings["sram_512x32"]]["height"]
        expected = [(y0, "north"), (y0 + h + channel, "south"), (y1 - 2 * h - channel, "north"), (y1 - h, "south")]
        for name, (y, side) in zip(buffers, expected):
            box = boxes[name]
            check(near(box[0], x0), f"{name} on the west edge", f"x {box[0]}")
            check(near(box[1], y), f"{name} height", f"y {box[1]} against {y:.2f}")
            check(pin_side(blocks[name], masters[blocks[name]["master"]]) == side, f"{name} pins face {side}",
                  ORIENT.get(blocks[name]["orient"]))
    buffer_east = max((boxes[name][2] for name in buffers), default=x0)
    for name, component in contexts.items():
        box = boxes[name]
        south = "ctx_carrier" in name
        side = pin_side(component, masters[component["master"]])
        check(near(box[1], y0) if south else near(box[3], y1), f"{name} on the {'south' if south else 'north'} edge")
        check(box[0] >= buffer_east, f"{name} east of the buffers")
        check(side == ("north" if south else "south"), f"{name} pins face the logic", f"{side}")
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            check(not (a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]), f"{first} overlaps {second}")

    # Keep-outs: halos, blockages and the pin channels
    halo = float(settings["fp_macro_halo"])
    intruders = defaultdict(int)
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["block"]:
            continue
        box = placed_box(component, master)
        for macro, mbox in boxes.items():
            if box[0] < mbox[2] + halo and mbox[0] - halo < box[2] and box[1] < mbox[3] + halo and mbox[1] - halo < box[3]:
                intruders[f"halo of {macro}"] += 1
        for blockage in design["blockages"]:
            if box[0] < blockage[2] and blockage[0] < box[2] and box[1] < blockage[3] and blockage[1] < box[3]:
                intruders["placement blockage"] += 1
    for where, count in intruders.items():
        check(False, f"cells in the {where}", f"{count}")
    if len(buffers) == 4:
        for low, high in ((buffers[0], buffers[1]), (buffers[2], buffers[3])):
            gap = (boxes[low][0], boxes[low][3], boxes[low][2], boxes[high][1])
            rows = [row for row in design["rows"] if row[1] >= gap[1] and row[3] <= gap[3] and row[0] < gap[2]]
            check(len(rows) > 0, f"pin channel between {low} and {high} open to placement")

    # Pin sides
    die = design["die"]
    def side_of(pin):
        distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"], "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        return min(distances, key=distances.get)
    groups = [("s_axis_", "west"), ("m_sym_", "east"), ("ahb_", "north"), ("hclk", "north"), ("hresetn", "north"),
              ("scan_", "south"), ("test_mode", "south"), ("clk", "south"), ("rst_n", "south")]
    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        wanted = next((side for prefix, side in groups if name == prefix or name.startswith(prefix) and prefix.endswith("_")), None)
        check(wanted is None or side_of(pin) == wanted, f"pin {name} on the {wanted} edge", side_of(pin))
        check(pin["layer"] is None or LAYERS.index(pin["layer"]) <= LAYERS.index("Metal5"), f"pin {name} above Metal5", pin["layer"])
        if name.startswith("s_axis_") and len(buffers) == 4:
            check(boxes[buffers[1]][3] <= pin["y"] <= boxes[buffers[2]][1], f"pin {name} between the buffer pairs", f"y {pin['y']}")
        if (name.startswith("ahb_") or name in ("hclk", "hresetn")) and contexts:
            sync = [boxes[n] for n in contexts if "ctx_sync" in n]
            check(not sync or pin["x"] >= sync[0][2], f"pin {name} east of the north context bank", f"x {pin['x']}")

    # Routing layers
    bottom, top = settings["route_bottom_layer"], settings["route_top_layer"]
    check(top == "Metal5", "signal routing tops out at Metal5", top)
    check(LAYERS.index(bottom) >= LAYERS.index("Metal1") and LAYERS.index(bottom) <= LAYERS.index(top), "routing layers Metal1 to Metal5", f"{bottom}-{top}")
    check(LAYERS.index(settings["clock_bottom_layer"]) <= LAYERS.index("Metal5"), "clock layers within Metal5")
    high = sorted(layer for layer in design["routed_layers"] if layer in LAYERS and LAYERS.index(layer) > LAYERS.index("Metal5"))
    check(not high, "no signal wire above Metal5", " ".join(high))

    # Scan chains, traced through buffers and lockup latches
    sinks = defaultdict(list)
    net_of = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
            sinks[net].append((inst, pin))
    def outputs(inst):
        master = masters.get(design["components"][inst]["master"])
        return [pin for pin, data in master["pins"].items() if data["direction"] == "OUTPUT" and data["use"] == "SIGNAL"]
    scan_flops = set(settings["scan_flops"].split())
    lockup = settings["scan_lockup"]
    chains = []
    sync_firsts = set()
    if args.sync_list:
        with open(args.sync_list) as listing:
            sync_firsts = {line.strip() for line in listing if line.strip()}
    count = int(settings["scan_chains"])
    def next_in_chain(net):
        """The scan element or output that a chain net reaches through buffers."""
        found, pending, visited = [], [net], set()
        while pending:
            current = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            for inst, pin in sinks[current]:
                if inst == "PIN":
                    if pin.startswith(settings["scan_out_port"]):
                        found.append(("out", pin))
                    continue
                master = design["components"].get(inst, {}).get("master", "")
                if master in scan_flops and pin == "SCD" or master == lockup and pin == "D":
                    found.append((inst, "Q"))
                elif re.search(r"_(buf|inv|dlygate)", master) and pin == "A":
                    pending.append(net_of.get((inst, outputs(inst)[0])))
        return found

    for index in range(count):
        net = net_of.get(("PIN", f"{settings['scan_in_port']}[{index}]"))
        length, last, seen = 0, None, set()
        while net and net not in seen:
            seen.add(net)
            found = next_in_chain(net)
            if len(found) != 1:
                check(False, f"scan chain {index} traced", f"{len(found)} successors after {last}")
                break
            inst, pin = found[0]
            if inst == "out":
                break
            if design["components"][inst]["master"] != lockup:
                length += 1
                last = inst
            net = net_of.get((inst, pin))
        chains.append((length, last))
    lengths = [length for length, _ in chains]
    figures["scan_chain_lengths"] = lengths
    if any(lengths):
        check(len(lengths) == count, "scan chain count", f"{len(lengths)}")
        spread = args.chain_tolerance if args.chain_tolerance is not None else max(1, 0.01 * max(lengths))
        check(max(lengths) - min(lengths) <= spread, "scan chains balanced", f"{lengths}")
        for index, (length, last) in enumerate(chains):
            check(length > 0, f"scan chain {index} reaches its output")
            check(last not in sync_firsts, f"scan chain {index} ends on a synchronizer first stage", str(last))
    else:
        check(False, "scan chains stitched", "no chain found from the scan inputs")

    return report(figures, failures, args.json)

if __name__ == "__main__":
    sys.exit(main())
