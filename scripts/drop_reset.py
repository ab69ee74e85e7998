#!/usr/bin/env python3
# ----------------------------------------------------------------------
# drop_reset.py
# RTL copy with one register's reset value removed
# ----------------------------------------------------------------------
import argparse
import os
import re
import shutil
import sys

RESET_BRANCH = re.compile(r"\bif\s*\(\s*!\s*(rst_n|hresetn)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl", help="RTL folder")
    parser.add_argument("--out", required=True, help="folder of the copy")
    parser.add_argument("--file", required=True, help="source file, e.g. decision_unit.v")
    parser.add_argument("--register", required=True, help="register whose reset is removed")
    args = parser.parse_args()

    if os.path.isdir(args.out):
        shutil.rmtree(args.out)
    shutil.copytree(args.rtl, args.out)
    path = os.path.join(args.out, args.file)
    with open(path) as source:
        lines = source.readlines()

    # The first assignment of the register inside a reset branch becomes a
    # null statement, which keeps an unbraced branch legal
    assignment = re.compile(r"^(\s*)" + re.escape(args.register) + r"\s*(\[[^\]]*\])?\s*<=")
    in_reset = False
    for number, line in enumerate(lines):
        if RESET_BRANCH.search(line):
            in_reset = True
        elif re.search(r"\belse\b", line):
            in_reset = False
        elif in_reset and assignment.match(line):
            lines[number] = assignment.match(line).group(1) + ";\n"
            break
    else:
        sys.exit(f"no reset of {args.register} found in {args.file}")

    with open(path, "w") as source:
        source.writelines(lines)
    print(f"{path}:{number + 1}: reset of {args.register} removed ({line.strip()})")


if __name__ == "__main__":
    main()
