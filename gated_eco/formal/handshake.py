#!/usr/bin/env python3
# ----------------------------------------------------------------------
# handshake.py
# Proof of the status crossing's snapshot_held under the Interface timing
# ----------------------------------------------------------------------
"""Proves the status crossing's own assertion, snapshot_held, under the
Interface document's reset widths and the fixed rates of the two clocks,
and sees it fail on a copy whose request does not wait for the settle
chain. Both runs use the miter of the mutant proofs with the unit's
assertions kept, and each miter's two copies differ only by a pair of
brackets, so a counterexample can only be a failing assertion."""
import argparse
import concurrent.futures
import importlib.util
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
spec = importlib.util.spec_from_file_location("prove_2_2", os.path.join(HERE, "prove.py"))
prove = importlib.util.module_from_spec(spec)
spec.loader.exec_module(prove)


def line_of(rtl, text):
    with open(os.path.join(rtl, "cdc_status.v")) as handle:
        hits = [number for number, line in enumerate(handle, 1) if text in line]
    if len(hits) != 1:
        sys.exit(f"handshake.py: '{text}' is on {len(hits)} lines of cdc_status.v, one expected")
    return hits[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit", type=int, default=1800, help="seconds for each run")
    args = parser.parse_args()

    capture = line_of(args.rtl, "wire capture_load = request_h & ~acknowledge_h")
    settled = line_of(args.rtl, "wire settled       = settle[2];")
    base = dict(prove.STATUS, name="snapshot_held", own_assertions=True)
    identity = ["--replace", str(capture), "~acknowledge_h", "(~acknowledge_h)"]

    # The bad input is a copy of the RTL whose request does not wait for
    # the settle chain, with both copies of the miter made from it
    faulty = os.path.join(args.out, "rtl_without_settle")
    os.makedirs(faulty, exist_ok=True)
    for name in os.listdir(args.rtl):
        if name.endswith(".v"):
            with open(os.path.join(args.rtl, name)) as source:
                lines = source.readlines()
            if name == "cdc_status.v":
                lines[settled - 1] = lines[settled - 1].replace("settle[2]", "1'b1")
            with open(os.path.join(faulty, name), "w") as target:
                target.writelines(lines)
    runs = [("proof", args.rtl), ("fault", faulty)]
    # The fault is searched for by the same engine as the proof, since
    # unrolling alone did not reach the 77 steps of the slip in 900 s
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        futures = {kind: pool.submit(prove.check, base, "proof", identity, os.path.join(args.out, kind), rtl,
                                     args.limit)
                   for kind, rtl in runs}
        results = {kind: future.result() for kind, future in futures.items()}

    status, spent, detail = results["proof"]
    fault, fault_spent, fault_detail = results["fault"]
    proved = status == "PASS"
    caught = fault == "FAIL"
    verdict = "PROVED" if proved else ("FAILED" if status == "FAIL" else "UNDECIDED")
    line = (f"snapshot_held  cdc_status  {verdict:<9} {spent:6.1f} s"
            + (f"  [{detail}]" if detail else "")
            + f"  without settle chain {'FAILED as it should' if caught else 'NOT CAUGHT (' + fault + ')'}"
            + f" {fault_spent:6.1f} s" + (f"  [{fault_detail}]" if fault_detail else ""))
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write(line + "\n")
    print(line)
    return 0 if proved and caught else 1


if __name__ == "__main__":
    sys.exit(main())
