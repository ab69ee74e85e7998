#!/usr/bin/env python3
# ----------------------------------------------------------------------
# port_timing.py
# Insertion delay and port timing tables, Liberty against flat
# ----------------------------------------------------------------------
import argparse
import fnmatch
import re
import sys
from collections import defaultdict

CORNERS = {
    "slow": "slow, 1.08 V, 125 C",
    "typ": "typical, 1.20 V, 25 C",
    "fast": "fast, 1.32 V, -40 C",
}


class TimingError(Exception):
    pass


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                return
            raise TimingError(f"Liberty: cannot read near '{text[position:position + 40]}'")
        position = match.end()
        comment, quoted, mark, _, word = match.groups()
        if comment:
            continue
        if quoted is not None:
            yield quoted[1:-1]
        elif mark:
            yield mark
        elif word:
            yield word


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    position = 0

    def take_args():
        nonlocal position
        args = []
        position += 1
        while stream[position] != ")":
            if stream[position] != ",":
                args.append(stream[position])
            position += 1
        position += 1
        return args

    def group_body(group):
        nonlocal position
        while stream[position] != "}":
            name = stream[position]
            position += 1
            if stream[position] == ":":
                position += 1
                value = []
                while stream[position] != ";":
                    value.append(stream[position])
                    position += 1
                position += 1
                group.attributes[name] = " ".join(value)
            elif stream[position] == "(":
                args = take_args()
                if stream[position] == "{":
                    position += 1
                    child = Group(name, args)
                    group_body(child)
                    group.groups.append(child)
                else:
                    if stream[position] == ";":
                        position += 1
                    group.attributes[name] = args
            else:
                raise TimingError(f"{path}: unexpected '{stream[position]}' after {name}")
        position += 1

    if stream[0] != "library":
        raise TimingError(f"{path}: not a Liberty library")
    position = 1
    library = Group("library", take_args())
    position += 1
    group_body(library)
    return library


def numbers(values):
    return [[float(item) for item in row.split(",")] for row in values]


def interpolate(axis, value):
    """Index and weight of value on axis, extrapolating at both ends."""
    if len(axis) == 1:
        return 0, 0.0
    index = 0
    while index < len(axis) - 2 and value > axis[index + 1]:
        index += 1
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


class Library:
    def __init__(self, path):
        self.path = path
        root = parse_liberty(path)
        self.templates = {}
        for template in root.find("lu_table_template"):
            variables = [template.attributes.get(f"variable_{n}") for n in (1, 2)]
            axes = [numbers(template.attributes[f"index_{n}"])[0] if f"index_{n}" in template.attributes else None
                    for n in (1, 2)]
            self.templates[template.args[0]] = (variables, axes)
        cell = root.find("cell")
        if len(cell) != 1:
            raise TimingError(f"{path}: expected one cell")
        self.pins = {}
        for group in cell[0].groups:
            if group.kind == "pin":
                self.pins[group.args[0]] = group
            elif group.kind == "bus":
                for pin in group.find("pin"):
                    self.pins[pin.args[0]] = pin

    def lookup(self, table, variables):
        kind = table.args[0] if table.args else "scalar"
        values = numbers(table.attributes["values"])
        if kind == "scalar":
            return values[0][0]
        names, axes = self.templates[kind]
        points = [variables[name] for name in names if name]
        if len(values) == 1:
            index, weight = interpolate(axes[0], points[0])
            row = values[0]
            return row[index] + weight * (row[index + 1] - row[index]) if len(row) > 1 else row[0]
        row_index, row_weight = interpolate(axes[0], points[0])
        column_index, column_weight = interpolate(axes[1], points[1])

        def at(row):
            line = values[row]
            return line[column_index] + column_weight * (line[column_index + 1] - line[column_index])

        return at(row_index) + row_weight * (at(row_index + 1) - at(row_index))

    def arcs(self, pin_name, timing_type, early=None):
        pin = self.pins.get(pin_name)
        if pin is None:
            raise TimingError(f"{self.path}: no pin {pin_name}")
        found = []
        for timing in pin.find("timing"):
            if timing.attributes.get("timing_type") != timing_type:
                continue
            # Early times stand in the groups that carry an sdf_cond
            if early is not None and ("sdf_cond" in timing.attributes) != early:
                continue
            found.append(timing)
        return found

    def value(self, pin_name, timing_type, table_kinds, variables, pick, early=None):
        results = []
        for timing in self.arcs(pin_name, timing_type, early):
            for table_kind, transition in table_kinds:
                for table in timing.find(table_kind):
                    results.append(self.lookup(table, variables(transition)))
        if not results:
            raise TimingError(f"{self.path}: no {timing_type} arc at {pin_name}")
        return pick(results)


