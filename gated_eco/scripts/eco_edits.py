#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_edits.py
# Edits of the 2.2 ECO, as Tcl data
# ----------------------------------------------------------------------
import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^[ \t]*(sg13g2_\w+|RM_\w+)[ \t]+(\\\S+|[\w$\[\]]+)[ \t]*\((.*?)\);[ \t]*\n", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
OUTPUTS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}

# Functions of the kit cells that the bus read logic uses
FUNCTIONS = {
    "inv":    lambda p: 1 - p["A"],
    "buf":    lambda p: p["A"],
    "nand2":  lambda p: 1 - (p["A"] & p["B"]),
    "nand2b": lambda p: 1 - ((1 - p["A_N"]) & p["B"]),
    "nand3":  lambda p: 1 - (p["A"] & p["B"] & p["C"]),
    "nand3b": lambda p: 1 - ((1 - p["A_N"]) & p["B"] & p["C"]),
    "nand4":  lambda p: 1 - (p["A"] & p["B"] & p["C"] & p["D"]),
    "nor2":   lambda p: 1 - (p["A"] | p["B"]),
    "nor2b":  lambda p: 1 - (p["A"] | (1 - p["B_N"])),
    "nor3":   lambda p: 1 - (p["A"] | p["B"] | p["C"]),
    "nor4":   lambda p: 1 - (p["A"] | p["B"] | p["C"] | p["D"]),
    "and2":   lambda p: p["A"] & p["B"],
    "and3":   lambda p: p["A"] & p["B"] & p["C"],
    "and4":   lambda p: p["A"] & p["B"] & p["C"] & p["D"],
    "or2":    lambda p: p["A"] | p["B"],
    "or3":    lambda p: p["A"] | p["B"] | p["C"],
    "or4":    lambda p: p["A"] | p["B"] | p["C"] | p["D"],
    "xor2":   lambda p: p["A"] ^ p["B"],
    "xnor2":  lambda p: 1 - (p["A"] ^ p["B"]),
    "a21o":   lambda p: (p["A1"] & p["A2"]) | p["B1"],
    "a21oi":  lambda p: 1 - ((p["A1"] & p["A2"]) | p["B1"]),
    "o21ai":  lambda p: 1 - ((p["A1"] | p["A2"]) & p["B1"]),
    "a22oi":  lambda p: 1 - ((p["A1"] & p["A2"]) | (p["B1"] & p["B2"])),
    "a221oi": lambda p: 1 - ((p["A1"] & p["A2"]) | (p["B1"] & p["B2"]) | p["C1"]),
}

# Single inputs that are ORed into a cell's function, so that a low
# level on them removes one term and leaves the rest
OR_TERMS = {"a21oi": ["B1"], "a21o": ["B1"], "a221oi": ["C1"]}


def parse_arguments():
    parser = argparse.ArgumentParser(description="Write the edits of the 2.2 ECO as Tcl data.")
    parser.add_argument("--start", required=True, help="final netlist of the start layout")
    parser.add_argument("--synth", required=True, help="netlist of the 2.2 RTL")
    parser.add_argument("--id-old", required=True, help="ID of the start, hexadecimal")
    parser.add_argument("--id-new", required=True, help="ID of 2.2, hexadecimal")
    parser.add_argument("--lockup", required=True, help="cell of the scan lockup latches")
    parser.add_argument("--prefix", required=True, help="start of every new cell and net name")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def register_name(instance):
    return instance.split("$")[0]


# ----------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------
class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for master, name, body in INSTANCE.findall(text):
            name = plain(name)
            pins = {pin: plain(net) for pin, net in CONNECTION.findall(body) if net.strip()}
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.driver[net] = name
                else:
                    self.loads[net].append((name, pin))

    def kind(self, name):
        return re.sub(r"_\d+$", "", self.cells[name][0].replace("sg13g2_", ""))

    def is_register(self, name):
        return "RESET_B" in self.cells[name][1] and "CLK" in self.cells[name][1]

    def tied_high(self, net):
        name = self.driver.get(net)
        return name is not None and self.kind(name) == "tiehi"


