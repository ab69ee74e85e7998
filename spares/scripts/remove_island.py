#!/usr/bin/env python3
# ----------------------------------------------------------------------
# remove_island.py
# Copy of a DEF with one spare island taken out
# ----------------------------------------------------------------------
"""Writes a copy of a DEF without the components whose names start with
a prefix, and without their pins on every net, as the bad case of the
spare plan check."""
import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_in")
    parser.add_argument("def_out")
    parser.add_argument("--prefix", required=True)
    args = parser.parse_args()

    with open(args.def_in) as source:
        text = source.read()
    head, rest = text.split("\nCOMPONENTS ", 1)
    count, rest = rest.split(" ;\n", 1)
    body, tail = rest.split("END COMPONENTS", 1)
    kept = [line for line in body.split("\n") if not line.lstrip().startswith(f"- {args.prefix}")]
    removed = int(count) - sum(1 for line in kept if line.lstrip().startswith("- "))
    if removed == 0:
        raise SystemExit(f"no component starts with {args.prefix}")
    tail = re.sub(r" \( %s\S* \S+ \)" % re.escape(args.prefix), "", tail)
    with open(args.def_out, "w") as out:
        out.write(f"{head}\nCOMPONENTS {int(count) - removed} ;\n" + "\n".join(kept) + "END COMPONENTS" + tail)
    print(f"removed {removed} components starting with {args.prefix}")


if __name__ == "__main__":
    main()
