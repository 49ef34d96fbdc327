#!/usr/bin/env python3
# ============================================================================
# path_classes.py
# Class table of the failing setup endpoints that path_classes.tcl lists
# ============================================================================
#
# Usage: path_classes.py ENDPOINTS.tsv [REPORT]
#
# Each endpoint takes the first class that fits, in this order:
#   port      the path starts or ends at a top port
#   boundary  the path crosses a partition pin (top and partition logic)
#   sram      the path starts at an SRAM or ends at an SRAM pin
#   clock     the capture clock arrives more than CLOCK_PS before the
#             launch clock (raw arrivals, derates in, before the common
#             path is given back)
#   wire      wire delay is at least WIRE_SHARE of the data path, or a net
#             on it drives at least FANOUT_LIMIT pins
#   unit      start and end lie in the same unit (one module instance)
#   depth     the rest: logic of two units in one level
# A line that cannot be read, or a path whose points came back without
# pins, stops the table with exit code 2.

import collections
import csv
import re
import sys

CLOCK_PS = 100.0
WIRE_SHARE = 0.20
FANOUT_LIMIT = 32

ORDER = ["port", "boundary", "sram", "clock", "wire", "unit", "depth"]


def unit_of(pin):
    """Unit of a pin: partition or top, then the module instance, or the
    port's stream name."""
    match = re.match(r"(u_head\d/)?(u_[A-Za-z0-9_]+)", pin)
    if match:
        return ("head." if match.group(1) else "top.") + match.group(2)
    return "port." + re.sub(r"\[.*$", "", pin)


def classify(row):
    start, end = row["start"], row["end"]
    if row["start_master"] == "port" or row["end_master"] == "port":
        return "port"
    levels = row["levels"].split(">")
    if len(set(levels)) > 1:
        return "boundary"
    if "fakeram" in row["start_master"] or "fakeram" in row["end_master"]:
        return "sram"
    launch, capture = row["launch_ps"], row["capture_ps"]
    if launch != "-" and capture != "-" and float(launch) - float(capture) > CLOCK_PS:
        return "clock"
    cell_ps, wire_ps = float(row["cell_ps"]), float(row["wire_ps"])
    if wire_ps >= WIRE_SHARE * (cell_ps + wire_ps) or int(row["max_fanout"]) >= FANOUT_LIMIT:
        return "wire"
    if unit_of(start) == unit_of(end):
        return "unit"
    return "depth"


def main():
    if len(sys.argv) not in (2, 3):
        print(__doc__ if __doc__ else "usage: path_classes.py ENDPOINTS.tsv [REPORT]")
        return 2
    try:
        rows = list(csv.DictReader(open(sys.argv[1]), delimiter="\t"))
    except OSError as error:
        print(f"path_classes: {error}")
        return 2
    needed = ["slack", "start", "end", "start_master", "end_master", "launch_ps", "capture_ps",
              "cells", "cell_ps", "wire_ps", "max_fanout", "levels", "unpinned"]
    lines = []
    classes = collections.defaultdict(list)
    for number, row in enumerate(rows, start=2):
        if any(row.get(name) in (None, "") for name in needed if name != "levels") or row.get("levels") is None:
            print(f"path_classes: line {number} cannot be read")
            return 2
        if row["unpinned"] != "0":
            print(f"path_classes: line {number} has {row['unpinned']} points without a pin")
            return 2
        try:
            float(row["slack"])
            row["class"] = classify(row)
        except ValueError:
            print(f"path_classes: line {number} cannot be read")
            return 2
        classes[row["class"]].append(row)

    lines.append(f"Failing setup endpoints: {len(rows)} (from {sys.argv[1]})")
    lines.append("")
    lines.append(f"{'Class':<9} {'Endpoints':>9} {'Worst ps':>9} {'TNS ps':>11} {'Cells':>5}  Units (endpoints, worst ps)")
    for name in ORDER:
        members = classes.get(name, [])
        if not members:
            lines.append(f"{name:<9} {0:>9} {'-':>9} {'-':>11} {'-':>5}  -")
            continue
        worst = min(float(row["slack"]) for row in members)
        total = sum(float(row["slack"]) for row in members)
        deepest = max(int(row["cells"]) for row in members)
        by_unit = collections.defaultdict(list)
        for row in members:
            key = unit_of(row["start"]) + ">" + unit_of(row["end"])
            by_unit[key].append(float(row["slack"]))
        ranked = sorted(by_unit.items(), key=lambda item: min(item[1]))
        units = "; ".join(f"{key} ({len(values)}, {min(values):.1f})" for key, values in ranked[:4])
        if len(ranked) > 4:
            units += f"; {len(ranked) - 4} more"
        lines.append(f"{name:<9} {len(members):>9} {worst:>9.1f} {total:>11.1f} {deepest:>5}  {units}")
    lines.append("")
    lines.append("Worst endpoint of each class: slack, start -> end, cells, cell/wire ps, fanout, launch/capture ps")
    for name in ORDER:
        members = classes.get(name, [])
        if members:
            row = min(members, key=lambda item: float(item["slack"]))
            lines.append(f"  {name:<9} {row['slack']:>7} {row['start']} -> {row['end']}, {row['cells']} cells, "
                         f"{row['cell_ps']}/{row['wire_ps']} ps, fanout {row['max_fanout']}, "
                         f"{row['launch_ps']}/{row['capture_ps']} ps")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if len(sys.argv) == 3:
        open(sys.argv[2], "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
