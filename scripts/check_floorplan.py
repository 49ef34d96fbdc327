#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Placed layouts held to the floorplan and scan targets
# ============================================================================

import argparse
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

PARTITION = "tae_head"
SRAM = "fakeram_256x128"
HEADS = {0: ("north", "west"), 1: ("north", "east"), 2: ("south", "west"), 3: ("south", "east")}

CHANNEL_MAX_UM = 12.0
# Placed partition after detailed placement, before the clock tree
UTILIZATION_TARGET = 54.0
UTILIZATION_TOLERANCE = 1.0
CHAINS_PER_GROUP = 4
CHAIN_SPREAD = 0.05

ROW_HEIGHT = 0.27

METALS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# Orientations that never turn a macro: R0 and MY in DEF names
UNTURNED = {"N": "R0", "FN": "MY"}


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}
        self.layers = set()


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = ""
        self.use = "SIGNAL"
        self.rects = []


def read_lef(path, macros):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"LEF {path}: {error.strerror}")

    macro = pin = None
    layer = None
    in_obs = False
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            macro = Macro(words[1])
            macros[macro.name] = macro
        elif macro is None:
            continue
        elif key == "CLASS" and pin is None and not in_obs:
            macro.kind = " ".join(words[1:])
        elif key == "SIZE":
            macro.width, macro.height = float(words[1]), float(words[3])
        elif key == "PIN":
            pin = Pin(words[1])
            macro.pins[pin.name] = pin
        elif key == "DIRECTION" and pin is not None:
            pin.direction = words[1]
        elif key == "USE" and pin is not None:
            pin.use = words[1]
        elif key == "OBS":
            in_obs = True
        elif key == "LAYER":
            layer = words[1]
            macro.layers.add(layer)
        elif key == "RECT" and pin is not None and layer is not None:
            x1, y1, x2, y2 = (float(value) for value in words[-4:])
            pin.rects.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif key == "END" and len(words) > 1:
            if pin is not None and words[1] == pin.name:
                pin = None
                layer = None
            elif words[1] == macro.name:
                macro = None
                in_obs = False
                layer = None
        elif key == "END" and in_obs:
            in_obs = False
            layer = None
    return macros


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

class Component:
    def __init__(self, name, master, x, y, orient):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient


class Design:
    def __init__(self, path):
        self.path = path
        self.dbu = 1000.0
        self.die = None
        self.components = {}
        self.pins = {}
        self.rows = []
        self.blockages = []
        self.nets = {}
        self.special_layers = set()
        self.wire_layers = set()


def statements(text, section):
    match = re.search(rf"^{section}\b[^;]*;(.*?)^END {section}\b", text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in match.group(1).split(";") if part.strip()]


def read_def(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"DEF {path}: {error.strerror}")
    design = Design(path)

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise Unreadable(f"DEF {path}: no UNITS or DIEAREA")
    design.dbu = float(units.group(1))
    scale = design.dbu
    design.die = tuple(int(value) / scale for value in die.groups())

    # Components
    place = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        if words[0] != "-":
            continue
        found = place.search(statement)
        if found:
            _, x, y, orient = found.groups()
            design.components[words[1]] = Component(words[1], words[2], int(x) / scale, int(y) / scale, orient)
        else:
            raise Unreadable(f"DEF {path}: {words[1]} is not placed")

    # Ports
    port_layer = re.compile(r"\+\s*LAYER\s+(\w+)\s*(?:MASK \d+\s*)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    for statement in statements(text, "PINS"):
        words = statement.split()
        if words[0] != "-":
            continue
        name = words[1]
        net = words[words.index("NET") + 1] if "NET" in words else name
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else ""
        layer = port_layer.search(statement)
        found = place.search(statement)
        if not layer or not found:
            design.pins[name] = (net, use, None, direction)
            continue
        layer_name, x1, y1, x2, y2 = layer.groups()
        _, x, y, orient = found.groups()
        box = orient_rect((int(x1), int(y1), int(x2), int(y2)), orient)
        design.pins[name] = (net, use, (layer_name,
                                        (int(x) + box[0]) / scale, (int(y) + box[1]) / scale,
                                        (int(x) + box[2]) / scale, (int(y) + box[3]) / scale), direction)

    # Rows
    for statement in statements_anywhere(text, "ROW"):
        words = statement.split()
        x, y = int(words[3]) / scale, int(words[4]) / scale
        count = int(words[words.index("DO") + 1]) if "DO" in words else 1
        step = int(words[words.index("STEP") + 1]) / scale if "STEP" in words else 0.0
        design.rows.append((x, y, count * step))

    # Hard placement blockages
    rect = re.compile(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    for statement in statements(text, "BLOCKAGES"):
        if "PLACEMENT" not in statement or "SOFT" in statement or "PARTIAL" in statement:
            continue
        for box in rect.findall(statement):
            x1, y1, x2, y2 = (int(value) / scale for value in box)
            design.blockages.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))

    # Layers of supply wiring and of signal wiring
    for statement in statements(text, "SPECIALNETS"):
        design.special_layers.update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)\s+\d+", statement))
    for statement in statements(text, "NETS"):
        words = statement.split()
        if words[0] != "-":
            continue
        design.nets[words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
        design.wire_layers.update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+|Pad)\b", statement))
    return design


