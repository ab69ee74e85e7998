#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_breakdown.py
# Sign-off power split by kind, unit and flop
# ----------------------------------------------------------------------
import argparse
import json
import re
import sys
import textwrap
import time
from collections import Counter, defaultdict, deque

UNIT_ORDER = [
    "u_sample_writer", "u_sample_buffers", "g_pipe[0]", "g_pipe[1]", "u_softchip_rf",
    "u_window_dispatch", "g_lane[0]", "g_lane[1]", "g_lane[2]", "g_lane[3]",
    "u_decision_unit", "u_context_scheduler", "u_context_banks", "u_ahb_regs",
    "u_cdc_config", "u_cdc_status", "u_reset_sync",
]
TOP = "top level"
TRUNK = "clock trunk"

FLOP = re.compile(r"^sg13g2_s?df")
LATCH = re.compile(r"^sg13g2_dl[lh]")
CLOCK_GATE = re.compile(r"^sg13g2_[sl]*gcp")
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate|clkbuf|clkinv)")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna|tap)")
STANDARD = re.compile(r"^sg13g2_")

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT"}
CLOCK_PINS = {"CLK", "GATE", "GATE_N", "A_CLK", "A_BIST_CLK"}
RARE_TOGGLE = 0.01

# Cells with pins and no output, which only load their net
LOAD_ONLY_CELLS = {"sg13g2_antennanp"}

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|.)", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else TOP


def unit_rank(unit):
    return (UNIT_ORDER.index(unit), "") if unit in UNIT_ORDER else (len(UNIT_ORDER), unit)


# ----------------------------------------------------------------------
# Flat netlist
# ----------------------------------------------------------------------
class Netlist:
    def __init__(self):
        self.top = None
        self.inputs = set()
        self.outputs = set()
        self.widths = {}
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    words = [match.group(1) for match in TOKEN.finditer(text) if match.group(1)]
    netlist = Netlist()
    position = 0

    def fail(message):
        sys.exit(f"{path}: {message} near token {position} ('{' '.join(words[position:position + 6])}')")

    def take(expected=None):
        nonlocal position
        if position >= len(words):
            fail("unexpected end of file")
        word = words[position]
        if expected is not None and word != expected:
            fail(f"expected '{expected}'")
        position += 1
        return word

    def name(word):
        if word.startswith("\\"):
            return word[1:]
        if not re.match(r"[A-Za-z_]", word):
            fail(f"expected a name, got '{word}'")
        return word

    def bits(base):
        if words[position] != "[":
            width = netlist.widths.get(base)
            if width is None:
                return [base]
            high, low = width
            step = -1 if high >= low else 1
            return [f"{base}[{index}]" for index in range(high, low + step, step)]
        take("[")
        high = int(take())
        low = high
        if words[position] == ":":
            take(":")
            low = int(take())
        take("]")
        step = -1 if high >= low else 1
        return [f"{base}[{index}]" for index in range(high, low + step, step)]

    def expression():
        word = words[position]
        if word == ")":
            return []
        if word == "{":
            take("{")
            nets = expression()
            while words[position] == ",":
                take(",")
                nets += expression()
            take("}")
            return nets
        word = take()
        if word[0].isdigit():
            return [None]
        return bits(name(word))

    # header
    take("module")
    netlist.top = name(take())
    while take() != ";":
        pass

    # declarations and instances
    while True:
        word = take()
        if word == "endmodule":
            break
        if word in DECLARATIONS:
            width = None
            if words[position] == "[":
                take("[")
                high = int(take())
                take(":")
                width = (high, int(take()))
                take("]")
            while True:
                signal = name(take())
                if width:
                    netlist.widths[signal] = width
                if word in ("input", "output", "inout"):
                    for bit in bits(signal) if width else [signal]:
                        (netlist.inputs if word == "input" else netlist.outputs).add(bit)
                if take() == ";":
                    break
            continue
        if word == "assign" or word == "module":
            fail(f"'{word}' is not expected in a flat netlist")
        cell = name(word)
        if words[position] == "#":
            fail("parameters on an instance are not expected")
        instance = name(take())
        if instance in netlist.cells:
            fail(f"instance {instance} defined twice")
        take("(")
        pins = {}
        while words[position] != ")":
            take(".")
            pin = take()
            take("(")
            pins[pin] = expression()
            take(")")
            if words[position] == ",":
                take(",")
        take(")")
        take(";")
        netlist.cells[instance] = cell
        netlist.pins[instance] = pins
    if position != len(words):
        fail("text after endmodule (only one flat module is expected)")

    # connectivity
    for port in netlist.inputs:
        netlist.driver[port] = (None, port)
    for instance, pins in netlist.pins.items():
        if pins and not any(pin in OUTPUT_PINS for pin in pins) and netlist.cells[instance] not in LOAD_ONLY_CELLS:
            sys.exit(f"{path}: {instance} ({netlist.cells[instance]}) has no known output pin")
        for pin, nets in pins.items():
            for net in nets:
                if net is None:
                    continue
                if pin in OUTPUT_PINS:
                    if net in netlist.driver:
                        sys.exit(f"{path}: net {net} has two drivers")
                    netlist.driver[net] = (instance, pin)
                else:
                    netlist.loads[net].append((instance, pin))
    return netlist


