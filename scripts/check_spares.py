#!/usr/bin/env python3
# ============================================================================
# check_spares.py
# Spare-cell clusters of a final layout and netlist
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# The floorplan check is imported from this folder, which is to stay free
# of compiled files.
sys.dont_write_bytecode = True

from check_floorplan import Report, Unreadable, read_def, read_lef, require_masters

SPARE_NAME     = re.compile(r"spare_c(\d{2,})_(\d{2,})$")
TIE_NET        = re.compile(r"spare_c\d{2,}_(lo|hi)$")
ROUTING_POINT  = re.compile(r"(\*|-?\d+)$")
REGISTER       = re.compile(r"(SDF|DFF)")
CLOCK_GATE     = re.compile(r"ICG")
REPEATER       = re.compile(r"(BUF|INV|CKINV|HB)")
PHYSICAL_KINDS = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL"}
PHYSICAL_NAMES = re.compile(r"(FILLER|TAPCELL|DECAP)")
TIE_KINDS      = {"CORE TIELOW": "lo", "CORE TIEHIGH": "hi"}
CLOCK_PIN      = "CLK"

SHARE_MIN = 1.0
SHARE_MAX = 2.0
REACH_UM  = 30.0

SHOWN = 4


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def input_pins(macro):
    return [name for name, pin in macro.pins.items()
            if pin.direction == "INPUT" and pin.use not in ("POWER", "GROUND")]


def output_pins(macro):
    return [name for name, pin in macro.pins.items()
            if pin.direction == "OUTPUT" and pin.use not in ("POWER", "GROUND")]


def listed(faults):
    shown = "; ".join(faults[:SHOWN])
    return f"{shown}; and {len(faults) - SHOWN} more" if len(faults) > SHOWN else shown


# ----------------------------------------------------------------------------
# Cluster content
# ----------------------------------------------------------------------------

class Slot:
    def __init__(self, master, high_pins, tie):
        self.master = master
        self.high_pins = high_pins
        self.tie = tie


