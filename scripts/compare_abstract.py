#!/usr/bin/env python3
# ----------------------------------------------------------------------
# compare_abstract.py
# Abstract held to a released abstract's outline and pins
# ----------------------------------------------------------------------
"""Compares an abstract LEF with a released one: the macro's class,
origin, size and site, and every pin's direction, use and shapes must be
equal; the obstructions and each pin's antenna figures (ANTENNA* lines,
which follow the block's own routing) may differ and are counted, not
compared. Exits 1 and names each pin or field that differs.
"""
import argparse
import re
import sys


def read_abstract(path):
    with open(path) as lef:
        text = lef.read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    if not macro:
        sys.exit(f"{path}: no MACRO")
    body = macro.group(2)
    pins = {}
    for name, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.S | re.M):
        lines = [" ".join(line.split()) for line in pin_body.splitlines() if line.strip()]
        pins[name] = (
            [line for line in lines if not line.startswith("ANTENNA")],
            [line for line in lines if line.startswith("ANTENNA")],
        )
    header = body.split("  PIN ", 1)[0]
    fields = {key: " ".join(value.split()) for key, value in re.findall(r"^\s*(CLASS|ORIGIN|FOREIGN|SIZE|SYMMETRY|SITE)\s+(.*?);", header, re.M)}
    return macro.group(1), fields, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef")
    parser.add_argument("--reference", required=True, help="abstract of the released layout")
    args = parser.parse_args()

    name, fields, pins = read_abstract(args.lef)
    reference_name, reference_fields, reference_pins = read_abstract(args.reference)
    failures = []
    antenna_changed = 0
    if name != reference_name:
        failures.append(f"FAIL macro name {name} against {reference_name}")
    for key in sorted(set(fields) | set(reference_fields)):
        if fields.get(key) != reference_fields.get(key):
            failures.append(f"FAIL {key}: {fields.get(key)!r} against {reference_fields.get(key)!r}")
    for pin in sorted(set(pins) | set(reference_pins)):
        if pin not in pins or pin not in reference_pins:
            failures.append(f"FAIL pin {pin}: {'missing' if pin not in pins else 'not in the reference'}")
        elif pins[pin][0] != reference_pins[pin][0]:
            failures.append(f"FAIL pin {pin}: shapes or fields differ from the reference")
        elif pins[pin][1] != reference_pins[pin][1]:
            antenna_changed += 1
    for failure in failures:
        print(failure)
    if failures:
        print(f"abstract check against {args.reference} failed: {len(failures)} items")
        return 1
    print(f"abstract equal to {args.reference} in outline and {len(pins)} pins "
          f"(direction, use, layers and shapes); antenna figures differ on {antenna_changed} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
