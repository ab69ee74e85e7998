#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_abstract.py
# Abstract LEF of the block held to its layout
# ----------------------------------------------------------------------
"""Checks the block's abstract LEF against the routed DEF.

Exits 1 and names each failed item when the size strays from the die,
a signal pin leaves the edge or layer of its group, a supply pin strays
from the TopMetal1 straps, or Metal1 to TopMetal1 are left open or
obstruct a pin.
"""
import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_settings  # noqa: E402

UNITS = 1000
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
OBSTRUCTED = LAYERS[:LAYERS.index("TopMetal1") + 1]

# Pin groups and their edges, after the specification, section 9.3 (Pins)
GROUPS = [
    ("sample stream", r"s_axis_.*", "west"),
    ("symbol stream", r"m_sym_.*", "east"),
    ("AHB-Lite port", r"ahb_.*|hclk|hresetn", "north"),
    ("scan and test", r"scan_.*|test_mode|clk|rst_n", "south"),
]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


def units(text):
    return round(float(text) * UNITS)


def read_lef(path, macro=None):
    """Size, pins and obstructions of one macro, in database units."""
    with open(path) as lef:
        text = lef.read()
    blocks = re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    if macro:
        blocks = [block for block in blocks if block[0] == macro]
    if not blocks:
        raise SystemExit(f"{path}: no MACRO {macro or ''}")
    name, body = blocks[0]
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\n", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", pin_body)
        use = re.search(r"USE (\w+)", pin_body)
        pins[pin] = {"direction": direction.group(1) if direction else None,
                     "use": use.group(1) if use else "SIGNAL", "shapes": shapes(pin_body)}
    obs = re.search(r"^\s*OBS\n(.*?)^\s*END\n", body, re.S | re.M)
    obstructions = defaultdict(list)
    for layer, rect in shapes(obs.group(1) if obs else ""):
        obstructions[layer].append(rect)
    return {"name": name, "size": (units(size.group(1)), units(size.group(2))) if size else None,
            "pins": pins, "obs": obstructions}


def shapes(body):
    """(layer, rect) of every RECT under a LAYER statement."""
    found, layer = [], None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer:
            x0, y0, x1, y1 = (units(word) for word in words[1:5])
            found.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
    return found