def read_content(path, macros):
    """One slot for each cell of a cluster, in the order of the cell names."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"content {path}: {error.strerror}")

    slots = []
    for line in lines:
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) < 2 or not words[1].isdigit():
            raise Unreadable(f"content {path}: cannot read '{line.strip()}'")
        master = macros.get(words[0])
        if master is None:
            raise Unreadable(f"content {path}: no LEF for {words[0]}")
        high_pins = set(words[2:])
        unknown = high_pins - set(input_pins(master))
        if unknown:
            raise Unreadable(f"content {path}: {words[0]} has no input {', '.join(sorted(unknown))}")
        slots += [Slot(master.name, high_pins, TIE_KINDS.get(master.kind))] * int(words[1])

    ties = sorted(slot.tie for slot in slots if slot.tie)
    if ties != ["hi", "lo"]:
        raise Unreadable(f"content {path}: a cluster needs one tie-low and one tie-high cell, found {ties}")
    return slots


def tie_slot(slots, role):
    return next(index for index, slot in enumerate(slots) if slot.tie == role)


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

class Layout:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.net_of = {}
        self.members = {}
        self.doubled = []
        self.clusters = {}
        self.stray = []
        self.used = set()


def declared_count(text, section):
    found = re.search(rf"^{section}\s+(\d+)\s*;", text, re.M)
    return int(found.group(1)) if found else None


def read_layout(path, macros):
    design = read_def(path)
    text = Path(path).read_text()
    layout = Layout(design, macros)

    # Every component and net statement read
    for section, found in (("COMPONENTS", len(design.components)), ("NETS", len(design.nets))):
        declared = declared_count(text, section)
        if declared is None:
            raise Unreadable(f"DEF {path}: no {section} section")
        if declared != found:
            raise Unreadable(f"DEF {path}: {section} declares {declared}, {found} read")
    if not design.components:
        raise Unreadable(f"DEF {path}: no component")
    require_masters(design, macros)

    # Net pins, less the routing points that the DEF reader also returns
    for net, pairs in design.nets.items():
        kept = []
        for owner, pin in pairs:
            if owner != "PIN" and owner not in design.components:
                if ROUTING_POINT.match(owner):
                    continue
                raise Unreadable(f"DEF {path}: net {net} connects {owner}, which is not a component")
            if (owner, pin) in layout.net_of:
                layout.doubled.append(f"{owner} {pin} on {layout.net_of[(owner, pin)]} and {net}")
            layout.net_of[(owner, pin)] = net
            kept.append((owner, pin))
        layout.members[net] = kept

    # Spare cells by cluster and slot
    for component in design.components.values():
        if not component.name.startswith("spare_c"):
            continue
        found = SPARE_NAME.match(component.name)
        if not found:
            layout.stray.append(component.name)
            continue
        layout.clusters.setdefault(int(found.group(1)), {})[int(found.group(2))] = component
    return layout


def spare_components(layout):
    return [component for cluster in sorted(layout.clusters)
            for slot, component in sorted(layout.clusters[cluster].items())]


def cluster_prefix(layout, cluster):
    any_cell = next(iter(layout.clusters[cluster].values()))
    return any_cell.name.rsplit("_", 1)[0]


def is_physical(macro):
    return macro.kind in PHYSICAL_KINDS or bool(PHYSICAL_NAMES.match(macro.name))


def centre(component, macro):
    width, height = macro.width, macro.height
    if component.orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return component.x + width / 2.0, component.y + height / 2.0


def driver_of(layout, net):
    drivers = []
    for owner, pin in layout.members.get(net, []):
        if owner == "PIN":
            if layout.design.pins.get(pin, ("", "", None, ""))[3] == "INPUT":
                drivers.append((owner, pin))
        elif pin in output_pins(layout.macros[layout.design.components[owner].master]):
            drivers.append((owner, pin))
    return drivers


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

INSTANCE   = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
KEYWORDS   = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def verilog_name(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Spare instances of a flat netlist with their master and pins."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"netlist {path}: {error.strerror}")
    if not re.search(r"^\s*module\s", text, re.M) or not re.search(r"^\s*endmodule\b", text, re.M):
        raise Unreadable(f"netlist {path}: no module")

    instances = 0
    spares = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in KEYWORDS:
            continue
        instances += 1
        name = verilog_name(name)
        if not name.startswith("spare_c"):
            continue
        pins = {pin: verilog_name(net) or None for pin, net in CONNECTION.findall(body)}
        spares[name] = (master, pins)
    if not instances:
        raise Unreadable(f"netlist {path}: no instance")
    return spares


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_content(report, level, layout, slots, content_path, clusters):
    faults = [f"{name} does not follow spare_cKK_NN" for name in layout.stray]
    if not layout.clusters:
        report.check(f"{level} cluster content", False, "no spare_cKK_NN cell found")
        return

    expected = clusters if clusters else max(layout.clusters) + 1
    faults += [f"spare_c{cluster:02d} missing" for cluster in range(expected)
               if cluster not in layout.clusters]
    faults += [f"spare_c{cluster:02d} is beyond the {expected} clusters of the level"
               for cluster in sorted(layout.clusters) if cluster >= expected]
    for cluster, cells in sorted(layout.clusters.items()):
        prefix = cluster_prefix(layout, cluster)
        for index, slot in enumerate(slots):
            component = cells.get(index)
            if component is None:
                faults.append(f"{prefix}_{index:02d} missing")
            elif component.master != slot.master:
                faults.append(f"{component.name} is {component.master}, expected {slot.master}")
        faults += [f"{cells[index].name} ({cells[index].master}) is extra"
                   for index in sorted(cells) if index >= len(slots)]

    spares = len(spare_components(layout))
    report.check(f"{level} cluster content", not faults,
                 f"{len(layout.clusters)} clusters of {len(slots)} cells as {content_path}, {spares} spare cells"
                 if not faults else f"{len(layout.clusters)} clusters, {spares} spare cells: {listed(faults)}")


def check_share(report, level, layout, share_min, share_max):
    standard = physical = 0
    for component in layout.design.components.values():
        macro = layout.macros[component.master]
        if not macro.kind.startswith("CORE"):
            continue
        if is_physical(macro):
            physical += 1
        else:
            standard += 1
    spares = len(spare_components(layout))
    if not standard:
        report.check(f"{level} spare share", False, "no placed standard cell")
        return
    share = 100.0 * spares / standard
    report.check(f"{level} spare share", share_min <= share <= share_max,
                 f"{share:.2f}%, {spares} spares of {standard} placed standard cells (CORE class, "
                 f"less {physical} fill, tap and decap cells, macros not counted), "
                 f"limits {share_min} to {share_max}%")


def check_reach(report, level, layout, reach):
    if not layout.clusters:
        report.check(f"{level} spare reach", False, "no cluster")
        return
    spare_names = {component.name for component in spare_components(layout)}

    # Cluster centres, as the mean of their cells' centres
    centres = []
    for cluster, cells in sorted(layout.clusters.items()):
        points = [centre(component, layout.macros[component.master]) for component in cells.values()]
        centres.append((cluster_prefix(layout, cluster),
                        sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points)))

    farthest = None
    beyond = 0
    cells = 0
    for component in layout.design.components.values():
        macro = layout.macros[component.master]
        if not macro.kind.startswith("CORE") or is_physical(macro) or component.name in spare_names:
            continue
        cells += 1
        x, y = centre(component, macro)
        distance, prefix = min((abs(x - cx) + abs(y - cy), name) for name, cx, cy in centres)
        if distance > reach:
            beyond += 1
        if farthest is None or distance > farthest[0]:
            farthest = (distance, component, prefix)

    if farthest is None:
        report.check(f"{level} spare reach", False, "no function cell")
        return
    distance, component, prefix = farthest
    report.check(f"{level} spare reach", beyond == 0,
                 f"farthest of {cells} function cells is {unescape(component.name)} ({component.master}), "
                 f"{distance:.1f} um from {prefix}, at most {reach} um"
                 + (f"; {beyond} cells beyond" if beyond else ""))


def check_ties(report, level, layout, slots):
    faults = list(layout.doubled)
    inputs = 0

    # Inputs of every spare on its own cluster's tie net
    for cluster, cells in sorted(layout.clusters.items()):
        prefix = cluster_prefix(layout, cluster)
        for index, component in sorted(cells.items()):
            if index >= len(slots):
                continue
            for pin in input_pins(layout.macros[component.master]):
                if pin == CLOCK_PIN or (component.name, pin) in layout.used:
                    continue
                inputs += 1
                expected = f"{prefix}_{'hi' if pin in slots[index].high_pins else 'lo'}"
                net = layout.net_of.get((component.name, pin))
                if net != expected:
                    faults.append(f"{component.name} {pin} on {net or 'no net'}, expected {expected}")

    # Tie nets driven by their own tie cell and reaching their own cluster
    tie_nets = 0
    for cluster in sorted(layout.clusters):
        prefix = cluster_prefix(layout, cluster)
        for role in ("lo", "hi"):
            net = f"{prefix}_{role}"
            if net not in layout.members:
                faults.append(f"no net {net}")
                continue
            tie_nets += 1
            slot = tie_slot(slots, role)
            tie_cell = f"{prefix}_{slot:02d}"
            expected_driver = [(tie_cell, pin) for pin in output_pins(layout.macros[slots[slot].master])]
            drivers = driver_of(layout, net)
            if drivers != expected_driver:
                faults.append(f"{net} driven by {' '.join(map(' '.join, drivers)) or 'nothing'}, "
                              f"expected {' '.join(map(' '.join, expected_driver))}")
            for owner, pin in layout.members[net]:
                if (owner, pin) in drivers:
                    continue
                found = SPARE_NAME.match(owner)
                index = int(found.group(2)) if found else None
                if (not found or not owner.startswith(prefix + "_") or index >= len(slots)
                        or pin == CLOCK_PIN
                        or ("hi" if pin in slots[index].high_pins else "lo") != role):
                    faults.append(f"{net} reaches {owner} {pin}")

    # Tie nets of clusters that have no cell
    prefixes = {cluster_prefix(layout, cluster) for cluster in layout.clusters}
    faults += [f"tie net {net} has no cluster" for net in layout.members
               if TIE_NET.match(net) and net.rsplit("_", 1)[0] not in prefixes]

    report.check(f"{level} spare ties", layout.clusters and not faults,
                 f"{inputs} spare inputs on their cluster's tie nets, {tie_nets} tie nets driven by "
                 f"their own tie cells" if layout.clusters and not faults
                 else listed(faults) or "no cluster")


def check_clocks(report, level, layout):
    faults = []
    nets = Counter()
    for component in spare_components(layout):
        macro = layout.macros[component.master]
        if CLOCK_PIN not in input_pins(macro):
            continue
        net = layout.net_of.get((component.name, CLOCK_PIN))
        if net is None:
            faults.append(f"{component.name} {CLOCK_PIN} on no net")
        elif TIE_NET.match(net):
            faults.append(f"{component.name} {CLOCK_PIN} on tie net {net}")
        else:
            nets[net] += 1

    for net in nets:
        if not driver_of(layout, net):
            faults.append(f"clock net {net} has no driver")
        if len(layout.members[net]) < 2:
            faults.append(f"clock net {net} has no other pin")

    flops = sum(nets.values()) + len(faults)
    used = ", ".join(f"{unescape(net)} {count}" for net, count in nets.most_common(SHOWN))
    more = f", {len(nets) - SHOWN} more" if len(nets) > SHOWN else ""
    report.check(f"{level} spare flop clocks", flops > 0 and not faults,
                 f"{flops} flops on {len(nets)} driven clock nets ({used}{more})" if flops and not faults
                 else listed(faults) or "no spare flop")


def clock_root(layout, net):
    """The clock above a leaf net, through the tree's repeaters and clock gates."""
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        sources = [owner for owner, pin in driver_of(layout, net) if owner != "PIN"]
        if not sources:
            return net
        master = layout.design.components[sources[0]].master
        if CLOCK_GATE.match(master):
            net = layout.net_of.get((sources[0], CLOCK_PIN))
        elif REPEATER.match(master):
            inputs = input_pins(layout.macros[master])
            net = layout.net_of.get((sources[0], inputs[0])) if len(inputs) == 1 else None
        else:
            return net
    return net


