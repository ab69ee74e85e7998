#!/usr/bin/env python3
# ----------------------------------------------------------------------
# prove.py
# Unobservability proofs of the surviving mutants
# ----------------------------------------------------------------------
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
CELL = os.path.join(HERE, "clock_gate_cell.v")
SHARED = ["clock_gate.v", "sync_2ff.v"]

# Mutants left by the mutation check, then the faults that must be seen
PROOFS = [
    {
        "name": "mutant_06",
        "mutant": 6,
        "unit": "cdc_status",
        "edit": ["--replace", "188", "~acknowledge_h", "1'b1"],
        "resets": ["rst_n", "hresetn"],
        "clocks": ["clk", "hclk"],
        "masked": ["u_gate_capture.u_cell.enable_latched"],
        "fault": ["--replace", "214", "snapshot[31:0]", "snapshot[63:32]"],
    },
    {
        "name": "mutant_07",
        "mutant": 7,
        "unit": "correlator_lane",
        "edit": ["--no-reset", "sums"],
        "masked": ["sums"],
        "invariants": "lane_sums.sv",
        "fault": ["--replace", "237", "first_group ? 10'd0", "first_group ? 10'd1"],
    },
    {
        "name": "mutant_17",
        "mutant": 17,
        "unit": "context_scheduler",
        "edit": ["--replace-lines", "214", "223", os.path.join(HERE, "edits", "queue_entries_free.v")],
        "masked": ["g_queue[0].queue"],
        # With every gate open the visit records load the head entry of an
        # empty queue, never written since reset
        "low": ["test_enable"],
        "invariants": "queue_entries.sv",
        "mode": "scan enable low",
        "fault": ["--replace", "227", "queue_head  <= 4'd0", "queue_head  <= 4'd1"],
    },
    {
        "name": "mutant_20",
        "mutant": 20,
        "unit": "decision_unit",
        # Code 7 joins the item in pipe 1; pipe 0 gets a repeat of PHR_LO
        "edit": ["--replace", "314", "PHR_LO:", "PHR_LO, {pipe == 1, 2'b11}:"],
        "invariants": "loaded_mode.sv",
        "environment": "loaded_mode.sv",
        "induction": 4,
        "conditions": "loaded mode field within 0 to 5",
        "fault": ["--replace", "457", "state_in[64*pipe+2:64*pipe]", "3'd0"],
    },
    {
        "name": "mutant_28",
        "mutant": 28,
        "unit": "context_scheduler",
        "edit": ["--replace", "622", "3'd4", "3'd6"],
        # The bank is outside the unit, so the state word's address is
        # matched through the move and every other output as it stands
        "mapped": ["sync_address"],
        "low": ["test_enable"],
        "invariants": "state_word.sv",
        "environment": "history_reads.sv",
        "limit": 480,
        "conditions": "bank read returns the last write; history reads answered once each",
        "fault": ["--replace", "622", "3'd4", "3'd0"],
    },
    {
        "name": "mutant_31",
        "mutant": 31,
        "unit": "context_scheduler",
        "edit": ["--no-reset", "job_kind"],
        "masked": ["job_kind"],
        "invariants": "job_kind.sv",
        "fault": ["--replace", "431", "job_kind    <= grant_kind;", "job_kind    <= JOB_SAVE;"],
    },
]


def run(command, log, timeout=None):
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.terminate()
            process.wait()
            return None


def build(proof, kind, edit, folder, rtl):
    unit = proof["unit"]
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    source = os.path.join(rtl, f"{unit}.v")
    mutant = os.path.join(folder, f"{unit}_mutant.v")
    if run([sys.executable, os.path.join(HERE, "mutate.py"), source, "--module", unit, "--out", mutant] + edit,
           os.path.join(folder, "mutate.log")) != 0:
        return "mutate.log"

    # Both copies flattened, every register exposed as a port
    files = [source, mutant] + [os.path.join(rtl, name) for name in SHARED] + [CELL]
    script = "; ".join([
        f"read_slang --top {unit} --top {unit}_mutant {' '.join(files)}",
        "proc", "memory -nomap", "memory_map", "opt_clean",
        f"write_json {folder}/ports.json",
        f"select {unit} {unit}_mutant", "expose -dff", "select -clear", "opt_clean",
        f"write_rtlil {folder}/units.il",
        f"write_json {folder}/units.json",
    ])
    if run(["yosys", "-q", "-p", script], os.path.join(folder, "units.log")) != 0:
        return "units.log"

    command = [sys.executable, os.path.join(HERE, "miter.py"), "--module", unit,
               "--ports", f"{folder}/ports.json", "--units", f"{folder}/units.json",
               "--out", f"{folder}/miter.sv"]
    for reset in proof.get("resets", ["rst_n"]):
        command += ["--reset", reset]
    for clock in proof.get("clocks", ["clk"]):
        command += ["--clock", clock]
    for name in proof.get("mapped", []) if kind == "proof" else []:
        command += ["--mapped", name]
    for name in proof.get("low", []):
        command += ["--low", name]
    for register in proof.get("masked", []):
        command += ["--masked", register]
    if kind == "fault":
        command += ["--outputs-only"]
    if proof.get("invariants"):
        command += ["--invariants", os.path.join(HERE, "invariants", proof["invariants"])]
    if proof.get("environment"):
        command += ["--environment", os.path.join(HERE, "environment", proof["environment"])]
    if run(command, os.path.join(folder, "miter.log")) != 0:
        return "miter.log"

    # Flattened miter with every clock edge a step of its own
    script = "; ".join([
        f"read_rtlil {folder}/units.il",
        f"read_verilog -formal -sv {folder}/miter.sv",
        f"prep -top {unit}_miter",
        "flatten", "memory_nordff", "clk2fflogic",
        "chformal -cover -remove",
        "setundef -undriven -anyseq",
        "opt -fast", "techmap", "opt -fast",
        "memory_map -formal", "formalff -clk2ff -ff2anyinit",
        "setundef -anyseq", "simplemap", "dffunmap", "aigmap", "opt_clean",
        f"write_aiger -I -B -zinit -no-startoffset -map {folder}/miter.aim {folder}/miter.aig",
    ])
    if run(["yosys", "-q", "-p", script], os.path.join(folder, "aiger.log")) != 0:
        return "aiger.log"
    return None


