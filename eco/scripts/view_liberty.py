#!/usr/bin/env python3
# ----------------------------------------------------------------------
# view_liberty.py
# Margins and banner on the block's timing model
# ----------------------------------------------------------------------
"""Rewrites the timing model of the block as the hand-off carries it.

Every setup and hold constraint and every late clock-to-output delay is
raised by the model margin, and every early clock-to-output delay is
lowered by it, so that no arc is tighter than flat timing. The early
groups of a clock-to-output arc are those with an sdf_cond.

A port bounded by a maximum delay that leaves the clock latency out
(--latency-free PORT) gets a setup check against the clock pin, which
counts from the edge at the clock pin and so credits the insertion delay
of the register behind it. Its constraint is raised by the clock's
largest insertion delay (max_clock_tree_path) times the late derate, at
the same clock slew, which is at least the delay that was credited.

The tool's first line gives way to a banner that names the generator.
"""
import argparse
import re
import sys

RULE = "-" * 70
CHECKS = {"setup_rising", "setup_falling", "hold_rising", "hold_falling"}
CONSTRAINTS = {"rise_constraint", "fall_constraint"}
DELAYS = {"cell_rise", "cell_fall"}
EDGES = {"rising_edge", "falling_edge"}


class LibertyError(Exception):
    pass


def parse_numbers(text):
    return [[float(item) for item in row.split(",")] for row in re.findall(r'"([^"]*)"', text)]


def format_numbers(rows, indent):
    lines = [",".join(f"{value:.5f}".rstrip("0").rstrip(".") if value else "0" for value in row) for row in rows]
    joined = f'",\\\n{indent}"'.join(lines)
    return f'{indent}values("{joined}");'


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = 0
    while index < len(axis) - 2 and point > axis[index + 1]:
        index += 1
    weight = (point - axis[index]) / (axis[index + 1] - axis[index])
    return values[index] + weight * (values[index + 1] - values[index])


class Model:
    """The model's text as lines, with the tables that can be edited."""

    def __init__(self, text):
        self.lines = text.split("\n")
        self.templates = {}
        self.tables = []
        self.edited = {}
        self.parse()

    def parse(self):
        stack = []
        template = None
        for number, line in enumerate(self.lines):
            stripped = line.strip()
            opened = re.match(r'(\w+)\s*\(([^)]*)\)\s*\{$', stripped)
            if opened:
                kind, argument = opened.group(1), opened.group(2).strip().strip('"')
                stack.append({"kind": kind, "name": argument, "start": number, "attributes": {}})
                if kind == "lu_table_template":
                    template = self.templates.setdefault(argument, {})
                continue
            if stripped == "}":
                if not stack:
                    raise LibertyError(f"line {number + 1}: unbalanced brace")
                group = stack.pop()
                if stack and stack[-1]["kind"] == "timing" and group["kind"] in CONSTRAINTS | DELAYS:
                    pin = next((item for item in reversed(stack) if item["kind"] == "pin"), None)
                    self.tables.append({"pin": pin["name"] if pin else None, "timing": stack[-1],
                                        "kind": group["kind"], "template": group["name"],
                                        "start": group["start"], "end": number})
                if group["kind"] == "lu_table_template":
                    template = None
                continue
            attribute = re.match(r'(\w+)\s*:\s*(.*?)\s*;$', stripped)
            if attribute and stack:
                stack[-1]["attributes"][attribute.group(1)] = attribute.group(2).strip('"')
            if template is not None:
                index = re.match(r'(index_\d)\s*\((.*)\)\s*;$', stripped)
                if index:
                    template[index.group(1)] = parse_numbers(index.group(2))[0]
                variable = re.match(r'(variable_\d)\s*:\s*(\w+)\s*;$', stripped)
                if variable:
                    template[variable.group(1)] = variable.group(2)
        if stack:
            raise LibertyError("unclosed groups at the end of the model")

    def values(self, table):
        if table["start"] in self.edited:
            return self.edited[table["start"]]
        body = "\n".join(self.lines[table["start"] + 1:table["end"]]).strip()
        if not body.startswith("values(") or body.count("(") != 1:
            raise LibertyError(f"pin {table['pin']}: {table['kind']} table holds more than its values")
        rows = parse_numbers(body)
        if not rows:
            raise LibertyError(f"pin {table['pin']}: empty {table['kind']} table")
        return rows

    def replace(self, table, rows):
        self.edited[table["start"]] = rows

    def text(self):
        ends = {table["start"]: table["end"] for table in self.tables}
        out, number = [], 0
        while number < len(self.lines):
            out.append(self.lines[number])
            if number in self.edited:
                first = self.lines[number + 1]
                indent = first[:len(first) - len(first.lstrip())]
                out.append(format_numbers(self.edited[number], indent))
                number = ends[number]
                continue
            number += 1
        return "\n".join(out)