def check_flop_reach(report, level, layout, reach):
    """Every register has a spare flop of its own clock within the reach."""
    spares = {}
    names = {component.name for component in spare_components(layout)}
    for component in spare_components(layout):
        if REGISTER.match(component.master):
            root = clock_root(layout, layout.net_of.get((component.name, CLOCK_PIN)))
            spares.setdefault(root, []).append(centre(component, layout.macros[component.master]))
    worst = {}
    registers = 0
    for component in layout.design.components.values():
        if component.name in names or not REGISTER.match(component.master):
            continue
        registers += 1
        root = clock_root(layout, layout.net_of.get((component.name, CLOCK_PIN)))
        x, y = centre(component, layout.macros[component.master])
        near = min((abs(x - a) + abs(y - b) for a, b in spares.get(root, [])), default=float("inf"))
        if root not in worst or near > worst[root][0]:
            worst[root] = (near, component.name)
    faults = [f"{unescape(name)} on {unescape(root)} is {near:.1f} um from a spare flop of its clock"
              for root, (near, name) in sorted(worst.items()) if near > reach]
    summary = "; ".join(f"{unescape(root)}: farthest {near:.1f} um ({unescape(name)})"
                        for root, (near, name) in sorted(worst.items()))
    report.check(f"{level} spare flop reach", registers > 0 and not faults,
                 f"{registers} registers on {len(worst)} clocks, at most {reach:.1f} um: {summary}"
                 if registers and not faults else listed(faults) or "no register")


