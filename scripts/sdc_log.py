#!/usr/bin/env python3
# ----------------------------------------------------------------------
# sdc_log.py
# Verdict on a constraint reading log
# ----------------------------------------------------------------------
"""Judges the log of flow/check_sdc.tcl.

Every error or warning of the session is a finding: an unknown command,
an object that matches nothing, a command the timer refused. Exits 0 on
a clean log, 1 with the findings listed, and 2 when the session did not
reach its last line.
"""
import argparse
import re
import sys

FINDING = re.compile(r"^\s*(\[?(ERROR|WARNING)\b|(Error|Warning)\b)|invalid command name|not found", re.I)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    args = parser.parse_args()

    try:
        with open(args.log) as log:
            lines = log.read().splitlines()
    except OSError as error:
        print(f"constraint check did not run: {error}")
        return 2
    done = [line for line in lines if line.startswith("sdc check done:")]
    findings = [line for line in lines if FINDING.search(line)]
    for line in findings:
        print(f"FAIL {line.strip()}")
    if not done:
        print(f"constraint check did not finish, see {args.log}")
        return 2
    sdc = done[-1].rsplit(" ", 1)[-1]
    print(f"{'constraint check failed' if findings else 'constraint check passed'}: "
          f"{sdc}, {len(findings)} finding(s)")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
