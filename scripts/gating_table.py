#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gating_table.py
# Clock gates with load shares and net savings
# ----------------------------------------------------------------------
"""Writes the gating table of the specification.

Each clock gate of the gated netlist is listed with the registers behind
it, the share of cycles in which its enable was high on the workload run
of the RTL (lines GATE_ACTIVITY PATH LOADS CYCLES written by the watch on
every gate), and its net saving against 2.0's figures: the registers'
power while the gate is closed, less the gate's own power. The model
figures are those of 2.0's power breakdown (power_breakdown.py --json).
The script exits 1 if a gate of the netlist has no activity line, a line
names no gate, or a line cannot be parsed.
"""
import argparse
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_breakdown import read_netlist, unit_of, unit_rank  # noqa: E402

FLOP = re.compile(r"^sg13g2_s?df")
GATE_CELL = "sg13g2_slgcp_1"
LINE = re.compile(r"^GATE_ACTIVITY (\S+) (\d+) (\d+)$")


def register_of(flop):
    """Register name of a flop: its instance without bit index and cell suffix."""
    name = re.sub(r"\$.*$", "", flop)
    return re.sub(r"\[\d+\]$", "", name)


def read_activity(paths, prefix):
    shares = {}
    for path in paths:
        with open(path) as log:
            for number, line in enumerate(log, 1):
                if not line.startswith("GATE_ACTIVITY"):
                    continue
                match = LINE.match(line.strip())
                if not match:
                    sys.exit(f"{path}:{number}: unparsed line: {line.strip()!r}")
                where, loads, cycles = match.group(1), int(match.group(2)), int(match.group(3))
                if not where.startswith(prefix) or cycles == 0:
                    sys.exit(f"{path}:{number}: gate {where} outside {prefix} or never clocked")
                gate = where[len(prefix):].rsplit(".", 1)[0] + ".u_cell"
                shares[gate] = (loads, cycles)
    if not shares:
        sys.exit("no GATE_ACTIVITY line in " + " ".join(paths))
    return shares


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="synthesized netlist of the gated RTL")
    parser.add_argument("--activity", nargs="+", required=True, help="logs of the workload run with the gate watch")
    parser.add_argument("--model", required=True, help="figures of 2.0's power breakdown (JSON)")
    parser.add_argument("--prefix", default="bintan_tb.dut.", help="hierarchy of the block in the bench")
    parser.add_argument("--goal", type=float, default=40.0, help="power goal in mW")
    parser.add_argument("--out", required=True, help="reStructuredText table")
    parser.add_argument("--json", help="figures of the table")
    args = parser.parse_args()

    with open(args.model) as model_file:
        model = json.load(model_file)
    free = model["free_flop_uw"] + model["leaf_ungated_uw"]
    closed = model["gated_flop_uw"] + model["leaf_gated_uw"]
    gate_cost = model["gate_uw"]

    netlist = read_netlist(args.netlist)
    shares = read_activity(args.activity, args.prefix)
    gates = sorted((name for name, cell in netlist.cells.items() if cell == GATE_CELL), key=lambda g: (unit_rank(unit_of(g)), g))
    missing = [gate for gate in gates if gate not in shares]
    unknown = [gate for gate in shares if gate not in netlist.cells]
    if missing or unknown:
        sys.exit(f"gates without activity: {missing[:5]} ({len(missing)}); activity without a gate: {unknown[:5]} ({len(unknown)})")

    # Registers behind each gate, through the gated clock net
    flops_of = defaultdict(list)
    for gate in gates:
        net = netlist.pins[gate]["GCLK"][0]
        for instance, pin in netlist.loads[net]:
            if pin == "CLK" and FLOP.match(netlist.cells[instance]):
                flops_of[gate].append(instance)
            else:
                sys.exit(f"{gate} drives {instance}/{pin}, which is no register clock pin")
    all_flops = [name for name, cell in netlist.cells.items() if FLOP.match(cell)]
    behind = {flop for gate in gates for flop in flops_of[gate]}

    rows = []
    units = defaultdict(lambda: [0, 0, 0, 0.0])
    saving_total = 0.0
    fastest = max(cycles for _, cycles in shares.values())
    for gate in gates:
        loads, cycles = shares[gate]
        share = loads / cycles
        count = len(flops_of[gate])
        # the figures are those of the core clock; a gate on the slower bus
        # clock saves in proportion to its clock's edges
        saving = cycles / fastest * (count * (1.0 - share) * (free - closed) - gate_cost)
        scope = gate.rsplit(".", 2)[0] + "." if gate.count(".") >= 2 else unit_of(gate) + "."
        registers = sorted({re.sub(r"\[\d+\]", "[*]", register_of(flop)[len(scope):] if flop.startswith(scope)
                                   else register_of(flop)) for flop in flops_of[gate]})
        label = ", ".join(registers) if len(registers) <= 2 else ", ".join(registers[:2]) + f" and {len(registers) - 2} more"
        existing = unit_of(gate) == "u_softchip_rf"
        rows.append((unit_of(gate), gate[len(unit_of(gate)) + 1:].replace(".u_cell", ""), label, count, share, saving, existing))
        if not existing:
            saving_total += saving
        entry = units[unit_of(gate)]
        entry[0] += 1
        entry[1] += count
        entry[3] += 0.0 if existing else saving
    for flop in all_flops:
        if flop not in behind:
            units[unit_of(flop)][2] += 1

    # Gates of one generate loop share a row
    grouped = {}
    for unit, gate, label, count, share, saving, existing in rows:
        key = (re.sub(r"\[\d+\]", "[*]", unit), re.sub(r"\[\d+\]", "[*]", gate))
        entry = grouped.setdefault(key, [0, 0, [], 0.0, existing, re.sub(r"\[\d+\]", "[*]", label)])
        entry[0] += 1
        entry[1] += count
        entry[2].append(share)
        entry[3] += saving
    table_rows = []
    for (unit, gate), (number, count, share_list, saving, existing, label) in grouped.items():
        low, high = min(share_list), max(share_list)
        share_text = f"{100 * low:.1f}" if number == 1 or f"{100 * low:.1f}" == f"{100 * high:.1f}" else f"{100 * low:.1f} to {100 * high:.1f}"
        name = gate if number == 1 else f"{gate} ({number})"
        table_rows.append([unit, name, label, str(count), share_text, "(2.0)" if existing else f"{saving:.1f}"])

    predicted = model["total_mw"] - saving_total / 1000.0
    lines = [".. Generated by scripts/gating_table.py; do not edit", ""]
    lines.append(f"The gated netlist has {len(gates)} clock gates with {len(behind)} of its {len(all_flops)} registers "
                 f"behind them. A register behind a closed gate saves {free - closed:.2f} uW against one clocked "
                 f"on every edge ({free:.2f} uW with its share of the leaf buffers, against {closed:.2f} uW), and "
                 f"each gate costs {gate_cost:.2f} uW, the figures of 2.0's power breakdown. The load share is "
                 f"the share of cycles with the enable high on the workload run of the RTL, and a gate on the bus "
                 f"clock saves in proportion to its clock's edges (50 against 120 MHz). Gates of one generate "
                 f"loop share a row, with their count, the range of their load shares and their summed saving. "
                 f"The register file's 40 gates were in 2.0 already and add no saving.")
    lines.append("")
    header = ["Unit", "Gate", "Registers", "Flops", "Load share %", "Net saving uW"]
    body = table_rows
    widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines += [".. table:: Clock gates of release 2.1", "", "   " + rule,
              ("   " + "  ".join(cell.ljust(width) for cell, width in zip(header, widths))).rstrip(), "   " + rule]
    for row in body:
        lines.append(("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths))).rstrip())
    lines += ["   " + rule, ""]

    lines.append(f"By unit, with the registers left on the free clock. The saving of the new gates adds up to "
                 f"{saving_total / 1000:.2f} mW, which takes 2.0's {model['total_mw']:.2f} mW to an estimate of "
                 f"{predicted:.2f} mW against the goal of {args.goal:.1f} mW.")
    lines.append("")
    header = ["Unit", "Gates", "Flops behind gates", "Flops free", "Net saving mW"]
    body = [[unit, str(entry[0]), str(entry[1]), str(entry[2]), f"{entry[3] / 1000:.2f}"]
            for unit, entry in sorted(units.items(), key=lambda item: unit_rank(item[0]))]
    body.append(["Total", str(len(gates)), str(len(behind)), str(len(all_flops) - len(behind)), f"{saving_total / 1000:.2f}"])
    widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines += [".. table:: Clock gating by unit", "", "   " + rule,
              ("   " + "  ".join(cell.ljust(width) for cell, width in zip(header, widths))).rstrip(), "   " + rule]
    # A second "=" rule would end a simple table, so the total row is set
    # off by a "-" rule, which docutils reads as a column-span underline
    # of the row above with no span.
    dashes = "  ".join("-" * width for width in widths)
    for row in body:
        if row[0] == "Total":
            lines.append("   " + dashes)
        lines.append(("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths))).rstrip())
    lines += ["   " + rule, ""]
    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    if args.json:
        with open(args.json, "w") as out:
            json.dump({"gates": len(gates), "gated_flops": len(behind), "flops": len(all_flops),
                       "saving_mw": saving_total / 1000, "predicted_mw": predicted}, out, indent=1)
    negative = [f"{unit}.{gate}" for unit, gate, _, _, _, saving, existing in rows if saving <= 0 and not existing]
    print(f"{len(gates)} gates, {len(behind)} of {len(all_flops)} registers behind them, saving {saving_total / 1000:.2f} mW, "
          f"estimate {predicted:.2f} mW (goal {args.goal:.1f})")
    if negative:
        print("gates whose saving is not positive: " + " ".join(negative))
    return 0


if __name__ == "__main__":
    sys.exit(main())
