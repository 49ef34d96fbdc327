#!/usr/bin/env python3
# ============================================================================
# rehearsal_edits.py
# Edit list of a metal-only rehearsal on one cluster
# ============================================================================

import argparse
import fnmatch
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

from check_floorplan import Unreadable, read_lef                      # noqa: E402
from check_spares import centre, output_pins, read_layout, unescape   # noqa: E402

REPEATER  = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
REGISTER  = re.compile(r"^(SDF|DFF)")


def master_of(layout, name):
    return layout.design.components[name].master


def driver(layout, net):
    for owner, pin in layout.members.get(net, []):
        if owner != "PIN" and pin in output_pins(layout.macros[master_of(layout, owner)]):
            return owner, pin
    return None


def input_net(layout, owner):
    macro = layout.macros[master_of(layout, owner)]
    pins = [pin for pin, item in macro.pins.items() if item.direction == "INPUT" and item.use == "SIGNAL"]
    return layout.net_of.get((owner, pins[0])) if len(pins) == 1 else None


def clock_root(layout, net):
    """The clock net above a leaf, through the tree's buffers and inverters."""
    seen = set()
    while net and net not in seen:
        seen.add(net)
        source = driver(layout, net)
        if source is None or not REPEATER.match(master_of(layout, source[0])):
            return net
        net = input_net(layout, source[0])
    return net


def distance(layout, name, point):
    x, y = centre(layout.design.components[name], layout.macros[master_of(layout, name)])
    return abs(x - point[0]) + abs(y - point[1])


def reset_nets(layout, source_net, active_high):
    """Nets of the reset's repeater tree that carry it active low."""
    found = []
    queue = [(source_net, 1 if active_high else 0)]
    seen = set()
    while queue:
        net, inverted = queue.pop(0)
        if net in seen:
            continue
        seen.add(net)
        if not inverted:
            found.append(net)
        for owner, pin in layout.members.get(net, []):
            if owner == "PIN" or pin in output_pins(layout.macros[master_of(layout, owner)]):
                continue
            master = master_of(layout, owner)
            if REPEATER.match(master):
                for out in output_pins(layout.macros[master]):
                    following = layout.net_of.get((owner, out))
                    if following:
                        queue.append((following, inverted ^ bool(INVERTING.match(master))))
    return found


def main():
    parser = argparse.ArgumentParser(description="Writes the edit list of a metal-only rehearsal.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", action="extend", default=[], required=True)
    parser.add_argument("--cluster", type=int, required=True, help="cluster that the change uses")
    parser.add_argument("--data", required=True, help="registers whose output the gate takes (glob)")
    parser.add_argument("--exclude", default="*sync*", help="registers left out of the choice (glob)")
    parser.add_argument("--reset", required=True, help="reset source: a port, or INSTANCE/PIN")
    parser.add_argument("--reset-active-high", action="store_true", help="the source carries the reset high")
    parser.add_argument("--title", required=True, help="line that states the case")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        macros = {}
        for path in arguments.lef:
            read_lef(path, macros)
        layout = read_layout(arguments.layout, macros)
    except Unreadable as error:
        sys.exit(f"rehearsal edits: {error}")

    cluster = layout.clusters.get(arguments.cluster)
    if not cluster:
        sys.exit(f"rehearsal edits: no cluster {arguments.cluster}")
    cells = [cluster[slot] for slot in sorted(cluster)]
    gate = next(cell.name for cell in cells if cell.master.startswith("NAND2x1"))
    flop = next(cell.name for cell in cells if cell.master.startswith("SDFHx1"))
    points = [centre(cell, macros[cell.master]) for cell in cells]
    middle = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # Nearest register of the named unit on the spare flop's clock
    root = clock_root(layout, layout.net_of.get((flop, "CLK")))
    pattern = re.compile(fnmatch.translate(arguments.data))
    excluded = re.compile(fnmatch.translate(arguments.exclude))
    candidates = [name for name, component in layout.design.components.items()
                  if REGISTER.match(component.master) and pattern.match(name.replace("\\", ""))
                  and not excluded.match(name.replace("\\", ""))
                  and clock_root(layout, layout.net_of.get((name, "CLK"))) == root
                  and layout.net_of.get((name, "QN"))]
    if not candidates:
        sys.exit(f"rehearsal edits: no register of {arguments.data} on clock {root}")
    data_register = min(candidates, key=lambda name: (distance(layout, name, middle), name))
    data_net = layout.net_of[(data_register, "QN")]

    # Nearest net of the reset tree that carries the reset low
    if "/" in arguments.reset:
        owner, pin = arguments.reset.rsplit("/", 1)
        source_net = layout.net_of.get((owner, pin))
    else:
        source_net = layout.net_of.get(("PIN", arguments.reset))
    if not source_net:
        sys.exit(f"rehearsal edits: reset source {arguments.reset} is on no net")

    def reach(net):
        sinks = [owner for owner, _ in layout.members.get(net, []) if owner != "PIN"]
        return min((distance(layout, owner, middle) for owner in sinks), default=float("inf"))

    resets = reset_nets(layout, source_net, arguments.reset_active_high)
    if not resets:
        sys.exit(f"rehearsal edits: no net carries {arguments.reset} low")
    reset_net = min(resets, key=lambda net: (reach(net), net))

    lines = [
        f"# {arguments.title}",
        f"# Generated by scripts/rehearsal_edits.py from {arguments.layout}",
        f"# {gate} (NAND) takes the output of {unescape(data_register)}",
        f"# and the reset, active low on {reset_net}, so that the new register's QN is",
        f"# 0 in reset. {flop} takes the gate's output on its clock, and its QN",
        f"# drives a net that nothing reads.",
        f"{gate} A {data_net}",
        f"{gate} B {reset_net}",
        f"{gate} Y eco_rehearsal_d",
        f"{flop} D eco_rehearsal_d",
        f"{flop} QN eco_rehearsal_q",
    ]
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"register {distance(layout, data_register, middle):.1f} um and reset sink "
          f"{reach(reset_net):.1f} um from the cluster's centre")


if __name__ == "__main__":
    main()
