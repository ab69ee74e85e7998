#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eqcheck_diff.py
# Differing compare points of two netlists with eqcheck
# ----------------------------------------------------------------------
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eqcheck_job import copy_netlist, quoted  # noqa: E402

INSTANCE = re.compile(r"^[ \t]*(\S+)[ \t]+(\\\S+|[\w$\[\]]+)[ \t]*\((.*?)\);[ \t]*\n", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)


def parse_arguments():
    parser = argparse.ArgumentParser(description="List the compare points at which two netlists differ.")
    parser.add_argument("--work", required=True, help="folder of the run; its real path is used")
    parser.add_argument("--top", required=True)
    parser.add_argument("--golden", required=True, help="netlist of the start")
    parser.add_argument("--candidate", required=True, help="netlist of the change")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file, cells first")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="INPUT=VALUE")
    parser.add_argument("--drop", action="append", default=[], help="output left out of both sides")
    parser.add_argument("--scan-pin", action="append", default=[],
                        help="scan data pin of the golden's flops, tied to 0")
    parser.add_argument("--ignore-cell", action="append", default=[], help="cell dropped from both sides")
    parser.add_argument("--cut-buffer", default="sg13g2_buf_1 A X")
    parser.add_argument("--cut-inverter", default="sg13g2_inv_1 A Y")
    parser.add_argument("--wall", type=int, default=900)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--eqcheck", default="eqcheck --config")
    parser.add_argument("--points", required=True, help="list of differing points to write")
    return parser.parse_args()


# ----------------------------------------------------------------------
# Netlist copies
# ----------------------------------------------------------------------
def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def output_pins(libs):
    pins = {}
    cell = None
    for path in libs:
        with open(path) as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    pins.setdefault(cell, set())
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]$]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if cell and re.match(r"\s*direction\s*:\s*\"?output", line):
                    pins[cell].add(pin)
    return pins


def tie_scan_pins(path, pins):
    with open(path) as netlist:
        text = netlist.read()
    for pin in pins:
        text, count = re.subn(rf"\.{re.escape(pin)}\s*\([^)]*\)", f".{pin}(1'b0)", text)
        print(f"{path}: {count} {pin} pins tied to 0")
    with open(path, "w") as netlist:
        netlist.write(text)


def add_ports(text, ports):
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    names = ",\n    ".join(escaped(port) for port in ports)
    text = text[:header.end(1)] + ",\n    " + names + text[header.end(1):]
    declarations = "".join(f"  input {escaped(port)};\n" for port in ports)
    position = text.index(";", header.end(1)) + 1
    return text[:position] + "\n" + declarations + text[position:]


# A register on one side only becomes a free input of both, so that every
# point that reads it differs, and the rest can be paired
def cut_registers(path, registers, ports, outputs, buffer, inverter):
    with open(path) as netlist:
        text = netlist.read()
    pieces = []
    position = 0
    found = set()
    for match in INSTANCE.finditer(text):
        name = plain(match.group(2))
        if name not in registers:
            continue
        cell = match.group(1)
        pieces.append(text[position:match.start()])
        position = match.end()
        found.add(name)
        port = registers[name]
        for pin, net in CONNECTION.findall(match.group(3)):
            if pin not in outputs.get(cell, ()) or not net:
                continue
            net = net + " " if net.startswith("\\") else net
            master, input_pin, output_pin = (buffer if pin in ("Q", "X", "Y", "GCLK") else inverter).split()
            pieces.append(f"  {master} {escaped(port + '_' + pin)} (.{input_pin}({escaped(port)}), "
                          f".{output_pin}({net}));\n")
    pieces.append(text[position:])
    missing = set(registers) - found
    if missing:
        sys.exit(f"{path}: no instance {' '.join(sorted(missing)[:5])}")
    with open(path, "w") as netlist:
        netlist.write(add_ports("".join(pieces), ports))


# ----------------------------------------------------------------------
# Run and report
# ----------------------------------------------------------------------
def write_job(args, work):
    holds = dict(item.split("=") for item in args.hold)
    lines = [
        "input_paths: ['in/golden.v', 'in/candidate.v']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(os.path.realpath(lib) for lib in args.lib)}",
        "registers: paired",
        f"clock: {quoted(args.clock)}",
        f"control_rule: {'off' if len(args.clock) > 1 else 'on'}",
        "search: points",
        "max_reported_differences: 100000",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if holds:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in holds.items()) + "}")
    if args.ignore_cell:
        lines.append(f"ignored_cells: {quoted(args.ignore_cell)}")
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")


def run(args, work, tag):
    for name in ("report.json", "eqcheck.log"):
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))
    command = args.eqcheck.split() + ["job.yaml"]
    print(f"{tag}: {' '.join(command)}", flush=True)
    status = subprocess.run(command, cwd=work).returncode
    report_path = os.path.join(work, "report.json")
    if not os.path.exists(report_path):
        sys.exit(f"{tag}: no report, exit {status}")
    with open(report_path) as report_file:
        report = json.load(report_file)
    shutil.copy(report_path, os.path.join(work, f"report_{tag}.json"))
    print(f"{tag}: exit {status}, {report.get('verdict')}: {report.get('why')}", flush=True)
    return status, report


