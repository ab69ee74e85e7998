#!/usr/bin/env python3
# ----------------------------------------------------------------------
# congestion_map.py
# Global route demand over capacity per gcell
# ----------------------------------------------------------------------
import argparse
import math
import re
import struct
import sys
import zlib
from collections import defaultdict

# Routing layers: direction, track pitch, minimum width and spacing in um
LAYERS = {
    "Metal1": ("horizontal", 0.42, 0.16, 0.18),
    "Metal2": ("vertical",   0.48, 0.20, 0.21),
    "Metal3": ("horizontal", 0.42, 0.20, 0.21),
    "Metal4": ("vertical",   0.48, 0.20, 0.21),
    "Metal5": ("horizontal", 0.42, 0.20, 0.21),
}
# Metal1 guides hold only pin access unless the router was allowed onto
# Metal1, so that layer is counted only when a guide on it spans gcells
ALWAYS_COUNTED = ["Metal2", "Metal3", "Metal4", "Metal5"]
VIA_NAME_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

COLOUR_STOPS = [(0.0, (20, 30, 140)), (0.5, (0, 180, 60)), (0.8, (250, 230, 0)), (1.0, (230, 0, 0))]
OVERFLOW_COLOUR = (230, 0, 230)
BACKGROUND = (28, 28, 28)
WHITE = (255, 255, 255)


class InputError(Exception):
    pass