def read_def(path, macro_names):
    """Die, pins, macro placements and TopMetal1 straps of a DEF."""
    design = {"pins": {}, "macros": {}, "straps": defaultdict(set)}
    section, net, pin, scale = None, None, None, 1.0
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = UNITS / float(words[3])
            elif words[0] == "DIEAREA":
                values = [round(float(word) * scale) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = tuple(values[:4])
            elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif words[0] == "NETS":
                break
            elif section == "COMPONENTS" and words[0] == "-" and words[2] in macro_names:
                place = re.search(r"(PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", line)
                design["macros"][words[1]] = (words[2], round(float(place.group(2)) * scale),
                                              round(float(place.group(3)) * scale), place.group(4))
            elif section == "PINS":
                if words[0] == "-":
                    pin = words[1].replace("\\", "")
                    design["pins"][pin] = re.search(r"DIRECTION (\w+)", line).group(1) if "DIRECTION" in line else None
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                stripe = re.search(r"(?:ROUTED|NEW) TopMetal1 (\d+) .*?\( (\S+) (\S+) \) \( (\S+) (\S+) \)", line)
                if stripe and net:
                    width = round(float(stripe.group(1)) * scale)
                    x0, y0 = (round(float(value) * scale) for value in stripe.group(2, 3))
                    x1 = x0 if stripe.group(4) == "*" else round(float(stripe.group(4)) * scale)
                    y1 = y0 if stripe.group(5) == "*" else round(float(stripe.group(5)) * scale)
                    half = width // 2
                    if x0 == x1:
                        rect = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                    else:
                        rect = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                    design["straps"][net].add(rect)
    if "die" not in design:
        raise SystemExit(f"{path}: no DIEAREA")
    return design


def uncovered(box, rects):
    """Parts of box that the rectangles leave open, as x spans."""
    x0, y0, x1, y1 = box
    edges = sorted({x0, x1} | {rect[0] for rect in rects if x0 < rect[0] < x1} | {rect[2] for rect in rects if x0 < rect[2] < x1})
    open_spans = []
    for left, right in zip(edges, edges[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        reach = y0
        for low, high in spans:
            if low > reach:
                break
            reach = max(reach, high)
        if reach < y1:
            open_spans.append((left, right))
    return open_spans


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def microns(value):
    return f"{value / UNITS:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract LEF of the block")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the block")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef-macros", nargs="*", default=[], help="LEFs of the SRAMs, for the pin ranges")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    block = read_lef(args.lef)
    sizes = {}
    for path in args.lef_macros:
        macro = read_lef(path)
        sizes[macro["name"]] = macro["size"]
    design = read_def(args.def_file, set(sizes))
    failures = []

    def check(ok, item, detail=""):
        if not ok:
            failures.append(f"{item}: {detail}" if detail else item)

    # Size against the die
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    check(die[:2] == (0, 0), "die starts at the origin", f"{microns(die[0])} {microns(die[1])}")
    check(block["size"] == (width, height), "SIZE equals the die",
          f"{' x '.join(map(microns, block['size'] or (0, 0)))} against {microns(width)} x {microns(height)}")
    fixed = None
    if settings.get("fp_die"):
        x0, y0, x1, y1 = (units(value) for value in settings["fp_die"].split())
        fixed = (x1 - x0, y1 - y0)
    elif settings.get("fp_die_width") and settings.get("fp_die_height"):
        fixed = (units(settings["fp_die_width"]), units(settings["fp_die_height"]))
    if fixed:
        check(block["size"] == fixed, "SIZE equals the fixed die of the settings", " x ".join(map(microns, fixed)))
    print(f"{'size':<22} {microns(block['size'][0])} x {microns(block['size'][1])} um"
          f"{', the fixed die of the settings' if fixed else ' (the settings fix no die; compared with the DEF)'}")

    # Signal pins: names, edges and layers
    signals = {name: pin for name, pin in block["pins"].items() if name not in SUPPLIES}
    def_signals = {name for name in design["pins"] if name not in SUPPLIES}
    for name in sorted(def_signals - set(signals)):
        check(False, f"pin {name} missing from the abstract")
    for name in sorted(set(signals) - def_signals):
        check(False, f"pin {name} not in the layout")
    edge_layer = {"west": settings["fp_pin_layer_h"], "east": settings["fp_pin_layer_h"],
                  "north": settings["fp_pin_layer_v"], "south": settings["fp_pin_layer_v"]}
    ranges = pin_ranges(design, sizes)
    if sizes:
        check(len(ranges) == 3, "SRAMs that bound the pin ranges found in the DEF", f"{len(design['macros'])} SRAMs")
    for name, pin in sorted(signals.items()):
        group = next((group for group in GROUPS if re.fullmatch(group[1], name)), None)
        if group is None:
            check(False, f"pin {name} in no group of the pin plan")
            continue
        label, _, edge = group
        if not pin["shapes"]:
            check(False, f"pin {name} has no shape")
            continue
        layers = sorted({layer for layer, _ in pin["shapes"]})
        check(layers == [edge_layer[edge]], f"pin {name} on {edge_layer[edge]}", " ".join(layers))
        found = sorted({side for _, rect in pin["shapes"] for side in sides(rect, width, height)})
        check(found == [edge], f"pin {name} on the {edge} edge ({label})", " ".join(found) or "inside the die")
        if edge in ranges and found == [edge]:
            low, high, where = ranges[edge]
            along = [(rect[1], rect[3]) if edge in ("west", "east") else (rect[0], rect[2]) for _, rect in pin["shapes"]]
            check(all(low <= a and b <= high for a, b in along), f"pin {name} {where}",
                  " ".join(f"{microns(a)}-{microns(b)}" for a, b in along))
        if name in design["pins"] and design["pins"][name]:
            check(pin["direction"] == design["pins"][name], f"pin {name} direction", f"{pin['direction']} against {design['pins'][name]}")
    print(f"{'signal pins':<22} {len(signals)}")

    # Supply pins on the TopMetal1 straps
    for net, use in SUPPLIES.items():
        pin = block["pins"].get(net)
        if pin is None:
            check(False, f"supply pin {net} missing")
            continue
        check(pin["use"] == use, f"supply pin {net} USE {use}", pin["use"])
        layers = sorted({layer for layer, _ in pin["shapes"]})
        check(layers == ["TopMetal1"], f"supply pin {net} on TopMetal1", " ".join(layers) or "no shape")
        shapes_lef = {rect for layer, rect in pin["shapes"] if layer == "TopMetal1"}
        straps = design["straps"].get(net, set())
        check(bool(straps), f"TopMetal1 straps of {net} in the DEF")
        check(shapes_lef == straps, f"supply pin {net} equals its TopMetal1 straps",
              f"{len(shapes_lef - straps)} shapes off the straps, {len(straps - shapes_lef)} straps without a shape")
        print(f"{'straps ' + net:<22} {len(straps)} in the DEF, {len(shapes_lef)} in the abstract")

    # Obstructions: Metal1 to TopMetal1 closed except at the pins
    pin_shapes = defaultdict(list)
    for pin in block["pins"].values():
        for layer, rect in pin["shapes"]:
            pin_shapes[layer].append(rect)
    box = (0, 0, width, height)
    for layer in OBSTRUCTED:
        holes = uncovered(box, block["obs"].get(layer, []) + pin_shapes.get(layer, []))
        check(not holes, f"{layer} obstructed over the die", f"{len(holes)} open spans from x {microns(holes[0][0])}" if holes else "")
        blocked = [rect for rect in pin_shapes.get(layer, []) for obs in block["obs"].get(layer, []) if overlaps(rect, obs)]
        check(not blocked, f"{layer} pins free of obstructions", f"{len(blocked)} pin shapes under an obstruction")
    above = sorted({layer for layer in list(block["obs"]) + list(pin_shapes) if layer not in OBSTRUCTED})
    check(not above, "nothing above TopMetal1, which the chip owns", " ".join(above))
    print(f"{'obstructed layers':<22} {' '.join(layer for layer in LAYERS if block['obs'].get(layer))}")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{'abstract check failed' if failures else 'abstract check passed'}: {len(failures)} failure(s)")
    return 1 if failures else 0


def sides(rect, width, height):
    found = []
    if rect[0] == 0:
        found.append("west")
    if rect[2] == width:
        found.append("east")
    if rect[1] == 0:
        found.append("south")
    if rect[3] == height:
        found.append("north")
    return found


def pin_ranges(design, sizes):
    """Spans of each edge that the pin plan leaves to its group."""
    boxes = {}
    for instance, (master, x, y, orient) in design["macros"].items():
        w, h = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            w, h = h, w
        for label in ("u_sbuf0", "u_sbuf1", "u_sbuf2", "u_sbuf3", "u_ctx_carrier", "u_ctx_sync"):
            if f"{label}." in f"{instance}." or instance.endswith(label):
                boxes[label] = (x, y, x + w, y + h)
    ranges = {}
    if "u_sbuf1" in boxes and "u_sbuf2" in boxes:
        ranges["west"] = (boxes["u_sbuf1"][3], boxes["u_sbuf2"][1], "between the buffer pairs")
    if "u_ctx_sync" in boxes:
        ranges["north"] = (boxes["u_ctx_sync"][2], design["die"][2], "east of u_ctx_sync")
    if "u_ctx_carrier" in boxes:
        ranges["south"] = (boxes["u_ctx_carrier"][2], design["die"][2], "east of u_ctx_carrier")
    return ranges


if __name__ == "__main__":
    sys.exit(main())
