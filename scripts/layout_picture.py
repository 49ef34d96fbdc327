# ============================================================================
# layout_picture.py
# Floorplan pictures of the top and the partition
# ============================================================================

import os
import re
import sys
from collections import Counter, defaultdict

import pya

# ----------------------------------------------------------------------------
# Module groups and colours
# ----------------------------------------------------------------------------

SRAM_MACRO = "fakeram_256x128"
PARTITION_MACRO = "tae_head"
CLOCK_TREE = re.compile(r"^clkbuf_")
SPARE = re.compile(r"^spare_c\d+_\d+$")
PHYSICAL = re.compile(r"^(FILLER_|TAP_|PHY_EDGE_|DECAP)")

ORIENTS = {"N": pya.Trans.R0, "S": pya.Trans.R180, "W": pya.Trans.R90, "E": pya.Trans.R270,
           "FN": pya.Trans.M90, "FS": pya.Trans.M0, "FW": pya.Trans.M45, "FE": pya.Trans.M135}

TOP_GROUPS = [
    ("load ingress",        ["u_load_ingress"],                0x0072b2),
    ("bias ingress, store", ["u_bias_ingress", "u_bias_store"], 0xe69f00),
    ("result merge",        ["u_result_merge"],                0x009e73),
    ("register node",       ["u_reg_node"],                    0xcc79a7),
    ("clock tree, reset",   ["u_clock_reset"],                 0xd55e00),
    ("spare cells",         [],                                0x000000),
    ("other cells",         [],                                0xa8a8a8),
]

HEAD_GROUPS = [
    ("u_load",    ["u_load"],    0x0072b2),
    ("u_ctrl",    ["u_ctrl"],    0xcc79a7),
    ("u_score",   ["u_score"],   0xe69f00),
    ("u_softmax", ["u_softmax"], 0xd55e00),
    ("u_value",   ["u_value"],   0x009e73),
    ("u_out",     ["u_out"],     0x56b4e9),
    ("spares",    [],            0x000000),
    ("others",    [],            0xa8a8a8),
]

SRAM_COLOUR           = 0x3a4656
SRAM_TEXT_COLOUR      = 0xffffff
PARTITION_COLOUR      = 0xe4e4e4
PARTITION_SRAM_COLOUR = 0xc8ccd0
OUTLINE_COLOUR        = 0x202020
PIN_COLOUR            = 0xc00000
TEXT_COLOUR           = 0x000000

WIDTH  = 360
HEIGHT = 480

# Nets with more loads than this are reset, scan enable or select trees and
# say nothing about the module that a cell belongs to.
FANOUT_LIMIT = 40


def fail(message):
    sys.stderr.write("layout_picture: " + message + "\n")
    sys.exit(1)


# ----------------------------------------------------------------------------
# LEF and DEF reading
# ----------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            fail("missing LEF " + path)
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    if not os.path.isfile(path):
        fail("missing DEF " + path)

    design = {"name": os.path.basename(path), "units": None, "die": None, "components": [], "pins": [], "nets": []}
    section = None
    statement = []
    net = None

    with open(path) as source:
        for line in source:
            text = line.strip()

            if section is None:
                words = text.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    design["die"] = tuple(numbers[:4])
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue

            if text.startswith("END " + section):
                section = None
                continue

            if section == "NETS":
                if text.startswith("- "):
                    words = text.split()
                    net = {"cells": [], "clock": False, "open": True}
                    design["nets"].append(net)
                    text = " ".join(words[2:])
                elif not (net and net["open"] and text.startswith("(")):
                    continue
                for match in re.finditer(r"\(\s*(\S+)\s+\S+\s*\)|\+|;", text):
                    if match.group(1) is None:
                        net["open"] = False
                        break
                    if match.group(1) != "PIN":
                        net["cells"].append(match.group(1))
                net["clock"] = net["clock"] or "USE CLOCK" in text
                continue

            statement.append(text)
            if not text.endswith(";"):
                continue
            words = " ".join(statement).split()
            statement = []
            if section == "COMPONENTS":
                read_component(words, design)
            elif section == "PINS":
                read_pin(words, design)

    if design["units"] is None or design["die"] is None:
        fail("no UNITS or DIEAREA in " + path)
    return design


def read_component(words, design):
    for status in ("PLACED", "FIXED"):
        if status in words:
            at = words.index(status)
            design["components"].append({
                "name":   words[1],
                "macro":  words[2],
                "x":      int(words[at + 2]),
                "y":      int(words[at + 3]),
                "orient": words[at + 5],
            })
            return


