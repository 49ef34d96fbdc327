#!/usr/bin/env python3
# ============================================================================
# derive_edits.py
# Metal-only edit list of a logic fix from spare cells
# ============================================================================

"""Derive the edit list of a functional ECO from the patched netlist.

The patched RTL, synthesized, gives the registers that are new or whose
next state now reads a new register. For each, the next-state function is
taken from the patched netlist as a truth table over its support and
decomposed over nets that the start netlist already has. The expression is
mapped onto spare gates of the nearest clusters, the new register onto a
spare scan flip-flop of its clock leaf, which is spliced into the scan
chain of that leaf. The result is checked against the patched netlist
before the list is written.
"""

import argparse
import collections
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_logic import CellLibrary, Netlist  # noqa: E402

SUPPORT_LIMIT = 18
KEEP = 16
REACH_STEPS = (30, 60, 120, 1000)
RANDOM_PATTERNS = 1 << 14

# ----------------------------------------------------------------------------
# Truth tables
# ----------------------------------------------------------------------------


def exhaustive(variables):
    count = 1 << len(variables)
    mask = (1 << count) - 1
    values = {}
    for index, name in enumerate(variables):
        block = ((1 << (1 << index)) - 1) << (1 << index)
        length = 1 << (index + 1)
        while length < count:
            block |= block << length
            length *= 2
        values[name] = block & mask
    return values, mask


def popcount(value):
    return bin(value).count("1")


# ----------------------------------------------------------------------------
# Decomposition over existing nets
# ----------------------------------------------------------------------------

# An expression is ('net', NAME), ('not', EXPR), ('and', [EXPR]) or
# ('or', [EXPR]). Divisors are (name, truth table).


def literal_candidates(divisors, mask, cap=None):
    for name, table, width in divisors:
        if cap is None or width <= cap:
            yield ("net", name), table
            yield ("not", ("net", name)), mask & ~table


SUPPORT_CAPS = (1, 2, 4, 8, None)


def decompose(on, care, divisors, mask, own=None, depth=0, memo=None):
    """The smallest expression found that equals ON wherever CARE is 1."""
    memo = {} if memo is None else memo
    on &= care
    key = (on, care, own is not None)
    if key in memo:
        return memo[key]
    if on == 0:
        return ("const", 0)
    if on == care:
        return ("const", 1)
    for expression, table in literal_candidates(divisors, mask):
        if table & care == on:
            memo[key] = expression
            return expression
    if depth > 6:
        return None

    # Own state first: a next state that is positive unate in the register's
    # own value splits into a set term and a hold term.
    if own is not None:
        name, table, length = own
        low = on & ~table
        high = on & table
        set_term = low | (low << length)
        hold_term = high | (high >> length)
        if set_term & ~hold_term == 0:
            set_expression = decompose(set_term, care, divisors, mask, None, depth + 1, memo)
            hold_expression = decompose(hold_term, care, divisors, mask, None, depth + 1, memo)
            if set_expression is None or hold_expression is None:
                raise RuntimeError("no decomposition of the set or hold term")
            result = ("or", (set_expression, ("and", (("net", name), hold_expression))))
            memo[key] = result
            return result

    # Covers by literals of growing support, the remainder decomposed again
    off = care & ~on
    best = None
    for kind in ("and", "or"):
        for cap in SUPPORT_CAPS:
            chosen, rest_care = _cover(on, off, care, divisors, mask, kind, cap)
            if not chosen:
                continue
            terms = [expression for expression, _ in chosen]
            if rest_care:
                rest = decompose(on, rest_care, divisors, mask, None, depth + 1, memo)
                if rest is None:
                    continue
                terms.append(rest)
            option = flatten((kind, tuple(terms)))
            if best is None or size(option) < size(best):
                best = option
    memo[key] = best
    return best


