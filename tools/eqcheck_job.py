#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eqcheck_job.py
# Reference, netlist copy and job file for eqcheck
# ----------------------------------------------------------------------
import argparse
import os
import re
import shutil
import subprocess
import sys

# Findings of gatesyn ref after which an x of the reference is a don't care
X_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def parse_arguments():
    parser = argparse.ArgumentParser(description="Prepare an eqcheck run of a netlist against the RTL.")
    parser.add_argument("--work", required=True, help="folder of the run; its real path is used")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="flat netlist to prove")
    parser.add_argument("--stages", required=True, help="folder of synthesize -stages")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file, cells first")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="INPUT=VALUE")
    parser.add_argument("--drop", action="append", default=[], help="output left out of both sides")
    parser.add_argument("--wall", type=int, default=900, help="wall budget in seconds")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--ref", default="gatesyn ref", help="command that writes the reference")
    parser.add_argument("rtl", nargs="+")
    return parser.parse_args()


def write_reference(args, inputs):
    command = args.ref.split() + ["--top", args.top, "--threads", str(args.threads)]
    for lib in args.lib:
        command += ["--lib", lib]
    for port in args.drop:
        command += ["--remove-port", port]
    command += ["--findings", os.path.join(inputs, "ref.findings"), "-o", os.path.join(inputs, "ref.v")]
    command += args.rtl
    print(" ".join(command), flush=True)
    subprocess.run(command, check=True)
    with open(os.path.join(inputs, "ref.findings")) as findings:
        kinds = {line.split()[0] for line in findings if line.strip()}
    if "stop" in kinds:
        sys.exit("the reference was not written, see ref.findings")
    return kinds


# The dropped outputs become plain wires, so the cells that drive them stay
def copy_netlist(source, target, drop):
    with open(source) as netlist:
        text = netlist.read()

    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"{source}: no module header")
    ports = [port.strip() for port in header.group(1).split(",")]
    missing = [port for port in drop if port not in ports]
    if missing:
        sys.exit(f"{source}: no port {' '.join(missing)}")
    kept = ",\n    ".join(port for port in ports if port not in drop)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    for port in drop:
        text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]*\])?\s+{re.escape(port)}\s*;",
                              lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};",
                              text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"{source}: no output declaration of {port}")

    with open(target, "w") as netlist:
        netlist.write(text)


def quoted(names):
    return "[" + ", ".join(f"'{name}'" for name in names) + "]"


def main():
    args = parse_arguments()
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")

    # Fresh inputs, one folder below the run
    shutil.rmtree(inputs, ignore_errors=True)
    os.makedirs(inputs)
    for name in ("job.yaml", "report.json", "eqcheck.log"):
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))

    kinds = write_reference(args, inputs)
    copy_netlist(args.netlist, os.path.join(inputs, "net.v"), args.drop)
    shutil.copytree(os.path.realpath(args.stages), os.path.join(inputs, "stages"))

    holds = {}
    for item in args.hold:
        name, value = item.split("=")
        holds[name] = int(value)
    constants = ", ".join(f"{name}: {value}" for name, value in holds.items())
    golden_x = "dont_care" if kinds & X_FINDINGS else "free"

    # Several clocks, so the control rule is off and crossings go unchecked
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(os.path.realpath(lib) for lib in args.lib)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        f"control_rule: {'off' if len(args.clock) > 1 else 'on'}",
        "hints: ['in/stages']",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if holds:
        lines.append(f"constants: {{{constants}}}")
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")
    print(f"job written to {os.path.join(work, 'job.yaml')} (golden_x {golden_x})")


if __name__ == "__main__":
    main()