def read_pin(words, design):
    if "POWER" in words or "GROUND" in words or "LAYER" not in words:
        return
    at = words.index("LAYER")
    shape = pya.Box(int(words[at + 3]), int(words[at + 4]), int(words[at + 7]), int(words[at + 8]))
    for status in ("PLACED", "FIXED"):
        if status in words:
            place = words.index(status)
            trans = pya.Trans(ORIENTS[words[place + 5]], int(words[place + 2]), int(words[place + 3]))
            design["pins"].append(shape.transformed(trans))
            return


# ----------------------------------------------------------------------------
# Module of every cell
# ----------------------------------------------------------------------------

def prefix_group(name, groups):
    for index, (label, prefixes, colour) in enumerate(groups):
        for prefix in prefixes:
            if name.startswith(prefix + ".") or name.startswith(prefix + "\\."):
                return index
    return None


def assign_groups(cells, nets, groups, clock_group):
    """Seeds come from hierarchical names. A cell that synthesis or repair
    named without hierarchy takes the group that most of its neighbours on
    short signal nets carry, one ring of neighbours per pass."""
    group = {}
    spare_group = next(index for index, (label, prefixes, colour) in enumerate(groups)
                       if label.startswith("spare"))
    for name in cells:
        if SPARE.match(name):
            group[name] = spare_group
        elif clock_group is not None and CLOCK_TREE.match(name):
            group[name] = clock_group
        else:
            seed = prefix_group(name, groups)
            if seed is not None:
                group[name] = seed

    neighbours = defaultdict(list)
    for net in nets:
        if net["clock"]:
            continue
        members = [cell for cell in net["cells"] if cell in cells]
        if len(members) < 2 or len(members) > FANOUT_LIMIT + 1:
            continue
        for cell in members:
            neighbours[cell].append(members)

    while True:
        found = {}
        for name in cells:
            if name in group:
                continue
            votes = Counter()
            for members in neighbours[name]:
                for other in members:
                    if other != name and other in group:
                        votes[group[other]] += 1
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        group.update(found)

    others = len(groups) - 1
    return {name: group.get(name, others) for name in cells}


# ----------------------------------------------------------------------------
# Placement geometry
# ----------------------------------------------------------------------------

def placed_box(component, sizes, units):
    if component["macro"] not in sizes:
        fail("no LEF size for " + component["macro"])
    width, height = sizes[component["macro"]]
    width = round(width * units)
    height = round(height * units)
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.Box(component["x"], component["y"], component["x"] + width, component["y"] + height)


# Partition coordinates onto the top at a placed instance
def inner_trans(component, outline, box):
    turn = pya.Trans(ORIENTS[component["orient"]], 0, 0)
    turned = outline.transformed(turn)
    shift = pya.Trans(box.left - turned.left, box.bottom - turned.bottom)
    return shift * turn


# ----------------------------------------------------------------------------
# Picture drawing
# ----------------------------------------------------------------------------

# Width of one character of the view's bitmap font, in pixels
CHARACTER = 8