def _cover(on, off, care, divisors, mask, kind, cap):
    """Literals that imply (or) or are implied by (and) the function."""
    chosen = []
    if kind == "and":
        remaining = off
        candidates = [(expression, table) for expression, table in literal_candidates(divisors, mask, cap)
                      if on & ~table == 0]
        while remaining:
            best = max(candidates, key=lambda item: popcount(remaining & ~item[1]), default=None)
            if best is None or not remaining & ~best[1]:
                break
            chosen.append(best)
            remaining &= best[1]
        rest = care
        for _, table in chosen:
            rest &= table
        return chosen, (rest if remaining else 0)
    remaining = on
    candidates = [(expression, table) for expression, table in literal_candidates(divisors, mask, cap)
                  if table & off == 0]
    while remaining:
        best = max(candidates, key=lambda item: popcount(remaining & item[1]), default=None)
        if best is None or not remaining & best[1]:
            break
        chosen.append(best)
        remaining &= ~best[1]
    rest = care
    for _, table in chosen:
        rest &= ~table
    return chosen, (rest if remaining else 0)


def size(expression):
    kind = expression[0]
    if kind in ("net", "const"):
        return 0
    if kind == "not":
        return 1 + size(expression[1])
    return len(expression[1]) - 1 + sum(size(term) for term in expression[1])


def flatten(expression):
    kind = expression[0]
    if kind in ("and", "or"):
        terms = []
        for term in expression[1]:
            term = flatten(term)
            if term[0] == kind:
                terms.extend(term[1])
            else:
                terms.append(term)
        return (kind, tuple(terms))
    if kind == "not":
        inner = flatten(expression[1])
        if inner[0] == "not":
            return inner[1]
        return ("not", inner)
    return expression


def factor(expression):
    """Take a literal common to every term of an OR out in front."""
    kind = expression[0]
    if kind not in ("and", "or"):
        return expression
    terms = tuple(factor(term) for term in expression[1])
    if kind == "or" and len(terms) > 1:
        sets = [set(term[1]) if term[0] == "and" else {term} for term in terms]
        common = set.intersection(*sets)
        common = {term for term in common if term[0] in ("net", "not")}
        if common:
            rest = []
            for term_set in sets:
                left = [term for term in term_set - common]
                if not left:
                    return flatten(("and", tuple(sorted(common))))
                rest.append(left[0] if len(left) == 1 else ("and", tuple(sorted(left))))
            return flatten(("and", tuple(sorted(common)) + (factor(("or", tuple(rest))),)))
    return flatten((kind, terms))


def positive_literals(expression, divisors, mask):
    """~X becomes Y where an existing net Y is the complement of X."""
    tables = {name: table for name, table, _ in divisors}
    by_table = {}
    for name, table, width in sorted(divisors, key=lambda item: item[2]):
        by_table.setdefault(table, name)

    def walk(node):
        kind = node[0]
        if kind == "not" and node[1][0] == "net" and node[1][1] in tables:
            other = by_table.get(mask & ~tables[node[1][1]])
            return ("net", other) if other else node
        if kind in ("and", "or"):
            return (kind, tuple(walk(term) for term in node[1]))
        if kind == "not":
            return ("not", walk(node[1]))
        return node
    return walk(expression)


def show(expression):
    kind = expression[0]
    if kind == "net":
        return expression[1]
    if kind == "const":
        return str(expression[1])
    if kind == "not":
        return "~" + show(expression[1])
    joiner = " & " if kind == "and" else " | "
    return "(" + joiner.join(show(term) for term in expression[1]) + ")"


# ----------------------------------------------------------------------------
# Mapping onto spare gates
# ----------------------------------------------------------------------------

# An implementation is (cost, Counter of kinds, builder). A builder takes a
# gate allocator and returns the net that carries the value.


class Gate:
    def __init__(self, kind, pins):
        self.kind = kind
        self.pins = pins      # input pin -> builder or tie value


_IMPLEMENTATIONS = {}


def implementations(expression, positive, keep=4):
    key = (expression, positive, keep)
    if key not in _IMPLEMENTATIONS:
        _IMPLEMENTATIONS[key] = _implementations(expression, positive, keep)
    return _IMPLEMENTATIONS[key]