def read_used(path):
    """Spare pins that an edit list moves: INSTANCE PIN NET a line."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"edit list {path}: {error.strerror}")
    used = set()
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 3:
            raise Unreadable(f"edit list {path}: not INSTANCE PIN NET: {line}")
        if SPARE_NAME.match(words[0]):
            used.add((words[0], words[1]))
    if not used:
        raise Unreadable(f"edit list {path}: no spare pin is edited")
    return used


def check_open_outputs(report, level, layout):
    faults = []
    outputs = 0
    for component in spare_components(layout):
        macro = layout.macros[component.master]
        if macro.kind in TIE_KINDS:
            continue
        for pin in output_pins(macro):
            if (component.name, pin) in layout.used:
                continue
            outputs += 1
            net = layout.net_of.get((component.name, pin))
            if net is not None and len(layout.members[net]) > 1:
                faults.append(f"{component.name} {pin} drives {unescape(net)}")
    report.check(f"{level} spare open outputs", outputs > 0 and not faults,
                 f"{outputs} outputs of gates and flops open" if outputs and not faults
                 else listed(faults) or "no spare output")


def check_netlist(report, level, layout, netlist):
    faults = []
    placed = {unescape(component.name): component for component in spare_components(layout)}
    placed.update({unescape(name): layout.design.components[name] for name in layout.stray})
    faults += [f"{name} missing from the netlist" for name in sorted(set(placed) - set(netlist))]
    faults += [f"{name} missing from the DEF" for name in sorted(set(netlist) - set(placed))]

    pins = 0
    for name in sorted(set(placed) & set(netlist)):
        component = placed[name]
        master, connections = netlist[name]
        if master != component.master:
            faults.append(f"{name} is {master} in the netlist, {component.master} in the DEF")
            continue
        macro = layout.macros[master]
        outputs = set(output_pins(macro))
        for pin in sorted(set(input_pins(macro)) | outputs | set(connections)):
            pins += 1
            net = layout.net_of.get((component.name, pin))
            in_def = unescape(net) if net else None
            in_netlist = connections.get(pin)
            # An open output keeps its one-pin net in the DEF and may lose it in the netlist.
            if pin in outputs and in_netlist is None and net and len(layout.members[net]) == 1:
                continue
            if in_def != in_netlist:
                faults.append(f"{name} {pin} on {in_def or 'no net'} in the DEF, "
                              f"{in_netlist or 'no net'} in the netlist")

    report.check(f"{level} netlist agreement", placed and not faults,
                 f"{len(placed)} spares, {pins} pins alike in DEF and netlist" if placed and not faults
                 else listed(faults) or "no spare in the DEF")


# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

def section_span(text, section):
    found = re.search(rf"^{section}\s+\d+\s*;.*?^END {section}\b", text, re.S | re.M)
    if not found:
        raise Unreadable(f"no {section} section")
    return found.span()


def recount(text, section, removed):
    return re.sub(rf"^({section}\s+)(\d+)", lambda found: f"{found.group(1)}{int(found.group(2)) - removed}",
                  text, count=1, flags=re.M)


def make_bad(def_path, kind, output):
    """A copy of a DEF with one cluster removed, or with one spare input
    left open."""
    try:
        text = Path(def_path).read_text()
    except OSError as error:
        raise Unreadable(f"DEF {def_path}: {error.strerror}")
    start, end = section_span(text, "COMPONENTS")
    prefixes = sorted(set(re.findall(r"^\s*- (spare_c\d{2,})_\d{2,}\s", text[start:end], re.M)))
    if not prefixes:
        raise Unreadable(f"DEF {def_path}: no spare cluster")
    prefix = prefixes[len(prefixes) // 2]

    if kind == "removed-cluster":
        cells = re.compile(rf"^\s*- {prefix}_\d+\s[^;]*;\n", re.M)
        section, removed = cells.subn("", text[start:end])
        text = recount(text[:start] + section + text[end:], "COMPONENTS", removed)

        start, end = section_span(text, "NETS")
        ties = re.compile(rf"^\s*- {prefix}_(lo|hi)\s[^;]*;\n", re.M)
        section, nets = ties.subn("", text[start:end])
        section, pins = re.subn(rf"\(\s*{prefix}_\d+\s+\S+\s*\)\s?", "", section)
        text = recount(text[:start] + section + text[end:], "NETS", nets)
        change = f"{prefix} removed: {removed} cells, {nets} tie nets, {pins} other net pins"
    elif kind == "open-input":
        start, end = section_span(text, "NETS")
        net = re.compile(rf"^\s*- {prefix}_lo\s[^;]*;", re.M).search(text, start, end)
        if not net:
            raise Unreadable(f"DEF {def_path}: no net {prefix}_lo")
        pin = re.compile(rf"\(\s*({prefix}_\d+)\s+(?!L\s)(\S+)\s*\)\s?").search(text, net.start(), net.end())
        if not pin:
            raise Unreadable(f"DEF {def_path}: {prefix}_lo has no spare input")
        text = text[:pin.start()] + text[pin.end():]
        change = f"{pin.group(1)} {pin.group(2)} taken off {prefix}_lo"
    else:
        raise Unreadable(f"no bad input of kind {kind}")

    Path(output).write_text(text)
    print(f"{output}: {change}")


# ----------------------------------------------------------------------------
# Spare list
# ----------------------------------------------------------------------------

def write_list(layout, level, output):
    lines = [f"# Spare cells of {level}, generated by scripts/check_spares.py from the final DEF",
             "# x_um and y_um give the lower left corner of each placed cell",
             "instance,cell,x_um,y_um,orientation,cluster"]
    # A fix's list marks the spares that it connected in a column of its own.
    used = {name for name, _ in layout.used}
    if used:
        lines[-1:] = ["# used is 1 for a spare that the fix (--used) has connected",
                      "instance,cell,x_um,y_um,orientation,cluster,used"]
    for component in spare_components(layout):
        line = (f"{unescape(component.name)},{component.master},{component.x:.3f},{component.y:.3f},"
                f"{component.orient},{component.name.rsplit('_', 1)[0]}")
        lines.append(line + (f",{int(component.name in used)}" if used else ""))
    Path(output).write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Holds the spare-cell clusters of a final layout to their content.")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF of the level")
    parser.add_argument("--netlist", help="final netlist of the level")
    parser.add_argument("--lef", nargs="+", action="extend", default=[], help="LEF of the cells and macros")
    parser.add_argument("--content", help="cluster content (flow/common/spare_cluster.txt)")
    parser.add_argument("--level", default="level", help="name of the level in the report")
    parser.add_argument("--share-min", type=float, default=SHARE_MIN, help="least spare share in percent")
    parser.add_argument("--share-max", type=float, default=SHARE_MAX, help="largest spare share in percent")
    parser.add_argument("--reach", type=float, default=REACH_UM, help="largest distance to a cluster in um")
    parser.add_argument("--clusters", type=int, default=0, help="clusters that the level must hold")
    parser.add_argument("--used", help="edit list of a fix, whose edited spare pins are not held to ties")
    parser.add_argument("--list", help="spare list to write (CSV)")
    parser.add_argument("--make-bad", nargs=2, metavar=("KIND", "OUTPUT"),
                        help="write a bad copy of the DEF: removed-cluster or open-input")
    arguments = parser.parse_args()

    if arguments.make_bad:
        try:
            make_bad(arguments.layout, *arguments.make_bad)
        except Unreadable as error:
            print(f"FAIL  {'bad input':<28} {error}")
            return 2
        return 0

    report = Report()
    level = arguments.level
    try:
        missing = [option for option in ("netlist", "lef", "content") if not getattr(arguments, option)]
        if missing:
            raise Unreadable(f"no {', '.join('--' + option for option in missing)} given")
        macros = {}
        for path in arguments.lef:
            read_lef(path, macros)
        slots = read_content(arguments.content, macros)
        layout = read_layout(arguments.layout, macros)
        netlist = read_netlist(arguments.netlist)
        if arguments.used:
            layout.used = read_used(arguments.used)
            print(f"INFO  {level + ' used spares':<28} {len(layout.used)} pins edited by {arguments.used}")

        check_content(report, level, layout, slots, arguments.content, arguments.clusters)
        check_share(report, level, layout, arguments.share_min, arguments.share_max)
        check_reach(report, level, layout, arguments.reach)
        check_ties(report, level, layout, slots)
        check_clocks(report, level, layout)
        check_flop_reach(report, level, layout, arguments.reach)
        check_open_outputs(report, level, layout)
        check_netlist(report, level, layout, netlist)

        if arguments.list:
            write_list(layout, level, arguments.list)
    except (Unreadable, KeyError, ValueError, IndexError) as error:
        print(f"FAIL  {'read':<28} {error}")
        print(f"spares: {report.passed} passed, {report.failed + 1} failed")
        return 2

    print(f"spares: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
