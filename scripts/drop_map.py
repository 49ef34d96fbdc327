# ============================================================================
# drop_map.py
# Small static IR drop map of one level and mode
# ============================================================================

# Run with klayout -zz -r scripts/drop_map.py and these -rd variables:
#   def     the level's final DEF, for the die outline
#   vdd     the VDD pin voltages of the IR analysis (CSV), several
#           separated by spaces for the copies of a partition
#   vss     the VSS pin voltages, alike
#   supply  the supply in V
#   out     the PNG to write
#
# The picture has two panels, VDD on the left and VSS on the right, with
# the die outline binned into square pixels. A pixel shows the largest drop
# of any cell supply pin inside it, over every copy given; pixels without
# a pin are dark grey. The colour runs from blue (no drop) through green
# and yellow to red at the largest drop of the picture, which the script
# prints with the rail and place where it lies. A bar below both panels
# shows the scale from 0 on the left to that drop on the right.
#
# A missing file, a line that cannot be read, a pin outside the die, an
# empty rail or rails with different pin counts stop the script with an
# error, and no picture is written.

import csv
import re
import sys

import pya

PANEL_PIXELS = 180      # pixels along the die's longer side, per panel
SCALE_UP     = 2        # each pixel is drawn as SCALE_UP x SCALE_UP
GAP          = 6        # pixels between and around the panels
BAR          = 8        # height of the scale bar
EMPTY        = 0xff303030
BACKGROUND   = 0xffffffff
OUTLINE      = 0xff000000


def fail(text):
    print("DROP MAP ERROR " + text)
    sys.stdout.flush()
    raise SystemExit(1)


def variable(name):
    value = globals().get(name)
    if value is None or str(value).strip() == "":
        fail("-rd %s is not set" % name)
    return str(value)


def die_outline(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail("%s cannot be read: %s" % (path, error))
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    area = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not area:
        fail("%s has no UNITS or DIEAREA line" % path)
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in area.groups())
    return x0, y0, x1, y1


def read_pins(paths, rail, supply, outline):
    """List of (x, y, drop in V) over every file."""
    x0, y0, x1, y1 = outline
    pins = []
    for path in paths.split():
        try:
            handle = open(path, newline="")
        except OSError as error:
            fail("%s cannot be read: %s" % (path, error))
        with handle:
            rows = csv.reader(handle)
            header = next(rows, None)
            if header is None or [name.strip() for name in header] != \
                    ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
                fail("%s does not start with the IR analysis's header" % path)
            for number, row in enumerate(rows, start=2):
                try:
                    x, y, volts = float(row[3]), float(row[4]), float(row[5])
                except (IndexError, ValueError):
                    fail("%s line %d cannot be read: %s" % (path, number, ",".join(row)))
                if not (x0 <= x <= x1 and y0 <= y <= y1):
                    fail("%s line %d lies outside the die" % (path, number))
                drop = supply - volts if rail == "VDD" else volts
                pins.append((x, y, drop))
    if not pins:
        fail("no %s pin in %s" % (rail, paths))
    return pins


def colour(fraction):
    """Blue, green, yellow, red for 0, 1/3, 2/3 and 1."""
    stops = [(0.0, (40, 60, 200)), (1 / 3, (40, 180, 80)), (2 / 3, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            r, g, b = (int(round(a + (b_ - a) * t)) for a, b_ in zip(c0, c1))
            return 0xff000000 | (r << 16) | (g << 8) | b
    return 0xff000000 | (220 << 16) | (30 << 8) | 30


def bin_pins(pins, outline, columns, rows):
    x0, y0, x1, y1 = outline
    grid = {}
    for x, y, drop in pins:
        column = min(int((x - x0) / (x1 - x0) * columns), columns - 1)
        row = min(int((y - y0) / (y1 - y0) * rows), rows - 1)
        key = (column, row)
        if key not in grid or drop > grid[key]:
            grid[key] = drop
    return grid


def main():
    outline = die_outline(variable("def"))
    supply = float(variable("supply"))
    out = variable("out")
    rails = {"VDD": read_pins(variable("vdd"), "VDD", supply, outline),
             "VSS": read_pins(variable("vss"), "VSS", supply, outline)}

    # Every cell has one pin on each rail, so a file cut short shows as a
    # difference in count.
    if len(rails["VDD"]) != len(rails["VSS"]):
        fail("%d VDD pins against %d VSS pins" % (len(rails["VDD"]), len(rails["VSS"])))

    x0, y0, x1, y1 = outline
    width, height = x1 - x0, y1 - y0
    pitch = max(width, height) / PANEL_PIXELS
    columns, rows = max(int(round(width / pitch)), 1), max(int(round(height / pitch)), 1)

    worst = max(drop for pins in rails.values() for _, _, drop in pins)
    if worst <= 0:
        fail("no pin has any drop")

    panel_w, panel_h = columns * SCALE_UP, rows * SCALE_UP
    image_w = 3 * GAP + 2 * panel_w
    image_h = 3 * GAP + panel_h + BAR
    picture = pya.PixelBuffer(image_w, image_h)
    picture.fill(BACKGROUND)

    for index, rail in enumerate(["VDD", "VSS"]):
        grid = bin_pins(rails[rail], outline, columns, rows)
        left = GAP + index * (panel_w + GAP)
        top = GAP
        for column in range(columns):
            for row in range(rows):
                drop = grid.get((column, row))
                value = EMPTY if drop is None else colour(drop / worst)
                for dx in range(SCALE_UP):
                    for dy in range(SCALE_UP):
                        # Rows count down from the top edge of the picture.
                        picture.set_pixel(left + column * SCALE_UP + dx,
                                          top + (rows - 1 - row) * SCALE_UP + dy, value)
        for x in range(left - 1, left + panel_w + 1):
            picture.set_pixel(x, top - 1, OUTLINE)
            picture.set_pixel(x, top + panel_h, OUTLINE)
        for y in range(top - 1, top + panel_h + 1):
            picture.set_pixel(left - 1, y, OUTLINE)
            picture.set_pixel(left + panel_w, y, OUTLINE)
        rail_worst = max(rails[rail], key=lambda pin: pin[2])
        print("DROP MAP %s worst %.2f mV (%.3f%%) at x %.1f y %.1f um, %d pins" %
              (rail, rail_worst[2] * 1e3, rail_worst[2] / supply * 100, rail_worst[0], rail_worst[1],
               len(rails[rail])))

    bar_top = 2 * GAP + panel_h
    bar_w = image_w - 2 * GAP
    for x in range(bar_w):
        value = colour(x / max(bar_w - 1, 1))
        for y in range(BAR):
            picture.set_pixel(GAP + x, bar_top + y, value)

    picture.write_png(out)
    print("DROP MAP scale 0 to %.2f mV, %d x %d pixels of %.2f um, written to %s" %
          (worst * 1e3, columns, rows, pitch, out))


main()