def _implementations(expression, positive, keep):
    kind = expression[0]
    found = []
    if kind == "net":
        name = expression[1]
        if positive:
            found.append((0, collections.Counter(), ("net", name)))
        else:
            found.append((1, collections.Counter({"INV": 1}), ("gate", "INV", {"A": ("net", name)})))
    elif kind == "not":
        found.extend(implementations(expression[1], not positive, keep))
    elif kind in ("and", "or"):
        found.extend(_combine(kind, expression[1], positive, keep))
    else:
        raise RuntimeError(f"cannot map {show(expression)}")
    found.sort(key=lambda item: item[0])
    unique = []
    seen = set()
    for item in found:
        key = (item[0], tuple(sorted(item[1].items())))
        if key not in seen:
            seen.add(key)
            unique.append(item)
    return unique[:keep]


def _pairs(first, second):
    for one in first:
        for two in second:
            yield one[0] + two[0], one[1] + two[1], one[2], two[2]


def _gate(kind, cost, counter, pins):
    counter = counter + collections.Counter({kind: 1})
    return cost + 1, counter, ("gate", kind, pins)


def _combine(kind, terms, positive, keep):
    found = []
    if len(terms) > 2:
        # AO32 and the three-input gates take three terms at once
        if kind == "and" and positive and len(terms) == 3:
            a, b, c = (implementations(term, True, keep) for term in terms)
            for one in a:
                for two in b:
                    for three in c:
                        found.append(_gate("AO32", one[0] + two[0] + three[0], one[1] + two[1] + three[1],
                                           {"A1": one[2], "A2": two[2], "A3": three[2], "B1": 0, "B2": 0}))
        for split in range(len(terms)):
            head = terms[split]
            rest = (kind, tuple(terms[:split]) + tuple(terms[split + 1:]))
            found.extend(_combine(kind, [head, rest], positive, keep))
        return found
    first, second = terms
    if kind == "and":
        if positive:
            for cost, counter, one, two in _pairs(implementations(first, True), implementations(second, True)):
                found.append(_gate("AND2", cost, counter, {"A": one, "B": two}))
            for cost, counter, one, two in _pairs(implementations(first, False), implementations(second, False)):
                found.append(_gate("NOR2", cost, counter, {"A": one, "B": two}))
        else:
            for cost, counter, one, two in _pairs(implementations(first, True), implementations(second, True)):
                found.append(_gate("NAND2", cost, counter, {"A": one, "B": two}))
            for cost, counter, one, two in _pairs(implementations(first, False), implementations(second, False)):
                found.append(_gate("OR2", cost, counter, {"A": one, "B": two}))
            # ~((a | b) & c)
            for left, right in ((first, second), (second, first)):
                if left[0] == "or" and len(left[1]) == 2:
                    for a in implementations(left[1][0], True):
                        for b in implementations(left[1][1], True):
                            for c in implementations(right, True):
                                found.append(_gate("OAI21", a[0] + b[0] + c[0], a[1] + b[1] + c[1],
                                                   {"A1": a[2], "A2": b[2], "B": c[2]}))
        return found
    if positive:
        for cost, counter, one, two in _pairs(implementations(first, True), implementations(second, True)):
            found.append(_gate("OR2", cost, counter, {"A": one, "B": two}))
        for cost, counter, one, two in _pairs(implementations(first, False), implementations(second, False)):
            found.append(_gate("NAND2", cost, counter, {"A": one, "B": two}))
        for left, right in ((first, second), (second, first)):
            # a & b | c and a & b & c | d & e
            if left[0] == "and" and len(left[1]) == 2:
                for a in implementations(left[1][0], True):
                    for b in implementations(left[1][1], True):
                        for c in implementations(right, True):
                            found.append(_gate("AO21", a[0] + b[0] + c[0], a[1] + b[1] + c[1],
                                               {"A1": a[2], "A2": b[2], "B": c[2]}))
            if left[0] == "and" and len(left[1]) == 3:
                parts = [implementations(term, True) for term in left[1]]
                if right[0] == "and" and len(right[1]) == 2:
                    tails = [implementations(term, True) for term in right[1]]
                else:
                    tails = [implementations(right, True), [(0, collections.Counter(), 1)]]
                for a in parts[0]:
                    for b in parts[1]:
                        for c in parts[2]:
                            for d in tails[0]:
                                for e in tails[1]:
                                    found.append(_gate("AO32", a[0] + b[0] + c[0] + d[0] + e[0],
                                                       a[1] + b[1] + c[1] + d[1] + e[1],
                                                       {"A1": a[2], "A2": b[2], "A3": c[2], "B1": d[2], "B2": e[2]}))
    else:
        for cost, counter, one, two in _pairs(implementations(first, True), implementations(second, True)):
            found.append(_gate("NOR2", cost, counter, {"A": one, "B": two}))
        for cost, counter, one, two in _pairs(implementations(first, False), implementations(second, False)):
            found.append(_gate("AND2", cost, counter, {"A": one, "B": two}))
        for left, right in ((first, second), (second, first)):
            if left[0] == "and" and len(left[1]) == 2:
                for a in implementations(left[1][0], True):
                    for b in implementations(left[1][1], True):
                        for c in implementations(right, True):
                            found.append(_gate("AOI21", a[0] + b[0] + c[0], a[1] + b[1] + c[1],
                                               {"A1": a[2], "A2": b[2], "B": c[2]}))
    return found


