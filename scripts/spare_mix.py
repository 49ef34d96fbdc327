#!/usr/bin/env python3
# ============================================================================
# spare_mix.py
# Cell types and drive strengths of the control logic of a final netlist
# ============================================================================
#
# Counts the cells in the fan-in cones of each level's control registers,
# back to the nearest register, clock gate, SRAM or port, and the cells of
# the whole netlist beside them. The spare-cell section of the specification
# takes its cluster content from this count.
#
# Control registers are registers of at most 16 bits (counted by their
# name without the bit index) outside the arithmetic units: the score,
# softmax and value units and the output unit's divide and merge pipeline.
# Clock tree cells, the timing ECO's delay cells and tie cells are counted
# apart, since no logic fix uses them.
#
#   python3 scripts/spare_mix.py LEF... -- NETLIST...
#
# Prints a table of cell type (with drive strength), control count, share
# of the control cones, and whole-netlist count.

import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

ARITHMETIC = re.compile(r"^(u_score|u_softmax|u_value)\.|^u_out\.(m[1-5]_|quo|rem|ob_|vp)")
SEQUENTIAL = re.compile(r"^(SDF|DFF|ICG|DHL|DLL|fakeram)")
SET_APART = re.compile(r"^(TIE|FILLER|DECAP|TAP)")


def read_pins(lef_paths):
    """Output pins of every macro, from LEF."""
    outputs = defaultdict(set)
    for path in lef_paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if not outputs:
        sys.exit(f"no macro with an output pin in {' '.join(lef_paths)}")
    return outputs


INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_netlist(path, outputs):
    """Instances with their master and pins, and the driver of each net."""
    text = Path(path).read_text()
    body = text[text.index(");", text.index("module")) + 2:]
    instances = {}
    driver = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        if master in ("module", "input", "output", "wire", "assign", "endmodule"):
            continue
        connections = {pin: net.lstrip("\\").strip() for pin, net in CONNECTION.findall(pins)}
        instances[name] = (master, connections)
        for pin, net in connections.items():
            if pin in outputs.get(master, ()):
                driver[net] = name
    if not instances:
        sys.exit(f"no instance read from {path}")
    return instances, driver


def base_name(name):
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[[0-9]+\].*$", "", name)


def control_registers(instances):
    width = Counter()
    for name, (master, _) in instances.items():
        if master.startswith(("SDF", "DFF")):
            width[base_name(name)] += 1
    return [name for name, (master, _) in instances.items()
            if master.startswith(("SDF", "DFF"))
            and width[base_name(name)] <= 16 and not ARITHMETIC.search(name)]


def cone(instances, driver, outputs, registers):
    """Combinational cells behind the registers' data inputs."""
    seen = set()
    stack = []
    for name in registers:
        master, connections = instances[name]
        stack += [net for pin, net in connections.items() if pin == "D"]
    visited_nets = set()
    while stack:
        net = stack.pop()
        if net in visited_nets:
            continue
        visited_nets.add(net)
        source = driver.get(net)
        if source is None or source in seen:
            continue
        master, connections = instances[source]
        if SEQUENTIAL.match(master):
            continue
        seen.add(source)
        stack += [n for pin, n in connections.items() if pin not in outputs.get(master, ())]
    return seen


def kind(master, name):
    cell = re.sub(r"_ASAP7_75t_\w+$", "", master)
    if "clkbuf" in name or name.startswith(("clkload", "clknet")):
        return "clock tree"
    if SET_APART.match(cell):
        return "set apart"
    return cell


def main():
    if "--" not in sys.argv:
        sys.exit(__doc__ or "usage: spare_mix.py LEF... -- NETLIST...")
    split = sys.argv.index("--")
    outputs = read_pins(sys.argv[1:split])
    control = Counter()
    whole = Counter()
    for path in sys.argv[split + 1:]:
        instances, driver = read_netlist(path, outputs)
        registers = control_registers(instances)
        for name in cone(instances, driver, outputs, registers):
            control[kind(instances[name][0], name)] += 1
        for name in registers:
            control[kind(instances[name][0], name)] += 1
        for name, (master, _) in instances.items():
            whole[kind(master, name)] += 1
        print(f"# {path}: {len(registers)} control registers")
    total = sum(control.values())
    print(f"{'Cell':<16} {'Control':>8} {'Share':>7} {'Whole':>8}")
    for cell, count in control.most_common():
        print(f"{cell:<16} {count:>8} {100.0 * count / total:>6.1f}% {whole[cell]:>8}")
    print(f"{'total':<16} {total:>8} {100.0:>6.1f}% {sum(whole.values()):>8}")


if __name__ == "__main__":
    main()