def statements_anywhere(text, keyword):
    return [match.group(0) for match in re.finditer(rf"^{keyword}\s[^;]*;", text, re.M)]


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def transform(x, y, orient, width=0.0, height=0.0):
    """A master point after the DEF orientation, with the outline's lower
    left corner at the origin."""
    return {
        "N": (x, y),
        "S": (width - x, height - y),
        "W": (height - y, x),
        "E": (y, width - x),
        "FN": (width - x, y),
        "FS": (x, height - y),
        "FW": (y, x),
        "FE": (height - y, width - x),
    }[orient]


def orient_rect(box, orient):
    x1, y1 = transform(box[0], box[1], orient)
    x2, y2 = transform(box[2], box[3], orient)
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def turned(orient):
    return orient in ("W", "E", "FW", "FE")


def outline(component, macro):
    if turned(component.orient):
        return (component.x, component.y, component.x + macro.height, component.y + macro.width)
    return (component.x, component.y, component.x + macro.width, component.y + macro.height)


def place_rect(component, macro, rect):
    """A master rectangle in die coordinates."""
    x1, y1 = transform(rect[0], rect[1], component.orient, macro.width, macro.height)
    x2, y2 = transform(rect[2], rect[3], component.orient, macro.width, macro.height)
    return (component.x + min(x1, x2), component.y + min(y1, y2),
            component.x + max(x1, x2), component.y + max(y1, y2))


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def covered_length(start, end, intervals):
    total = 0.0
    cursor = start
    for low, high in sorted(intervals):
        low, high = max(low, cursor), min(high, end)
        if high > low:
            total += high - low
            cursor = high
    return total


def layer_rank(name):
    return METALS.index(name) if name in METALS else -1


# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

