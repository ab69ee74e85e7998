#!/usr/bin/env python3
# ----------------------------------------------------------------------
# timing_excerpt.py
# Timing summary and worst paths for a run record
# ----------------------------------------------------------------------
"""Prints an excerpt of the timing reports of flow/timing.tcl.

One row a mode and corner gives the worst setup and hold slack and their
total negative slack over every path group, and a literal block below
gives the worst setup and hold path of each. With --groups, each group
gets its own row. The text is ready to go into a run record.
"""
import argparse
import sys


def read_summary(path):
    """Header words and rows of the report's summary section."""
    with open(path) as report:
        lines = report.read().splitlines()
    if not lines or lines[0] != "== Summary":
        raise SystemExit(f"{path}: no summary section")
    head, rows = {}, []
    for line in lines[1:]:
        if line.startswith("=="):
            break
        words = line.split()
        if words[:1] == ["mode"]:
            head = dict(zip(words[0::2], words[1::2]))
        elif words[:1] in (["setup"], ["hold"]):
            start, _, end = " ".join(words[5:]).partition(" -> ")
            rows.append({"check": words[0], "group": words[1], "worst": float(words[2]), "tns": float(words[3]),
                         "failing": int(words[4]), "start": start, "end": end})
    if not head or not rows:
        raise SystemExit(f"{path}: summary without mode or rows")
    return head, rows


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--groups", action="store_true", help="a row for each path group")
    parser.add_argument("--out", help="write the excerpt here as well")
    args = parser.parse_args()

    summary, paths = [], []
    for path in args.reports:
        head, rows = read_summary(path)
        mode, corner = head["mode"], head["corner"]
        worst = {}
        for check in ("setup", "hold"):
            group_rows = [row for row in rows if row["check"] == check]
            if not group_rows:
                raise SystemExit(f"{path}: no {check} rows")
            worst[check] = min(group_rows, key=lambda row: row["worst"])
            row = worst[check]
            paths.append(f"{mode:<6} {corner:<5} {check:<5} {row['worst']:7.3f}  {row['group']}: {row['start']} -> {row['end']}")
            if args.groups:
                summary += [[mode, corner, check, row["group"], f"{row['worst']:.3f}", f"{row['tns']:.3f}", row["failing"]]
                            for row in group_rows]
        if not args.groups:
            summary.append([mode, corner, f"{worst['setup']['worst']:.3f}",
                            f"{sum(row['tns'] for row in rows if row['check'] == 'setup'):.3f}",
                            f"{worst['hold']['worst']:.3f}",
                            f"{sum(row['tns'] for row in rows if row['check'] == 'hold'):.3f}",
                            sum(row["failing"] for row in rows)])

    header = (["Mode", "Corner", "Check", "Group", "Worst (ns)", "TNS (ns)", "Failing"] if args.groups else
              ["Mode", "Corner", "Setup (ns)", "Setup TNS", "Hold (ns)", "Hold TNS", "Failing"])
    lines = table(header, summary)
    lines += ["", "Worst setup and hold path of each mode and corner (slack in ns)::", ""]
    lines += ["    " + line for line in paths]
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
