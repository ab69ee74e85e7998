#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_cones.py
# Fan-in cones of the differing points, as Tcl data
# ----------------------------------------------------------------------
import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^[ \t]*(\S+)[ \t]+(\\\S+|[\w$\[\]]+)[ \t]*\((.*?)\);[ \t]*\n", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
DECLARATION = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\])?\s*([^;]+);", re.M)
CONSTANT = re.compile(r"1'b([01])")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Write the cones of the differing points as Tcl data.")
    parser.add_argument("--netlist", required=True, help="flat netlist of the patched RTL")
    parser.add_argument("--points", required=True, help="differing points")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file, cells first")
    parser.add_argument("--prefix", required=True, help="start of every new cell and net name")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------
def read_cells(paths):
    directions = defaultdict(dict)
    sequential = set()
    macros = set()
    for index, path in enumerate(paths):
        cell = pin = None
        with open(path) as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    if index:
                        macros.add(cell)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]$]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*bus\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                    continue
                if cell and re.match(r"\s*(ff|latch|statetable)\s*\(|\s*clock_gating_integrated_cell", line):
                    sequential.add(cell)
    return directions, sequential, macros


def direction(directions, cell, pin):
    if pin in directions[cell]:
        return directions[cell][pin]
    bus = re.sub(r"\[\d+\]$", "", pin)
    return directions[cell].get(bus, "input")


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------
def read_netlist(path, directions):
    with open(path) as netlist:
        text = netlist.read()
    if re.search(r"^\s*assign\b", text, re.M):
        sys.exit(f"{path}: assign statements are not read")
    ports = {}
    for match in DECLARATION.finditer(text):
        for name in match.group(5).split(","):
            name = plain(name)
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = match.group(1)
            else:
                ports[name] = match.group(1)
    cells = {}
    drivers = {}
    readers = defaultdict(list)
    for match in INSTANCE.finditer(text):
        master, name = match.group(1), plain(match.group(2))
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin, net in CONNECTION.findall(match.group(3)):
            net = net.strip()
            if net.startswith("{"):
                bits = [plain(item) for item in re.findall(r"\\\S+|[^\s,{}]+", net)]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                pins[pin] = plain(net)
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if direction(directions, master, pin) == "output":
                drivers[net] = (name, pin)
            else:
                readers[net].append((name, pin))
    return ports, cells, drivers, readers


# ----------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------
def common_start(first, second):
    length = 0
    for one, other in zip(first, second):
        if one != other:
            break
        length += 1
    return first[:length]


def main():
    args = parse_arguments()
    directions, sequential, macros = read_cells(args.lib)
    ports, cells, drivers, readers = read_netlist(args.netlist, directions)

    points, added, removed = [], [], []
    with open(args.points) as listing:
        for line in listing:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            kind = fields[0]
            if kind == "new":
                added.append(fields[1])
            elif kind == "removed":
                removed.append(fields[1])
            elif kind == "output":
                points.append(("output", fields[1], "", fields[1]))
            elif kind == "register":
                name = fields[1]
                if name not in cells or "D" not in cells[name][1]:
                    sys.exit(f"register {name} has no D pin in the netlist")
                points.append(("register", name, "D", cells[name][1]["D"]))
            elif kind == "macro":
                name, pin = fields[1], fields[2]
                if name not in cells or pin not in cells[name][1]:
                    sys.exit(f"macro pin {name}/{pin} is not in the netlist")
                points.append(("macro", name, pin, cells[name][1][pin]))
            else:
                sys.exit(f"unknown point kind {kind}")

    added_set = set(added)
    for name in added:
        master, pins = cells[name]
        if "D" not in pins:
            sys.exit(f"new register {name} ({master}) has no D pin")
        points.append(("register", name, "D", pins["D"]))

    signals = {}
    cone_cells = []
    seen = set()

    def signal(net):
        if net in signals:
            return
        constant = CONSTANT.fullmatch(net)
        if constant:
            signals[net] = ("const", constant.group(1))
        elif net in drivers:
            name, pin = drivers[net]
            master = cells[name][0]
            if master in sequential or master in macros:
                if name in added_set:
                    signals[net] = ("new", args.prefix + net)
                else:
                    signals[net] = ("output", name, pin)
            else:
                signals[net] = ("new", args.prefix + net)
                if name not in seen:
                    seen.add(name)
                    cone_cells.append(name)
                    for input_pin, input_net in cells[name][1].items():
                        if direction(directions, master, input_pin) != "output":
                            signal(input_net)
        elif ports.get(net) == "input":
            signals[net] = ("port", net)
        else:
            sys.exit(f"net {net} has no driver")

    sys.setrecursionlimit(100000)
    for point in points:
        signal(point[3])

    # Other pins of the new registers take the net that their partners
    # in the netlist share with them
    registers = []
    for name in added:
        master, pins = cells[name]
        entry = {"name": name, "master": master, "pins": {}, "partners": {}}
        for pin, net in pins.items():
            if pin == "D":
                entry["pins"][pin] = net
            elif direction(directions, master, pin) == "output":
                entry["pins"][pin] = net
                signals.setdefault(net, ("new", args.prefix + net))
            else:
                partners = [(other, other_pin) for other, other_pin in readers[net]
                            if other != name and other not in added_set and other_pin == pin]
                if not partners:
                    if CONSTANT.fullmatch(net) or ports.get(net) == "input":
                        signal(net)
                        entry["pins"][pin] = net
                        continue
                    sys.exit(f"new register {name}: no existing register shares its {pin} net {net}")
                # Registers of the same unit first; the layout step takes the nearest
                partners.sort(key=lambda item: -len(common_start(item[0], name)))
                entry["partners"][pin] = partners[:200]
        registers.append(entry)

    def word(text):
        return "{" + text + "}"

    with open(args.out, "w") as out:
        out.write("set patch_signals {\n")
        for net, value in sorted(signals.items()):
            out.write(f"    {word(net)} {word(' '.join(word(item) for item in value))}\n")
        out.write("}\n\nset patch_cells {\n")
        for name in cone_cells:
            master, pins = cells[name]
            connections = " ".join(f"{pin} {word(net)}" for pin, net in sorted(pins.items()))
            out.write(f"    {word(' '.join([word(args.prefix + name), master, word(connections)]))}\n")
        out.write("}\n\nset patch_points {\n")
        for kind, name, pin, net in points:
            out.write(f"    {word(' '.join([kind, word(name), word(pin), word(net)]))}\n")
        out.write("}\n\nset patch_registers {\n")
        for entry in registers:
            pins = " ".join(f"{pin} {word(net)}" for pin, net in sorted(entry["pins"].items()))
            partners = " ".join(
                f"{pin} {word(' '.join(word(f'{other} {other_pin}') for other, other_pin in found))}"
                for pin, found in sorted(entry["partners"].items()))
            out.write(f"    {word(' '.join([word(entry['name']), entry['master'], word(pins), word(partners)]))}\n")
        out.write("}\n\nset patch_removed {\n")
        for name in removed:
            out.write(f"    {word(name)}\n")
        out.write("}\n")

    print(f"{len(points)} points, {len(cone_cells)} cone cells, {len(signals)} signals, "
          f"{len(added)} new and {len(removed)} removed registers")


if __name__ == "__main__":
    main()