# ----------------------------------------------------------------------------
# Layout: spare cells, clusters and clock leaves
# ----------------------------------------------------------------------------


def read_def(path):
    components = {}
    nets = {}
    section = None
    current = None
    for line in open(path):
        if line.startswith("COMPONENTS"):
            section = "components"
            continue
        if line.startswith("END COMPONENTS"):
            section = None
            continue
        if line.startswith("NETS"):
            section = "nets"
            continue
        if line.startswith("END NETS"):
            section = None
            continue
        if section == "components":
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                components[match.group(1).replace("\\", "")] = (
                    match.group(1), match.group(2), int(match.group(3)) / 1000, int(match.group(4)) / 1000)
        elif section == "nets":
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                current = match.group(1)
                nets[current.replace("\\", "")] = current
    return components, nets


KIND_MASTERS = {
    "INV": "INVx1", "AND2": "AND2x2", "OR2": "OR2x2", "NAND2": "NAND2x1", "NOR2": "NOR2x1",
    "AO21": "AO21x1", "AOI21": "AOI21x1", "OAI21": "OAI21x1", "AO32": "AO32x1",
}


def spare_pool(components):
    pool = collections.defaultdict(list)
    for name, (_, master, x, y) in components.items():
        match = re.match(r"spare_c(\d+)_(\d+)$", name)
        if match:
            pool[match.group(1)].append((name, master, x, y))
    return pool


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def clock_root(netlist, net, steps=64):
    for _ in range(steps):
        driver = netlist.driver.get(netlist.resolve(net))
        if driver is None or driver[0] == "port":
            return net
        instance, _ = driver
        master, pins = netlist.instances[instance]
        inputs = [pin for pin in netlist.library.inputs.get(master, []) if pin in pins]
        if len(inputs) != 1 or not re.match(r"(BUF|INV|HB)", master):
            return net
        net = pins[inputs[0]]
    return net


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patched", required=True)
    parser.add_argument("--start-netlist", required=True)
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lib-cache", help="pickle of the read Liberty, kept between runs")
    parser.add_argument("--drop-edit", type=int, help="leave out this edit before the check (bad input)")
    arguments = parser.parse_args()
    random.seed(arguments.seed)

    library = read_library(arguments.lib, arguments.lib_cache)
    start = Netlist(arguments.start_netlist, library)
    patched = Netlist(arguments.patched, library)
    components, def_nets = read_def(arguments.start_def)
    start_registers = start.registers()
    patched_registers = patched.registers()
    report = []

    # New registers and the registers that read them
    new = sorted(name for name in patched_registers if name not in start_registers)
    if len(new) != 1:
        raise SystemExit(f"FAIL  expected one new register, found {len(new)}: {new}")
    register = new[0]
    readers = sorted(name for name, pins in patched_registers.items()
                     if name != register and "D" in pins and register in patched.support([pins["D"]]))
    report.append(f"new register {register}; registers that read it: {', '.join(readers) or 'none'}")

    # Next state of the new register over its support
    next_net = patched_registers[register]["D"]
    support = sorted(patched.support([next_net]))
    if len(support) > SUPPORT_LIMIT:
        raise SystemExit(f"FAIL  support of {register} has {len(support)} variables")
    values, mask = exhaustive(support)
    target = patched.evaluate([next_net], values, mask)[next_net]

    # Divisors: start nets whose support lies inside, and the new register
    others = [name for name in support if name != register]
    region = set()
    for name, pins in start_registers.items():
        if "D" in pins and start.support([pins["D"]]) & set(others):
            region |= start.cone_nets([pins["D"]])
        for pin in ("QN", "Q"):
            if pin in pins:
                region.add(pins[pin])
    for name in others:
        if name in start.ports:
            region.add(name)
    divisors = []
    cache = {}
    for net in sorted(region):
        try:
            net_support = start.support([net])
        except KeyError:
            continue
        if net_support and net_support <= set(others):
            divisors.append((net, start.evaluate([net], values, mask, cache)[net], len(net_support)))
    new_output = "eco2_" + re.sub(r"\W+", "_", register.split(".")[-1].split("$")[0]) + "_n"
    own = (register, values[register], 1 << support.index(register))

    expression = flatten(decompose(target, mask, divisors, mask, own=own))
    expression = factor(positive_literals(expression, divisors, mask))
    expression = substitute_own(expression, register, new_output)
    report.append(f"next state of {register}: {show(expression)}")

    # Readers: the new register's effect on their next state
    reader_changes = []
    for reader in readers:
        reader_changes.append(derive_reader(reader, register, patched, start, patched_registers,
                                            start_registers, library, new_output, report))

    # ------------------------------------------------------------------------
    # Spares
    # ------------------------------------------------------------------------

    pool = spare_pool(components)
    anchor_names = [name for name in others if name in components]
    anchor = (sum(components[name][2] for name in anchor_names) / len(anchor_names),
              sum(components[name][3] for name in anchor_names) / len(anchor_names))

    # The register: a spare scan flop on a leaf of the support registers' tree
    clock_nets = {start_registers[name]["CLK"] for name in others if name in start_registers
                  and "CLK" in start_registers[name]}
    roots = {clock_root(start, net) for net in clock_nets}
    flops = []
    for cluster, cells in pool.items():
        for name, master, x, y in cells:
            if master.startswith("SDFH") and clock_root(start, start.instances[name][1]["CLK"]) in roots:
                flops.append((distance((x, y), anchor), name, cluster))
    if not flops:
        raise SystemExit("FAIL  no spare scan flop on the register's clock tree")
    flops.sort()
    _, flop, flop_cluster = flops[0]
    flop_leaf = start.instances[flop][1]["CLK"]
    report.append(f"register from {flop} (cluster {flop_cluster}) on {flop_leaf}, clock root {sorted(roots)[0]}")
    used = {flop}
    edits = []
    net_counter = [0]
    cluster_of = {name: cluster for cluster, cells in pool.items() for name, *_ in cells}
    position = {name: (x, y) for cells in pool.values() for name, _, x, y in cells}

    def allocate(kind, near):
        master = KIND_MASTERS[kind]
        best = None
        for cluster, cells in pool.items():
            for name, cell_master, x, y in cells:
                if name not in used and cell_master.startswith(master + "_"):
                    key = (distance((x, y), near), name)
                    if best is None or key < best:
                        best = key
        if best is None:
            raise SystemExit(f"FAIL  no spare {master} left")
        used.add(best[1])
        return best[1]

    def build(node, near, output=None):
        if node[0] == "net":
            return node[1]
        _, kind, pins = node
        gate = allocate(kind, near)
        if output is None:
            net_counter[0] += 1
            output = f"eco2_n{net_counter[0]}"
        for pin, source in pins.items():
            if source == 0:
                continue
            if source == 1:
                edits.append((gate, pin, f"spare_c{cluster_of[gate]}_hi", "tie high"))
                continue
            edits.append((gate, pin, build(source, position[gate]), ""))
        edits.append((gate, "Y", output, ""))
        return output

    def fits(counter):
        """Nearest clusters that hold the kinds, within the spare reach."""
        for radius in REACH_STEPS:
            free = collections.Counter()
            for cluster, cells in pool.items():
                for name, master, x, y in cells:
                    if name not in used and distance((x, y), anchor) <= radius:
                        for kind, prefix in KIND_MASTERS.items():
                            if master.startswith(prefix + "_"):
                                free[kind] += 1
            if all(free[kind] >= count for kind, count in counter.items()):
                return radius
        return None

    def choose(node):
        options = []
        for cost, counter, builder in implementations(node, True, keep=KEEP):
            radius = fits(counter)
            if radius is not None:
                options.append((radius, cost, sorted(counter.items()), counter, builder))
        if not options:
            raise SystemExit(f"FAIL  no spare gates within reach for {show(node)}")
        options.sort(key=lambda option: option[:3])
        return options[0][1], options[0][3], options[0][4]

    next_name = "eco2_" + re.sub(r"\W+", "_", register.split(".")[-1].split("$")[0]) + "_d"
    chosen = choose(expression)
    build(chosen[2], position[flop], output=next_name)
    edits.append((flop, "D", next_name, "next state"))
    edits.append((flop, "QN", new_output, "register output, inverted"))
    report.append(f"next state mapped onto {dict(chosen[1])}")

    for reader, old_net, change in reader_changes:
        mapped = choose(change)
        near = components[reader][2:] if reader in components else anchor
        new_net = "eco2_" + re.sub(r"\W+", "_", reader.split(".")[-1].split("$")[0]) + "_d"
        build(mapped[2], near, output=new_net)
        edits.append((reader, "D", new_net, f"was {old_net}"))
        report.append(f"{reader}: D from {show(change)}, mapped onto {dict(mapped[1])}")

    # ------------------------------------------------------------------------
    # Scan splice on the flop's own leaf
    # ------------------------------------------------------------------------

    links = []
    for name, (master, pins) in start.instances.items():
        if not master.startswith("SDFH") or name.startswith("spare_") or pins.get("CLK") != flop_leaf:
            continue
        source = start.driver.get(start.resolve(pins.get("SI", "")))
        if not source or source[0] == "port":
            continue
        previous, pin = source
        if pin != "QN" or start.instances[previous][1].get("CLK") != flop_leaf:
            continue
        if "stage1" in previous or "stage1" in name:
            continue
        added = distance(position[flop], components[previous][2:]) + \
            distance(position[flop], components[name][2:]) - \
            distance(components[previous][2:], components[name][2:])
        links.append((added, previous, name))
    if not links:
        raise SystemExit("FAIL  no scan link between two stages on the flop's leaf")
    links.sort()
    _, previous, following = links[0]
    link_net = start.instances[following][1]["SI"]
    enable_net = start.instances[previous][1]["SE"]
    edits.append((flop, "SI", link_net, f"scan data from {previous}"))
    edits.append((flop, "SE", enable_net, f"scan enable of {previous}"))
    edits.append((following, "SI", new_output, "scan data from the new stage"))
    report.append(f"scan splice: {previous} -> {flop} -> {following}, enable {enable_net}")

    # ------------------------------------------------------------------------
    # Check against the patched netlist
    # ------------------------------------------------------------------------

    if arguments.drop_edit is not None:
        print(f"bad input: edit {edits[arguments.drop_edit][:3]} left out")
        del edits[arguments.drop_edit]
    check(start, patched, edits, register, flop, readers, patched_registers, report, def_nets)

    # Spares left in each cluster that the fix used
    clusters_used = sorted({cluster_of[name] for name in used})
    for cluster in clusters_used:
        left = collections.Counter(master.split("_")[0] for name, master, *_ in pool[cluster]
                                   if name not in used and not master.startswith("TIE"))
        report.append(f"cluster {cluster}: used {sorted(name for name in used if cluster_of[name] == cluster)}; "
                      f"left {dict(sorted(left.items()))}")

    with open(arguments.output, "w") as stream:
        stream.write("# ECO 2: address error bit of STATUS, from spare cells\n")
        stream.write(f"# Generated by eco/eco2/derive_edits.py from {arguments.patched}, "
                     f"{arguments.start_netlist} and {arguments.start_def}\n")
        for line in report:
            stream.write("# " + line + "\n")
        for instance, pin, net, note in edits:
            instance_name = components[instance][0] if instance in components else instance
            net_name = def_nets.get(net, net)
            stream.write(f"{instance_name} {pin} {net_name}\n")
    for line in report:
        print(line)
    print(f"{len(edits)} edits written to {arguments.output}")


