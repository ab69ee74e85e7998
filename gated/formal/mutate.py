#!/usr/bin/env python3
# ----------------------------------------------------------------------
# mutate.py
# One-edit mutant copy of a unit module
# ----------------------------------------------------------------------
"""One-edit mutant copy of a unit module, renamed <module>_mutant."""
import argparse
import difflib
import re
import sys

HEADER = re.compile(r"^(\s*)always @\(posedge (\w+) or negedge (\w+)\) begin\s*$")


def fail(message):
    sys.exit(f"mutate.py: {message}")


def block_end(lines, start):
    """Index of the line closing the begin of lines[start]."""
    depth = 0
    for index in range(start, len(lines)):
        code = lines[index].split("//")[0]
        depth += len(re.findall(r"\bbegin\b", code))
        depth -= len(re.findall(r"\bend\b", code))
        if depth == 0:
            return index
    fail(f"no end for the block at line {start + 1}")


def replace(lines, number, old, new):
    index = number - 1
    if not 0 <= index < len(lines):
        fail(f"line {number} is outside the file")
    if lines[index].count(old) != 1:
        fail(f"'{old}' is not found exactly once on line {number}: {lines[index].strip()}")
    lines[index] = lines[index].replace(old, new)
    return lines


def replace_lines(lines, first, last, path):
    if not 1 <= first <= last <= len(lines):
        fail(f"lines {first} to {last} are outside the file")
    with open(path) as handle:
        snippet = handle.readlines()
    while snippet and snippet[0].startswith("//"):
        snippet.pop(0)
    return lines[:first - 1] + snippet + lines[last:]


def no_reset(lines, register):
    assign = re.compile(rf"^(\s*){re.escape(register)}\s*<=\s*(.+);\s*$")
    hits = [index for index, line in enumerate(lines) if assign.match(line)]
    if len(hits) != 2:
        fail(f"{register} is assigned on {len(hits)} lines, expected a reset and a load")
    reset_line, load_line = hits

    # Enclosing block with asynchronous reset
    start = next((index for index in range(reset_line, -1, -1) if HEADER.match(lines[index])), None)
    if start is None:
        fail(f"{register} is not in a block with asynchronous reset")
    end = block_end(lines, start)
    if not start < reset_line < load_line < end:
        fail(f"the reset and load of {register} are not in one block")
    indent, clock, reset = HEADER.match(lines[start]).groups()
    if f"if (!{reset}) begin" not in lines[start + 1]:
        fail(f"the block of {register} does not open with its reset branch")

    # The load must be unconditional in the else branch
    reset_indent = assign.match(lines[reset_line]).group(1)
    load_indent, expression = assign.match(lines[load_line]).groups()
    if load_indent != reset_indent:
        fail(f"the load of {register} is conditional")

    remaining = [line for index, line in enumerate(lines[start:end + 1], start)
                 if index not in hits and "<=" in line]
    step = indent + "    "
    split = [
        f"{indent}always @(posedge {clock}) begin\n",
        f"{step}{register} <= {expression};\n",
        f"{indent}end\n",
    ]
    if remaining:
        kept = [line for index, line in enumerate(lines[start:end + 1], start) if index not in hits]
        split = kept + ["\n"] + split
    return lines[:start] + split + lines[end + 1:]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("--module", required=True)
    parser.add_argument("--out", required=True)
    edit = parser.add_mutually_exclusive_group(required=True)
    edit.add_argument("--replace", nargs=3, metavar=("LINE", "OLD", "NEW"))
    edit.add_argument("--replace-lines", nargs=3, metavar=("FIRST", "LAST", "FILE"))
    edit.add_argument("--no-reset", metavar="REGISTER")
    args = parser.parse_args()

    with open(args.source) as handle:
        source = handle.readlines()

    if args.replace:
        mutant = replace(list(source), int(args.replace[0]), args.replace[1], args.replace[2])
    elif args.replace_lines:
        first, last, path = args.replace_lines
        mutant = replace_lines(list(source), int(first), int(last), path)
    else:
        mutant = no_reset(list(source), args.no_reset)

    declaration = re.compile(rf"^module {re.escape(args.module)}\b")
    modules = [index for index, line in enumerate(mutant) if declaration.match(line)]
    if len(modules) != 1:
        fail(f"module {args.module} is declared {len(modules)} times")
    mutant[modules[0]] = declaration.sub(f"module {args.module}_mutant", mutant[modules[0]])

    # Edit check
    changed = [line for line in difflib.unified_diff(source, mutant, n=0)
               if line[:1] in "+-" and line[:3] not in ("+++", "---")]
    edited = [line for line in changed if f"module {args.module}" not in line]
    if not edited:
        fail("the mutation changed nothing")

    with open(args.out, "w") as handle:
        handle.writelines(mutant)
    print(f"{args.out}:")
    for line in changed:
        print(f"    {line.rstrip()}")


if __name__ == "__main__":
    main()
