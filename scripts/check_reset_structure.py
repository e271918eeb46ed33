#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import gzip
import itertools
import os
import re
import sys
from collections import deque

# Status 1 for offending paths, 2 for a check that could not run
CANNOT_RUN = 2


class CannotRun(Exception):
    pass


# LIBERTY FUNCTIONS
FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([()!'*&+|^])|([01]))")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise ValueError(f"cannot read function '{text}'")
        position = match.end()
        if match.group(1):
            tokens.append(("pin", match.group(1)))
        elif match.group(2):
            tokens.append(("op", match.group(2)))
        elif match.group(3):
            tokens.append(("const", int(match.group(3))))
    index = [0]

    def peek():
        return tokens[index[0]] if index[0] < len(tokens) else (None, None)

    def take():
        token = peek()
        index[0] += 1
        return token

    def primary():
        kind, value = take()
        if kind == "op" and value == "!":
            node = ("not", primary())
        elif kind == "op" and value == "(":
            node = expression()
            if take() != ("op", ")"):
                raise ValueError(f"unbalanced function '{text}'")
        elif kind == "pin":
            node = ("pin", value)
        elif kind == "const":
            node = ("const", value)
        else:
            raise ValueError(f"cannot read function '{text}'")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    # Juxtaposed operands are an AND in Liberty
    def product():
        node = primary()
        while True:
            kind, value = peek()
            if kind == "op" and value in "*&":
                take()
                node = ("and", node, primary())
            elif kind in ("pin", "const") or (kind == "op" and value in "!("):
                node = ("and", node, primary())
            else:
                return node

    def exclusive():
        node = product()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, product())
        return node

    def expression():
        node = exclusive()
        while peek()[0] == "op" and peek()[1] in "+|":
            take()
            node = ("or", node, exclusive())
        return node

    tree = expression()
    if index[0] != len(tokens):
        raise ValueError(f"cannot read function '{text}'")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def support(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "pin":
        found.add(tree[1])
    for child in tree[1:]:
        if isinstance(child, tuple):
            support(child, found)
    return found


# LIBERTY CELLS
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}        # output pin -> tree
        self.sequential = None     # "ff", "latch" or "statetable"
        self.next_state = None
        self.clocked_on = None
        self.clear = None
        self.preset = None
        self.icg = False
        self.gate_enable = set()
        self.gate_test = set()
        self.gate_clock = set()
        self.buses = {}            # bus pin -> width


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", encoding="utf-8", errors="replace") as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
        depth = 0
        cell = None
        cell_depth = 0
        pin = None
        pin_depth = 0
        group = None
        group_depth = 0
        for line in text.split("\n"):
            stripped = line.strip()
            opened = stripped.count("{")
            closed = stripped.count("}")
            header = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", stripped)
            if header:
                kind, argument = header.group(1), header.group(2).strip().strip('"')
                if kind == "cell":
                    cell = Cell(argument)
                    cells[argument] = cell
                    cell_depth = depth + 1
                elif cell and kind in ("pin", "bus") and pin is None:
                    pin = {"name": argument, "kind": kind}
                    pin_depth = depth + 1
                elif cell and kind in ("ff", "latch", "statetable") and depth + 1 == cell_depth + 1:
                    cell.sequential = kind
                    group = kind
                    group_depth = depth + 1
            attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
            if cell and attribute and not header:
                key, value = attribute.group(1), attribute.group(2).strip()
                if group and depth == group_depth:
                    if key == "next_state" or (group == "latch" and key == "data_in"):
                        cell.next_state = value
                    elif key in ("clocked_on", "enable"):
                        cell.clocked_on = value
                    elif key == "clear":
                        cell.clear = value
                    elif key == "preset":
                        cell.preset = value
                elif pin and depth == pin_depth:
                    if key == "direction":
                        pin["direction"] = value
                    elif key in ("function", "state_function"):
                        pin["function"] = value
                    elif key == "clock_gate_enable_pin" and value == "true":
                        cell.gate_enable.add(pin["name"])
                    elif key == "clock_gate_test_pin" and value == "true":
                        cell.gate_test.add(pin["name"])
                    elif key == "clock_gate_clock_pin" and value == "true":
                        cell.gate_clock.add(pin["name"])
                    elif key == "internal_node":
                        pin["internal"] = True
                    elif key == "bus_type":
                        pin["bus_type"] = value
                elif depth == cell_depth and key == "clock_gating_integrated_cell":
                    cell.icg = True
            depth += opened - closed
            if pin and depth < pin_depth:
                if not pin.get("internal"):
                    if pin.get("direction") == "input":
                        cell.inputs.append(pin["name"])
                    elif pin.get("direction") in ("output", "inout"):
                        cell.outputs.append(pin["name"])
                        if "function" in pin:
                            cell.functions[pin["name"]] = parse_function(pin["function"])
                    if pin["kind"] == "bus":
                        cell.buses[pin["name"]] = pin.get("bus_type", "")
                pin = None
            if group and depth < group_depth:
                group = None
            if cell and depth < cell_depth:
                cell = None
    return cells


# NETLIST
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []       # (cell type, name, {pin: [bits]}, line)
        self.aliases = []          # (bit, bit)


def tokenize(path):
    with open(path, encoding="utf-8", errors="strict") as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    tokens = []
    for number, line in enumerate(text.split("\n"), 1):
        line = line.split("//", 1)[0] if "\\" not in line else re.sub(r"(?<!\S)//.*", "", line)
        for match in TOKEN.finditer(line):
            if match.group(1) is not None:
                tokens.append(("name", match.group(1), number))
            elif match.group(2) is not None:
                tokens.append(("name", match.group(2), number))
            elif match.group(3) is not None:
                tokens.append(("number", match.group(3), number))
            else:
                tokens.append(("punct", match.group(4), number))
    return tokens


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return [str((value >> k) & 1) for k in range(32)][::-1]
    width_text, rest = text.split("'", 1)
    rest = rest.lstrip("sS")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[rest[0].lower()]
    digits = rest[1:].replace("_", "")
    width = int(width_text) if width_text else 32
    if any(character in "xXzZ?" for character in digits):
        if base != 2:
            raise ValueError(f"constant {text} with unknown digits")
        bits = ["x" if character in "xXzZ?" else character for character in digits]
    else:
        value = int(digits, base)
        bits = [str((value >> k) & 1) for k in range(width)][::-1]
    bits = (["0"] * width + bits)[-width:]
    return bits


def parse_netlist(path, modules):
    tokens = tokenize(path)
    position = 0

    def error(message, token=None):
        line = token[2] if token else (tokens[position][2] if position < len(tokens) else "end")
        raise CannotRun(f"{path}:{line}: cannot parse: {message}")

    def peek(offset=0):
        return tokens[position + offset] if position + offset < len(tokens) else ("end", "", "end")

    def take(kind=None, value=None):
        nonlocal position
        token = peek()
        if kind and token[0] != kind or value is not None and token[1] != value:
            error(f"expected {value or kind}, found '{token[1]}'", token)
        position += 1
        return token

    def statement_end():
        take("punct", ";")

    def bit_range():
        take("punct", "[")
        msb = int(take("number")[1])
        take("punct", ":")
        lsb = int(take("number")[1])
        take("punct", "]")
        return msb, lsb

    def expression(module):
        token = peek()
        if token[0] == "punct" and token[1] == "{":
            take()
            bits = []
            while True:
                bits += expression(module)
                if peek()[1] == ",":
                    take()
                    continue
                take("punct", "}")
                return bits
        if token[0] == "number":
            take()
            try:
                return [("const", bit) for bit in constant_bits(token[1])]
            except (ValueError, KeyError):
                error(f"constant {token[1]}", token)
        if token[0] != "name":
            error(f"net expected, found '{token[1]}'", token)
        take()
        name = token[1]
        if name not in module.ranges:
            error(f"undeclared net {name}", token)
        msb, lsb = module.ranges[name]
        if peek()[1] == "[":
            take()
            high = int(take("number")[1])
            low = high
            if peek()[1] == ":":
                take()
                low = int(take("number")[1])
            take("punct", "]")
        else:
            high, low = msb, lsb
        if msb is None:
            if high is not None:
                error(f"bit select on scalar {name}", token)
            return [(name, None)]
        step = -1 if high >= low else 1
        return [(name, index) for index in range(high, low + step, step)]

    while peek()[0] != "end":
        token = take("name")
        if token[1] != "module":
            error(f"'{token[1]}' outside a module", token)
        module = Module(take("name")[1])
        if peek()[1] == "(":
            take()
            while peek()[1] != ")":
                port = take("name")
                module.ports.append(port[1])
                if peek()[1] == ",":
                    take()
            take("punct", ")")
        statement_end()
        while True:
            token = peek()
            if token[0] != "name":
                error(f"statement expected, found '{token[1]}'", token)
            keyword = token[1]
            if keyword == "endmodule":
                take()
                break
            if keyword in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                take()
                if peek()[1] == "wire":
                    take()
                span = (None, None)
                if peek()[1] == "[":
                    span = bit_range()
                while True:
                    name = take("name")[1]
                    if keyword in ("input", "output", "inout"):
                        module.directions[name] = keyword
                    if name not in module.ranges or module.ranges[name][0] is None:
                        module.ranges[name] = span
                    if peek()[1] == ",":
                        take()
                        continue
                    break
                statement_end()
                continue
            if keyword == "assign":
                take()
                left = expression(module)
                take("punct", "=")
                right = expression(module)
                statement_end()
                if len(right) < len(left):
                    right = [("const", "0")] * (len(left) - len(right)) + right
                right = right[-len(left):]
                module.aliases += list(zip(left, right))
                continue
            # Cell or module instance
            cell_type = take("name")[1]
            if peek()[1] == "#":
                error("parameterized instance", peek())
            instance = take("name")
            take("punct", "(")
            pins = {}
            while peek()[1] != ")":
                take("punct", ".")
                pin = take("name")[1]
                take("punct", "(")
                pins[pin] = [] if peek()[1] == ")" else expression(module)
                take("punct", ")")
                if peek()[1] == ",":
                    take()
                elif peek()[1] != ")":
                    error(f"',' or ')' expected after pin {pin}", peek())
            take("punct", ")")
            statement_end()
            module.instances.append((cell_type, instance[1], pins, instance[2]))
        modules[module.name] = module


# CONNECTIVITY
class Design:
    def __init__(self, module, cells, modules, holds):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            self.union(left, right)
        for port, value in holds.items():
            if port in module.directions and module.directions[port] == "input":
                msb, _ = module.ranges[port]
                if msb is None:
                    self.union((port, None), ("const", str(value)))
        self.loads = {}
        self.drivers = {}
        self.cells = cells
        self.modules = modules
        for cell_type, name, pins, line in module.instances:
            kind = cells.get(cell_type)
            child = modules.get(cell_type)
            if kind is None and child is None:
                raise CannotRun(f"{module.name}: instance {name} is of {cell_type}, which neither the Liberty "
                                f"files nor the netlists define")
            for pin, bits in pins.items():
                for offset, bit in enumerate(bits):
                    pin_bit = self.pin_bit(cell_type, pin, len(bits), offset)
                    net = self.find(bit)
                    if self.is_output(cell_type, pin):
                        self.drivers[net] = (name, cell_type, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((name, cell_type, pin_bit))
        self.instances = {name: (cell_type, pins) for cell_type, name, pins, line in module.instances}
        self.output_ports = {}
        for port, direction in module.directions.items():
            if direction != "output":
                continue
            msb, lsb = module.ranges[port]
            if msb is None:
                self.output_ports.setdefault(self.find((port, None)), []).append(port)
                continue
            step = -1 if msb >= lsb else 1
            for index in range(msb, lsb + step, step):
                self.output_ports.setdefault(self.find((port, index)), []).append(f"{port}[{index}]")
        self.constants = {}
        self.propagate()

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    # Constants win, so a tied net keeps its value as its name
    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left == right:
            return
        if left[0] == "const":
            left, right = right, left
        self.parent[left] = right

    def pin_bit(self, cell_type, pin, width, offset):
        if width == 1 and (cell_type in self.cells and pin not in self.cells[cell_type].buses):
            return pin
        child = self.modules.get(cell_type)
        if child is not None and pin in child.ranges and child.ranges[pin][0] is not None:
            msb, lsb = child.ranges[pin]
            step = -1 if msb >= lsb else 1
            return f"{pin}[{list(range(msb, lsb + step, step))[offset]}]"
        if width == 1:
            return pin
        return f"{pin}[{width - 1 - offset}]"

    def is_output(self, cell_type, pin):
        if cell_type in self.cells:
            return pin in self.cells[cell_type].outputs
        return self.modules[cell_type].directions.get(pin) == "output"

    def constant(self, net):
        if net[0] == "const":
            return int(net[1]) if net[1] in "01" else None
        return self.constants.get(net)

    def pin_nets(self, name):
        cell_type, pins = self.instances[name]
        result = {}
        for pin, bits in pins.items():
            for offset, bit in enumerate(bits):
                result[self.pin_bit(cell_type, pin, len(bits), offset)] = self.find(bit)
        return result

    # Case analysis: held ports and tie cells forward through combinational cells
    def propagate(self):
        queue = deque()
        for cell_type, name, pins, line in self.module.instances:
            cell = self.cells.get(cell_type)
            if cell and cell.functions and not cell.sequential:
                queue.append(name)
        waiting = set(queue)
        while queue:
            name = queue.popleft()
            waiting.discard(name)
            cell_type, _ = self.instances[name]
            cell = self.cells[cell_type]
            nets = self.pin_nets(name)
            known = {pin: self.constant(nets[pin]) for pin in cell.inputs if pin in nets}
            for output, tree in cell.functions.items():
                if output not in nets or nets[output] in self.constants:
                    continue
                value = constant_of(tree, known)
                if value is None:
                    continue
                self.constants[nets[output]] = value
                for load, load_type, _ in self.loads.get(nets[output], []):
                    load_cell = self.cells.get(load_type)
                    if load_cell and load_cell.functions and not load_cell.sequential and load not in waiting:
                        waiting.add(load)
                        queue.append(load)


def constant_of(tree, known):
    free = sorted(pin for pin in support(tree) if known.get(pin) is None)
    if len(free) > 12:
        return None
    values = None
    for assignment in itertools.product((0, 1), repeat=len(free)):
        environment = {pin: known[pin] for pin in support(tree) if known.get(pin) is not None}
        environment.update(zip(free, assignment))
        value = evaluate(tree, environment)
        if values is None:
            values = value
        elif values != value:
            return None
    return values


# How an output follows one input under the held values: None (not at all), "buffer",
# "inverter" or "gate" (it also depends on other signals)
def follows(tree, pin, known):
    pins = support(tree)
    if pin not in pins:
        return None
    free = sorted(other for other in pins if other != pin and known.get(other) is None)
    if len(free) > 12:
        return "gate"
    depends = False
    same = True
    inverted = True
    for assignment in itertools.product((0, 1), repeat=len(free)):
        environment = {other: known[other] for other in pins if known.get(other) is not None}
        environment.update(zip(free, assignment))
        environment[pin] = 0
        low = evaluate(tree, environment)
        environment[pin] = 1
        high = evaluate(tree, environment)
        if low != high:
            depends = True
        same &= (low, high) == (0, 1)
        inverted &= (low, high) == (1, 0)
    if not depends:
        return None
    if same:
        return "buffer"
    if inverted:
        return "inverter"
    return "gate"


# THE CHECK
class Checker:
    def __init__(self, cells, modules, top, holds, plain_needed, lookahead=()):
        self.cells = cells
        self.modules = modules
        self.top = top
        self.holds = holds
        self.plain_needed = plain_needed
        self.lookahead = list(lookahead)
        self.lookahead_paths = []
        self.designs = {}
        self.offences = []
        self.chained = []
        self.blocked = 0
        self.starts = []

    def design(self, name):
        if name not in self.designs:
            self.designs[name] = Design(self.modules[name], self.cells, self.modules, self.holds)
        return self.designs[name]

    def held_value(self, design, nets, expression):
        if not expression:
            return 0
        tree = parse_function(expression)
        known = {pin: design.constant(nets[pin]) if pin in nets else None for pin in support(tree)}
        return constant_of(tree, known)

    # Every flop whose clear or preset is not held inactive, in every instance of every module
    def find_starts(self, module_name=None, context=()):
        module_name = module_name or self.top
        design = self.design(module_name)
        for cell_type, name, pins, line in design.module.instances:
            if cell_type in self.modules:
                self.find_starts(cell_type, context + (name,))
                continue
            cell = self.cells[cell_type]
            if cell.sequential != "ff":
                continue
            nets = design.pin_nets(name)
            if self.held_value(design, nets, cell.clear) == 0 and self.held_value(design, nets, cell.preset) == 0:
                continue
            self.starts.append((context, name, cell_type))

    def trace(self, context, start):
        design = self.design(self.module_of(context))
        nets = design.pin_nets(start)
        cell_type, _ = design.instances[start]
        label = "/".join(context + (start,))
        queue = deque()
        seen = set()
        for pin in self.cells[cell_type].outputs:
            if pin in nets:
                node = (context, nets[pin], 0)
                queue.append((node, [f"{label}/{pin}"]))
                seen.add(node)

        def push(node, path):
            if node not in seen:
                seen.add(node)
                queue.append((node, path))

        while queue:
            (context, net, plain), path = queue.popleft()
            design = self.design(self.module_of(context))
            # A module port: back up to the net of the instance that holds this one
            for port in design.output_ports.get(net, []):
                if context:
                    parent_nets = self.design(self.module_of(context[:-1])).pin_nets(context[-1])
                    if port in parent_nets:
                        push((context[:-1], parent_nets[port], plain), path + [f"{'/'.join(context)}/{port}"])
                else:
                    self.offend(label, path, f"top output {port}", plain)
            for load, load_type, pin in design.loads.get(net, []):
                where = "/".join(context + (load,))
                step = path + [f"{where}/{pin}"]
                if load_type in self.modules:
                    child = self.design(load_type)
                    name, _, index = pin.partition("[")
                    bit = (name, int(index[:-1]) if index else None)
                    push((context + (load,), child.find(bit), plain), step)
                    continue
                cell = self.cells[load_type]
                load_nets = design.pin_nets(load)
                known = {other: design.constant(load_nets[other]) if other in load_nets else None
                         for other in cell.inputs}
                known.pop(pin, None)
                if cell.icg:
                    kind = ("clock-gate enable" if pin in cell.gate_enable else
                            "clock-gate test enable" if pin in cell.gate_test else "clock-gate clock")
                    self.offend(label, step, f"{kind} of {load_type}", plain)
                    continue
                if cell.sequential == "ff":
                    self.reach_flop(label, step, context, design, load, load_type, pin, known, plain, push)
                    continue
                if cell.sequential or not cell.functions:
                    self.offend(label, step, f"input of {load_type}, which has no combinational function", plain)
                    continue
                passed = False
                for output, tree in cell.functions.items():
                    how = follows(tree, pin, known)
                    if how is None:
                        continue
                    if how == "gate":
                        grants = self.lookahead_loads(context, load_nets.get(output)) \
                            if plain == self.plain_needed - 1 else None
                        if grants:
                            self.lookahead_paths.append((label, step, grants))
                        else:
                            self.offend(label, step, f"input of gate {load_type}", plain)
                        break
                    if output in load_nets:
                        passed = True
                        push((context, load_nets[output], plain), step + [f"{where}/{output} ({how})"])
                else:
                    if not passed:
                        self.blocked += 1

    def reach_flop(self, label, step, context, design, load, load_type, pin, known, plain, push):
        cell = self.cells[load_type]
        load_nets = design.pin_nets(load)
        clock = support(parse_function(cell.clocked_on)) if cell.clocked_on else set()
        asynchronous = set()
        for expression in (cell.clear, cell.preset):
            if expression:
                asynchronous |= support(parse_function(expression))
        if pin in clock:
            self.offend(label, step, f"clock pin of flop {load_type}", plain)
            return
        if pin in asynchronous:
            self.offend(label, step, f"asynchronous clear or set of flop {load_type}", plain)
            return
        how = follows(parse_function(cell.next_state), pin, known)
        if how is None:
            self.blocked += 1
            return
        if how == "gate":
            self.offend(label, step, f"data input of flop {load_type} through its input logic", plain)
            return
        own_async = any(self.held_value(design, load_nets, expression) != 0
                        for expression in (cell.clear, cell.preset) if expression)
        if own_async:
            # The next stage of a synchronizer is checked from its own output
            if plain == 0:
                self.chained.append((label, "/".join(context + (load,))))
            else:
                self.offend(label, step, f"data input of asynchronous flop {load_type}", plain)
            return
        if plain + 1 >= self.plain_needed:
            return
        for output in cell.outputs:
            if output in load_nets:
                push((context, load_nets[output], plain + 1), step + [f"{'/'.join(context + (load,))}/{output}"])

    # A flop that grants a transfer must already be 0 at the first edge at which the reset clears the logic
    # behind it, so it may read the synchronizer's last stage but one through its input logic. Such a flop then
    # samples that stage a full cycle after it, as the last stage does. The gate's fan-out must reach nothing but
    # the data inputs of flops named by --lookahead, through combinational cells.
    def lookahead_loads(self, context, net):
        if not self.lookahead or net is None:
            return None
        design = self.design(self.module_of(context))
        if design.output_ports.get(net):
            return None
        grants = []
        pending = [net]
        seen = {net}
        while pending:
            net = pending.pop()
            for load, load_type, pin in design.loads.get(net, []):
                if load_type in self.modules:
                    return None
                cell = self.cells[load_type]
                name = "/".join(context + (load,))
                if cell.sequential == "ff":
                    load_nets = design.pin_nets(load)
                    known = {other: design.constant(load_nets[other]) if other in load_nets else None
                             for other in cell.inputs}
                    known.pop(pin, None)
                    clock = support(parse_function(cell.clocked_on)) if cell.clocked_on else set()
                    if (pin in clock or not any(fnmatch.fnmatchcase(name, pattern) for pattern in self.lookahead)
                            or follows(parse_function(cell.next_state), pin, known) is None):
                        return None
                    grants.append(name)
                    continue
                if cell.sequential or cell.icg or not cell.functions:
                    return None
                for output in cell.functions:
                    next_net = design.pin_nets(load).get(output)
                    if next_net is not None and next_net not in seen:
                        if design.output_ports.get(next_net):
                            return None
                        seen.add(next_net)
                        pending.append(next_net)
        return sorted(set(grants)) or None

    def offend(self, label, path, what, plain):
        self.offences.append((label, what, plain, path))

    def module_of(self, context):
        name = self.top
        for instance in context:
            name = self.design(name).instances[instance][0]
        return name


def main():
    parser = argparse.ArgumentParser(
        description="Fail where an asynchronously cleared flop reaches logic before two plain flops.")
    parser.add_argument("netlist", help="the netlist to check")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty-dir", required=True,
                        help="the kit's Liberty folder: one corner's cell files and every macro file are read")
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--module-netlist", action="append", default=[], metavar="FILE",
                        help="netlists of hardened blocks that the netlist instantiates")
    parser.add_argument("--hold", action="append", default=["test_mode=0", "scan_en=0"], metavar="PORT=VALUE")
    parser.add_argument("--plain-flops", type=int, default=2)
    parser.add_argument("--lookahead", action="append", default=[], metavar="INSTANCE",
                        help="flops (wildcard names) that grant a transfer and may read the last synchronizer "
                             "stage but one through their input logic")
    parser.add_argument("--report", help="write every offending path here")
    args = parser.parse_args()

    try:
        corners = ("_FF_", "_SS_", "_TT_")
        paths = sorted(path for path in glob.glob(os.path.join(args.liberty_dir, "*.lib*"))
                       if f"_{args.corner}_" in os.path.basename(path)
                       or not any(corner in os.path.basename(path) for corner in corners))
        if not any(f"_{args.corner}_" in os.path.basename(path) for path in paths):
            raise CannotRun(f"no {args.corner} Liberty file in {args.liberty_dir}")
        cells = read_liberty(paths)
        if not cells:
            raise CannotRun("the Liberty files hold no cell")
        print(f"read {len(cells)} cells from {len(paths)} Liberty files")

        holds = {}
        for hold in args.hold:
            port, _, value = hold.partition("=")
            if value not in ("0", "1"):
                raise CannotRun(f"--hold {hold} is not PORT=0 or PORT=1")
            holds[port] = int(value)

        modules = {}
        for path in args.module_netlist + [args.netlist]:
            if not os.path.isfile(path):
                raise CannotRun(f"netlist {path} not found")
            parse_netlist(path, modules)
        if args.top not in modules:
            raise CannotRun(f"{args.netlist} has no module {args.top}")

        checker = Checker(cells, modules, args.top, holds, args.plain_flops, args.lookahead)
        checker.find_starts()
        if not checker.starts:
            raise CannotRun(f"{args.netlist}: no flop with an asynchronous clear or set, nothing to check")
        for context, name, cell_type in checker.starts:
            print(f"asynchronous flop {'/'.join(context + (name,))} ({cell_type})")
            checker.trace(context, name)
    except CannotRun as error:
        print(f"RESET STRUCTURE CANNOT RUN: {error}")
        return CANNOT_RUN
    except (OSError, UnicodeDecodeError, ValueError) as error:
        print(f"RESET STRUCTURE CANNOT RUN: {error}")
        return CANNOT_RUN

    for label, stage in checker.chained:
        print(f"synchronizer stage {label} -> {stage}")
    for label, path, grants in checker.lookahead_paths:
        print(f"lookahead from {label} to {', '.join(grants)}: {' -> '.join(path)}")
    unused = [pattern for pattern in args.lookahead
              if not any(fnmatch.fnmatchcase(name, pattern) for _, _, grants in checker.lookahead_paths
                         for name in grants)]
    print(f"held by case analysis: {', '.join(f'{port}={value}' for port, value in holds.items())}; "
          f"{checker.blocked} fan-out branches stopped there")

    lines = []
    for label, what, plain, path in checker.offences:
        lines.append(f"OFFENDING PATH from {label} after {plain} plain flops to the {what}: {' -> '.join(path)}")
    if args.report:
        with open(args.report, "w", encoding="utf-8") as stream:
            stream.write("".join(line + "\n" for line in lines))
    for line in lines:
        print(line)

    by_start = {}
    for label, what, plain, path in checker.offences:
        by_start.setdefault(label, []).append(what)
    for label, items in sorted(by_start.items()):
        kinds = {}
        for what in items:
            kind = what.split(" of ")[0].replace("input of gate", "gate input")
            kind = "gate input" if what.startswith("input of gate") else kind
            kinds[kind] = kinds.get(kind, 0) + 1
        print(f"{label}: {len(items)} offending paths ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))})")
    if checker.offences:
        print(f"RESET STRUCTURE FAIL: {len(checker.offences)} offending paths from {len(by_start)} of "
              f"{len(checker.starts)} asynchronous flops in {args.netlist}")
        return 1
    if unused:
        print(f"RESET STRUCTURE FAIL: no lookahead path reaches {', '.join(unused)} in {args.netlist}")
        return 1
    granted = sorted({name for _, _, grants in checker.lookahead_paths for name in grants})
    print(f"RESET STRUCTURE PASS: every one of {len(checker.starts)} asynchronous flops reaches logic only "
          f"through {args.plain_flops} plain flops in {args.netlist}"
          + (f", and {len(granted)} granting flops through {args.plain_flops - 1}" if granted else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