# ----------------------------------------------------------------------
# Registers whose reset is taken off
# ----------------------------------------------------------------------
def reset_groups(start, synth):
    unreset = set()
    for name, (master, pins) in synth.cells.items():
        if synth.is_register(name) and synth.tied_high(pins["RESET_B"]):
            unreset.add(register_name(name))

    groups = defaultdict(list)
    found = set()
    for name, (master, pins) in start.cells.items():
        if not start.is_register(name) or register_name(name) not in unreset:
            continue
        net = pins["RESET_B"]
        if start.tied_high(net):
            continue
        groups[net].append(name)
        found.add(register_name(name))

    # Registers tied high in both stay as they are; every other one must
    # be found in the start
    missing = sorted(name for name in unreset - found
                     if not any(register_name(cell) == name and start.tied_high(pins["RESET_B"])
                                for cell, (master, pins) in start.cells.items() if start.is_register(cell)))
    if missing:
        sys.exit(f"registers without a reset in the 2.2 RTL that the start lacks: {missing[:5]}")
    return groups


# A register whose RTL reset value is 1 is held complemented on the kit's
# reset-to-0 flop, with its D and Q taken as such by the logic around it.
# Without a reset it must hold its true value, as the 2.2 netlist has it,
# so it gets an inverter at D and one ahead of the loads of Q that its
# function feeds; the scan path keeps the flop's own Q.
def complemented(start, groups, lockup):
    entries = []
    for net, names in sorted(groups.items()):
        for name in sorted(names):
            if not name.endswith("$_DFF_PN1_"):
                continue
            q = start.cells[name][1]["Q"]
            loads = [(cell, pin) for cell, pin in start.loads[q]
                     if pin != "SCD" and start.cells[cell][0] != lockup]
            if not loads:
                sys.exit(f"{name}: Q feeds no logic")
            entries.append((name, loads))
    return entries


# ----------------------------------------------------------------------
# Bus read of ID
# ----------------------------------------------------------------------
class Evaluator:
    """Value of a net of the read logic for one data-phase address, with
    every other register at zero and the read qualifier set"""

    def __init__(self, netlist, ties=(), inserts=()):
        self.netlist = netlist
        self.ties = set(ties)
        self.inserts = {(cell, pin): (term, decode) for cell, pin, term, decode in inserts}

    def value(self, net, address):
        self.address = address
        self.memo = {}
        return self.evaluate(net)

    def evaluate(self, net):
        if net in self.memo:
            return self.memo[net]
        netlist = self.netlist
        name = netlist.driver.get(net)
        if name is None:
            raise ValueError(f"net {net} has no driver")
        master, pins = netlist.cells[name]
        kind = netlist.kind(name)
        if netlist.is_register(name):
            match = re.match(r"u_ahb_regs\.data_address\[(\d+)\]", name)
            if match:
                result = (self.address >> int(match.group(1))) & 1
            else:
                result = 1 if name.startswith("u_ahb_regs.data_read") else 0
        elif kind in ("tiehi", "tielo"):
            result = 1 if kind == "tiehi" else 0
        elif kind in FUNCTIONS:
            inputs = {}
            for pin, source in pins.items():
                if pin in OUTPUTS:
                    continue
                if (name, pin) in self.ties:
                    inputs[pin] = 0
                elif (name, pin) in self.inserts:
                    term, decode = self.inserts[(name, pin)]
                    inputs[pin] = self.evaluate(term) | self.evaluate(decode)
                else:
                    inputs[pin] = self.evaluate(source)
            result = FUNCTIONS[kind](inputs)
        else:
            raise ValueError(f"cell {name} ({master}) has no function here")
        self.memo[net] = result
        return result


def cone(netlist, net, limit=12):
    nets = []
    seen = set()
    frontier = [net]
    for _ in range(limit):
        following = []
        for item in frontier:
            name = netlist.driver.get(item)
            if item in seen or name is None or netlist.is_register(name):
                continue
            seen.add(item)
            nets.append(item)
            following += [source for pin, source in netlist.cells[name][1].items() if pin not in OUTPUTS]
        frontier = following
    return nets


