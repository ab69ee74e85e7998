# ----------------------------------------------------------------------
# layout_pictures.py
# Annotated layout and unit pictures of the routed block
# ----------------------------------------------------------------------
# Run as: klayout -zz -r scripts/layout_pictures.py -rd kind=layout|units|eco|spares
#         -rd def_file=D -rd lefs="L1 L2" -rd out=PNG
#         [-rd gds=G]                       for kind=layout
#         [-rd start=D]                     for kind=eco, the layout before it
#         [-rd prefix=P]                    for kind=spares, the spare cells' names
#         [-rd scale=UM_PER_PIXEL]
import re
import sys
from collections import Counter, defaultdict

import pya

SCALE = float(globals().get("scale", "1.0"))
MARGIN = 70.0
TEXT_HEIGHT = 12.0
# Advance of the viewer's sans font, a share of the text height
CHARACTER_WIDTH = 0.88

# Units by instance name prefix, in legend order: label, prefixes, colour
UNITS = [
    ("Sample writer", ["u_sample_writer"], 0xffe135),
    ("Sample buffer capture", ["u_sample_buffers"], 0xff9f1c),
    ("Despreader pipe 0", ["g_pipe[0]"], 0x9be564),
    ("Despreader pipe 1", ["g_pipe[1]"], 0x2e8b3a),
    ("Register file", ["u_softchip_rf"], 0x3a7bd5),
    ("Window dispatcher", ["u_window_dispatch"], 0x5ce1e6),
    ("Correlator lanes", ["g_lane["], 0xc04fd6),
    ("Decision unit", ["u_decision_unit"], 0xe63946),
    ("Context scheduler", ["u_context_scheduler"], 0xb5835a),
    ("Context bank capture", ["u_context_banks"], 0xf4a6c0),
    ("AHB registers and crossings", ["u_ahb_regs", "u_cdc_config", "u_cdc_status"], 0xf5f5f5),
    ("Reset synchronizer", ["u_reset_sync"], 0xfff3b0),
    ("Memory self-test", ["u_mbist_ctrl", "g_collar["], 0x00ff9f),
    ("Clock and scan enable trees", ["clkbuf_", "clkload", "scan_en_buffer_", "gated_clock_buffer_"], 0x707070),
]
OTHER_COLOUR = 0x3a3a3a
# Buffer trees reach every unit, so they cast no vote for a repair buffer
TREES = len(UNITS) - 1
# Masters wider than this are the SRAMs
MACRO_WIDTH = 50.0

PIN_GROUPS = [
    ("Sample stream", ["s_axis_"], 0xffe135),
    ("Symbol stream", ["m_sym_"], 0xe63946),
    ("AHB-Lite, hclk, hresetn", ["ahb_", "hclk", "hresetn"], 0xf5f5f5),
    ("clk, rst_n, test and scan", ["clk", "rst_n", "test_mode", "scan_"], 0x5ce1e6),
]

# Layers of the layout picture, bottom first: GDS layer, colour, dither
# (0 solid, 1 hollow, 2 dotted, 3 coarsely dotted)
LAYOUT_LAYERS = [
    ("1/0", 0x1f5f2a, 0),
    ("5/0", 0x7a2a2a, 0),
    ("8/0", 0x2d4f80, 0),
    ("10/0", 0xd04848, 3),
    ("30/0", 0x48b048, 3),
    ("50/0", 0xd8b040, 3),
    ("67/0", 0xb070e0, 3),
    ("126/0", 0x80d8ff, 2),
]

SKIPPED_MASTERS = re.compile(r"^sg13g2_(fill|decap)")


# ----------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------
def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
PIN_PLACE = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")


def plain(name):
    return name.replace("\\", "")


def read_def(path, with_nets):
    design = {"components": {}, "pins": {}, "nets": [], "die": None}
    section = None
    dbu = 1000.0
    pin = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) / dbu for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = numbers[:4]
            elif words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) == 3:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, orientation = match.groups()
                    design["components"][plain(name)] = (master, int(x) / dbu, int(y) / dbu, orientation)
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1], "layer": None, "box": None, "at": None}
                    design["pins"][plain(words[1])] = pin
                if pin is not None and "LAYER" in words and pin["box"] is None:
                    at = words.index("LAYER")
                    numbers = [int(word) for word in words[at + 2:] if re.fullmatch(r"-?\d+", word)]
                    pin["layer"] = words[at + 1]
                    pin["box"] = [value / dbu for value in numbers[:4]]
                match = PIN_PLACE.search(line)
                if pin is not None and match:
                    pin["at"] = (int(match.group(1)) / dbu, int(match.group(2)) / dbu)
            elif section == "NETS" and with_nets:
                if words[0] == "-":
                    net = []
                    design["nets"].append(net)
                    words = words[2:]
                if net is None:
                    continue
                # Connections come first; the wiring after the first '+'
                # belongs to no pin
                for index, word in enumerate(words):
                    if word == "+" or word == ";":
                        net = None
                        break
                    if word == "(" and index + 2 < len(words) and words[index + 1] != "PIN":
                        net.append(plain(words[index + 1]))
    if design["die"] is None:
        raise SystemExit(f"{path}: no DIEAREA")
    return design


