#!/usr/bin/env python3
# ----------------------------------------------------------------------
# miter.py
# Miter of a unit module and its mutant copy
# ----------------------------------------------------------------------
"""Miter of a flattened unit and its mutant copy, both with every
register exposed as an output port."""
import argparse
import json
import re
import sys


def fail(message):
    sys.exit(f"miter.py: {message}")


def local_name(name):
    return re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


def port_reference(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def ports(design, module):
    if module not in design["modules"]:
        fail(f"no module {module} in the design")
    return [(name, port["direction"], len(port["bits"]))
            for name, port in design["modules"][module]["ports"].items()]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--module", required=True)
    parser.add_argument("--ports", required=True, help="design before the registers were exposed")
    parser.add_argument("--units", required=True, help="design with the registers exposed")
    parser.add_argument("--reset", action="append", default=[], help="active-low reset input")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--low", action="append", default=[], help="input held low throughout")
    parser.add_argument("--mapped", action="append", default=[], help="output compared by the invariants instead")
    parser.add_argument("--masked", action="append", default=[], help="register left out of the state match")
    parser.add_argument("--invariants", help="further properties, in the names of this miter")
    parser.add_argument("--environment", help="assumptions on the unit's inputs")
    parser.add_argument("--outputs-only", action="store_true", help="compare the outputs alone")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    module = args.module
    with open(args.ports) as handle:
        unit_ports = ports(json.load(handle), module)
    with open(args.units) as handle:
        units = json.load(handle)
    original = ports(units, module)
    mutant = dict((name, width) for name, _, width in ports(units, f"{module}_mutant"))

    inputs = [(name, width) for name, direction, width in unit_ports if direction == "input"]
    outputs = [(name, width) for name, direction, width in unit_ports if direction == "output"]
    public = {name for name, _, _ in unit_ports}
    for name in args.reset + args.clock + args.low:
        if name not in dict(inputs):
            fail(f"{module} has no input {name}")
    for name in args.masked:
        if name not in dict((n, w) for n, _, w in original):
            fail(f"{module} has no register {name}")

    # Registers of both copies, matched by name and width
    state = [(name, width) for name, direction, width in original
             if name not in public and direction == "output"]
    matched = [(name, width) for name, width in state
               if mutant.get(name) == width and name not in args.masked]
    unmatched = [name for name, width in state if mutant.get(name) != width and name not in args.masked]
    if unmatched:
        fail(f"registers without a match in the mutant: {', '.join(unmatched)}")

    # Registers the mutation splits or renames are named from the mutant
    extra = [(name, width) for name, width in mutant.items()
             if name not in public and name not in dict(state)]

    def declare(width):
        return f"[{width - 1}:0] " if width > 1 else ""

    rule = "// " + "-" * 70
    text = [rule, f"// {module}_miter.sv", f"// {module} against its mutant copy", rule]
    text.append(f"module {module}_miter (")
    text += [f"    input wire {declare(width)}{name}," for name, width in inputs]
    text[-1] = text[-1].rstrip(",")
    text += [");", ""]

    # Outputs and registers of both copies
    for copy in ("original", "mutant"):
        text += [f"    wire {declare(width)}{name}_{copy};" for name, width in outputs]
        text += [f"    wire {declare(width)}{local_name(name)}_{copy};" for name, width in state]
    text += [f"    wire {declare(width)}{local_name(name)}_mutant;" for name, width in extra]
    text.append("")

    for copy, instance in (("original", module), ("mutant", f"{module}_mutant")):
        connections = [f"        .{name} ({name})" for name, _ in inputs]
        connections += [f"        .{name} ({name}_{copy})" for name, _ in outputs]
        connections += [f"        .{port_reference(name)}({local_name(name)}_{copy})" for name, width in state
                        if copy == "original" or name in mutant]
        if copy == "mutant":
            connections += [f"        .{port_reference(name)}({local_name(name)}_mutant)" for name, _ in extra]
        text.append(f"    {instance} u_{copy} (")
        text.append(",\n".join(connections))
        text += ["    );", ""]

    # Start in reset with the clocks low
    text.append("    always @(*) begin")
    held = [f"!{name}" for name in args.reset + args.clock]
    if held:
        text.append(f"        if ($initstate) assume ({' && '.join(held)});")
    for name in args.low:
        text.append(f"        assume (!{name});")
    text.append("")

    # Every output, then every register the mutation leaves alone
    for name, _ in [(name, width) for name, width in outputs if name not in args.mapped]:
        text.append(f"        {name}_equal: assert ({name}_original == {name}_mutant);")
    text.append("")
    for name, _ in [] if args.outputs_only else matched:
        label = local_name(name)
        text.append(f"        state_{label}: assert ({label}_original == {label}_mutant);")
    text += ["    end", ""]

    for path in [args.environment] + ([] if args.outputs_only else [args.invariants]):
        if not path:
            continue
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle]
        while lines and lines[0].startswith("//"):
            lines.pop(0)
        text += lines + [""]

    text += ["endmodule", ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(text))


if __name__ == "__main__":
    main()