def id_edits(start, id_old, id_new):
    evaluator = Evaluator(start)
    addresses = range(1024)
    ports = {bit: f"ahb_hrdata[{bit}]" for bit in range(32)}
    for bit, port in ports.items():
        if port not in start.driver:
            sys.exit(f"no driver of {port} in the start")

    # Decode of address 0: the net of the read logic that is high at
    # address 0 alone
    decode = None
    for net in cone(start, ports[0]) + cone(start, ports[8]):
        if all(evaluator.value(net, address) == (address == 0) for address in addresses):
            decode = net
            break
    if decode is None:
        sys.exit("no decode of address 0 in the read logic")

    ties = []
    inserts = []
    for bit, port in ports.items():
        old = (id_old >> bit) & 1
        new = (id_new >> bit) & 1
        if old == new:
            continue
        if old and not new:
            # The decode's OR term is cut, with the pin held low
            pins = [(cell, pin) for cell, pin in start.loads[decode]
                    if pin in OR_TERMS.get(start.kind(cell), []) and start.cells[cell][1]["Y" if "Y" in start.cells[cell][1] else "X"] in cone(start, port)]
            if len(pins) != 1:
                sys.exit(f"bit {bit}: {len(pins)} OR terms of the decode in its cone, one expected")
            ties.append(pins[0])
        else:
            # The decode is ORed in ahead of the read qualifier
            buffer = start.driver[port]
            if start.kind(buffer) != "buf":
                sys.exit(f"bit {bit}: the port is not driven by a buffer")
            gate = start.driver[start.cells[buffer][1]["A"]]
            if start.kind(gate) != "and2":
                sys.exit(f"bit {bit}: the read qualifier is not an and2")
            # The qualifier reads high at every address here, the term does not
            pins = start.cells[gate][1]
            constant = [pin for pin in ("A", "B")
                        if all(evaluator.value(pins[pin], address) for address in addresses)]
            if len(constant) != 1:
                sys.exit(f"bit {bit}: no read qualifier found on {gate}")
            term_pin = "B" if constant == ["A"] else "A"
            inserts.append((gate, term_pin, pins[term_pin], decode))

    # The edited logic must read the new ID at address 0 and the old
    # values at every other address
    edited = Evaluator(start, ties, inserts)
    for bit, port in ports.items():
        for address in addresses:
            before = evaluator.value(port, address)
            after = edited.value(port, address)
            wanted = (id_new >> bit) & 1 if address == 0 else before
            if after != wanted:
                sys.exit(f"bit {bit} reads {after} at address {address} after the edits, {wanted} wanted")
    return decode, ties, inserts


# ----------------------------------------------------------------------
# Settle chain of the status request
# ----------------------------------------------------------------------
# The settle registers of the 2.2 netlist must form one chain from a
# register of the start, core_ready, each stage's D taken from the one
# before, and the start must lack them. They are added with the
# synthesized cell and name. Other registers that the start lacks are
# ones that 2.1's synthesis found constant (error_weighted[2] of the
# context scheduler), which the equivalence check matches as they stand.
# The request's next state in the start must be the complemented
# acknowledge, and the snapshot's load enable NOR(request, acknowledge),
# so that the chain's last stage can be ANDed into both as the 2.2 RTL has
# it; the equivalence check proves the result.
SETTLE_REGISTER = "u_cdc_status.settle"
SETTLE_REQUEST = "u_cdc_status.request"
SETTLE_GATE = "u_cdc_status.u_gate_snapshot.u_cell"


def start_register(start, name):
    hits = [cell for cell in start.cells if start.is_register(cell) and register_name(cell) == name]
    if len(hits) != 1:
        sys.exit(f"{len(hits)} registers {name} in the start, one expected")
    return hits[0]