def induction(proof, folder, limit, start):
    with open(os.path.join(folder, "proof.sby"), "w") as handle:
        handle.write("\n".join([
            "[options]",
            "mode prove",
            f"depth {proof['induction']}",
            "multiclock on",
            "",
            "[engines]",
            "smtbmc yices",
            "",
            "[script]",
            "read_rtlil units.il",
            "read_verilog -formal -sv miter.sv",
            f"prep -top {proof['unit']}_miter",
            "",
            "[files]",
            f"{folder}/units.il",
            f"{folder}/miter.sv",
            "",
        ]))
    code = run(["sby", "-f", f"{folder}/proof.sby", "-d", f"{folder}/run"], os.path.join(folder, "sby.log"),
               timeout=limit)
    spent = time.monotonic() - start
    if code is None:
        return "TIMEOUT", spent, f"no answer in {limit} s"
    with open(os.path.join(folder, "sby.log")) as handle:
        log = handle.read()
    done = re.search(r"DONE \((\w+)", log)
    failed = re.findall(r"failed assertion \S+\.(\w+) at", log)
    return (done.group(1) if done else "ERROR"), spent, ", ".join(dict.fromkeys(failed))


def check(proof, kind, edit, folder, rtl, limit):
    start = time.monotonic()
    problem = build(proof, kind, edit, folder, rtl)
    if problem:
        return "ERROR", time.monotonic() - start, f"see {folder}/{problem}"

    # Units too wide for the correspondence go to k-induction instead
    if kind == "proof" and proof.get("induction"):
        return induction(proof, folder, limit, start)

    # Register correspondence under the constraints, then the property
    # directed reachability on what is left; a fault is searched for by
    # unrolling alone
    if kind == "proof":
        steps = f"scorr -c; fold; orpos; strash; print_stats; write_aiger {folder}/reduced.aig; pdr -T {limit}"
    else:
        steps = f"fold; orpos; strash; print_stats; bmc3 -T {limit}"
    commands = f"read_aiger {folder}/miter.aig; {steps}"
    code = run(["yosys-abc", "-c", commands], os.path.join(folder, "abc.log"), timeout=limit + 60)
    spent = time.monotonic() - start
    if code is None:
        return "TIMEOUT", spent, f"no answer in {limit} s"
    with open(os.path.join(folder, "abc.log")) as handle:
        log = handle.read()
    if "Property proved" in log:
        return "PASS", spent, ""

    # The correspondence alone may leave the property a constant false,
    # which pdr reports as undecided
    reduced = [b""]
    if os.path.exists(os.path.join(folder, "reduced.aig")):
        with open(os.path.join(folder, "reduced.aig"), "rb") as handle:
            reduced = handle.read().split(b"\n")
    header = reduced[0].split()
    if header[:1] == [b"aig"] and header[3:5] == [b"0", b"1"] and reduced[1].strip() == b"0":
        return "PASS", spent, ""
    frame = re.search(r"asserted in frame (\d+)", log)
    if frame:
        return "FAIL", spent, f"counterexample of {frame.group(1)} steps"
    return "UNKNOWN", spent, "undecided by pdr"


def main():
    parser = argparse.ArgumentParser(description="unobservability proofs of the surviving mutants")
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--limit", type=int, default=300, help="seconds per proof")
    parser.add_argument("--only", action="append", help="proof names to run")
    args = parser.parse_args()

    proofs = [proof for proof in PROOFS if not args.only or proof["name"] in args.only]
    work = []
    for proof in proofs:
        work.append((proof, "proof", proof["edit"]))
        work.append((proof, "fault", proof["fault"]))

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {(proof["name"], kind): pool.submit(check, proof, kind, edit, os.path.join(args.out, proof["name"], kind),
                                                      args.rtl, max(args.limit, proof.get("limit", 0)))
                   for proof, kind, edit in work}
        results = {key: future.result() for key, future in futures.items()}

    # Proved means the miter passed; a fault passes only with a counterexample
    lines = []
    good = True
    for proof in proofs:
        status, spent, detail = results[(proof["name"], "proof")]
        verdict = {"PASS": "PROVED", "FAIL": "FAILED"}.get(status, "UNDECIDED")
        if verdict == "PROVED" and proof.get("conditions"):
            verdict, detail = "UNDECIDED", "unit proof holds only if " + proof["conditions"]
        elif verdict == "PROVED" and proof.get("mode"):
            detail = proof["mode"]
        fault, fault_spent, fault_detail = results[(proof["name"], "fault")]
        caught = fault == "FAIL"
        good &= verdict == "PROVED" and caught
        lines.append(f"mutant {proof['mutant']:>2}  {proof['unit']:<18} {verdict:<9} {spent:6.1f} s"
                     f"  fault {'FAILED as it should' if caught else 'NOT CAUGHT (' + fault + ')'} {fault_spent:6.1f} s"
                     + (f"  [{detail}]" if detail else ""))
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