# The reason's own list is complete; the diagnosis shows a sample only
def failing_points(status, report):
    if status == 0 and report.get("verdict") == "EQUIVALENT":
        return []
    reasons = report.get("reasons", [])
    codes = [reason.get("code") for reason in reasons]
    if status != 2 or codes != ["points-left"]:
        sys.exit(f"no answer: exit {status}, reasons {codes}")
    reason = reasons[0]
    undecided = re.search(r"(\d+) are not decided", reason.get("detail", ""))
    if undecided is None or int(undecided.group(1)):
        sys.exit(f"no answer: {reason.get('detail')}")
    objects = reason.get("objects", [])
    if len(objects) != reason.get("objects_count") or not objects:
        sys.exit(f"incomplete list: {len(objects)} of {reason.get('objects_count')} points")
    points = []
    for entry in objects:
        verdict, _, name = entry.partition(" ")
        if verdict != "differs":
            sys.exit(f"no answer: {entry}")
        points.append(name)
    return points


def netlist_facts(path):
    with open(path) as netlist:
        text = netlist.read()
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    outputs = set()
    for match in re.finditer(r"^\s*output\s+(\[(\d+):(\d+)\])?\s*([^;]+);", text, re.M):
        for name in match.group(4).split(","):
            name = plain(name)
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    outputs.add(f"{name}[{bit}]")
            else:
                outputs.add(name)
    instances = {plain(match.group(2)): match.group(1) for match in INSTANCE.finditer(text)}
    return outputs, instances, header is not None


# Synthesis names a register after its kind ($_DFFE_PN0P_ and the like),
# which a new reset value or enable changes
def stem(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def main():
    args = parse_arguments()
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(inputs, ignore_errors=True)
    os.makedirs(inputs)
    for name in os.listdir(work):
        if name.startswith("report") or name in ("job.yaml", "eqcheck.log"):
            os.remove(os.path.join(work, name))

    golden = os.path.join(inputs, "golden.v")
    candidate = os.path.join(inputs, "candidate.v")
    copy_netlist(args.golden, golden, args.drop)
    copy_netlist(args.candidate, candidate, args.drop)
    tie_scan_pins(golden, args.scan_pin)
    write_job(args, work)

    status, report = run(args, work, "first")
    diagnosis = report.get("diagnosis") or {}
    unmatched = diagnosis.get("unmatched") or []
    added, removed = [], []
    if unmatched:
        codes = [reason.get("code") for reason in report.get("reasons", [])]
        if status != 2 or "unmatched-registers" not in codes:
            sys.exit(f"no answer: exit {status}, reasons {codes}")
        for entry in unmatched:
            if entry.get("cause") != "no partner":
                sys.exit(f"no answer: {entry}")
            (removed if entry["design"] == "golden" else added).append(entry["register"])
        outputs = output_pins(args.lib)
        ports = {name: f"eco_cut_{index}" for index, name in enumerate(sorted(added + removed))}
        every = sorted(ports.values())
        cut_registers(golden, {name: ports[name] for name in removed}, every, outputs,
                      args.cut_buffer, args.cut_inverter)
        cut_registers(candidate, {name: ports[name] for name in added}, every, outputs,
                      args.cut_buffer, args.cut_inverter)
        print(f"registers on one side cut to inputs: {len(removed)} golden, {len(added)} candidate")
        status, report = run(args, work, "second")
        if (report.get("diagnosis") or {}).get("unmatched"):
            sys.exit("no answer: registers still without partner after the cut")

    points = failing_points(status, report)
    outputs, instances, _ = netlist_facts(args.candidate)
    macro_cells = set(output_pins(args.lib[1:]))
    stems = {}
    for name in instances:
        stems.setdefault(stem(name), []).append(name)
    lines = []
    for name in points:
        owner, _, pin = name.rpartition(".")
        register, _, part = name.rpartition(":")
        if register not in instances and len(stems.get(stem(register), [])) == 1:
            register = stems[stem(register)][0]
        if name in outputs:
            lines.append(f"output {name}")
        elif instances.get(owner) in macro_cells:
            lines.append(f"macro {owner} {pin}")
        elif register in instances and part == "data":
            lines.append(f"register {register}")
        else:
            sys.exit(f"point of unknown kind: {name}")
    lines += [f"new {name}" for name in sorted(added)]
    lines += [f"removed {name}" for name in sorted(removed)]

    with open(args.points, "w") as listing:
        listing.write("".join(line + "\n" for line in sorted(set(lines))))
    print(f"{len(points)} differing points, {len(added)} new and {len(removed)} removed registers "
          f"written to {args.points}")


if __name__ == "__main__":
    main()
