#!/usr/bin/env python3
# ----------------------------------------------------------------------
# fault_table.py
# SRAM faults and their expected MBIST fail records
# ----------------------------------------------------------------------
import argparse
import sys
from dataclasses import dataclass

# ----------------------------------------------------------------------
# Macros and March C-
# ----------------------------------------------------------------------
MACROS = (("u_sbuf0", 512, 32), ("u_sbuf1", 512, 32), ("u_sbuf2", 512, 32),
          ("u_sbuf3", 512, 32), ("u_ctx_carrier", 256, 64), ("u_ctx_sync", 256, 64))

SWEEP       = 512
BACKGROUNDS = 4
MASKED      = 24

# order, then the operations at each address: r reads the background
# D, ri reads ~D, w writes D and wi writes ~D
STEPS = (("up",   ("w",)),
         ("up",   ("r", "wi")),
         ("up",   ("ri", "w")),
         ("down", ("r", "wi")),
         ("down", ("ri", "w")),
         ("up",   ("r",)))


def background(number, address, width):
    """Word D of a background at an address: 0, 1, checkerboard, inverse."""
    if number == 0:
        return 0
    if number == 1:
        return (1 << width) - 1
    board = sum(1 << i for i in range(width) if (i & 1) ^ (address & 1))
    return board if number == 2 else board ^ ((1 << width) - 1)


def odd_bits(width):
    return sum(1 << i for i in range(1, width, 2))


def elements():
    """Element number, background, order and operations, the masked element last."""
    for number in range(BACKGROUNDS):
        for step, (order, operations) in enumerate(STEPS):
            yield 6 * number + step, number, order, operations
    yield MASKED, BACKGROUNDS - 1, "up", ("wm", "rm")


# ----------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------
# A stuck-at bit reads its value after every write of its word. A
# coupling fault sets the victim bit to its value when a write of the
# aggressor word moves the aggressor bit in the given direction.
@dataclass
class Fault:
    kind:          str
    address:       int
    bit:           int
    value:         int
    aggressor:     int = 0
    aggressor_bit: int = 0
    rising:        bool = True

    def describe(self):
        if self.kind == "stuck":
            return f"bit {self.bit} of word {self.address:#05x} stuck at {self.value}"
        edge = "rising" if self.rising else "falling"
        return (f"bit {self.aggressor_bit} of word {self.aggressor:#05x} {edge} sets bit "
                f"{self.bit} of word {self.address:#05x} to {self.value}")


SETS = {
    "stuck": [Fault("stuck", 0x0A7, 3, 0),
              Fault("stuck", 0x1F0, 30, 1),
              Fault("stuck", 0x000, 0, 0),
              Fault("stuck", 0x1FF, 31, 1),
              Fault("stuck", 0x080, 63, 1),
              Fault("stuck", 0x0FF, 17, 0)],
    "coupling": [Fault("coupling", 0x030, 5, 0, 0x040, 5, True),
                 Fault("coupling", 0x101, 2, 1, 0x100, 9, False),
                 Fault("coupling", 0x19F, 16, 0, 0x1A0, 16, True),
                 Fault("coupling", 0x011, 1, 1, 0x010, 1, True),
                 Fault("coupling", 0x0EF, 41, 0, 0x0F0, 40, False),
                 Fault("coupling", 0x0FE, 63, 1, 0x002, 62, True)],
}


class Memory:
    def __init__(self, depth, width, fault):
        self.words = [None] * depth
        self.width = width
        self.fault = fault

    def write(self, address, value, mask):
        old = self.words[address]
        known = old if old is not None else 0
        self.words[address] = (known & ~mask) | (value & mask)
        fault = self.fault
        if fault.kind == "stuck" and address == fault.address:
            self.set_bit(address, fault.bit, fault.value)
        if fault.kind == "coupling" and address == fault.aggressor and old is not None:
            before = old >> fault.aggressor_bit & 1
            after = self.words[address] >> fault.aggressor_bit & 1
            if (before, after) == ((0, 1) if fault.rising else (1, 0)):
                self.set_bit(fault.address, fault.bit, fault.value)

    def set_bit(self, address, bit, value):
        word = self.words[address] if self.words[address] is not None else 0
        self.words[address] = word & ~(1 << bit) | value << bit