# ----------------------------------------------------------------------
# Power table and activity
# ----------------------------------------------------------------------
def read_power(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not line.endswith("\n"):
                sys.exit(f"{path}:{number}: expected 6 fields on a whole line")
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                sys.exit(f"{path}:{number}: power figure is not a number")
            if fields[0] in power:
                sys.exit(f"{path}:{number}: {fields[0]} listed twice")
            if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
                sys.exit(f"{path}:{number}: components do not add up to total_w")
            power[fields[0]] = (fields[1], internal + switching, leakage, total)
    if not power:
        sys.exit(f"{path}: no instances")
    return power


def read_activity(path):
    activity = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if not line.startswith("set "):
                continue
            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                sys.exit(f"{path}:{number}: cannot read the activity line")
            pin = re.sub(r"\\(.)", r"\1", match.group(1))
            activity[pin] = (float(match.group(2)), float(match.group(3)))
    return activity


def signoff_total(path):
    with open(path) as source:
        return json.load(source)["figures"]["power_mw"]


# ----------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------
def table(caption, intro, rows, total_rows=1):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
        return "   " + "  ".join(cells).rstrip()

    text = [textwrap.fill(intro, 100), "", f".. table:: {caption}", ""]
    text += ["   " + rule, line(rows[0]), "   " + rule]
    text += [line(row) for row in rows[1:len(rows) - total_rows]]
    if total_rows:
        text += ["   " + rule.replace("=", "-")] + [line(row) for row in rows[len(rows) - total_rows:]]
    text += ["   " + rule, ""]
    return "\n".join(text)


def mw(watts):
    return f"{round(watts * 1e3, 3) + 0.0:.3f}"


def uw(watts):
    return f"{watts * 1e6:.2f}"


def main():
    started = time.monotonic()
    parser = argparse.ArgumentParser(description="Sign-off power split by kind, unit and flop")
    parser.add_argument("instances", help="instances.tsv of the power check")
    parser.add_argument("netlist", help="final flat Verilog netlist of the same run")
    parser.add_argument("--activity", help="activity.tcl the power was computed with")
    parser.add_argument("--report", help="report.json of the sign-off, whose total the tables must match")
    parser.add_argument("--json", help="model figures and totals for the gating table")
    parser.add_argument("--out", required=True, help="reStructuredText tables")
    args = parser.parse_args()

    power = read_power(args.instances)
    netlist = read_netlist(args.netlist)
    activity = read_activity(args.activity) if args.activity else None
    total_w = sum(row[3] for row in power.values())
    reference_mw = signoff_total(args.report) if args.report else total_w * 1e3
    reference = "the sign-off total" if args.report else "the total of the power table"

    # ------------------------------------------------------------------
    # Same instances in both files
    # ------------------------------------------------------------------
    missing = sorted(set(netlist.cells) - set(power))
    extra = sorted(set(power) - set(netlist.cells))
    if missing:
        sys.exit(f"{len(missing)} netlist instances not in {args.instances}, first {missing[0]}")
    if extra:
        sys.exit(f"{len(extra)} instances of {args.instances} not in {args.netlist}, first {extra[0]}")
    for instance, cell in netlist.cells.items():
        if power[instance][0] != cell:
            sys.exit(f"{instance} is {cell} in the netlist and {power[instance][0]} in the power table")

    # ------------------------------------------------------------------
    # Cell kinds before the clock tree is traced
    # ------------------------------------------------------------------
    # A standard cell with a Q or GCLK output that no pattern knows, or a
    # macro without a clock pin, is left unclassified and stops the script.
    base = {}
    for instance, cell in netlist.cells.items():
        pins = set(netlist.pins[instance])
        if FLOP.match(cell):
            base[instance] = "flop"
        elif LATCH.match(cell):
            base[instance] = "latch"
        elif CLOCK_GATE.match(cell):
            base[instance] = "gate"
        elif not STANDARD.match(cell):
            base[instance] = "sram" if "A_CLK" in pins else None
        elif PHYSICAL.match(cell):
            base[instance] = "physical"
        elif pins & {"Q", "Q_N", "GCLK"}:
            base[instance] = None
        elif REPEATER.match(cell):
            base[instance] = "repeater"
        else:
            base[instance] = "logic"
    unclassified = sorted(instance for instance, category in base.items() if category is None)
    if unclassified:
        sys.exit(f"{len(unclassified)} instances left unclassified, first {unclassified[0]} "
                 f"({netlist.cells[unclassified[0]]})")
    sequential = {"flop", "latch", "gate", "sram"}

    def clock_pin(instance, pin):
        kind = base[instance]
        if kind == "gate":
            return pin == "CLK"
        return kind in ("flop", "latch", "sram") and pin in CLOCK_PINS

    def output_nets(instance):
        return [net for pin, nets in netlist.pins[instance].items() if pin in OUTPUT_PINS for net in nets if net]

    def input_nets(instance):
        return [net for pin, nets in netlist.pins[instance].items() if pin not in OUTPUT_PINS for net in nets if net]

    # ------------------------------------------------------------------
    # Clock roots, traced back from every clock pin
    # ------------------------------------------------------------------
    roots = set()
    for instance, pins in netlist.pins.items():
        for pin, nets in pins.items():
            if not clock_pin(instance, pin):
                continue
            net = nets[0] if nets else None
            passed = set()
            while net in netlist.driver and net not in passed:
                passed.add(net)
                source, source_pin = netlist.driver[net]
                if source is None:
                    roots.add(net)
                    break
                if base[source] == "repeater":
                    net = netlist.pins[source]["A"][0]
                elif base[source] == "gate":
                    net = netlist.pins[source]["CLK"][0]
                else:
                    break

    # ------------------------------------------------------------------
    # Clock tree levels from the roots
    # ------------------------------------------------------------------
    level = {}
    parent = {}
    behind = {}
    sinks = defaultdict(list)
    clock_of = {}
    queue = deque((net, 0, None, net) for net in sorted(roots))
    while queue:
        net, depth, gate, root = queue.popleft()
        for load, pin in netlist.loads.get(net, []):
            if base[load] == "repeater" and pin == "A" and load not in level:
                level[load] = depth + 1
                behind[load] = gate
                clock_of[load] = root
                queue.extend((out, depth + 1, gate, root) for out in output_nets(load))
            elif clock_pin(load, pin):
                driver = netlist.driver[net][0]
                parent[load] = driver
                behind[load] = gate
                clock_of[load] = root
                if driver is not None:
                    sinks[driver].append(load)
                if base[load] == "gate" and load not in level:
                    level[load] = depth + 1
                    queue.extend((out, depth + 1, load, root) for out in output_nets(load))

    # ------------------------------------------------------------------
    # Kind of every instance
    # ------------------------------------------------------------------
    kind = {}
    for instance in netlist.cells:
        category = base[instance]
        if category == "flop":
            category = "gated flop" if behind.get(instance) else "free flop"
        elif category == "repeater":
            category = "clock buffer" if instance in level else "logic"
        kind[instance] = category

    # ------------------------------------------------------------------
    # Power by kind
    # ------------------------------------------------------------------
    rows_by_kind = [
        ("gated flop", "Flops behind a clock gate"),
        ("free flop", "Flops without a clock gate"),
        ("latch", "Scan lock-up latches"),
        ("gate", "Clock gates"),
    ]
    dynamic = defaultdict(float)
    count = Counter()
    by_level = defaultdict(float)
    level_count = Counter()
    leakage = 0.0
    for instance, category in kind.items():
        _cell, switching, leak, _total = power[instance]
        leakage += leak
        if category == "clock buffer":
            by_level[level[instance]] += switching
            level_count[level[instance]] += 1
        else:
            dynamic[category] += switching
            count[category] += 1

    table_rows = [["Kind", "Cells", "mW", "Share %"]]
    total = 0.0

    def add(label, cells, watts):
        nonlocal total
        total += watts
        table_rows.append([label, str(cells), mw(watts), f"{round(100 * watts / total_w, 1) + 0.0:.1f}"])

    for category, label in rows_by_kind:
        add(label, count[category], dynamic[category])
    for depth in sorted(by_level):
        add(f"Clock buffers, level {depth}", level_count[depth], by_level[depth])
    add("Combinational logic", count["logic"], dynamic["logic"])
    add("SRAMs", count["sram"], dynamic["sram"])
    add("Fill cells", count["physical"], dynamic["physical"])
    add("Leakage (every cell)", len(kind), leakage)
    table_rows.append(["Total", str(len(kind)), mw(total), "100.0"])
    if abs(total * 1e3 - reference_mw) >= 0.005:
        sys.exit(f"kinds add up to {total * 1e3:.3f} mW, {reference} is {reference_mw:.3f} mW")
    deepest = max(by_level) if by_level else 0
    kinds_text = table(
        "Power by kind",
        f"The {len(kind)} leaf instances of {netlist.top} take {total * 1e3:.2f} mW, {reference}. "
        f"Each row gives the internal and switching power of one kind, and the leakage of every cell "
        f"is summed in its own row. Clock levels are counted from the clock "
        f"port{'s' if len(roots) > 1 else ''} ({', '.join(sorted(roots))}), through buffers, inverters and "
        f"clock gates, so a clock gate takes a level of its own. Combinational logic includes the repair "
        f"buffers, delay cells and tie cells.",
        table_rows)

    # ------------------------------------------------------------------
    # Units of flops, SRAMs and clock gates
    # ------------------------------------------------------------------
    unit = {instance: unit_of(instance) for instance in netlist.cells if base[instance] in sequential}
    for instance in netlist.cells:
        if kind[instance] == "logic" and unit_of(instance) != TOP:
            unit[instance] = unit_of(instance)

    # anonymous logic by its output cone
    mixed = backward = orphans = 0
    for instance in sorted(netlist.cells):
        if kind[instance] != "logic" or instance in unit:
            continue
        seen = {instance}
        frontier = [instance]
        found = Counter()
        while frontier and not found:
            following = []
            for cell in frontier:
                for net in output_nets(cell):
                    for load, _pin in netlist.loads.get(net, []):
                        if load in seen:
                            continue
                        seen.add(load)
                        if base[load] in sequential:
                            found[unit_of(load)] += 1
                        elif kind[load] == "logic":
                            following.append(load)
            frontier = following
        if not found:
            backward += 1
            seen = {instance}
            frontier = [instance]
            while frontier and not found:
                following = []
                for cell in frontier:
                    for net in input_nets(cell):
                        source = netlist.driver.get(net, (None, None))[0]
                        if source is None or source in seen:
                            continue
                        seen.add(source)
                        if base[source] in sequential:
                            found[unit_of(source)] += 1
                        elif kind[source] == "logic":
                            following.append(source)
                frontier = following
        if not found:
            orphans += 1
            unit[instance] = TOP
            continue
        if len(found) > 1:
            mixed += 1
        unit[instance] = min(found, key=lambda name: (-found[name], unit_rank(name)))

    # clock buffers by their sinks
    below = {}

    def sink_units(buffer):
        if buffer not in below:
            units = Counter()
            for sink in sinks.get(buffer, []):
                units[unit[sink]] += 1
            for net in output_nets(buffer):
                for load, pin in netlist.loads.get(net, []):
                    if kind.get(load) == "clock buffer" and pin == "A":
                        units.update(sink_units(load))
            below[buffer] = units
        return below[buffer]

    share = defaultdict(lambda: defaultdict(float))
    for instance, category in kind.items():
        watts = power[instance][3]
        if category in ("gated flop", "free flop", "latch"):
            share[unit[instance]]["flops"] += watts
        elif category == "sram":
            share[unit[instance]]["sram"] += watts
        elif category in ("logic", "physical"):
            share[unit.get(instance, TOP)]["logic"] += watts
        elif category == "gate":
            share[unit[instance]]["clock"] += watts
        elif category == "clock buffer":
            direct = Counter(unit[sink] for sink in sinks.get(instance, []))
            if direct:
                for name, number in direct.items():
                    share[name]["clock"] += watts * number / sum(direct.values())
            elif len(sink_units(instance)) == 1:
                share[next(iter(sink_units(instance)))]["clock"] += watts
            else:
                share[TRUNK]["clock"] += watts

    unit_rows = [["Unit", "Flops", "Clock tree", "Combinational", "SRAM", "Total", "Share %"]]
    columns = ("flops", "clock", "logic", "sram")
    sums = defaultdict(float)
    for name in sorted(share, key=lambda name: (name in (TOP, TRUNK), name == TRUNK, unit_rank(name))):
        row_total = sum(share[name][column] for column in columns)
        for column in columns:
            sums[column] += share[name][column]
        unit_rows.append([name] + [mw(share[name][column]) for column in columns]
                         + [mw(row_total), f"{100 * row_total / total_w:.1f}"])
    grand = sum(sums.values())
    unit_rows.append(["Total"] + [mw(sums[column]) for column in columns] + [mw(grand), "100.0"])
    if abs(grand * 1e3 - reference_mw) >= 0.005:
        sys.exit(f"units add up to {grand * 1e3:.3f} mW, {reference} is {reference_mw:.3f} mW")
    anonymous = sum(1 for instance in netlist.cells if kind[instance] == "logic" and unit_of(instance) == TOP)
    units_text = table(
        "Power by unit",
        f"The same {grand * 1e3:.2f} mW, leakage included, is split by the top-level instance the cells "
        f"belong to. Flops, SRAMs, clock gates and combinational cells whose names carry an instance "
        f"belong to it. Each of the {anonymous} combinational cells of the top level goes to the unit of "
        f"the sequential cells that its output cone reaches first, searched breadth-first through "
        f"combinational cells, and to the unit with most of those cells when several are reached at the "
        f"same depth ({mixed} cells). A cone that reaches no sequential cell is searched backwards in the "
        f"same way ({backward} cells, {orphans} of them reaching nothing and kept at the top level). "
        f"A clock buffer that drives flops, SRAMs or clock gates is shared among their units in proportion "
        f"to their number, a buffer further up goes to the one unit that all the sinks below it belong to, "
        f"and the rest of the tree is the clock trunk.",
        unit_rows)

    # ------------------------------------------------------------------
    # Per-flop figures for a gating model
    # ------------------------------------------------------------------
    def mean(names):
        names = list(names)
        return (sum(power[name][3] for name in names) / len(names) if names else 0.0), len(names)

    figures = []
    free = [instance for instance in kind if kind[instance] == "free flop"]
    gated = [instance for instance in kind if kind[instance] == "gated flop"]
    figures.append(("Flop without a clock gate", *mean(free)))
    if activity is not None:
        rare, busy = [], []
        for flop in free:
            root = clock_of.get(flop)
            if root is None or f"{flop}.Q" not in activity or root not in activity:
                sys.exit(f"no clock or Q activity for {flop}")
            cycles = activity[root][0] / 2
            (rare if activity[f"{flop}.Q"][0] < RARE_TOGGLE * cycles else busy).append(flop)
        figures.append((f"... Q toggles in under {100 * RARE_TOGGLE:.0f} % of clock cycles", *mean(rare)))
        figures.append(("... Q toggles more often", *mean(busy)))
    gates = sorted({behind[flop] for flop in gated})
    owner_units = sorted({unit[gate] for gate in gates}, key=unit_rank)
    owners = " and ".join(owner_units) if len(owner_units) <= 3 else f"{len(owner_units)} units"
    opening = f" of {owners}" if owners else ""
    if activity is not None and gates:
        ratios = [activity[f"{gate}.GCLK"][0] / activity[clock_of[gate]][0] for gate in gates]
        opening += f", gates open in {100 * min(ratios):.2f} to {100 * max(ratios):.2f} % of cycles"
    figures.append((f"Flop behind a clock gate{opening}", *mean(gated)))
    leaves = [buffer for buffer in sinks if kind.get(buffer) == "clock buffer"]
    for label, chosen in (("ungated", [leaf for leaf in leaves if not behind[leaf]]),
                          ("gated", [leaf for leaf in leaves if behind[leaf]])):
        sink_count = sum(len(sinks[leaf]) for leaf in chosen)
        watts = sum(power[leaf][3] for leaf in chosen)
        figures.append((f"Leaf clock buffer per sink, {label} ({len(chosen)} buffers)",
                        watts / sink_count if sink_count else 0.0, sink_count))
    all_gates = [instance for instance in kind if kind[instance] == "gate"]
    for cell in sorted({netlist.cells[gate] for gate in all_gates}):
        figures.append((f"One {cell}", *mean(gate for gate in all_gates if netlist.cells[gate] == cell)))

    flop_rows = [["Figure", "Count", "uW"]] + [[label, str(number), uw(watts)] for label, watts, number in figures]
    flops_text = table(
        "Per-flop figures",
        "The figures for a clock gating model are means over the cells counted, leakage included. A leaf "
        "clock buffer's power is divided by the flops, SRAMs and clock gates it drives. A rarely toggling "
        f"flop has a Q toggle rate below {100 * RARE_TOGGLE:.0f} % of the frequency of its own clock, and a "
        "gate's opening is its GCLK toggle rate over that of its clock.",
        flop_rows, total_rows=0)

    if args.json:
        model = {"total_mw": total * 1e3, "figures": {label: {"uw": watts * 1e6, "count": number}
                                                      for label, watts, number in figures}}
        model["free_flop_uw"] = figures[0][1] * 1e6
        model["gated_flop_uw"] = next(watts for label, watts, _ in figures if label.startswith("Flop behind")) * 1e6
        model["leaf_ungated_uw"] = next(watts for label, watts, _ in figures if "per sink, ungated" in label) * 1e6
        model["leaf_gated_uw"] = next(watts for label, watts, _ in figures if "per sink, gated" in label) * 1e6
        model["gate_uw"] = next((watts for label, watts, _ in figures if label == "One sg13g2_slgcp_1"), 0.0) * 1e6
        with open(args.json, "w") as out:
            json.dump(model, out, indent=1)

    with open(args.out, "w") as out:
        out.write(".. Generated by scripts/power_breakdown.py; do not edit\n\n")
        out.write("\n".join([kinds_text, units_text, flops_text]))

    # ------------------------------------------------------------------
    # Console summary
    # ------------------------------------------------------------------
    print(f"power breakdown: {len(kind)} instances, {total * 1e3:.3f} mW "
          f"({reference} {reference_mw:.3f} mW), {deepest} clock levels")
    for label, watts, number in figures:
        print(f"  {label:84s} {number:6d}  {watts * 1e6:8.2f} uW")
    print(f"written {args.out} in {time.monotonic() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