def box_of(component, sizes):
    master, x, y, orientation = component
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.DBox(x, y, x + width, y + height)


# ----------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------
class Picture:
    def __init__(self, layout, top):
        self.layout = layout
        self.top = top
        self.layers = {}

    def layer(self, number, colour, frame=None, width=1, fill=True):
        index = self.layout.layer(1000 + number, 0)
        self.layers.setdefault(1000 + number, (colour, frame if frame is not None else colour, width, fill))
        return self.top.shapes(index)

    def text(self, shapes, string, x, y, height=TEXT_HEIGHT, anchor="left", angle=0):
        """A label drawn by the viewer's scalable font; returns its rough extent."""
        align = {"left": pya.HAlign.HAlignLeft, "centre": pya.HAlign.HAlignCenter,
                 "right": pya.HAlign.HAlignRight}[anchor]
        text = pya.DText(string, pya.DTrans(angle // 90, False, pya.DVector(x, y)))
        text.size = height
        text.halign = align
        text.valign = pya.VAlign.VAlignCenter
        shapes.insert(text)
        length = CHARACTER_WIDTH * height * len(string)
        left = {"left": 0, "centre": -length / 2, "right": -length}[anchor]
        box = pya.DBox(left, -0.8 * height, left + length, 0.7 * height)
        return box.transformed(pya.DCplxTrans(1, angle, False, x, y))

    def render(self, view, out, window, background="#000000"):
        view.set_config("background-color", background)
        view.set_config("grid-visible", "false")
        view.set_config("grid-show-ruler", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-font", "2")
        view.set_config("apply-text-trans", "true")
        view.set_config("text-color", "#ffffff")
        for number, (colour, frame, width, fill) in sorted(self.layers.items()):
            properties = pya.LayerPropertiesNode()
            properties.source = f"{number}/0@1"
            properties.fill_color = colour
            properties.frame_color = frame
            properties.dither_pattern = 0 if fill else 1
            properties.width = width
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        width = int(round(window.width() / SCALE))
        height = int(round(window.height() / SCALE))
        view.save_image_with_options(out, width, height, 0, 0, 0, window, False)
        print(f"wrote {out}, {width} x {height} pixels at {SCALE} um a pixel")


def pin_group_of(name):
    for index, (_, prefixes, _) in enumerate(PIN_GROUPS):
        if any(name == prefix or name.startswith(prefix) for prefix in prefixes):
            return index
    return None


def draw_pin_groups(picture, design):
    """A bar beside each edge's run of pins of one group, with its name."""
    die = design["die"]
    runs = defaultdict(list)
    for name, pin in design["pins"].items():
        group = pin_group_of(name)
        if group is None or pin["at"] is None:
            continue
        x, y = pin["at"]
        edge = ("west" if abs(x - die[0]) < 1 else "east" if abs(x - die[2]) < 1
                else "south" if abs(y - die[1]) < 1 else "north" if abs(y - die[3]) < 1 else None)
        if edge:
            runs[(group, edge)].append(y if edge in ("west", "east") else x)
    texts = picture.layer(90, 0xffffff)
    for (group, edge), positions in sorted(runs.items()):
        label, _, colour = PIN_GROUPS[group]
        bars = picture.layer(91 + group, colour)
        low, high = min(positions) - 3, max(positions) + 3
        gap, thick = 4.0, 8.0
        if edge == "west":
            bars.insert(pya.DBox(die[0] - gap - thick, low, die[0] - gap, high))
            picture.text(texts, label, die[0] - gap - thick - 6 - TEXT_HEIGHT / 2, (low + high) / 2,
                         anchor="centre", angle=90)
        elif edge == "east":
            bars.insert(pya.DBox(die[2] + gap, low, die[2] + gap + thick, high))
            picture.text(texts, label, die[2] + gap + thick + 6 + TEXT_HEIGHT / 2, (low + high) / 2,
                         anchor="centre", angle=90)
        elif edge == "south":
            bars.insert(pya.DBox(low, die[1] - gap - thick, high, die[1] - gap))
            picture.text(texts, label, (low + high) / 2, die[1] - gap - thick - 6 - TEXT_HEIGHT / 2,
                         anchor="centre")
        else:
            bars.insert(pya.DBox(low, die[3] + gap, high, die[3] + gap + thick))
            picture.text(texts, label, (low + high) / 2, die[3] + gap + thick + 6 + TEXT_HEIGHT / 2,
                         anchor="centre")


def macros_of(design, sizes):
    found = []
    for name, component in sorted(design["components"].items()):
        if component[0] in sizes and sizes[component[0]][0] > MACRO_WIDTH:
            found.append((name, box_of(component, sizes)))
    return found


def pin_channels(macros):
    """Gaps between two macros stacked in one column, with nothing between."""
    channels = []
    for name, box in macros:
        above = [(other.bottom, other) for other_name, other in macros
                 if other_name != name and other.bottom >= box.top
                 and min(other.right, box.right) - max(other.left, box.left) > 0.5 * box.width()]
        if above:
            bottom, other = min(above, key=lambda item: item[0])
            if 0 < bottom - box.top < 200:
                channels.append(pya.DBox(max(box.left, other.left), box.top,
                                         min(box.right, other.right), other.bottom))
    return channels


def draw_macros(picture, macros, backed):
    outlines = picture.layer(80, 0xffffff, width=2, fill=False)
    backs = picture.layer(81, 0x000000) if backed else None
    texts = picture.layer(82, 0xffffff)
    for name, box in macros:
        outlines.insert(box)
        label = picture.text(texts, name, box.center().x, box.center().y, anchor="centre")
        if backs is not None:
            backs.insert(label.enlarged(5, 2))
    for channel in pin_channels(macros):
        picture.layer(83, 0xffe135, width=2, fill=False).insert(channel)
        label = picture.text(texts, "pin channel", channel.center().x, channel.center().y, anchor="centre")
        if backs is not None:
            backs.insert(label.enlarged(5, 2))


# ----------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------
def layout_picture():
    sizes = read_sizes(lefs.split())
    design = read_def(def_file, with_nets=False)
    view = pya.LayoutView()
    view.load_layout(gds, False)
    view.clear_layers()
    for source, colour, dither in LAYOUT_LAYERS:
        properties = pya.LayerPropertiesNode()
        properties.source = source + "@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    picture = Picture(layout, top)
    draw_macros(picture, macros_of(design, sizes), backed=True)
    draw_pin_groups(picture, design)
    die = design["die"]
    window = pya.DBox(die[0] - MARGIN, die[1] - MARGIN, die[2] + MARGIN, die[3] + MARGIN)
    picture.render(view, out, window)


# ----------------------------------------------------------------------
# Unit picture
# ----------------------------------------------------------------------
def unit_of(name):
    for index, (_, prefixes, _) in enumerate(UNITS):
        if any(name.startswith(prefix) for prefix in prefixes):
            return index
    return None


def assign_units(design, sizes):
    """Units of the named cells, then of repair and top-level cells by vote
    of the named cells that share their nets."""
    units = {}
    for name, component in design["components"].items():
        if SKIPPED_MASTERS.match(component[0]) or sizes.get(component[0], (0, 0))[0] > MACRO_WIDTH:
            continue
        units[name] = unit_of(name)
    neighbours = defaultdict(list)
    for net in design["nets"]:
        members = [member for member in net if member in units]
        if len(members) > 32:
            continue
        for member in members:
            neighbours[member].extend(other for other in members if other != member)
    for _ in range(6):
        changes = {}
        for name, unit in units.items():
            if unit is not None:
                continue
            votes = Counter(units[other] for other in neighbours[name]
                            if units[other] is not None and units[other] != TREES)
            if votes:
                changes[name] = votes.most_common(1)[0][0]
        if not changes:
            break
        units.update(changes)
    return units


def units_picture():
    sizes = read_sizes(lefs.split())
    design = read_def(def_file, with_nets=True)
    units = assign_units(design, sizes)

    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    picture = Picture(layout, top)
    die = design["die"]

    outline = picture.layer(1, 0x202020, frame=0x909090)
    outline.insert(pya.DBox(*die))
    others = picture.layer(2, OTHER_COLOUR)
    shapes = [picture.layer(10 + index, colour) for index, (_, _, colour) in enumerate(UNITS)]
    counts = Counter()
    for name, unit in units.items():
        box = box_of(design["components"][name], sizes)
        (others if unit is None else shapes[unit]).insert(box)
        counts[unit] += 1

    macros = macros_of(design, sizes)
    macro_fill = picture.layer(70, 0x4a4a4a)
    for _, box in macros:
        macro_fill.insert(box)
    draw_macros(picture, macros, backed=True)
    draw_pin_groups(picture, design)

    # Legend east of the die
    legend_x = die[2] + MARGIN + 40
    swatch = 24.0
    step = 40.0
    texts = picture.layer(95, 0xffffff)
    entries = [(label, index) for index, (label, _, _) in enumerate(UNITS) if counts[index]]
    if counts[None]:
        entries.append(("Other cells", None))
    y = die[3] - 40
    picture.text(texts, "Standard cells by unit", legend_x, y, height=16)
    for label, index in entries:
        y -= step
        target = others if index is None else shapes[index]
        target.insert(pya.DBox(legend_x, y - swatch / 2, legend_x + swatch, y + swatch / 2))
        picture.text(texts, label, legend_x + swatch + 12, y)
    y -= step
    macro_fill.insert(pya.DBox(legend_x, y - swatch / 2, legend_x + swatch, y + swatch / 2))
    picture.text(texts, "SRAM macro", legend_x + swatch + 12, y)

    view = pya.LayoutView()
    view.show_layout(layout, False)
    window = pya.DBox(die[0] - MARGIN, die[1] - MARGIN, legend_x + 480, die[3] + MARGIN)
    picture.render(view, out, window)
    for index, (label, _, _) in enumerate(UNITS):
        print(f"{label:30s} {counts[index]:7d} cells")
    print(f"{'other cells':30s} {counts[None]:7d} cells")


# ----------------------------------------------------------------------
# Cells of an ECO
# ----------------------------------------------------------------------
def eco_picture(spares=None):
    sizes = read_sizes(lefs.split())
    design = read_def(def_file, with_nets=False)
    if spares is None:
        before = read_def(start, with_nets=False)["components"]
    else:
        before = {name for name in design["components"] if not name.startswith(spares)}

    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    picture = Picture(layout, top)
    die = design["die"]

    outline = picture.layer(1, 0x202020, frame=0x909090)
    outline.insert(pya.DBox(*die))
    kept = picture.layer(2, 0x3a3a3a)
    added = picture.layer(3, 0xffb000)
    counts = Counter()
    for name, component in design["components"].items():
        if SKIPPED_MASTERS.match(component[0]) or sizes.get(component[0], (0, 0))[0] > MACRO_WIDTH:
            continue
        new = name not in before
        (added if new else kept).insert(box_of(component, sizes))
        counts[new] += 1

    macros = macros_of(design, sizes)
    macro_fill = picture.layer(70, 0x4a4a4a)
    for _, box in macros:
        macro_fill.insert(box)
    draw_macros(picture, macros, backed=True)
    draw_pin_groups(picture, design)

    legend_x = die[2] + MARGIN + 40
    swatch = 24.0
    texts = picture.layer(95, 0xffffff)
    y = die[3] - 40
    labels = ("Standard cells of the ECO", "Added by the ECO", "Kept in place")
    if spares is not None:
        labels = ("Spare cells", "Spare islands", "Design cells")
    picture.text(texts, labels[0], legend_x, y, height=16)
    for label, target in ((labels[1], added), (labels[2], kept), ("SRAM macro", macro_fill)):
        y -= 40.0
        target.insert(pya.DBox(legend_x, y - swatch / 2, legend_x + swatch, y + swatch / 2))
        picture.text(texts, label, legend_x + swatch + 12, y)

    view = pya.LayoutView()
    view.show_layout(layout, False)
    window = pya.DBox(die[0] - MARGIN, die[1] - MARGIN, legend_x + 480, die[3] + MARGIN)
    picture.render(view, out, window)
    print(f"{counts[True]} cells added, {counts[False]} kept")


if kind == "layout":
    layout_picture()
elif kind == "units":
    units_picture()
elif kind == "eco":
    eco_picture()
elif kind == "spares":
    eco_picture(spares=globals().get("prefix", "spare_"))
else:
    print(f"unknown picture kind {kind}")
    sys.exit(1)