# ----------------------------------------------------------------------
# Flat figures
# ----------------------------------------------------------------------
def read_reports(paths):
    figures = defaultdict(dict)
    for path in paths:
        with open(path) as handle:
            header = handle.readline().split()
            if header != ["record", "corner", "name", "kind", "rise", "fall"]:
                raise TimingError(f"{path}: unexpected header {header}")
            for number, line in enumerate(handle, 2):
                words = line.split("\t")
                if len(words) != 6:
                    raise TimingError(f"{path}:{number}: cannot read '{line.strip()}'")
                record, corner, name, kind, rise, fall = words
                figures[corner][(record, name, kind)] = (float(rise), float(fall))
    return figures


def read_loads(sdc_path):
    loads = []
    with open(sdc_path) as handle:
        for line in handle:
            match = re.match(r"\s*set_load\s+([\d.]+)\s+\[get_ports\b.*\{([^}]*)\}\]", line)
            if match:
                loads.append((float(match.group(1)), match.group(2).split()))
    return loads


def load_of(port, loads):
    for value, patterns in loads:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return value
    raise TimingError(f"no set_load for output {port}")


def clock_of(port):
    return "hclk" if port.startswith("ahb_") or port == "hresetn" else "clk"


# ----------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------
def simple_table(header, rows, aligns):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(text).rjust(width) if align == "r" else str(text).ljust(width)
                 for text, width, align in zip(row, widths, aligns)]
        return "  ".join(cells).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def banner(out, what, source, commit):
    return [
        f".. Generated by scripts/port_timing.py from {source}{f' at commit {commit}' if commit else ''}, do not edit",
        ".. " + "-" * 70,
        f".. {out.split('/')[-1]}",
        f".. {what}",
        ".. " + "-" * 70,
        "",
    ]


def ns(value):
    return f"{value:.3f}"


def clock_table(figures, libraries, corners):
    rows = []
    for clock in ("clk", "hclk"):
        for corner in corners:
            data = figures[corner]
            latency = {kind: data[("latency", clock, kind)][0]
                       for kind in ("min", "mean", "max", "reference", "registers")}
            if abs(latency["mean"] - latency["reference"]) > 0.002:
                raise TimingError(f"{clock} at {corner}: mean {latency['mean']:.4f} ns but the "
                                  f"constraints' reference {latency['reference']:.4f} ns")
            slew = data[("clock", clock, "slew")]
            library = libraries[corner]
            tree = [library.value(clock, kind, [("cell_rise", 0)], lambda _: {"input_net_transition": slew[0]}, max)
                    for kind in ("min_clock_tree_path", "max_clock_tree_path")]
            rows.append([clock, CORNERS[corner], f"{int(latency['registers']):,}", ns(latency["min"]),
                         ns(latency["mean"]), ns(latency["max"]), ns(tree[0]), ns(tree[1])])
    return simple_table(["Clock", "Corner", "Registers", "Min (ns)", "Mean (ns)", "Max (ns)",
                         "Liberty min (ns)", "Liberty max (ns)"], rows, "lllrrrrr")