# ----------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------
def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size and re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M):
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def via_from_rule(fields):
    cut_x, cut_y = fields.get("CUTSIZE", (0, 0))
    space_x, space_y = fields.get("CUTSPACING", (0, 0))
    bottom_x, bottom_y, top_x, top_y = fields.get("ENCLOSURE", (0, 0, 0, 0))
    rows, cols = fields.get("ROWCOL", (1, 1))
    origin_x, origin_y = fields.get("ORIGIN", (0, 0))
    offsets = fields.get("OFFSET", (0, 0, 0, 0))
    array_x = cols * cut_x + (cols - 1) * space_x
    array_y = rows * cut_y + (rows - 1) * space_y
    bottom, _, top = fields["LAYERS"]
    footprint = {}
    for layer, enclosure_x, enclosure_y, shift_x, shift_y in ((bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                                                              (top, top_x, top_y, offsets[2], offsets[3])):
        half_x = array_x / 2 + enclosure_x
        half_y = array_y / 2 + enclosure_y
        centre_x = origin_x + shift_x
        centre_y = origin_y + shift_y
        footprint[layer] = (centre_x - half_x, centre_y - half_y, centre_x + half_x, centre_y + half_y)
    return footprint


def parse_via(statement):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    name = tokens[1]
    counts = {"CUTSIZE": 2, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2, "ORIGIN": 2, "OFFSET": 4}
    fields = {}
    footprint = {}
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            index += 1
            continue
        key = tokens[index + 1]
        if key in counts:
            fields[key] = tuple(int(value) for value in tokens[index + 2:index + 2 + counts[key]])
            index += 2 + counts[key]
        elif key == "LAYERS":
            fields[key] = tuple(tokens[index + 2:index + 5])
            index += 5
        elif key in ("RECT", "POLYGON"):
            layer = tokens[index + 2]
            index += 3
            if tokens[index] == "+" and tokens[index + 1] == "MASK":
                index += 3
            values = []
            while index < len(tokens) and tokens[index] == "(":
                values.append((int(tokens[index + 1]), int(tokens[index + 2])))
                index += 4
            xs = [point[0] for point in values]
            ys = [point[1] for point in values]
            box = (min(xs), min(ys), max(xs), max(ys))
            old = footprint.get(layer, box)
            footprint[layer] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
        else:
            index += 2
    if "LAYERS" in fields:
        footprint.update(via_from_rule(fields))
    return name, footprint


def via_from_name(name):
    match = re.match(r"via(\d)_(\d)_(\d+)_(\d+)_", name)
    if not match:
        raise InputError(f"via {name} is neither in the VIAS section nor named by its size")
    bottom, top, width, height = (int(value) for value in match.groups())
    box = (-width / 2, -height / 2, width / 2, height / 2)
    return {VIA_NAME_LAYERS[bottom - 1]: box, VIA_NAME_LAYERS[top - 1]: box}


def special_tokens(lines):
    tokens = []
    for line in lines:
        if line.startswith("END SPECIALNETS"):
            return tokens
        tokens.extend(line.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split())
    raise InputError("SPECIALNETS section is not closed")


def read_points(tokens, index):
    points = []
    while tokens[index] == "(":
        points.append((tokens[index + 1], tokens[index + 2]))
        index += 4 if tokens[index + 3] == ")" else 5
    return points, index


def read_special_shapes(lines, vias, shapes):
    """Adds the wires and vias of every special net, by layer, to shapes."""
    tokens = special_tokens(lines)
    layer = None
    width = 0
    point = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        index += 1
        if token == ";":
            layer = None
        elif token == "NEW" or (token == "+" and tokens[index] in ("ROUTED", "FIXED", "COVER", "SHIELD")):
            if token == "+":
                index += 2 if tokens[index] == "SHIELD" else 1
            layer = tokens[index]
            width = int(tokens[index + 1])
            point = None
            index += 2
        elif token == "+" and tokens[index] in ("RECT", "POLYGON"):
            rect_layer = tokens[index + 1]
            index += 2
            if tokens[index] == "+" and tokens[index + 1] == "MASK":
                index += 3
            points, index = read_points(tokens, index)
            xs = [int(x) for x, _ in points]
            ys = [int(y) for _, y in points]
            shapes[rect_layer].append((min(xs), min(ys), max(xs), max(ys)))
            layer = None
        elif token == "+":
            if tokens[index] in ("SHAPE", "STYLE", "MASK"):
                index += 2
            else:
                layer = None
        elif layer is None or token in ORIENTS:
            continue
        elif token == "(":
            points, index = read_points(tokens, index - 1)
            for x_text, y_text in points:
                x = point[0] if x_text == "*" else int(x_text)
                y = point[1] if y_text == "*" else int(y_text)
                if point is not None and width > 0:
                    half = width // 2
                    if point[1] == y:
                        shapes[layer].append((min(point[0], x), y - half, max(point[0], x), y + half))
                    elif point[0] == x:
                        shapes[layer].append((x - half, min(point[1], y), x + half, max(point[1], y)))
                    else:
                        raise InputError(f"diagonal special wire on {layer} at ({x} {y})")
                point = (x, y)
        elif token == "DO":
            raise InputError("via arrays (DO ... BY ... STEP) in special wiring are not read")
        else:
            if point is None:
                raise InputError(f"via {token} on {layer} without a location")
            footprint = vias.get(token) or via_from_name(token)
            for via_layer, (x0, y0, x1, y1) in footprint.items():
                shapes[via_layer].append((point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1))


def read_def(path, macro_sizes):
    design = {"units": None, "die": None, "gcell_steps": set(), "macros": [], "shapes": defaultdict(list)}
    vias = {}
    component = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
            elif line.startswith("GCELLGRID"):
                design["gcell_steps"].add(int(line.split()[-2]))
            elif line.startswith("VIAS "):
                statement = ""
                for body in lines:
                    if body.startswith("END VIAS"):
                        break
                    statement += body
                    if ";" in body:
                        name, footprint = parse_via(statement)
                        vias[name] = footprint
                        statement = ""
            elif line.startswith("COMPONENTS "):
                statement = ""
                for body in lines:
                    if body.startswith("END COMPONENTS"):
                        break
                    statement += body
                    if ";" not in body:
                        continue
                    fields = statement.split(None, 3)
                    if len(fields) > 2 and fields[2] in macro_sizes:
                        match = component.search(statement)
                        if not match:
                            raise InputError(f"macro {fields[1]} has no placement")
                        name, master, x, y, orient = match.groups()
                        width, height = (round(value * design["units"]) for value in macro_sizes[master])
                        if orient in ("E", "W", "FE", "FW"):
                            width, height = height, width
                        design["macros"].append((name, master, int(x), int(y), int(x) + width, int(y) + height))
                    statement = ""
            elif line.startswith("SPECIALNETS "):
                read_special_shapes(lines, vias, design["shapes"])
            elif line.startswith("NETS "):
                break
    if design["units"] is None or design["die"] is None:
        raise InputError(f"{path} has no UNITS or DIEAREA")
    return design


# ----------------------------------------------------------------------
# Guides and report
# ----------------------------------------------------------------------
def read_guides(path, grid):
    """Counts, per layer and gcell, the nets whose guides cross its far edge.

    A net is counted at a gcell when one of its guides covers both that
    gcell and the next one along the layer (right or above), which is the
    edge usage the router reports for the gcell.
    """
    demand = defaultdict(lambda: [0] * grid.count)
    layers_seen = set()
    metal1_spans = False
    net = None
    inside = False
    covered = defaultdict(set)
    left, bottom, right, top = grid.bounds
    step = grid.step
    with open(path) as guides:
        for number, line in enumerate(guides, 1):
            fields = line.split()
            if not fields:
                continue
            if inside and len(fields) == 5:
                try:
                    x0, y0, x1, y1 = (int(value) for value in fields[:4])
                except ValueError:
                    raise InputError(f"{path}:{number}: unexpected line: {line.strip()}") from None
                layer = fields[4]
                layers_seen.add(layer)
                if layer == "Metal1" and (x1 - x0 > step or y1 - y0 > step):
                    metal1_spans = True
                if layer not in LAYERS or x1 <= left or x0 >= right or y1 <= bottom or y0 >= top:
                    continue
                first_column, last_column = grid.columns(x0, x1, LAYERS[layer][0] == "horizontal")
                first_row, last_row = grid.rows(y0, y1, LAYERS[layer][0] == "vertical")
                cells = covered[layer]
                for row in range(first_row, last_row):
                    base = (row - grid.row0) * grid.width - grid.column0
                    cells.update(range(base + first_column, base + last_column))
            elif fields == ["("] and net is not None and not inside:
                inside = True
            elif fields == [")"] and inside:
                for layer, cells in covered.items():
                    counts = demand[layer]
                    for cell in cells:
                        counts[cell] += 1
                covered.clear()
                inside = False
                net = None
            elif len(fields) == 1 and not inside:
                net = fields[0]
            else:
                raise InputError(f"{path}:{number}: unexpected line: {line.strip()}")
    if inside:
        raise InputError(f"{path}: guide of net {net} is not closed")
    return demand, layers_seen, metal1_spans


def read_report(path):
    entries = []
    entry = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            text = line.strip()
            if not text or text.startswith("srcs:"):
                continue
            match = re.fullmatch(r"violation type:\s*(\w+) congestion", text)
            if match:
                entry = {"direction": match.group(1).lower()}
                entries.append(entry)
                continue
            match = re.fullmatch(r"comment:\s*capacity:(\d+) usage:(\d+) congestion:(-?\d+)", text)
            if match and entry is not None:
                entry["capacity"], entry["usage"], entry["overflow"] = (int(value) for value in match.groups())
                continue
            match = re.fullmatch(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", text)
            if match and entry is not None:
                entry["bbox"] = tuple(float(value) for value in match.groups()[:4])
                continue
            raise InputError(f"{path}:{number}: unexpected line: {text}")
    for index, entry in enumerate(entries, 1):
        if "bbox" not in entry:
            raise InputError(f"{path}: violation {index} has no bbox")
    return entries


# ----------------------------------------------------------------------
# Gcell grid and capacity
# ----------------------------------------------------------------------
class Grid:
    def __init__(self, region, step, origin, die):
        self.step = step
        self.origin = origin
        self.column0 = (max(region[0], die[0]) - origin[0]) // step
        self.row0 = (max(region[1], die[1]) - origin[1]) // step
        self.width = -((origin[0] - min(region[2], die[2])) // step) - self.column0
        self.height = -((origin[1] - min(region[3], die[3])) // step) - self.row0
        if self.width <= 0 or self.height <= 0:
            raise InputError("region lies outside the die")
        self.count = self.width * self.height
        self.bounds = (origin[0] + self.column0 * step, origin[1] + self.row0 * step,
                       origin[0] + (self.column0 + self.width) * step, origin[1] + (self.row0 + self.height) * step)

    def columns(self, low, high, edges=False):
        """Columns in the window that the span covers, or whose right edge it crosses."""
        first = max(self.column0, math.floor((low - self.origin[0]) / self.step))
        last = min(self.column0 + self.width, math.ceil((high - self.origin[0]) / self.step) - edges)
        return first, last

    def rows(self, low, high, edges=False):
        first = max(self.row0, math.floor((low - self.origin[1]) / self.step))
        last = min(self.row0 + self.height, math.ceil((high - self.origin[1]) / self.step) - edges)
        return first, last

    def box(self, cell):
        row, column = divmod(cell, self.width)
        x0 = self.bounds[0] + column * self.step
        y0 = self.bounds[1] + row * self.step
        return x0, y0, x0 + self.step, y0 + self.step


def layer_capacity(layer, shapes, grid, units, adjustment, blocked_tracks=None):
    """Free tracks per gcell on one layer, derated and rounded down."""
    direction, pitch, width, spacing = LAYERS[layer]
    vertical = direction == "vertical"
    pitch = round(pitch * units)
    # A track is lost where a minimum wire on it would come closer than the
    # spacing to a PDN shape, as in the router's own capacity count
    clearance = round((spacing + width / 2) * units)
    blocked = defaultdict(set)
    left, bottom, right, top = grid.bounds
    for x0, y0, x1, y1 in shapes:
        if x1 + clearance <= left or x0 - clearance >= right or y1 + clearance <= bottom or y0 - clearance >= top:
            continue
        across_low, across_high = (x0, x1) if vertical else (y0, y1)
        along_low, along_high = (y0 - clearance, y1 + clearance) if vertical else (x0 - clearance, x1 + clearance)
        spans = grid.rows(along_low, along_high) if vertical else grid.columns(along_low, along_high)
        cell_origin = grid.origin[0] if vertical else grid.origin[1]
        for track in range(math.ceil((across_low - clearance) / pitch), math.floor((across_high + clearance) / pitch) + 1):
            position = (track * pitch - cell_origin) // grid.step
            for span in range(*spans):
                if vertical:
                    row, column = span, position
                else:
                    row, column = position, span
                if grid.column0 <= column < grid.column0 + grid.width and grid.row0 <= row < grid.row0 + grid.height:
                    blocked[(row - grid.row0) * grid.width + column - grid.column0].add(track)
    capacity = []
    for cell in range(grid.count):
        x0, y0, x1, y1 = grid.box(cell)
        low, high = (x0, x1) if vertical else (y0, y1)
        tracks = math.ceil(high / pitch) - math.ceil(low / pitch)
        free = tracks - len(blocked.get(cell, ()))
        if blocked_tracks is not None:
            blocked_tracks.append(len(blocked.get(cell, ())))
        capacity.append(math.floor(free * (1 - adjustment) + 1e-9))
    return capacity


# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------
# 5x7 glyphs, one hex byte per row, bit 4 leftmost
FONT = {
    "0": "0e11131519110e", "1": "040c040404040e", "2": "0e11010204081f", "3": "1f02040201110e",
    "4": "02060a121f0202", "5": "1f101e0101110e", "6": "0608101e11110e", "7": "1f010204080808",
    "8": "0e11110e11110e", "9": "0e11110f01020c", "A": "0e1111111f1111", "B": "1e11111e11111e",
    "C": "0e11101010110e", "D": "1c12111111121c", "E": "1f10101e10101f", "F": "1f10101e101010",
    "G": "0e11101711110f", "H": "1111111f111111", "I": "0e04040404040e", "J": "0702020202120c",
    "K": "11121418141211", "L": "1010101010101f", "M": "111b1515111111", "N": "11111915131111",
    "O": "0e11111111110e", "P": "1e11111e101010", "Q": "0e11111115120d", "R": "1e11111e141211",
    "S": "0f10100e01011e", "T": "1f040404040404", "U": "1111111111110e", "V": "11111111110a04",
    "W": "1111111515150a", "X": "11110a040a1111", "Y": "1111110a040404", "Z": "1f01020408101f",
    " ": "00000000000000", ".": "00000000000c0c", ",": "000000000c0408", ":": "000c0c000c0c00",
    "-": "0000001f000000", ">": "08040201020408", "<": "02040810080402", "/": "00010204081000",
    "(": "02040808080402", ")": "08040202020408", "=": "00001f001f0000", "%": "18190204081303",
    "+": "0004041f040400", "_": "0000000000001f", "?": "0e110102040004", "*": "0004150e150400",
}


class Canvas:
    def __init__(self, width, height, colour):
        self.width = width
        self.height = height
        self.pixels = bytearray(bytes(colour) * (width * height))

    def fill(self, x0, y0, x1, y1, colour):
        x0, y0 = max(0, x0), max(0, y0)
        x1, y1 = min(self.width, x1), min(self.height, y1)
        if x1 <= x0 or y1 <= y0:
            return
        run = bytes(colour) * (x1 - x0)
        for y in range(y0, y1):
            start = (y * self.width + x0) * 3
            self.pixels[start:start + len(run)] = run

    def frame(self, x0, y0, x1, y1, colour, thickness, clip):
        """Draws the sides of a box that fall inside the clip box."""
        cx0, cy0, cx1, cy1 = clip
        if x1 <= cx0 or x0 >= cx1 or y1 <= cy0 or y0 >= cy1:
            return
        inner = (max(x0, cx0), max(y0, cy0), min(x1, cx1), min(y1, cy1))
        if x0 >= cx0:
            self.fill(x0, inner[1], x0 + thickness, inner[3], colour)
        if x1 <= cx1:
            self.fill(x1 - thickness, inner[1], x1, inner[3], colour)
        if y0 >= cy0:
            self.fill(inner[0], y0, inner[2], y0 + thickness, colour)
        if y1 <= cy1:
            self.fill(inner[0], y1 - thickness, inner[2], y1, colour)

    def text(self, x, y, string, size, colour=WHITE):
        for character in string.upper():
            glyph = bytes.fromhex(FONT.get(character, FONT["?"]))
            for row, bits in enumerate(glyph):
                for column in range(5):
                    if bits & (0x10 >> column):
                        self.fill(x + column * size, y + row * size, x + (column + 1) * size, y + (row + 1) * size, colour)
            x += 6 * size

    def write_png(self, path):
        rows = b"".join(b"\x00" + bytes(self.pixels[y * self.width * 3:(y + 1) * self.width * 3])
                        for y in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as png:
            png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                      + chunk(b"IEND", b""))


def colour_of(ratio):
    if ratio > 1.0:
        return OVERFLOW_COLOUR
    for (low, low_colour), (high, high_colour) in zip(COLOUR_STOPS, COLOUR_STOPS[1:]):
        if ratio <= high:
            weight = (ratio - low) / (high - low)
            return tuple(round(a + (b - a) * weight) for a, b in zip(low_colour, high_colour))
    return COLOUR_STOPS[-1][1]


def text_width(string, size):
    return 6 * size * len(string)


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Draws global route demand over track capacity per gcell.")
    parser.add_argument("--def", dest="def_path", required=True, help="global routed or routed DEF")
    parser.add_argument("--lef", nargs="+", action="extend", default=[], help="LEF files with the macro sizes")
    parser.add_argument("--guide", required=True, help="route guides of the router")
    parser.add_argument("--report", help="congestion report of the router, if any")
    parser.add_argument("--region", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"),
                        help="window in um")
    parser.add_argument("--gcell", type=float, default=7.2, help="gcell size in um")
    parser.add_argument("--adjustment", type=float, default=0.3, help="capacity derating per layer")
    parser.add_argument("--title", default="", help="title band text")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--scale", type=int, default=10, help="pixels per gcell")
    args = parser.parse_args()
    if args.scale < 1 or args.gcell <= 0 or not 0 <= args.adjustment < 1:
        parser.error("--scale and --gcell must be positive and --adjustment from 0 to below 1")

    try:
        design = read_def(args.def_path, read_macro_sizes(args.lef))
        units = design["units"]
        step = round(args.gcell * units)
        if design["gcell_steps"] and design["gcell_steps"] != {step}:
            print(f"warning: DEF gcell grid step {sorted(design['gcell_steps'])} differs from --gcell {args.gcell}")
        region = [round(value * units) for value in args.region]
        grid = Grid(region, step, design["die"][:2], design["die"])
        demand, layers_seen, metal1_spans = read_guides(args.guide, grid)
        entries = []
        report_found = False
        if args.report:
            try:
                entries = read_report(args.report)
                report_found = True
            except FileNotFoundError:
                pass
    except (InputError, OSError) as error:
        sys.exit(f"congestion_map: {error}")

    # Demand and capacity by direction
    counted = [layer for layer in LAYERS if layer in ALWAYS_COUNTED or (layer == "Metal1" and metal1_spans)]
    totals = {}
    by_layer = {}
    for direction in ("vertical", "horizontal"):
        layers = [layer for layer in counted if LAYERS[layer][0] == direction]
        capacity = [0] * grid.count
        used = [0] * grid.count
        for layer in layers:
            blocked_tracks = []
            layer_free = layer_capacity(layer, design["shapes"][layer], grid, units, args.adjustment, blocked_tracks)
            by_layer[layer] = (layer_free, blocked_tracks)
            for cell, value in enumerate(layer_free):
                capacity[cell] += value
            for cell, value in enumerate(demand[layer]):
                used[cell] += value
        totals[direction] = (used, capacity)

    ratios = []
    for cell in range(grid.count):
        worst = 0.0
        for direction in ("vertical", "horizontal"):
            used, capacity = totals[direction]
            if capacity[cell] > 0:
                worst = max(worst, used[cell] / capacity[cell])
            elif used[cell] > 0:
                worst = math.inf
        ratios.append(worst)

    # Summary
    um = 1.0 / units
    x0, y0, x1, y1 = (value * um for value in grid.bounds)
    over = sum(1 for ratio in ratios if ratio > 1.0)
    near = sum(1 for ratio in ratios if ratio > 0.9)
    peak = max(range(grid.count), key=lambda cell: (ratios[cell], -cell))
    peak_box = [value * um for value in grid.box(peak)]
    ignored = sorted(layer for layer in layers_seen if layer not in counted)
    if ignored == ["Metal1"] and not metal1_spans:
        ignored = ["Metal1 (pin access only)"]
    print(f"gcells in region: {grid.count} ({grid.width} x {grid.height} of {args.gcell:g} um, "
          f"x {x0:.1f}..{x1:.1f} y {y0:.1f}..{y1:.1f} um)")
    print(f"layers counted: {' '.join(counted)}" + (f" (guides also on {' '.join(ignored)}, not counted)" if ignored else ""))
    print(f"gcells with ratio > 1: {over}")
    print(f"gcells with ratio > 0.9: {near}")
    print(f"max ratio: {ratios[peak]:.2f} at gcell ({peak_box[0]:.1f}, {peak_box[1]:.1f}) - "
          f"({peak_box[2]:.1f}, {peak_box[3]:.1f}) um, vertical {totals['vertical'][0][peak]}/{totals['vertical'][1][peak]}, "
          f"horizontal {totals['horizontal'][0][peak]}/{totals['horizontal'][1][peak]}")
    for direction in ("vertical", "horizontal"):
        used, capacity = totals[direction]
        print(f"{direction}: demand {sum(used)}, capacity {sum(capacity)}, "
              f"gcells over capacity {sum(1 for cell in range(grid.count) if used[cell] > capacity[cell])}")

    def inside(entry):
        bx0, by0, bx1, by1 = entry["bbox"]
        return bx1 > x0 and bx0 < x1 and by1 > y0 and by0 < y1

    shown = [entry for entry in entries if inside(entry)]
    if not args.report:
        print("overflow entries read: 0 (no report given, none drawn)")
    elif not report_found:
        print(f"overflow entries read: 0 ({args.report} not found, taken as no overflow, none drawn)")
    elif not entries:
        print("overflow entries read: 0 (report empty, no overflow, none drawn)")
    else:
        print(f"overflow entries read: {len(entries)}, {len(shown)} inside the region")

        # Reported usage and capacity against this map, as a check on both
        differing = []
        for entry in shown:
            bx0, by0, bx1, by1 = (round(value * units) for value in entry["bbox"])
            cell = (grid.rows(by0, by1)[0] - grid.row0) * grid.width + grid.columns(bx0, bx1)[0] - grid.column0
            used, capacity = totals[entry["direction"]]
            if (used[cell], capacity[cell]) != (entry["usage"], entry["capacity"]):
                differing.append(f"{entry['direction']} at ({entry['bbox'][0]:.1f}, {entry['bbox'][1]:.1f}) "
                                 f"reported {entry['usage']}/{entry['capacity']}, here {used[cell]}/{capacity[cell]}")
        print(f"reported usage/capacity reproduced: {len(shown) - len(differing)} of {len(shown)}")
        for text in differing[:5]:
            print(f"  differs: {text}")

    # Gcells over capacity here that the router did not report, with each
    # layer's demand, capacity and tracks lost to supply shapes
    reported = set()
    for entry in shown:
        bx0, by0, bx1, by1 = (round(value * units) for value in entry["bbox"])
        reported.add((grid.rows(by0, by1)[0] - grid.row0) * grid.width + grid.columns(bx0, bx1)[0] - grid.column0)
    unreported = [cell for cell in range(grid.count) if ratios[cell] > 1.0 and cell not in reported]
    print(f"gcells over capacity here and not reported by the router: {len(unreported)}")
    for cell in unreported:
        box = [value * um for value in grid.box(cell)]
        layers = ", ".join(f"{layer} {demand[layer][cell]}/{by_layer[layer][0][cell]} "
                           f"({by_layer[layer][1][cell]} tracks under supply shapes)" for layer in by_layer)
        print(f"  ({box[0]:.1f}, {box[1]:.1f}): {layers}")

    # Picture
    scale = args.scale
    size = 2
    line = 9 * size
    margin = 8
    bar_width = 250
    map_width = grid.width * scale
    map_height = grid.height * scale
    boxes = f"{len(shown)} REPORTED OVERFLOWS BOXED" if entries else "NO OVERFLOW REPORT"
    legend_lines = [
        "COLOUR: DEMAND/CAPACITY, WORSE DIRECTION",
        f"X {x0:.1f}-{x1:.1f} Y {y0:.1f}-{y1:.1f} UM, GCELL {args.gcell:g} UM",
        f"MAX {ratios[peak]:.2f}  >1: {over}  >0.9: {near}  {boxes}",
    ]
    width = max(map_width, bar_width + 60, text_width(args.title, size),
                *(text_width(text, size) for text in legend_lines)) + 2 * margin
    top = margin + (line + margin if args.title else 0)
    legend_top = top + map_height + margin
    height = legend_top + 14 + line + len(legend_lines) * line + margin
    canvas = Canvas(width, height, BACKGROUND)
    if args.title:
        canvas.text(margin, margin, args.title, size)

    left = margin
    for cell, ratio in enumerate(ratios):
        row, column = divmod(cell, grid.width)
        px = left + column * scale
        py = top + (grid.height - 1 - row) * scale
        canvas.fill(px, py, px + scale, py + scale, colour_of(ratio))

    def to_pixels(box):
        bx0, by0, bx1, by1 = box
        return (left + round((bx0 - x0) / args.gcell * scale), top + round((y1 - by1) / args.gcell * scale),
                left + round((bx1 - x0) / args.gcell * scale), top + round((y1 - by0) / args.gcell * scale))

    clip = (left, top, left + map_width, top + map_height)
    for name, master, mx0, my0, mx1, my1 in design["macros"]:
        canvas.frame(*to_pixels((mx0 * um, my0 * um, mx1 * um, my1 * um)), WHITE, 1, clip)
    for entry in shown:
        canvas.frame(*to_pixels(entry["bbox"]), WHITE, 2, clip)

    # Legend bar from 0 to 1, then the swatch for overflow
    for offset in range(bar_width):
        canvas.fill(left + offset, legend_top, left + offset + 1, legend_top + 12, colour_of(offset / (bar_width - 1)))
    swatch = left + bar_width + 20
    canvas.fill(swatch, legend_top, swatch + 24, legend_top + 12, OVERFLOW_COLOUR)
    labels_top = legend_top + 14
    for value, label in ((0.0, "0"), (0.5, "0.5"), (0.8, "0.8"), (1.0, "1")):
        position = left + round(value * (bar_width - 1)) - text_width(label, size) // 2
        canvas.text(max(left, min(position, left + bar_width - text_width(label, size))), labels_top, label, size)
    canvas.text(swatch, labels_top, ">1", size)
    for index, text in enumerate(legend_lines):
        canvas.text(left, labels_top + line + index * line, text, size)
    canvas.write_png(args.out)
    print("legend: colour is max(vertical, horizontal) demand over capacity, 0 dark blue, 0.5 green, "
          "0.8 yellow, 1 red, above 1 magenta; white lines are macros, white boxes reported overflow")
    print(f"macros in design: {len(design['macros'])}, picture: {args.out} ({width} x {height})")


if __name__ == "__main__":
    main()
