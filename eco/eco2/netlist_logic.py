# ============================================================================
# netlist_logic.py
# Gate-level netlists and cell functions as truth tables
# ============================================================================

"""Read a flat Verilog netlist and the kit's Liberty, and evaluate nets.

A value is a Python integer used as a bit vector: bit i is the net's value
in pattern i. Registers, macro outputs and input ports are the variables.
A register's variable is its stored state, so a QN pin reads its
complement.
"""

import gzip
import re

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------


def _open(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


class CellLibrary:
    def __init__(self, paths):
        self.functions = {}    # master -> {output pin: expression}
        self.inputs = {}       # master -> [input pins]
        self.sequential = set()
        for path in paths:
            self._read(path)

    def _read(self, path):
        text = _open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = self._group(text, match.end() - 1)
            functions = {}
            inputs = []
            if re.search(r"\n\s*(ff|latch|ff_bank|statetable)\s*\(", body):
                self.sequential.add(name)
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = self._group(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                direction = direction.group(1) if direction else ""
                if direction == "input":
                    inputs.append(pin.group(1))
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                if direction == "output" and function:
                    functions[pin.group(1)] = function.group(1)
            self.functions.setdefault(name, functions)
            self.inputs.setdefault(name, inputs)

    @staticmethod
    def _group(text, start):
        depth = 0
        for index in range(start, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    return text[start:index + 1]
        raise ValueError("unbalanced Liberty group")


def parse_function(expression):
    """Liberty function to a nested tuple: ('var', pin), ('not', x), ..."""
    tokens = re.findall(r"[A-Za-z_]\w*|[()!*&+|^']|[01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = sum_of()
            if take() != ")":
                raise ValueError(expression)
            node_ = node
        elif token in ("0", "1"):
            node_ = ("const", int(token))
        else:
            node_ = ("var", token)
        while peek() == "'":
            take()
            node_ = ("not", node_)
        return node_

    def product():
        node = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def xor_of():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def sum_of():
        node = xor_of()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, xor_of())
        return node

    tree = sum_of()
    if position != len(tokens):
        raise ValueError(f"unparsed Liberty function: {expression}")
    return tree


def evaluate_function(tree, values, mask):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return mask & ~evaluate_function(tree[1], values, mask)
    left = evaluate_function(tree[1], values, mask)
    right = evaluate_function(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.instances = {}    # name -> (master, {pin: net})
        self.driver = {}       # net -> (instance, pin) or ('port', name)
        self.loads = {}        # net -> [(instance, pin)]
        self.ports = {}        # bit name -> direction
        self.alias = {}
        self.trees = {}
        self._read(path)

    def _read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in self._statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output", "inout"):
                self._declare(keyword, words[1])
            elif keyword == "wire":
                continue
            elif keyword == "assign":
                left, right = [plain(part) for part in words[1].split("=", 1)]
                self.alias[left] = right
            else:
                self._instance(statement)
        for left, right in self.alias.items():
            self.loads.setdefault(right, []).append(("assign", left))
        # A macro's pins carry no direction here: a net that nothing else
        # drives is taken as driven by the macro pin on it.
        for net, loads in self.loads.items():
            if net in self.driver:
                continue
            for instance, pin in loads:
                if instance != "assign" and self.instances[instance][0] not in self.library.sequential \
                        and not self.library.functions.get(self.instances[instance][0]):
                    self.driver[net] = (instance, pin)
                    break

    @staticmethod
    def _statements(body):
        statement = []
        escaped = False
        for character in body:
            if escaped:
                statement.append(character)
                if character.isspace():
                    escaped = False
                continue
            if character == "\\":
                escaped = True
                statement.append(character)
                continue
            if character == ";":
                yield "".join(statement).strip()
                statement = []
            else:
                statement.append(character)

    def _declare(self, direction, text):
        bus = re.match(r"\[(\d+):(\d+)\]\s*(.*)", text.strip())
        if bus:
            high, low, names = int(bus.group(1)), int(bus.group(2)), bus.group(3)
            bits = range(min(high, low), max(high, low) + 1)
        else:
            names, bits = text, None
        for name in names.split(","):
            name = plain(name)
            if bits is None:
                self.ports[name] = direction
            else:
                for bit in bits:
                    self.ports[f"{name}[{bit}]"] = direction
        for name, port_direction in list(self.ports.items()):
            if port_direction == "input":
                self.driver[name] = ("port", name)

    def _instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"unparsed netlist statement: {statement[:80]}")
        master, name = match.group(1), plain(match.group(2))
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", match.group(3)):
            net = net.strip()
            if net.startswith("{"):
                bits = [plain(bit) for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = plain(net)
        self.instances[name] = (master, pins)
        outputs = self.library.functions.get(master, {})
        for pin, net in pins.items():
            if pin in outputs or (master in self.library.sequential and pin in ("Q", "QN")):
                self.driver[net] = (name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))

    # ------------------------------------------------------------------------
    # Variables and cones
    # ------------------------------------------------------------------------

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in self.driver and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def registers(self):
        return {name: pins for name, (master, pins) in self.instances.items()
                if master in self.library.sequential}

    def source(self, net):
        """('var', name, inverted), ('const', value), or ('gate', instance, pin)."""
        net = self.resolve(net)
        driver = self.driver.get(net)
        if driver is None:
            raise KeyError(f"net {net} has no driver")
        if driver[0] == "port":
            return ("var", driver[1], False)
        instance, pin = driver
        master, _ = self.instances[instance]
        if master in self.library.sequential:
            return ("var", instance, pin == "QN")
        functions = self.library.functions.get(master)
        if not functions:
            return ("var", f"{instance}/{pin}", False)
        tree = self._tree(master, pin)
        if tree[0] == "const":
            return ("const", tree[1])
        return ("gate", instance, pin)

    def _tree(self, master, pin):
        key = (master, pin)
        if key not in self.trees:
            self.trees[key] = parse_function(self.library.functions[master][pin])
        return self.trees[key]

    def support(self, nets, stop=None):
        """Variables that the nets depend on structurally."""
        found = set()
        seen = set()
        stack = list(nets)
        while stack:
            net = self.resolve(stack.pop())
            if net in seen:
                continue
            seen.add(net)
            if stop and net in stop:
                found.add(stop[net])
                continue
            kind = self.source(net)
            if kind[0] == "var":
                found.add(kind[1])
            elif kind[0] == "gate":
                master, pins = self.instances[kind[1]]
                stack.extend(pins[input_pin] for input_pin in self.library.inputs[master]
                             if input_pin in pins)
        return found

    def cone_nets(self, nets):
        """Every net in the fan-in of the nets back to the variables."""
        seen = set()
        stack = list(nets)
        while stack:
            net = self.resolve(stack.pop())
            if net in seen:
                continue
            seen.add(net)
            kind = self.source(net)
            if kind[0] == "gate":
                master, pins = self.instances[kind[1]]
                stack.extend(pins[input_pin] for input_pin in self.library.inputs[master]
                             if input_pin in pins)
        return seen

    def evaluate(self, nets, variables, mask, cache=None, override=None):
        """Values of the nets, given a value for every variable they reach."""
        cache = {} if cache is None else cache
        override = override or {}
        results = {}
        for top in nets:
            stack = [self.resolve(top)]
            while stack:
                net = stack[-1]
                if net in cache:
                    stack.pop()
                    continue
                if net in override:
                    cache[net] = override[net]
                    stack.pop()
                    continue
                kind = self.source(net)
                if kind[0] == "var":
                    value = variables[kind[1]]
                    cache[net] = (mask & ~value) if kind[2] else value
                    stack.pop()
                    continue
                if kind[0] == "const":
                    cache[net] = mask if kind[1] else 0
                    stack.pop()
                    continue
                master, pins = self.instances[kind[1]]
                missing = [self.resolve(pins[pin]) for pin in self.library.inputs[master]
                           if pin in pins and self.resolve(pins[pin]) not in cache]
                if missing:
                    stack.extend(missing)
                    continue
                values = {pin: cache[self.resolve(pins[pin])] for pin in self.library.inputs[master]
                          if pin in pins}
                cache[net] = evaluate_function(self._tree(master, kind[2]), values, mask)
                stack.pop()
            results[top] = cache[self.resolve(top)]
        return results