def port_figures(port, data, library, loads, label):
    """Liberty and flat figures of one port at one corner, by arc."""
    clock = clock_of(port)
    clock_slew = data[("clock", clock, "slew")][0]
    period = data[("clock", clock, "period")][0]
    if ("port", port, "required_max") in data:
        slew = data[("port", port, "slew")]

        def variables(transition):
            return {"related_pin_transition": clock_slew, "constrained_pin_transition": slew[transition]}

        constraint = [("rise_constraint", 0), ("fall_constraint", 1)]
        return [
            ("setup", library.value(port, "setup_rising", constraint, variables, max),
             [period - min(data[(record, port, "required_max")]) for record in label]),
            ("hold", library.value(port, "hold_rising", constraint, variables, max),
             [max(data[(record, port, "required_min")]) for record in label]),
        ]
    if ("port", port, "arrival_max") in data:
        load = load_of(port, loads)

        def variables(_):
            return {"input_net_transition": clock_slew, "total_output_net_capacitance": load}

        cells = [("cell_rise", 0), ("cell_fall", 1)]
        return [
            ("clock to output, max", library.value(port, "rising_edge", cells, variables, max, early=False),
             [max(data[(record, port, "arrival_max")]) for record in label]),
            ("clock to output, min", library.value(port, "rising_edge", cells, variables, min, early=True),
             [min(data[(record, port, "arrival_min")]) for record in label]),
        ]
    raise TimingError(f"{port}: no flat figures")


def ports_table(figures, libraries, corners, loads):
    ports = []
    for (record, name, _) in figures[corners[0]]:
        if record == "port" and name not in ports:
            ports.append(name)
    rows = []
    for port in ports:
        per_corner = [port_figures(port, figures[corner], libraries[corner], loads, ("bare", "port"))
                      for corner in corners]
        for index in range(len(per_corner[0])):
            row = [port if index == 0 else "", clock_of(port) if index == 0 else "", per_corner[0][index][0]]
            for arcs in per_corner:
                _, liberty, (bare, constrained) = arcs[index]
                row += [ns(liberty), ns(bare), ns(constrained)]
            rows.append(row)
    header = ["Port", "Clock", "Arc"]
    for corner in corners:
        title = corner.capitalize()
        header += [f"{title} Liberty", f"{title} flat", f"{title} margins"]
    return simple_table(header, rows, "lll" + "rrr" * len(corners))


def main():
    parser = argparse.ArgumentParser(description="Insertion delay and port timing tables")
    parser.add_argument("reports", nargs="+", help="port_timing_CORNER.tsv of each corner")
    parser.add_argument("--lib", action="append", default=[], help="CORNER=LIBERTY of the block")
    parser.add_argument("--sdc", required=True, help="functional constraints, for the output loads")
    parser.add_argument("--clocks-out")
    parser.add_argument("--ports-out")
    parser.add_argument("--port-corners", default="slow,fast")
    parser.add_argument("--commit", default="")
    args = parser.parse_args()

    try:
        figures = read_reports(args.reports)
        libraries = {}
        for item in args.lib:
            corner, _, path = item.partition("=")
            libraries[corner] = Library(path)
        corners = [corner for corner in CORNERS if corner in figures]
        missing = [corner for corner in corners if corner not in libraries]
        if missing:
            raise TimingError(f"no Liberty for {', '.join(missing)}")
        if args.clocks_out:
            lines = banner(args.clocks_out, "Clock insertion delay of the routed block",
                           "the routed netlist and parasitics", args.commit)
            lines += clock_table(figures, libraries, corners)
            with open(args.clocks_out, "w") as handle:
                handle.write("\n".join(lines) + "\n")
            print(f"clock table written to {args.clocks_out}")
        if args.ports_out:
            port_corners = args.port_corners.split(",")
            absent = [corner for corner in port_corners if corner not in figures]
            if absent:
                raise TimingError(f"no flat figures at {', '.join(absent)}")
            lines = banner(args.ports_out, "Port timing, Liberty views against flat timing",
                           "the Liberty views and the routed netlist", args.commit)
            lines += ports_table(figures, libraries, port_corners, read_loads(args.sdc))
            with open(args.ports_out, "w") as handle:
                handle.write("\n".join(lines) + "\n")
            print(f"port table written to {args.ports_out}")
    except (OSError, KeyError, TimingError) as error:
        print(f"port timing failed: {error!r}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