def settle_edits(start, synth):
    known = {register_name(cell) for cell in start.cells if start.is_register(cell)}
    settle = [cell for cell in synth.cells
              if synth.is_register(cell) and register_name(cell).startswith(SETTLE_REGISTER + "[")]
    present = [cell for cell in settle if register_name(cell) in known]
    if not settle or present:
        sys.exit(f"{len(settle)} settle registers in the 2.2 netlist, {len(present)} of them in the start")
    added = settle
    by_d = {}
    for cell in added:
        by_d.setdefault(synth.cells[cell][1]["D"], []).append(cell)
    outputs = {synth.cells[cell][1]["Q"] for cell in added}
    heads = [cell for cell in added if synth.cells[cell][1]["D"] not in outputs]
    if len(heads) != 1:
        sys.exit(f"new registers {sorted(added)} do not form one chain")
    chain = heads
    while len(chain) < len(added):
        following = by_d.get(synth.cells[chain[-1]][1]["Q"], [])
        if len(following) != 1:
            sys.exit(f"new registers {sorted(added)} do not form one chain")
        chain += following
    source = synth.driver.get(synth.cells[chain[0]][1]["D"])
    if source is None or not synth.is_register(source):
        sys.exit(f"{chain[0]} does not take D from a register")
    for cell in chain:
        if synth.tied_high(synth.cells[cell][1]["RESET_B"]):
            sys.exit(f"{cell} has no reset in the 2.2 netlist")
    anchor = start_register(start, register_name(source))

    request = start_register(start, SETTLE_REQUEST)
    request_pins = start.cells[request][1]
    acknowledge = start.driver.get(request_pins["D"])
    if acknowledge is None or not start.is_register(acknowledge) or not acknowledge.endswith("$_DFF_PP1_"):
        sys.exit(f"{request}: D is not the complemented acknowledge")
    if SETTLE_GATE not in start.cells:
        sys.exit(f"no cell {SETTLE_GATE} in the start")
    enable = start.driver.get(start.cells[SETTLE_GATE][1]["GATE"])
    enable_pins = start.cells[enable][1] if enable else {}
    if not enable or start.kind(enable) != "nor2b" or enable_pins.get("A") != request_pins["Q"] \
            or enable_pins.get("B_N") != request_pins["D"]:
        sys.exit(f"{SETTLE_GATE}: the load enable is not NOR(request, acknowledge)")
    return anchor, [(cell, synth.cells[cell][0]) for cell in chain], request


# ----------------------------------------------------------------------
# Tcl data
# ----------------------------------------------------------------------
def tcl(name):
    return "{" + name + "}"


def main():
    args = parse_arguments()
    start = Netlist(args.start)
    synth = Netlist(args.synth)
    groups = reset_groups(start, synth)
    inverted = complemented(start, groups, args.lockup)
    decode, ties, inserts = id_edits(start, int(args.id_old, 16), int(args.id_new, 16))
    anchor, chain, request = settle_edits(start, synth)

    with open(args.out, "w") as out:
        out.write("# Generated by gated_eco/scripts/eco_edits.py from the start's final netlist\n")
        out.write(f"set eco_prefix {args.prefix}\n\n")
        out.write("# Registers whose reset pin is tied high, by the reset net they leave\n")
        out.write("set reset_groups {\n")
        for net in sorted(groups):
            out.write(f"    {tcl(net)} {{{' '.join(tcl(name) for name in sorted(groups[net]))}}}\n")
        out.write("}\n\n")
        out.write("# Registers held complemented in the start, with the loads of Q in their function\n")
        out.write("set complemented {\n")
        for name, loads in inverted:
            out.write(f"    {tcl(name)} {{{' '.join('{' + tcl(cell) + ' ' + pin + '}' for cell, pin in loads)}}}\n")
        out.write("}\n\n")
        out.write("# Bus read of ID: the decode of address 0, pins held low, terms ORed in\n")
        out.write(f"set id_decode {tcl(decode)}\n")
        out.write("set id_ties {\n")
        for cell, pin in ties:
            out.write(f"    {{{tcl(cell)} {pin}}}\n")
        out.write("}\n")
        out.write("set id_inserts {\n")
        for cell, pin, term, decode_net in inserts:
            out.write(f"    {{{tcl(cell)} {pin} {tcl(term)}}}\n")
        out.write("}\n")
        out.write("\n# Settle chain: the register it follows, its stages with their cells, the\n")
        out.write("# request whose next state and the gate whose load enable take its last stage\n")
        out.write(f"set settle_anchor {tcl(anchor)}\n")
        out.write("set settle_registers {\n")
        for cell, master in chain:
            out.write(f"    {tcl(cell)} {master}\n")
        out.write("}\n")
        out.write(f"set settle_request {tcl(request)}\n")
        out.write(f"set settle_gate {tcl(SETTLE_GATE)}\n")

    registers = sum(len(names) for names in groups.values())
    print(f"{registers} registers on {len(groups)} reset nets, {len(inverted)} of them complemented, "
          f"{len(ties)} pins held low, "
          f"{len(inserts)} terms ORed in, decode {decode}, "
          f"{len(chain)} settle registers after {anchor}")


if __name__ == "__main__":
    main()