def margins(model, margin):
    counts = {"check": 0, "late": 0, "early": 0}
    for table in model.tables:
        timing = table["timing"]["attributes"]
        kind = timing.get("timing_type")
        if kind in CHECKS and table["kind"] in CONSTRAINTS:
            shift, label = margin, "check"
        elif kind in EDGES and table["kind"] in DELAYS:
            early = "sdf_cond" in timing
            shift, label = (-margin, "early") if early else (margin, "late")
        else:
            continue
        rows = [[value + shift for value in row] for row in model.values(table)]
        model.replace(table, rows)
        counts[label] += 1
    return counts


def tree_delays(model, clock):
    """Largest insertion delay of a clock pin, by its input slew."""
    found = [table for table in model.tables
             if table["pin"] == clock and table["timing"]["attributes"].get("timing_type") == "max_clock_tree_path"]
    if not found:
        raise LibertyError(f"no max_clock_tree_path at clock pin {clock}")
    axis, curves = None, []
    for table in found:
        template = model.templates[table["template"]]
        if template.get("variable_1") != "input_net_transition":
            raise LibertyError(f"{clock}: clock tree path not indexed by input slew")
        axis = template["index_1"]
        curves.append(model.values(table)[0])
    return axis, [max(column) for column in zip(*curves)]


def latency_free(model, port, derate):
    changed = 0
    for table in model.tables:
        timing = table["timing"]["attributes"]
        if table["pin"] != port or timing.get("timing_type") not in ("setup_rising", "setup_falling"):
            continue
        if table["kind"] not in CONSTRAINTS:
            continue
        axis, delays = tree_delays(model, timing["related_pin"])
        template = model.templates[table["template"]]
        if template.get("variable_1") != "related_pin_transition":
            raise LibertyError(f"{port}: setup table not indexed first by the clock slew")
        rows = model.values(table)
        clock_axis = template["index_1"]
        if len(rows) != len(clock_axis):
            raise LibertyError(f"{port}: setup table rows do not follow the clock slew")
        shifted = [[value + derate * interpolate(axis, delays, slew) for value in row]
                   for row, slew in zip(rows, clock_axis)]
        model.replace(table, shifted)
        changed += 1
    if changed == 0:
        raise LibertyError(f"no setup check at port {port}")
    return changed


def banner(text, name, generator):
    text = re.sub(r"\A/\*[^\n]*generated-by[^\n]*\*/\n", "", text)
    head = f"/* {RULE}\n * {name}\n * Generated by {generator}; do not edit\n * {RULE} */\n"
    return head + text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", help="model as the tool wrote it")
    parser.add_argument("--out", required=True)
    parser.add_argument("--margin", type=float, required=True, help="model margin, ns")
    parser.add_argument("--latency-free", action="append", default=[], metavar="PORT")
    parser.add_argument("--late-derate", type=float, default=1.0)
    parser.add_argument("--generator", required=True)
    args = parser.parse_args()

    try:
        with open(args.liberty) as handle:
            model = Model(handle.read())
        counts = margins(model, args.margin)
        if not counts["check"] or not counts["late"] or not counts["early"]:
            raise LibertyError(f"model without checks or early and late output delays: {counts}")
        for port in args.latency_free:
            latency_free(model, port, args.late_derate)
        text = banner(model.text(), args.out.rsplit("/", 1)[-1], args.generator)
    except (OSError, LibertyError) as error:
        print(f"{args.liberty}: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"{args.out}: {counts['check']} check, {counts['late']} late and {counts['early']} early tables "
          f"moved by {args.margin * 1000:.0f} ps; latency-free ports: {' '.join(args.latency_free) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