def read_settings(path):
    """Plain assignments of a make file, with $(NAME) references to its own
    variables filled in."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"settings {path}: {error.strerror}")
    settings = {}
    for line in text.splitlines():
        found = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)

    def expand(value, depth=0):
        if depth > 10:
            raise Unreadable(f"settings {path}: references nest too deep in {value}")
        return re.sub(r"\$\((\w+)\)", lambda match: expand(settings.get(match.group(1), match.group(0)), depth + 1)
                      if match.group(1) in settings else match.group(0), value)

    return {name: expand(value) for name, value in settings.items()}


def read_limits(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Unreadable(f"limits {path}: {error}")


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, good, detail):
        if good:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'PASS' if good else 'FAIL'}  {name:<28} {detail}")

    def skip(self, name, detail):
        print(f"SKIP  {name:<28} {detail}")


# ----------------------------------------------------------------------------
# Checks common to both levels
# ----------------------------------------------------------------------------

def require_masters(design, macros):
    missing = sorted({component.master for component in design.components.values()} - set(macros))
    if missing:
        raise Unreadable(f"{design.path}: no LEF for {', '.join(missing[:4])}")


def sram_components(design):
    return [component for component in design.components.values() if component.master == SRAM]


def check_sram_orientation(report, level, design):
    srams = sram_components(design)
    wrong = [f"{component.name} {component.orient}" for component in srams if component.orient not in UNTURNED]
    report.check(f"{level} SRAM orientation", srams and not wrong,
                 f"{len(srams)} SRAMs, all R0 or MY" if srams and not wrong
                 else f"turned: {', '.join(wrong[:4])}" if wrong else "no SRAM found")


def check_keepouts(report, level, design, macros, halo):
    # Rows are cut back by the keep-out around every SRAM, and no cell is in it.
    srams = sram_components(design)
    cells = [component for component in design.components.values()
             if component.master in macros and macros[component.master].kind.startswith("CORE")]
    faults = []
    for sram in srams:
        keepout = grow(outline(sram, macros[SRAM]), halo - 0.01)
        for x, y, width in design.rows:
            if overlap((x, y, x + width, y + ROW_HEIGHT), keepout):
                faults.append(f"{sram.name}: row at y {y:.3f}")
                break
        for cell in cells:
            macro = macros[cell.master]
            if overlap((cell.x, cell.y, cell.x + macro.width, cell.y + macro.height), keepout):
                faults.append(f"{sram.name}: cell {cell.name}")
                break
    report.check(f"{level} SRAM keep-outs", srams and halo > 0 and not faults,
                 f"{len(srams)} SRAMs clear of rows and cells by {halo} um" if srams and halo > 0 and not faults
                 else "; ".join(faults[:3]) or ("no keep-out set" if srams else "no SRAM found"))


def check_layers(report, level, design, settings, limits):
    top_layer = limits.get("routing", {}).get("top_layer")
    supply_layer = limits.get("routing", {}).get("top_supply_layer", top_layer)
    flow_top = settings.get("MAX_ROUTING_LAYER")
    flow_bottom = settings.get("MIN_ROUTING_LAYER", "M1")
    wires = sorted(design.wire_layers, key=layer_rank)
    supply = sorted(design.special_layers, key=layer_rank)
    faults = []
    if flow_top != top_layer:
        faults.append(f"MAX_ROUTING_LAYER {flow_top}, limit {top_layer}")
    if layer_rank(flow_bottom) < 0:
        faults.append(f"MIN_ROUTING_LAYER {flow_bottom}")
    if wires and layer_rank(wires[-1]) > layer_rank(top_layer):
        faults.append(f"signal wires on {wires[-1]}")
    if supply and layer_rank(supply[-1]) > layer_rank(supply_layer):
        faults.append(f"supply wires on {supply[-1]}")
    report.check(f"{level} routing layers", not faults,
                 f"signals {flow_bottom} to {flow_top}, "
                 + (f"supply up to {supply[-1]}" if supply else "no supply wires yet")
                 if not faults else "; ".join(faults))


# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

def check_top(report, design, macros, settings, limits):
    require_masters(design, macros)
    heads = {}
    for component in design.components.values():
        found = re.search(r"u_head(\d+)$", component.name)
        if component.master == PARTITION and found:
            heads[int(found.group(1))] = component
    if sorted(heads) != sorted(HEADS):
        report.check("top partitions", False, f"found {sorted(heads)}, expected u_head0 to u_head3")
        return
    partition = macros[PARTITION]

    left, bottom, right, top = design.die
    middle_x, middle_y = (left + right) / 2.0, (bottom + top) / 2.0
    boxes = {head: outline(component, partition) for head, component in heads.items()}

    # Places and mirroring
    faults = []
    for head, (row, side) in HEADS.items():
        box = boxes[head]
        centre_x, centre_y = (box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0
        if (centre_y > middle_y) != (row == "north") or (centre_x < middle_x) != (side == "west"):
            faults.append(f"u_head{head} is not {row}-{side}")
    report.check("top partition places", not faults,
                 "heads 0 and 1 north, 0 and 2 west" if not faults else "; ".join(faults))

    faults = [f"u_head{head} {UNTURNED.get(heads[head].orient, heads[head].orient)}"
              for head, (row, side) in HEADS.items()
              if heads[head].orient != ("FN" if side == "west" else "N")]
    report.check("top partition mirroring", not faults,
                 "western copies MY, eastern R0" if not faults
                 else f"expected MY west and R0 east: {', '.join(faults)}")

    # Partition pins on the spine-facing edge
    faults = []
    signal_pins = [pin for pin in partition.pins.values() if pin.use not in ("POWER", "GROUND")]
    for head, (row, side) in HEADS.items():
        box = boxes[head]
        edge = box[2] if side == "west" else box[0]
        for pin in signal_pins:
            for rect in pin.rects:
                placed = place_rect(heads[head], partition, rect[1:])
                if min(abs(placed[0] - edge), abs(placed[2] - edge)) > 0.01:
                    faults.append(f"u_head{head}/{pin.name} at x {placed[0]:.3f}")
                    break
    report.check("top partition pin edge", signal_pins and not faults,
                 f"{len(signal_pins)} pins of each copy on the spine side" if signal_pins and not faults
                 else f"{len(faults)} pins off the spine side, first {faults[0]}" if faults
                 else "the partition LEF has no signal pins")

    # Channels
    faults = []
    widths = []
    for north, south, side in ((0, 2, "west"), (1, 3, "east")):
        width = boxes[north][1] - boxes[south][3]
        widths.append(f"{side} {width:.3f} um")
        if not 0.0 <= width <= CHANNEL_MAX_UM:
            faults.append(f"{side} {width:.3f} um")
    report.check("top channels", not faults,
                 f"{', '.join(widths)} (at most {CHANNEL_MAX_UM} um)" if not faults
                 else f"over {CHANNEL_MAX_UM} um or overlapping: {', '.join(faults)}")

    check_sram_orientation(report, "top", design)

    # Each SRAM column faces its own heads
    faults = []
    srams = sram_components(design)
    for component in srams:
        found = re.search(r"_h(\d+)_b(\d+)", component.name)
        if not found or int(found.group(1)) not in heads:
            faults.append(f"{component.name}: no head in its name")
            continue
        head = int(found.group(1))
        if turned(component.orient):
            continue
        sram = macros[SRAM]
        pin_x = [place_rect(component, sram, rect[1:])[0] for pin in sram.pins.values()
                 if pin.use not in ("POWER", "GROUND") for rect in pin.rects]
        box = outline(component, sram)
        faces_west = bool(pin_x) and max(pin_x) < (box[0] + box[2]) / 2.0
        if faces_west != (HEADS[head][1] == "west"):
            faults.append(f"{component.name} faces {'west' if faces_west else 'east'}")
    report.check("top SRAM columns", srams and not faults,
                 "west column faces heads 0 and 2, east column heads 1 and 3" if srams and not faults
                 else "; ".join(faults[:3]) or "no SRAM found")

    check_keepouts(report, "top", design, macros, float(settings.get("MACRO_ROWS_HALO_X", "0")))
    check_layers(report, "top", design, settings, limits)

    # The partition abstract blocks up to its own top layer, so the top
    # crosses it on M7 alone.
    blocked = max((layer_rank(layer) for layer in partition.layers), default=-1)
    top_layer = limits.get("routing", {}).get("top_layer")
    report.check("top partition crossing", 0 <= blocked < layer_rank(top_layer),
                 f"partition LEF uses up to {METALS[blocked]}, top crosses on {top_layer}" if blocked >= 0
                 else "partition LEF names no metal")


# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

def check_partition(report, design, macros, settings, limits):
    require_masters(design, macros)
    check_sram_orientation(report, "partition", design)
    check_keepouts(report, "partition", design, macros, float(settings.get("MACRO_ROWS_HALO_X", "0")))
    check_layers(report, "partition", design, settings, limits)

    # Ports on the west edge
    left = design.die[0]
    ports = [(name, shape) for name, (net, use, shape, direction) in design.pins.items()
             if use not in ("POWER", "GROUND")]
    faults = [name for name, shape in ports if shape is None or shape[1] > left + 0.01]
    report.check("partition pin edge", ports and not faults,
                 f"{len(ports)} ports on the west edge" if ports and not faults
                 else f"{len(faults)} ports elsewhere, first {faults[0]}" if faults else "no ports")

    # Utilization over the rows, less hard blockages
    cell_area = 0.0
    for component in design.components.values():
        macro = macros[component.master]
        if macro.kind.startswith("CORE"):
            cell_area += macro.width * macro.height
    row_area = 0.0
    for x, y, width in design.rows:
        blocked = [(box[0], box[2]) for box in design.blockages if box[1] < y + ROW_HEIGHT / 2 < box[3]]
        row_area += (width - covered_length(x, x + width, blocked)) * ROW_HEIGHT
    if row_area <= 0.0:
        report.check("partition utilization", False, "no rows")
        return
    utilization = 100.0 * cell_area / row_area
    low = UTILIZATION_TARGET - UTILIZATION_TOLERANCE
    high = UTILIZATION_TARGET + UTILIZATION_TOLERANCE
    report.check("partition utilization", low <= utilization <= high,
                 f"{utilization:.1f}% of {row_area:.0f} um2 outside SRAMs, keep-outs and blockages "
                 f"after detailed placement (target {UTILIZATION_TARGET:.0f}%, {low:.0f} to {high:.0f})")


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

def is_scan_flop(macro):
    return "SI" in macro.pins and "SE" in macro.pins


def passes_data(macro, pin):
    """Buffers, inverters and lockup latches carry a chain unchanged."""
    inputs = [name for name, item in macro.pins.items() if item.direction == "INPUT" and item.use == "SIGNAL"]
    if len(inputs) == 1 and inputs[0] == pin:
        return True
    return pin == "D" and macro.name.startswith(("DLL", "DHL"))


def trace_chains(design, macros, partition_lengths):
    """Each chain from its scan input to a scan output. The length counts
    scan flip-flops, and a pass through a partition adds that partition's
    chain. Returns {input: (length, output, {group: flops})}."""
    sinks = {}
    net_of = {}
    for net, connections in design.nets.items():
        for owner, pin in connections:
            net_of[(owner, pin)] = net
            if owner == "PIN":
                if design.pins.get(pin, ("", "", None, ""))[3] == "OUTPUT":
                    sinks.setdefault(net, []).append((owner, pin))
                continue
            component = design.components.get(owner)
            macro = macros.get(component.master) if component else None
            if macro and pin in macro.pins and macro.pins[pin].direction == "INPUT":
                sinks.setdefault(net, []).append((owner, pin))

    def output_net(owner):
        macro = macros[design.components[owner].master]
        outputs = [name for name, item in macro.pins.items() if item.direction == "OUTPUT"]
        return net_of.get((owner, outputs[0])) if outputs else None

    # Nearest chain element behind a net, through buffers and latches
    def next_element(net):
        queue, seen = [net], {net}
        while queue:
            current = queue.pop(0)
            for owner, pin in sinks.get(current, []):
                if owner == "PIN" and pin.startswith("scan_out"):
                    return ("port", pin)
                if owner == "PIN":
                    continue
                component = design.components[owner]
                found = re.match(r"scan_in\[(\d+)\]$", pin)
                if component.master == PARTITION and found:
                    return ("partition", owner, int(found.group(1)))
                if pin == "SI" and is_scan_flop(macros[component.master]):
                    return ("flop", owner)
            for owner, pin in sinks.get(current, []):
                if owner != "PIN" and passes_data(macros[design.components[owner].master], pin):
                    following = output_net(owner)
                    if following and following not in seen:
                        seen.add(following)
                        queue.append(following)
        return None

    chains = {}
    for start in (name for name in design.pins if re.match(r"scan_in(\[\d+\])?$", name)):
        groups = {}
        net = net_of.get(("PIN", start))
        end = None
        for _ in range(len(design.components) + 1):
            element = next_element(net) if net else None
            if element is None:
                break
            if element[0] == "port":
                end = element[1]
                break
            if element[0] == "flop":
                groups["own"] = groups.get("own", 0) + 1
                net = output_net(element[1])
            else:
                owner, index = element[1], element[2]
                groups[owner] = groups.get(owner, 0) + partition_lengths.get(index, 0)
                net = net_of.get((owner, f"scan_out[{index}]"))
        chains[start] = (sum(groups.values()), end, groups)
    return chains


def check_chains(report, level, design, macros, partition_lengths, groups):
    chains = trace_chains(design, macros, partition_lengths)
    unfinished = [name for name, (length, end, owners) in chains.items() if end is None or length == 0]
    lengths = [length for length, end, owners in chains.values()]
    spread = (max(lengths) - min(lengths)) / max(lengths) if lengths and max(lengths) else 1.0

    # A chain belongs to the group that holds most of its flops
    members = {}
    for length, end, owners in chains.values():
        if owners:
            group = max(owners, key=owners.get)
            members[group] = members.get(group, 0) + 1
    uneven = {group: count for group, count in members.items() if count != CHAINS_PER_GROUP}

    faults = []
    if len(chains) != CHAINS_PER_GROUP * groups:
        faults.append(f"{len(chains)} chains, expected {CHAINS_PER_GROUP * groups}")
    if len(members) != groups or uneven:
        faults.append(f"chains per group {dict(sorted(members.items()))}")
    if unfinished:
        faults.append(f"unfinished {', '.join(sorted(unfinished)[:4])}")
    if spread > CHAIN_SPREAD:
        faults.append(f"spread {100 * spread:.1f}%")
    report.check(f"{level} scan chains", not faults,
                 f"{len(chains)} chains, {CHAINS_PER_GROUP} a group, {min(lengths)} to {max(lengths)} flops, "
                 f"spread {100 * spread:.1f}% (at most {100 * CHAIN_SPREAD:.0f}%)" if not faults
                 else "; ".join(faults))
    return {int(re.sub(r"\D", "", name) or 0): length for name, (length, end, owners) in chains.items()}


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Holds placed layouts to the floorplan and scan targets.")
    parser.add_argument("--top", help="placed DEF of tae_top")
    parser.add_argument("--partition", help="placed DEF of tae_head")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros and cells (repeat)")
    parser.add_argument("--top-config", default=str(ROOT / "flow/tae_top/config.mk"))
    parser.add_argument("--partition-config", default=str(ROOT / "flow/tae_head/config.mk"))
    parser.add_argument("--chains", action="store_true", help="the DEFs have stitched scan chains")
    arguments = parser.parse_args()

    report = Report()
    partition_lengths = {}
    try:
        if not arguments.top and not arguments.partition:
            raise Unreadable("no DEF given")
        macros = {}
        for path in arguments.lef:
            read_lef(path, macros)
        if arguments.partition:
            design = read_def(arguments.partition)
            settings = read_settings(arguments.partition_config)
            limits = read_limits(ROOT / "signoff/tae_head.limits.toml")
            check_partition(report, design, macros, settings, limits)
            if arguments.chains:
                partition_lengths = check_chains(report, "partition", design, macros, {}, 1)
            else:
                report.skip("partition scan chains", "no stitched design given")
        if arguments.top:
            design = read_def(arguments.top)
            settings = read_settings(arguments.top_config)
            limits = read_limits(ROOT / "signoff/tae_top.limits.toml")
            check_top(report, design, macros, settings, limits)
            if arguments.chains and not arguments.partition:
                raise Unreadable("the top's chains need the partition's DEF for its chain lengths")
            if arguments.chains:
                check_chains(report, "top", design, macros, partition_lengths, 5)
            else:
                report.skip("top scan chains", "no stitched design given")
    except (Unreadable, KeyError, ValueError, IndexError) as error:
        print(f"FAIL  {'read':<28} {error}")
        print(f"floorplan: {report.passed} passed, {report.failed + 1} failed")
        return 2

    print(f"floorplan: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