class Picture:

    def __init__(self, units, pixel, left, top):
        self.layout = pya.Layout()
        self.layout.dbu = 1.0 / units
        self.cell = self.layout.create_cell("picture")
        self.styles = []
        self.pixel = pixel
        self.left = left
        self.top = top

    def at(self, column, row):
        return self.left + column * self.pixel, self.top - row * self.pixel

    def layer(self, name, colour):
        index = self.layout.layer(len(self.styles) + 1, 0, name)
        self.styles.append((index, colour))
        return index

    def overlay(self):
        self.outline_layer = self.layer("outline", OUTLINE_COLOUR)
        self.text_layer = self.layer("text", TEXT_COLOUR)

    def box(self, layer, box):
        self.cell.shapes(layer).insert(box)

    def frame(self, layer, box):
        width = round(self.pixel)
        self.cell.shapes(layer).insert(pya.Region(box) - pya.Region(box.enlarged(-width, -width)))

    def text(self, layer, string, x, y, halign=pya.HAlign.HAlignCenter, valign=pya.VAlign.VAlignCenter):
        label = pya.Text(string, pya.Trans(round(x), round(y)))
        label.halign = halign
        label.valign = valign
        self.cell.shapes(layer).insert(label)

    def legend(self, entries, column, row, columns):
        rows = (len(entries) + columns - 1) // columns
        widths = []
        for number in range(columns):
            labels = [label for label, layer in entries[number * rows:(number + 1) * rows]]
            widths.append(16 + CHARACTER * max(len(label) for label in labels) + 12)
        if column is None:
            column = (WIDTH - sum(widths) + 12) / 2
        for number, (label, layer) in enumerate(entries):
            x, y = self.at(column + sum(widths[:number // rows]), row + 14 * (number % rows))
            half = 4.5 * self.pixel
            swatch = pya.Box(round(x), round(y - half), round(x + 2 * half), round(y + half))
            self.box(layer, swatch)
            self.frame(self.outline_layer, swatch)
            self.text(self.text_layer, label, x + 16 * self.pixel, y, halign=pya.HAlign.HAlignLeft)

    def save(self, path):
        view = pya.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-lazy-rendering", "false")
        view.set_config("cell-box-visible", "false")
        index = view.show_layout(self.layout, False)

        for layer, colour in self.styles:
            node = pya.LayerProperties()
            node.source = "%d/0@%d" % (self.layout.get_info(layer).layer, index + 1)
            node.fill_color = colour
            node.frame_color = colour
            node.dither_pattern = 0
            view.insert_layer(view.end_layers(), node)

        view.max_hier()
        dbu = self.layout.dbu
        target = pya.DBox(self.left * dbu, (self.top - HEIGHT * self.pixel) * dbu,
                          (self.left + WIDTH * self.pixel) * dbu, self.top * dbu)
        view.save_image_with_options(path, WIDTH, HEIGHT, 0, 3, 0, target, False)


def micron(value, units):
    return "%.1f" % (value / units)


def standard_cells(design, excluded):
    return {item["name"] for item in design["components"]
            if item["macro"] not in excluded
            and not PHYSICAL.match(item["name"]) and not PHYSICAL.match(item["macro"])}


def draw_cells(picture, layers, design, group, sizes):
    for item in design["components"]:
        if item["name"] in group:
            picture.box(layers[group[item["name"]]], placed_box(item, sizes, design["units"]))


def report(level, groups, group):
    counts = Counter(group.values())
    for index, (label, prefixes, colour) in enumerate(groups):
        print("%-9s %-20s %6d cells" % (level, label, counts[index]))


# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

def top_picture(design, head, sizes, path):
    units = design["units"]
    die = pya.Box(*design["die"])

    partitions = sorted((item for item in design["components"] if item["macro"] == PARTITION_MACRO),
                        key=lambda item: item["name"])
    srams = [item for item in design["components"] if item["macro"] == SRAM_MACRO]

    labels = [label for label, prefixes, colour in TOP_GROUPS]
    group = assign_groups(standard_cells(design, (PARTITION_MACRO, SRAM_MACRO)), design["nets"],
                          TOP_GROUPS, labels.index("clock tree, reset"))

    # Title 20 px, legend in two columns of 14 px rows below the die
    rows = (len(TOP_GROUPS) + 3 + 1) // 2
    pixel = die.height() / (HEIGHT - 20 - 12 - 14 * rows - 4)
    picture = Picture(units, pixel, die.center().x - WIDTH / 2 * pixel, die.top + 20 * pixel)

    partition_layer = picture.layer("partition", PARTITION_COLOUR)
    inner_layer = picture.layer("partition SRAM", PARTITION_SRAM_COLOUR)
    pin_layer = picture.layer("partition pins", PIN_COLOUR)
    layers = [picture.layer(label, colour) for label, prefixes, colour in TOP_GROUPS]
    sram_layer = picture.layer("bias SRAM", SRAM_COLOUR)
    picture.overlay()

    # Partitions with their own SRAMs and pin edge
    head_outline = pya.Box(*head["die"])
    head_srams = [item for item in head["components"] if item["macro"] == SRAM_MACRO]
    head_pins = pya.Region(head["pins"]).bbox()
    pin_band = pya.Box(head_pins.left, head_outline.bottom,
                       max(head_pins.right, head_pins.left + round(2 * pixel)), head_outline.top)
    boxes = []
    for item in partitions:
        box = placed_box(item, sizes, units)
        boxes.append(box)
        picture.box(partition_layer, box)
        picture.frame(picture.outline_layer, box)
        trans = inner_trans(item, head_outline, box)
        for sram in head_srams:
            picture.box(inner_layer, placed_box(sram, sizes, units).transformed(trans))
        picture.box(pin_layer, pin_band.transformed(trans))
        picture.text(picture.text_layer, item["name"], box.center().x, box.center().y)

    draw_cells(picture, layers, design, group, sizes)
    for item in srams:
        picture.box(sram_layer, placed_box(item, sizes, units))
    picture.frame(picture.outline_layer, die)

    # Channel between the two partitions of each side
    boxes.sort(key=lambda box: (box.left, box.bottom))
    for lower, upper in ((boxes[0], boxes[1]), (boxes[2], boxes[3])):
        if lower.left != upper.left or upper.bottom <= lower.top:
            fail("partitions do not stand in two columns of two")
        picture.text(picture.text_layer, "channel\n" + "%.2f um" % ((upper.bottom - lower.top) / units),
                     upper.center().x, upper.bottom + 3 * pixel, valign=pya.VAlign.VAlignBottom)

    title = "tae_top  %s x %s um" % (micron(die.width(), units), micron(die.height(), units))
    picture.text(picture.text_layer, title, die.center().x, die.top + 10 * pixel)

    entries = [(label, layers[index]) for index, label in enumerate(labels)]
    entries += [("bias SRAM", sram_layer), ("partition", partition_layer), ("partition pins", pin_layer)]
    picture.legend(entries, None, 20 + die.height() / pixel + 12 + 7, 2)

    picture.save(path)
    report("top", TOP_GROUPS, group)


# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

def head_picture(design, sizes, path):
    units = design["units"]
    die = pya.Box(*design["die"])

    srams = [item for item in design["components"] if item["macro"] == SRAM_MACRO]
    group = assign_groups(standard_cells(design, (SRAM_MACRO,)), design["nets"], HEAD_GROUPS, None)

    # Title 20 px, legend in a column right of the die
    pixel = die.height() / (HEIGHT - 20 - 20)
    picture = Picture(units, pixel, die.left - 6 * pixel, die.top + 20 * pixel)

    layers = [picture.layer(label, colour) for label, prefixes, colour in HEAD_GROUPS]
    sram_layer = picture.layer("SRAM", SRAM_COLOUR)
    pin_layer = picture.layer("pins", PIN_COLOUR)
    picture.overlay()
    sram_text_layer = picture.layer("SRAM text", SRAM_TEXT_COLOUR)

    draw_cells(picture, layers, design, group, sizes)

    for item in srams:
        box = placed_box(item, sizes, units)
        picture.box(sram_layer, box)
        name = item["name"].split(".")[0]
        picture.text(sram_text_layer, name[2:].replace("_", "\n"), box.center().x, box.center().y)

    # Pins are drawn wider than they are so that the edge reads at this size
    for pin in design["pins"]:
        picture.box(pin_layer, pin.enlarged(round(1.5 * pixel), 0))

    picture.frame(picture.outline_layer, die)

    title = "tae_head  %s x %s um" % (micron(die.width(), units), micron(die.height(), units))
    picture.text(picture.text_layer, title, die.center().x, die.top + 10 * pixel)

    entries = [(label, layers[index]) for index, (label, prefixes, colour) in enumerate(HEAD_GROUPS)]
    entries += [("SRAM", sram_layer), ("pins", pin_layer)]
    picture.legend(entries, 6 + die.width() / pixel + 10, 20 + 7, 1)

    picture.save(path)
    report("partition", HEAD_GROUPS, group)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

for variable in ("PICTURE_TOP_DEF", "PICTURE_HEAD_DEF", "PICTURE_LEFS", "PICTURE_TOP_PNG", "PICTURE_HEAD_PNG"):
    if not os.environ.get(variable):
        fail(variable + " is not set")

sizes = read_lef_sizes(os.environ["PICTURE_LEFS"].split())
head = read_def(os.environ["PICTURE_HEAD_DEF"])
top = read_def(os.environ["PICTURE_TOP_DEF"])

# Inputs checked before either picture is written
expected = [(top, PARTITION_MACRO, 4), (top, SRAM_MACRO, 8), (head, SRAM_MACRO, 4)]
for design, macro, count in expected:
    found = sum(1 for item in design["components"] if item["macro"] == macro)
    if found != count:
        fail("%d instances of %s in %s, expected %d" % (found, macro, design["name"], count))
if not head["pins"]:
    fail("no signal pins in " + head["name"])
for design in (top, head):
    missing = {item["macro"] for item in design["components"]} - set(sizes)
    if missing:
        fail("no LEF size for " + " ".join(sorted(missing)))

top_picture(top, head, sizes, os.environ["PICTURE_TOP_PNG"])
head_picture(head, sizes, os.environ["PICTURE_HEAD_PNG"])