def read_library(paths, cache):
    import pickle
    if cache and Path(cache).exists():
        stored_paths, library = pickle.load(open(cache, "rb"))
        if stored_paths == paths:
            return library
    library = CellLibrary(paths)
    if cache:
        pickle.dump((paths, library), open(cache, "wb"))
    return library


def substitute_own(expression, register, new_output):
    """The register's own value is the complement of its QN net."""
    kind = expression[0]
    if kind == "net":
        if expression[1] == register:
            return ("not", ("net", new_output))
        return expression
    if kind == "not":
        return flatten(("not", substitute_own(expression[1], register, new_output)))
    if kind in ("and", "or"):
        return (kind, tuple(substitute_own(term, register, new_output) for term in expression[1]))
    return expression


def derive_reader(reader, register, patched, start, patched_registers, start_registers, library,
                  new_output, report):
    """A register whose next state now reads the new one: old D, new term."""
    new_d = patched_registers[reader]["D"]
    old_d = start_registers[reader]["D"]
    support = sorted(patched.support([new_d]) | start.support([old_d]))

    # Random patterns over the whole support: with the new register at 0 the
    # next state is the old one, and setting it only adds ones.
    count = RANDOM_PATTERNS
    mask = (1 << count) - 1
    values = {name: random.getrandbits(count) for name in support}
    zero = dict(values, **{register: 0})
    one = dict(values, **{register: mask})
    old = start.evaluate([old_d], values, mask)[old_d]
    low = patched.evaluate([new_d], zero, mask)[new_d]
    high = patched.evaluate([new_d], one, mask)[new_d]
    if low != old:
        raise SystemExit(f"FAIL  {reader}: next state with the new register at 0 differs from the start's")
    if low & ~high:
        raise SystemExit(f"FAIL  {reader}: the new register clears ones of the next state")

    # The difference depends on the control variables alone: find them on
    # the patterns where it is 1, then tabulate it exactly over them.
    difference = high & ~low
    if not difference:
        raise SystemExit(f"FAIL  {reader}: random patterns never reach the new register's term")
    control = []
    for name in support:
        if name == register:
            continue
        flipped = dict(one, **{name: mask & ~values[name]})
        flipped_zero = dict(zero, **{name: mask & ~values[name]})
        changed = patched.evaluate([new_d], flipped, mask)[new_d] & \
            ~patched.evaluate([new_d], flipped_zero, mask)[new_d]
        if changed != difference:
            control.append(name)
    if len(control) > SUPPORT_LIMIT:
        raise SystemExit(f"FAIL  {reader}: the new term has {len(control)} control variables")
    exact, exact_mask = exhaustive(control)
    data = [name for name in support if name not in control and name != register]
    on = off = 0
    for trial in range(16):
        fixed = {name: (exact_mask if random.getrandbits(1) else 0) for name in data}
        high_values = dict(exact, **fixed, **{register: exact_mask})
        low_values = dict(exact, **fixed, **{register: 0})
        high_here = patched.evaluate([new_d], high_values, exact_mask)[new_d]
        old_here = start.evaluate([old_d], low_values, exact_mask)[old_d]
        on |= high_here & ~old_here
        off |= exact_mask & ~high_here
    if on & off:
        raise SystemExit(f"FAIL  {reader}: the new term depends on more than {control}")
    table, care = on, on | off
    divisors = []
    region = set()
    for name, pins in start_registers.items():
        if "D" in pins:
            region |= start.cone_nets([pins["D"]]) if name.split(".")[0] == reader.split(".")[0] else set()
        for pin in ("QN", "Q"):
            if pin in pins and name in control:
                region.add(pins[pin])
    for name in control:
        if name in start.ports:
            region.add(name)
    cache = {}
    for net in sorted(region):
        try:
            net_support = start.support([net])
        except KeyError:
            continue
        if net_support and net_support <= set(control):
            divisors.append((net, start.evaluate([net], exact, exact_mask, cache)[net], len(net_support)))
    term_expression = flatten(decompose(table, care, divisors, exact_mask))
    term_expression = factor(positive_literals(term_expression, divisors, exact_mask))
    change = flatten(("or", (("net", old_d), ("and", (("not", ("net", new_output)), term_expression)))))
    report.append(f"{reader}: new term {show(term_expression)} over {len(control)} control variables")
    return reader, old_d, change


