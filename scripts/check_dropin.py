#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_dropin.py
# Layout held to a released outline, macros and pins
# ----------------------------------------------------------------------
"""Checks that a DEF repeats a released layout's outline exactly.

Release 2.1 drops into the chip in release 2.0's place, so its die, rows,
macro places and orientations, pins (layer, shapes, place, direction),
placement blockages, keep-out and routing-layer settings must equal 2.0's.
The reference is written once from 2.0's final DEF with --write and
committed; the check exits 1 and names every item that differs.
"""
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_settings  # noqa: E402

SETTINGS = ["fp_macro_halo", "fp_macro_gap", "fp_pin_channel", "fp_min_channel", "fp_pin_margin",
            "fp_pin_layer_h", "fp_pin_layer_v", "pdn_macro_halo", "route_bottom_layer", "route_top_layer",
            "clock_bottom_layer"]


def section(text, name, path):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not found:
        sys.exit(f"{path}: no {name} section")
    return found.group(1)


def outline(path):
    with open(path) as def_file:
        text = def_file.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"^DIEAREA (.*?) ;", text, re.M)
    if not units or not die:
        sys.exit(f"{path}: no units or die area")
    rows = sorted(" ".join(line.split()[2:]) for line in re.findall(r"^ROW .*?;", text, re.M))
    macros = {}
    for name, master, place in re.findall(r"^\s*- (\S+) (RM_\S+) (.*?) ;", section(text, "COMPONENTS", path), re.M):
        macros[name.replace("\\", "")] = {"master": master, "place": " ".join(place.replace("+ SOURCE NETLIST", "").split())}
    pins = {}
    for block in re.split(r"\n\s*- ", section(text, "PINS", path))[1:]:
        name = block.split()[0].replace("\\", "")
        pins[name] = " ".join(block.split()[1:]).rstrip(" ;")
    blockages = []
    found = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if found:
        blockages = sorted(" ".join(item.split()) for item in re.split(r"\n\s*- ", found.group(1))[1:])
    return {"units": int(units.group(1)), "die": " ".join(die.group(1).split()), "rows": rows,
            "macros": macros, "pins": pins, "blockages": blockages}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--reference", help="committed outline of the released layout")
    parser.add_argument("--settings", help="layout settings whose keep-outs and layers must equal the reference's")
    parser.add_argument("--write", metavar="JSON", help="write the reference from this DEF instead")
    parser.add_argument("--commit", help="commit of the released layout, recorded with --write")
    args = parser.parse_args()

    found = outline(args.def_file)
    if args.write:
        if not args.settings:
            sys.exit("--write needs --settings of the released layout")
        settings = read_settings(args.settings)
        found["settings"] = {name: settings[name] for name in SETTINGS}
        found["generated"] = f"scripts/check_dropin.py --write from {os.path.basename(args.def_file)} of commit {args.commit}"
        with open(args.write, "w") as out:
            json.dump(found, out, indent=1, sort_keys=True)
            out.write("\n")
        print(f"wrote {args.write}: {len(found['rows'])} rows, {len(found['macros'])} macros, {len(found['pins'])} pins")
        return 0

    if not args.reference or not args.settings:
        sys.exit("the check needs --reference and --settings")
    with open(args.reference) as reference_file:
        reference = json.load(reference_file)
    settings = read_settings(args.settings)
    failures = []

    def compare(item, have, want):
        if have != want:
            failures.append(f"FAIL {item}: {have!r} against {want!r}")

    compare("database units", found["units"], reference["units"])
    compare("die", found["die"], reference["die"])
    compare("row count", len(found["rows"]), len(reference["rows"]))
    for index, (have, want) in enumerate(zip(found["rows"], reference["rows"])):
        compare(f"row {index}", have, want)
    for name in sorted(set(found["macros"]) | set(reference["macros"])):
        compare(f"macro {name}", found["macros"].get(name), reference["macros"].get(name))
    for name in sorted(set(found["pins"]) | set(reference["pins"])):
        compare(f"pin {name}", found["pins"].get(name), reference["pins"].get(name))
    compare("placement blockages", found["blockages"], reference["blockages"])
    for name, want in reference["settings"].items():
        compare(f"setting {name}", settings.get(name), want)

    for failure in failures:
        print(failure)
    summary = (f"{len(found['rows'])} rows, {len(found['macros'])} macros, {len(found['pins'])} pins, "
               f"{len(found['blockages'])} blockages, {len(reference['settings'])} settings")
    if failures:
        print(f"outline check failed: {len(failures)} items differ from {args.reference}")
        return 1
    print(f"outline equal to {args.reference}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
