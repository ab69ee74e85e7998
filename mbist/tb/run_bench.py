#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run_bench.py
# Every run of a design description's bench, timed
# ----------------------------------------------------------------------
import argparse
import json
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor


def runs_of(design):
    if not os.path.isfile(design):
        sys.exit(f"no design description {design}")
    with open(design) as handle:
        description = json.load(handle)
    bench = description.get("bench") or {}
    plusargs = bench.get("plusargs") or []
    if not plusargs:
        sys.exit(f"{design} names no bench runs")
    clocks = description.get("clocks") or []
    period = clocks[0].get("period_ns") if clocks else None
    return plusargs, period


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def run_one(command, plusargs, period, logs, timeout):
    name = run_name(plusargs)
    log = os.path.join(logs, name.replace("/", "_") + ".log")
    words = command + plusargs.split() + ([f"+period_ns={period}"] if period else [])
    start = time.monotonic()
    with open(log, "w") as handle:
        handle.write(" ".join(words) + "\n")
        handle.flush()
        try:
            status = subprocess.run(words, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
            verdict = None
        except subprocess.TimeoutExpired:
            status, verdict = -1, f"no verdict after {timeout} s"
    seconds = time.monotonic() - start
    with open(log) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    if verdict is None:
        if status != 0:
            verdict = f"exit status {status}"
        elif not lines or lines[-1] != "BENCH PASS":
            verdict = "last line is not BENCH PASS"
        elif any(line.startswith("ERROR") or "BENCH FAIL" in line for line in lines):
            verdict = "errors before BENCH PASS"
    return name, seconds, verdict, log


def main():
    parser = argparse.ArgumentParser(
        description="Runs every bench run of a design description; the command follows --.")
    parser.add_argument("--design", required=True, help="design description with bench.plusargs")
    parser.add_argument("--logs", required=True, help="folder of the run logs")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds allowed for one run")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("no simulator command after --")

    plusargs, period = runs_of(args.design)
    os.makedirs(args.logs, exist_ok=True)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda p: run_one(command, p, period, args.logs, args.timeout),
                                plusargs))

    failed = 0
    width = max(len(result[0]) for result in results)
    for name, seconds, verdict, log in results:
        print(f"{name:<{width}}  {seconds:7.1f} s  {'pass' if verdict is None else 'FAIL: ' + verdict}")
        failed += verdict is not None
    total = sum(result[1] for result in results)
    print(f"{len(results)} runs, {len(results) - failed} passed, {total:.1f} s in all")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