def first_failure(depth, width, fault):
    """Element and address of the first failing read of March C-, or None."""
    memory = Memory(depth, width, fault)
    full = (1 << width) - 1
    for element, number, order, operations in elements():
        sweep = range(SWEEP) if order == "up" else range(SWEEP - 1, -1, -1)
        for address in sweep:
            if address >= depth:
                continue
            data = background(number, address, width)
            for operation in operations:
                if operation in ("w", "wi"):
                    memory.write(address, data if operation == "w" else data ^ full, full)
                elif operation == "wm":
                    memory.write(address, data ^ full, odd_bits(width))
                else:
                    expected = {"r": data, "ri": data ^ full,
                                "rm": data ^ odd_bits(width)}[operation]
                    if memory.words[address] != expected:
                        return element, address
    return None


# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------
def rows(wrong_address=None):
    table = []
    for set_number, (name, faults) in enumerate(SETS.items()):
        for macro, ((instance, depth, width), fault) in enumerate(zip(MACROS, faults)):
            found = first_failure(depth, width, fault)
            if found is None:
                sys.exit(f"fault in {instance} of set {name} is never detected")
            element, address = found
            if wrong_address == (name, macro):
                address = (address + 1) % depth
            table.append((set_number, name, macro, instance, fault, element, address))
    return table


def write_package(table, path):
    sets = len(SETS)
    fields = {"KIND": [], "ADDRESS": [], "BIT": [], "VALUE": [], "AGGRESSOR": [],
              "AGGRESSOR_BIT": [], "RISING": [], "ELEMENT": [], "RECORD_ADDRESS": []}
    for set_number in range(sets):
        row = [entry for entry in table if entry[0] == set_number]
        fields["KIND"].append([int(entry[4].kind == "coupling") for entry in row])
        fields["ADDRESS"].append([entry[4].address for entry in row])
        fields["BIT"].append([entry[4].bit for entry in row])
        fields["VALUE"].append([entry[4].value for entry in row])
        fields["AGGRESSOR"].append([entry[4].aggressor for entry in row])
        fields["AGGRESSOR_BIT"].append([entry[4].aggressor_bit for entry in row])
        fields["RISING"].append([int(entry[4].rising) for entry in row])
        fields["ELEMENT"].append([entry[5] for entry in row])
        fields["RECORD_ADDRESS"].append([entry[6] for entry in row])
    with open(path, "w") as handle:
        handle.write("// " + "-" * 70 + "\n")
        handle.write("// mbist_fault_table.sv\n")
        handle.write("// Planted SRAM faults, written by mbist/tb/fault_table.py\n")
        handle.write("// " + "-" * 70 + "\n")
        handle.write("`timescale 1ns/1ps\n\n")
        handle.write("package mbist_fault_table;\n\n")
        handle.write(f"    localparam int SETS   = {sets};\n")
        handle.write(f"    localparam int MACROS = {len(MACROS)};\n\n")
        handle.write("    // set of faults in place, or -1 for none\n")
        handle.write("    int active = -1;\n\n")
        names = ", ".join(f'"{name}"' for name in SETS)
        handle.write(f"    localparam string SET_NAME [SETS]   = '{{{names}}};\n")
        instances = ", ".join(f'"{instance}"' for instance, _, _ in MACROS)
        handle.write(f"    localparam string INSTANCE [MACROS] = '{{{instances}}};\n\n")
        width = max(len(name) for name in fields)
        for name, values in fields.items():
            form = (lambda v: f"'h{v:03X}") if "ADDRESS" in name or name == "AGGRESSOR" else str
            body = ", ".join("'{" + ", ".join(form(v) for v in row) + "}" for row in values)
            handle.write(f"    localparam int {name:<{width}} [SETS][MACROS] = '{{{body}}};\n")
        handle.write("\nendpackage\n")


def main():
    parser = argparse.ArgumentParser(description="Writes the fault table of the MBIST fault bench.")
    parser.add_argument("--out", required=True, help="package to write")
    parser.add_argument("--wrong-address", nargs=2, metavar=("SET", "MACRO"),
                        help="expect the wrong address for one fault, to see the bench fail")
    args = parser.parse_args()
    wrong = None
    if args.wrong_address:
        wrong = (args.wrong_address[0], int(args.wrong_address[1]))
        if wrong[0] not in SETS or not 0 <= wrong[1] < len(MACROS):
            sys.exit(f"no fault {args.wrong_address}")
    table = rows(wrong)
    for set_number, name, macro, instance, fault, element, address in table:
        print(f"{name:8s} {instance:13s} {fault.describe():55s} element {element:2d} "
              f"address {address:#05x}")
    write_package(table, args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