def check(start, patched, edits, register, flop, readers, patched_registers, report, def_nets):
    """Apply the edits to a copy of the start netlist and compare."""
    fixed = Netlist.__new__(Netlist)
    fixed.__dict__.update(start.__dict__)
    fixed.instances = {name: (master, dict(pins)) for name, (master, pins) in start.instances.items()}
    fixed.driver = dict(start.driver)
    for instance, pin, net, _ in edits:
        master, pins = fixed.instances[instance]
        pins[pin] = net
        if pin in ("Y", "QN", "Q"):
            fixed.driver[net] = (instance, pin)

    # The spare flop stands for the new register. Over the new register's
    # support every pattern is tried, the readers' other inputs at random.
    control = sorted(patched.support([patched_registers[register]["D"]]))
    patterns = 0
    for name in [register] + readers:
        patched_d = patched_registers[name]["D"]
        fixed_d = fixed.instances[flop if name == register else name][1]["D"]
        data = sorted(patched.support([patched_d]) - set(control))
        for trial in range(16 if data else 1):
            values, mask = exhaustive(control)
            values.update({variable: (mask if random.getrandbits(1) else 0) for variable in data})
            fixed_values = dict(values, **{flop: values[register]})
            want = patched.evaluate([patched_d], values, mask)[patched_d]
            have = fixed.evaluate([fixed_d], fixed_values, mask)[fixed_d]
            if want != have:
                raise SystemExit(f"FAIL  the edited start netlist differs from the patched one at {name}")
            patterns += mask.bit_length()
        count = RANDOM_PATTERNS
        mask = (1 << count) - 1
        values = {variable: random.getrandbits(count) for variable in control + data}
        fixed_values = dict(values, **{flop: values[register]})
        if patched.evaluate([patched_d], values, mask)[patched_d] != \
                fixed.evaluate([fixed_d], fixed_values, mask)[fixed_d]:
            raise SystemExit(f"FAIL  the edited start netlist differs from the patched one at {name}")
        patterns += count
    report.append(f"check: next state of {', '.join([register] + readers)} equal to the patched "
                  f"netlist's on {patterns} patterns, every pattern of the {len(control)} control variables")


if __name__ == "__main__":
    main()
