#!/usr/bin/env python3
# ----------------------------------------------------------------------
# prove.py
# Unobservability proofs of 2.2's surviving mutants
# ----------------------------------------------------------------------
import importlib.util
import os
import re
import shutil
import sys
import tempfile
import threading

HERE = os.path.dirname(os.path.abspath(__file__))
RELEASE_2_1 = os.path.join(HERE, "..", "..", "gated", "formal", "prove.py")

spec = importlib.util.spec_from_file_location("prove_2_1", RELEASE_2_1)
base = importlib.util.module_from_spec(spec)
spec.loader.exec_module(base)

# ----------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------
# 2.2 leaves these units as they are, so 2.1's edits and lines still hold
UNCHANGED = ["mutant_07", "mutant_17", "mutant_20", "mutant_28", "mutant_31"]

STATUS = {
    "name": "mutant_06",
    "mutant": 6,
    "unit": "cdc_status",
    "edit": ["--replace", "203", "~acknowledge_h", "1'b1"],
    "resets": ["rst_n", "hresetn"],
    "clocks": ["clk", "hclk"],
    "masked": ["u_gate_capture.u_cell.enable_latched"],
    "low": ["test_enable"],
    "environment": os.path.join(HERE, "environment", "interface_timing.sv"),
    # Reported with the verdict, as 17's scan mode is, since these are rules
    # for every user of the chip and not for a neighbouring unit
    "mode": "under the Interface document's reset widths with the clocks at 120 and 50 MHz, scan enable low",
    "own_assertions": False,
    # pdr took 98 minutes with near-coincident edges in run 037
    "limit": 7200,
    "fault": ["--replace", "229", "snapshot[31:0]", "snapshot[63:32]"],
}

# The same model with no two clock edges closer than a flop's
# clock-to-output delay: its environment is written from the Interface
# timing with the near-coincident pair left out
ENVIRONMENT_APART = os.path.join(tempfile.mkdtemp(prefix="interface_apart_"), "interface_timing_apart.sv")
with open(STATUS["environment"]) as source, open(ENVIRONMENT_APART, "w") as target:
    text = source.read()
    close = "clocks_close: assume (slot == close_slot);"
    if text.count(close) != 1:
        sys.exit("prove.py: the Interface timing has no single near-coincident clock pair to leave out")
    target.write(text.replace(close, "clocks_close: assume (1'b0);"))

STATUS_APART = dict(STATUS, name="mutant_06_apart", environment=ENVIRONMENT_APART,
                    mode="under the Interface document's reset widths with the clocks at 120 and 50 MHz, no two clock edges "
                         "closer than a clock-to-output delay, scan enable low")

PROOFS = [STATUS, STATUS_APART] + [dict(proof) for proof in base.PROOFS if proof["name"] in UNCHANGED]


# ----------------------------------------------------------------------
# Unit copies without their own assertions
# ----------------------------------------------------------------------
# The unit's snapshot_held is left out, so a counterexample is a
# difference at the outputs. Its lines are blanked to keep the line
# numbers of the edit and the fault.
ASSERTION = re.compile(r"^\s*\w+\s*:\s*assert\s+property\b")
copies = {}
copy_lock = threading.Lock()


def unit_copy(proof, rtl, folder):
    target = os.path.join(folder, "rtl")
    source = os.path.join(rtl, f"{proof['unit']}.v")
    with copy_lock:
        if target in copies:
            return target
        shutil.rmtree(target, ignore_errors=True)
        os.makedirs(target)
        for name in base.SHARED:
            shutil.copy(os.path.join(rtl, name), target)
        with open(source) as handle:
            lines = handle.readlines()
        inside = False
        for index, line in enumerate(lines):
            inside = inside or bool(ASSERTION.match(line))
            if inside:
                inside = not line.split("//")[0].rstrip().endswith(";")
                lines[index] = "\n"
        with open(os.path.join(target, os.path.basename(source)), "w") as handle:
            handle.writelines(lines)
        copies[target] = source
    return target


def check(proof, kind, edit, folder, rtl, limit):
    if not proof.get("own_assertions", True):
        rtl = unit_copy(proof, rtl, os.path.dirname(folder))
    return release_check(proof, kind, edit, folder, rtl, limit)


release_check = base.check
base.check = check
base.PROOFS = PROOFS

if __name__ == "__main__":
    sys.exit(base.main())
