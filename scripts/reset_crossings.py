#!/usr/bin/env python3
# ------------------------------------------------------------------
# reset_crossings.py : reset-domain crossings of a gate netlist
# ------------------------------------------------------------------

"""A reset crossing is a data input (register or latch data, clock-gate
enable, macro input, output port) that a reset can change between
clock edges while that reset does not clear the endpoint's own
register.  Every crossing must be listed with a scheme whose structure
is verified in the netlist."""

import argparse
import glob
import json
import os
import re
import sys
import tomllib
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

RESETS = ("rst_n", "rst_cfg_n")
FUNCTIONAL_MODE = {"scan_mode": 0, "scan_en": 0}
CONSTANT = {"1'b0": 0, "1'b1": 1}
MACRO = re.compile(r"^RM_IHPSG13_")
REGISTER_SUFFIX = re.compile(r"\$_\w*(DFF|DLATCH)\w*$")
KINDS = ("register data", "latch data", "gate enable", "macro input", "output port")
SCHEMES = ("synchronizer",)
SELF_TEST_WORKERS = 4


class CheckError(Exception):
    pass


def base_name(instance):
    return REGISTER_SUFFIX.sub("", instance)


# ------------------------------------------------------------------
# Boolean functions
# ------------------------------------------------------------------

EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|([!'*&+|^()]))")


def parse_expression(text):
    tokens, position = [], 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise CheckError(f"cannot read Liberty expression {text!r}")
        position = match.end()
        if match.group(1):
            tokens.append(("name", match.group(1)))
        elif match.group(2):
            tokens.append(("constant", int(match.group(2))))
        else:
            tokens.append(("operator", match.group(3)))
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else (None, None)

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    # precedence from loose to tight: + | , * & space , ^ , ! '
    def either():
        node = both()
        while peek() in (("operator", "+"), ("operator", "|")):
            take()
            node = ("or", node, both())
        return node

    def both():
        node = exclusive()
        while True:
            kind, value = peek()
            if (kind, value) in (("operator", "*"), ("operator", "&")):
                take()
            elif not (kind in ("name", "constant") or (kind, value) in (("operator", "("), ("operator", "!"))):
                return node
            node = ("and", node, exclusive())

    def exclusive():
        node = negation()
        while peek() == ("operator", "^"):
            take()
            node = ("xor", node, negation())
        return node

    def negation():
        kind, value = take() if index < len(tokens) else (None, None)
        if (kind, value) == ("operator", "!"):
            node = ("not", negation())
        elif (kind, value) == ("operator", "("):
            node = either()
            if take() != ("operator", ")"):
                raise CheckError(f"unbalanced Liberty expression {text!r}")
        elif kind == "name":
            node = ("name", value)
        elif kind == "constant":
            node = ("constant", value)
        else:
            raise CheckError(f"cannot read Liberty expression {text!r}")
        while peek() == ("operator", "'"):
            take()
            node = ("not", node)
        return node

    tree = either()
    if index != len(tokens):
        raise CheckError(f"cannot read Liberty expression {text!r}")
    return tree


def expression_names(tree):
    if tree[0] == "name":
        return {tree[1]}
    if tree[0] == "constant":
        return set()
    return set().union(*(expression_names(part) for part in tree[1:]))


class Function:
    """Truth table over the names of a Liberty expression."""

    def __init__(self, text):
        self.text = text
        tree = parse_expression(text)
        self.names = sorted(expression_names(tree))
        if len(self.names) > 10:
            raise CheckError(f"Liberty expression {text!r} has too many inputs")
        rows = 1 << len(self.names)
        self.rows = rows
        full = (1 << rows) - 1
        columns = {}
        for position, name in enumerate(self.names):
            columns[name] = sum(1 << row for row in range(rows) if row >> position & 1)

        def evaluate(node):
            if node[0] == "name":
                return columns[node[1]]
            if node[0] == "constant":
                return full if node[1] else 0
            if node[0] == "not":
                return full & ~evaluate(node[1])
            left, right = evaluate(node[1]), evaluate(node[2])
            if node[0] == "and":
                return left & right
            if node[0] == "or":
                return left | right
            return left ^ right

        self.table = evaluate(tree)
        self.cache = {}

    def resolve(self, constants):
        """(constant value or None, names the value still depends on)."""
        key = tuple(sorted((name, value) for name, value in constants.items() if name in self.names))
        if key in self.cache:
            return self.cache[key]
        fixed_mask = fixed_value = 0
        for name, value in key:
            bit = 1 << self.names.index(name)
            fixed_mask |= bit
            fixed_value |= bit * value
        values, sensitive = set(), set()
        for row in range(self.rows):
            if row & fixed_mask != fixed_value:
                continue
            output = self.table >> row & 1
            values.add(output)
            for position, name in enumerate(self.names):
                bit = 1 << position
                if not fixed_mask & bit and (self.table >> (row ^ bit) & 1) != output:
                    sensitive.add(name)
        result = (values.pop() if len(values) == 1 else None, frozenset(sensitive))
        self.cache[key] = result
        return result


# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_OPEN = re.compile(r"([\w.]+)\s*\(([^)]*)\)\s*\{")
LIBERTY_COMPLEX = re.compile(r"([\w.]+)\s*\(([^)]*)\)\s*;?")
LIBERTY_SIMPLE = re.compile(r"([\w.]+)\s*:\s*(\"(?:[^\"\\]|\\.)*\"|[^;\n\"}]*?)[ \t]*(?:;|\n|(?=\}))")
LIBERTY_SKIP = re.compile(r"\s+|;")


def unquote(text):
    text = text.strip()
    if len(text) >= 2 and text[0] == text[-1] == '"':
        text = text[1:-1]
    return text


def parse_liberty(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group().count("\n"), text, flags=re.S)
    text = re.sub(r"\\[ \t]*\r?\n", " ", text)
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(text):
        match = LIBERTY_SKIP.match(text, position)
        if match:
            position = match.end()
            continue
        if text[position] == "}":
            if len(stack) == 1:
                raise CheckError(f"{path}:{text.count(chr(10), 0, position) + 1}: unbalanced brace")
            stack.pop()
            position += 1
            continue
        match = LIBERTY_OPEN.match(text, position)
        if match:
            group = Group(match.group(1), [unquote(part) for part in match.group(2).split(",")])
            stack[-1].groups.append(group)
            stack.append(group)
            position = match.end()
            continue
        match = LIBERTY_SIMPLE.match(text, position)
        if match:
            stack[-1].attributes[match.group(1)] = unquote(match.group(2))
            position = match.end()
            continue
        match = LIBERTY_COMPLEX.match(text, position)
        if match:
            position = match.end()
            continue
        line = text.count("\n", 0, position) + 1
        raise CheckError(f"{path}:{line}: unparsed Liberty text {text[position:position + 40]!r}")
    if len(stack) != 1:
        raise CheckError(f"{path}: unbalanced braces")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise CheckError(f"{path}: no single library group")
    return libraries[0]


class Cell:
    """A cell's pins and behaviour as the crossing check needs them."""

    def __init__(self, group, bus_types, path):
        self.name = group.arguments[0]
        self.path = path
        self.directions = {}
        self.functions = {}
        self.buses = {}
        self.clock_pins = set()
        self.scan_enables = set()
        self.state = None
        self.gate = None
        for pin in group.find("pin"):
            self.add_pin(pin)
        for bus in group.find("bus"):
            name = bus.arguments[0]
            bus_type = bus.attributes.get("bus_type")
            if bus_type not in bus_types:
                raise CheckError(f"{path}: bus {self.name}/{name} has unknown bus_type {bus_type}")
            first, last = bus_types[bus_type]
            step = 1 if last >= first else -1
            bits = [f"{name}[{index}]" for index in range(first, last + step, step)]
            self.buses[name] = bits
            for bit in bits:
                self.directions[bit] = bus.attributes.get("direction", "")
                if bus.attributes.get("clock") == "true":
                    self.clock_pins.add(bit)

        if "clock_gating_integrated_cell" in group.attributes:
            roles = {}
            for pin in group.find("pin"):
                for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                    if pin.attributes.get(role) == "true":
                        roles[role] = pin.arguments[0]
            if not {"clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_out_pin"} <= set(roles):
                raise CheckError(f"{path}: clock gate {self.name} lacks clock, enable or output pin roles")
            self.kind = "gate"
            self.gate = roles
            self.clock_pins.add(roles["clock_gate_clock_pin"])
            return

        flops, latches = group.find("ff"), group.find("latch")
        if MACRO.match(self.name):
            self.kind = "macro"
        elif flops or latches:
            if len(flops) + len(latches) != 1:
                raise CheckError(f"{path}: {self.name} has more than one ff/latch group")
            storage = (flops or latches)[0]
            self.kind = "register" if flops else "latch"
            variables = [name.strip() for name in storage.arguments]
            attributes = storage.attributes
            clock_text = attributes.get("clocked_on" if flops else "enable")
            data_text = attributes.get("next_state" if flops else "data_in")
            if not clock_text or not data_text:
                raise CheckError(f"{path}: {self.name} lacks its clock or data function")
            self.state = {
                "variables": variables,
                "clock": Function(clock_text),
                "data": Function(data_text),
                "clear": Function(attributes["clear"]) if "clear" in attributes else None,
                "preset": Function(attributes["preset"]) if "preset" in attributes else None,
            }
            self.clock_pins |= set(self.state["clock"].names)
            for pin, function in list(self.functions.items()):
                if not set(function.names) <= set(variables):
                    raise CheckError(f"{path}: output {self.name}/{pin} of a storage cell is not its state")
        elif group.find("statetable"):
            raise CheckError(f"{path}: {self.name} is a state-table cell the check does not model")
        else:
            self.kind = "comb" if self.outputs() else "passive"
            for pin in self.outputs():
                if pin not in self.functions:
                    raise CheckError(f"{path}: output {self.name}/{pin} has no Liberty function")

    def add_pin(self, pin):
        for name in pin.arguments:
            name = name.strip()
            self.directions[name] = pin.attributes.get("direction", "")
            if "function" in pin.attributes:
                self.functions[name] = Function(pin.attributes["function"])
            if pin.attributes.get("clock") == "true":
                self.clock_pins.add(name)
            if pin.attributes.get("nextstate_type") == "scan_enable":
                self.scan_enables.add(name)

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction in ("output", "inout")]


def read_library(standard_path, macro_paths, wanted):
    cells = {}
    paths = [standard_path]
    for path in macro_paths:
        head = Path(path).read_text(errors="replace")[:20000]
        match = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", head)
        if match and match.group(1) in wanted:
            paths.append(path)
    for path in paths:
        library = parse_liberty(path)
        bus_types = {}
        for bus_type in library.find("type"):
            try:
                bus_types[bus_type.arguments[0]] = (int(bus_type.attributes["bit_from"]), int(bus_type.attributes["bit_to"]))
            except (KeyError, ValueError):
                raise CheckError(f"{path}: bus type {bus_type.arguments[0]} lacks bit_from/bit_to")
        for group in library.find("cell"):
            # a cell the check cannot model is an error only where it is used
            try:
                cells[group.arguments[0]] = Cell(group, bus_types, path)
            except CheckError as error:
                cells[group.arguments[0]] = error
    return cells


# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

VERILOG_TOKEN = re.compile(
    r"(\s+|//[^\n]*|/\*.*?\*/)"
    r"|\\(\S+)"
    r"|([A-Za-z_][\w$]*)"
    r"|(\d*'[bB][01xXzZ_]+|\d+)"
    r"|([()\[\]{}.,;:=])"
    r"|(\S)", re.S)


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Netlist:
    def __init__(self, text, path, cells):
        self.path = path
        self.ports = {}
        self.port_order = []
        self.instances = []
        self.aliases = []
        tokens = []
        for match in VERILOG_TOKEN.finditer(text):
            if match.group(1):
                continue
            if match.group(6):
                line = text.count("\n", 0, match.start()) + 1
                raise CheckError(f"{path}:{line}: unparsed netlist text {text[match.start():match.start() + 40]!r}")
            if match.group(2):
                tokens.append(("name", match.group(2), match.start()))
            elif match.group(3):
                tokens.append(("name", match.group(3), match.start()))
            elif match.group(4):
                tokens.append(("number", match.group(4), match.start()))
            else:
                tokens.append(("symbol", match.group(5), match.start()))
        self.text = text
        self.tokens = tokens
        self.index = 0
        self.ranges = {}
        self.parse(cells)
        del self.tokens

    def fail(self, message):
        position = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        line = self.text.count("\n", 0, position) + 1
        raise CheckError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else (None, None, 0)

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] is None or (kind and token[0] != kind) or (value and token[1] != value):
            self.fail(f"expected {value or kind}, found {token[1]!r}")
        self.index += 1
        return token

    def parse(self, cells):
        self.take("name", "module")
        self.module = self.take("name")[1]
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                self.take("name")
                if self.peek()[1] == ",":
                    self.take()
            self.take("symbol", ")")
        self.take("symbol", ";")
        while True:
            kind, value, _ = self.peek()
            if kind is None:
                self.fail("netlist ends before endmodule")
            if value == "endmodule":
                self.take()
                break
            if value in ("input", "output", "inout", "wire"):
                self.declaration()
            elif value == "assign":
                self.assignment()
            elif kind == "name":
                self.instance(cells)
            else:
                self.fail(f"unparsed statement at {value!r}")
        if self.peek()[0] is not None:
            self.fail("more than one module; the check needs a flat netlist")

    def number(self):
        return int(self.take("number")[1])

    def bit_range(self):
        if self.peek()[1] != "[":
            return None
        self.take()
        first = self.number()
        self.take("symbol", ":")
        last = self.number()
        self.take("symbol", "]")
        return first, last

    @staticmethod
    def bits(name, span):
        if span is None:
            return [name]
        first, last = span
        step = 1 if last >= first else -1
        return [f"{name}[{index}]" for index in range(first, last + step, step)]

    def declaration(self):
        direction = self.take()[1]
        span = self.bit_range()
        while True:
            name = self.take("name")[1]
            if span is not None:
                self.ranges[name] = span
            if direction != "wire":
                for bit in self.bits(name, span):
                    self.ports[bit] = direction
                    self.port_order.append(bit)
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take("symbol", ";")
            return

    def reference(self):
        kind, value, _ = self.peek()
        if kind == "number":
            self.take()
            if "'" not in value:
                self.fail(f"bare number {value} as a net")
            digits = value.split("'")[1][1:].replace("_", "")
            width = int(value.split("'")[0] or len(digits))
            if set(digits) - {"0", "1"}:
                self.fail(f"constant {value} is not 0/1")
            digits = digits.rjust(width, "0")[-width:]
            return [f"1'b{digit}" for digit in digits]
        if value == "{":
            self.take()
            nets = []
            while True:
                nets += self.reference()
                if self.peek()[1] == ",":
                    self.take()
                    continue
                self.take("symbol", "}")
                return nets
        name = self.take("name")[1]
        if self.peek()[1] == "[":
            self.take()
            first = self.number()
            if self.peek()[1] == ":":
                self.take()
                last = self.number()
                self.take("symbol", "]")
                return self.bits(name, (first, last))
            self.take("symbol", "]")
            return [f"{name}[{first}]"]
        return self.bits(name, self.ranges.get(name))

    def assignment(self):
        self.take()
        target = self.reference()
        self.take("symbol", "=")
        source = self.reference()
        self.take("symbol", ";")
        if len(target) != len(source):
            self.fail("assign with unequal widths")
        self.aliases += list(zip(target, source))

    def instance(self, cells):
        cell_name = self.take("name")[1]
        if self.peek()[1] == "#":
            self.fail("parameterized instance")
        name = self.take("name")[1]
        cell = cells.get(cell_name)
        if cell is None:
            self.fail(f"unknown cell {cell_name} (instance {name})")
        if isinstance(cell, CheckError):
            self.fail(f"instance {name}: {cell}")
        self.take("symbol", "(")
        pins = {}
        while self.peek()[1] != ")":
            self.take("symbol", ".")
            pin = self.take("name")[1]
            self.take("symbol", "(")
            nets = [] if self.peek()[1] == ")" else self.reference()
            self.take("symbol", ")")
            if pin in cell.buses:
                bits = cell.buses[pin]
                if nets and len(nets) != len(bits):
                    self.fail(f"{name}/{pin} connects {len(nets)} bits to a {len(bits)}-bit bus")
                pins.update(zip(bits, nets))
            elif pin in cell.directions:
                if len(nets) > 1:
                    self.fail(f"{name}/{pin} connects {len(nets)} bits to a scalar pin")
                if nets:
                    pins[pin] = nets[0]
            else:
                self.fail(f"{cell_name} has no pin {pin} (instance {name})")
            if self.peek()[1] == ",":
                self.take()
        self.take("symbol", ")")
        self.take("symbol", ";")
        self.instances.append(Instance(name, cell, pins))


# ------------------------------------------------------------------
# Reset reach
# ------------------------------------------------------------------

class Design:
    def __init__(self, netlist):
        self.netlist = netlist
        self.instances = netlist.instances
        for port in RESETS + tuple(FUNCTIONAL_MODE):
            if port not in netlist.ports:
                raise CheckError(f"{netlist.path}: no port {port}")
        self.drivers, self.loads = {}, {}
        for index, instance in enumerate(self.instances):
            for pin, net in instance.pins.items():
                direction = instance.cell.directions[pin]
                if direction == "input":
                    self.loads.setdefault(net, []).append((index, pin))
                elif direction in ("output", "inout"):
                    if net in CONSTANT:
                        raise CheckError(f"{instance.name}/{pin} drives a constant")
                    if net in self.drivers or netlist.ports.get(net) == "input":
                        raise CheckError(f"net {net} has more than one driver")
                    self.drivers[net] = (index, pin)
        for target, source in netlist.aliases:
            if target in self.drivers:
                raise CheckError(f"net {target} has more than one driver")
            self.drivers[target] = ("alias", source)
            self.loads.setdefault(source, []).append(("alias", target))
        self.find_constants()
        self.behaviour = [self.resolve(instance) for instance in self.instances]
        self.reach = {reset: self.reach_from(reset) for reset in RESETS}

    # constants of functional mode
    def find_constants(self):
        constants = dict(CONSTANT)
        constants.update(FUNCTIONAL_MODE)
        queue = [index for index, instance in enumerate(self.instances) if instance.cell.kind == "comb"]
        queue += [("alias", target) for target, _ in self.netlist.aliases]
        while queue:
            item = queue.pop()
            found = []
            if isinstance(item, tuple):
                source = dict(self.netlist.aliases)[item[1]]
                if source in constants and item[1] not in constants:
                    found.append((item[1], constants[source]))
            else:
                instance = self.instances[item]
                known = {pin: constants[net] for pin, net in instance.pins.items()
                         if instance.cell.directions[pin] == "input" and net in constants}
                for pin, function in instance.cell.functions.items():
                    net = instance.pins.get(pin)
                    if net is None or net in constants:
                        continue
                    value, _ = function.resolve(known)
                    if value is not None:
                        found.append((net, value))
            for net, value in found:
                constants[net] = value
                for load in self.loads.get(net, []):
                    if load[0] == "alias":
                        queue.append(load)
                    elif self.instances[load[0]].cell.kind == "comb":
                        queue.append(load[0])
        self.constants = constants

    def known(self, instance):
        return {pin: self.constants[net] for pin, net in instance.pins.items()
                if instance.cell.directions[pin] == "input" and net in self.constants}

    def resolve(self, instance):
        """Per pin: the output pins it reaches as data, and its role."""
        cell = instance.cell
        known = self.known(instance)
        behaviour = {"arcs": {}, "data": set(), "clear": set(), "clock": set(), "enable": set()}
        if cell.kind == "comb":
            for pin, function in cell.functions.items():
                if pin not in instance.pins:
                    continue
                _, sensitive = function.resolve(known)
                for source in sensitive:
                    behaviour["arcs"].setdefault(source, []).append(pin)
        elif cell.kind in ("register", "latch"):
            state = cell.state
            # a data pin tied to a constant is still an endpoint, a scan enable is not
            behaviour["data"] = set(state["data"].resolve(known)[1])
            for pin in set(known) & set(state["data"].names) - cell.scan_enables:
                others = {name: value for name, value in known.items() if name != pin}
                if pin in state["data"].resolve(others)[1]:
                    behaviour["data"].add(pin)
            behaviour["clock"] = set(state["clock"].names)
            for name in ("clear", "preset"):
                if state[name] is not None:
                    behaviour["clear"] |= set(state[name].resolve(known)[1])
        elif cell.kind == "gate":
            roles = cell.gate
            test = roles.get("clock_gate_test_pin")
            if test is None or known.get(test) != 1:
                behaviour["enable"].add(roles["clock_gate_enable_pin"])
                if test is not None and test not in known:
                    behaviour["enable"].add(test)
            behaviour["clock"].add(roles["clock_gate_clock_pin"])
        return behaviour

    def next_nets(self, load):
        if load[0] == "alias":
            return [load[1]]
        index, pin = load
        instance, behaviour = self.instances[index], self.behaviour[index]
        if pin in behaviour["arcs"]:
            return [instance.pins[output] for output in behaviour["arcs"][pin]]
        if pin in behaviour["clear"]:
            return [instance.pins[output] for output in instance.cell.outputs() if output in instance.pins]
        return []

    def reach_from(self, reset):
        reached = {reset}
        queue = [reset]
        while queue:
            net = queue.pop()
            for load in self.loads.get(net, []):
                for following in self.next_nets(load):
                    if following not in reached and following not in self.constants:
                        reached.add(following)
                        queue.append(following)
        return reached

    # endpoint helpers
    def own_resets(self, index):
        instance = self.instances[index]
        return tuple(reset for reset in RESETS
                     if any(instance.pins.get(pin) in self.reach[reset] for pin in self.behaviour[index]["clear"]))

    def single_source(self, net):
        """Net of the one input a buffer-like driver passes on, or None."""
        driver = self.drivers.get(net)
        if driver is None:
            return None
        if driver[0] == "alias":
            return driver[1]
        index, pin = driver
        instance = self.instances[index]
        if instance.cell.kind != "comb":
            return None
        sources = [source for source, outputs in self.behaviour[index]["arcs"].items() if pin in outputs]
        return instance.pins[sources[0]] if len(sources) == 1 else None

    def clock_root(self, net):
        for _ in range(10000):
            if net is None:
                return "unconnected"
            if self.netlist.ports.get(net) == "input":
                return net
            if net in self.constants:
                return f"constant {self.constants[net]}"
            driver = self.drivers.get(net)
            if driver is None:
                return f"undriven {net}"
            if driver[0] != "alias":
                instance = self.instances[driver[0]]
                if instance.cell.kind == "gate":
                    net = instance.pins.get(instance.cell.gate["clock_gate_clock_pin"])
                    continue
            following = self.single_source(net)
            if following is None:
                return f"generated {net}"
            net = following
        return f"loop at {net}"

    def instance_clock(self, index):
        instance = self.instances[index]
        pins = sorted(pin for pin in instance.cell.clock_pins if pin in instance.pins)
        if not pins:
            return "-"
        roots = {self.clock_root(instance.pins[pin]) for pin in pins}
        live = {root for root in roots if not root.startswith("constant")}
        return ",".join(sorted(live or roots))

    def endpoints(self):
        found, self.scan_only = [], []
        for index, instance in enumerate(self.instances):
            cell, behaviour = instance.cell, self.behaviour[index]
            if cell.kind in ("register", "latch"):
                # lockup latches and the like feed only scan inputs, which are idle in functional mode
                outputs = [instance.pins[pin] for pin in cell.outputs() if pin in instance.pins]
                if not self.functional_loads(outputs):
                    self.scan_only.append(base_name(instance.name))
                    continue
                kind = "register data" if cell.kind == "register" else "latch data"
                name, pins, own = base_name(instance.name), sorted(behaviour["data"]), self.own_resets(index)
            elif cell.kind == "gate":
                kind, name, pins, own = "gate enable", instance.name, sorted(behaviour["enable"]), ()
            elif cell.kind == "macro":
                kind, name, own = "macro input", instance.name, ()
                pins = [pin for pin in cell.inputs() if pin not in cell.clock_pins]
            else:
                continue
            clock = self.instance_clock(index)
            for pin in pins:
                net = instance.pins.get(pin)
                if net is not None:
                    label = f"{name}/{pin}" if kind == "macro input" else name
                    found.append({"kind": kind, "name": label, "pin": pin, "net": net, "index": index,
                                  "clock": clock, "own": own})
        for port in self.netlist.port_order:
            if self.netlist.ports[port] == "output":
                found.append({"kind": "output port", "name": port, "pin": "-", "net": port, "index": None,
                              "clock": "-", "own": ()})
        return found

    def crossings(self):
        endpoints = self.endpoints()
        if not endpoints:
            raise CheckError(f"{self.netlist.path}: no endpoints")
        found = []
        for endpoint in endpoints:
            for reset in RESETS:
                if endpoint["net"] in self.reach[reset] and reset not in endpoint["own"]:
                    found.append(dict(endpoint, reset=reset))
        return endpoints, found

    # synchronizer structure
    def functional_loads(self, nets):
        found, queue, seen = [], list(nets), set(nets)
        while queue:
            net = queue.pop()
            if self.netlist.ports.get(net) == "output":
                found.append(("output port", net, None, None))
            for load in self.loads.get(net, []):
                if load[0] == "alias":
                    following = [load[1]]
                else:
                    index, pin = load
                    instance, behaviour = self.instances[index], self.behaviour[index]
                    kind = instance.cell.kind
                    if kind == "comb":
                        outputs = behaviour["arcs"].get(pin, [])
                        if not outputs:
                            continue
                        single = [output for output in outputs
                                  if [source for source, targets in behaviour["arcs"].items() if output in targets] == [pin]]
                        if len(single) != len(outputs):
                            found.append(("logic", instance.name, pin, index))
                            continue
                        following = [instance.pins[output] for output in outputs]
                    elif kind in ("register", "latch"):
                        if pin in behaviour["data"]:
                            found.append(("data", base_name(instance.name), pin, index))
                        elif pin in behaviour["clear"] or pin in behaviour["clock"]:
                            found.append(("clear or clock", base_name(instance.name), pin, index))
                        continue
                    elif kind == "passive":
                        continue
                    else:
                        if kind == "gate" and pin not in behaviour["enable"] and pin not in behaviour["clock"]:
                            continue
                        found.append((kind, instance.name, pin, index))
                        continue
                for net_after in following:
                    if net_after not in seen:
                        seen.add(net_after)
                        queue.append(net_after)
        return found

    def synchronizer_problems(self, endpoint, reset):
        problems = []
        name = endpoint["name"]
        if endpoint["kind"] != "register data":
            return [f"{name} is a {endpoint['kind']}, not a register"]
        index = endpoint["index"]
        instance = self.instances[index]

        net, steps = endpoint["net"], 0
        while net != reset and net is not None and steps < 1000:
            net, steps = self.single_source(net), steps + 1
        if net != reset:
            problems.append(f"{name}/{endpoint['pin']} is not driven from {reset} through buffers or inverters only")

        known = self.known(instance)
        for role in ("clear", "preset"):
            function = instance.cell.state[role]
            if function is not None and function.resolve(known)[0] != 0:
                problems.append(f"{name} has its {role} ({', '.join(function.names)}) not tied inactive")

        outputs = [instance.pins[pin] for pin in instance.cell.outputs() if pin in instance.pins]
        loads = self.functional_loads(outputs)
        stages = [load for load in loads if load[0] == "data"]
        others = [load for load in loads if load[0] != "data"]
        for kind, load_name, pin, _ in others:
            problems.append(f"{name} also feeds {kind} {load_name}" + (f"/{pin}" if pin else ""))
        if len(stages) != 1:
            listed = ", ".join(f"{load_name}/{pin}" for _, load_name, pin, _ in stages) or "none"
            problems.append(f"{name} feeds {len(stages)} register data inputs ({listed}), not exactly one")
        else:
            _, second, _, second_index = stages[0]
            if self.instance_clock(second_index) != endpoint["clock"]:
                problems.append(f"second stage {second} is clocked by {self.instance_clock(second_index)}, "
                                f"not {endpoint['clock']}")
            if reset in self.own_resets(second_index):
                problems.append(f"second stage {second} is cleared by {reset}")
        return problems


# ------------------------------------------------------------------
# Crossing list and verdict
# ------------------------------------------------------------------

def read_list(path):
    if path is None:
        return []
    try:
        data = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"{path}: {error}")
    if set(data) - {"crossing"}:
        raise CheckError(f"{path}: unknown keys {sorted(set(data) - {'crossing'})}")
    entries = data.get("crossing", [])
    for number, entry in enumerate(entries, 1):
        where = f"{path}: crossing {number}"
        if set(entry) != {"reset", "to", "scheme", "reason"}:
            raise CheckError(f"{where} must have exactly the keys reset, to, scheme, reason")
        if entry["reset"] not in RESETS:
            raise CheckError(f"{where}: reset {entry['reset']!r} is not one of {', '.join(RESETS)}")
        if not isinstance(entry["to"], list) or not entry["to"] or not all(isinstance(item, str) and item for item in entry["to"]):
            raise CheckError(f"{where}: 'to' must be a non-empty list of names")
        if not isinstance(entry["scheme"], str) or not isinstance(entry["reason"], str) or not entry["reason"].strip():
            raise CheckError(f"{where}: scheme and a written reason are required")
        entry["patterns"] = [re.compile("^" + ".*".join(re.escape(part) for part in item.split("*")) + "$")
                             for item in entry["to"]]
    return entries


def judge(design, entries):
    endpoints, crossings = design.crossings()
    failures = []
    for crossing in crossings:
        crossing["entries"] = []
    for number, entry in enumerate(entries, 1):
        label = f"entry {number} ({entry['reset']} -> {', '.join(entry['to'])}, {entry['scheme']})"
        matched = [crossing for crossing in crossings if crossing["reset"] == entry["reset"]
                   and any(pattern.match(crossing["name"]) for pattern in entry["patterns"])]
        entry["label"], entry["matched"], entry["problems"] = label, len(matched), []
        if not matched:
            entry["problems"].append("matches no crossing")
        if entry["scheme"] not in SCHEMES:
            entry["problems"].append(f"the check cannot verify scheme {entry['scheme']!r}")
        for crossing in matched:
            crossing["entries"].append(number)
            if entry["scheme"] == "synchronizer":
                entry["problems"] += design.synchronizer_problems(crossing, entry["reset"])
        failures += [f"{label}: {problem}" for problem in entry["problems"]]
    bad_entries = {number for number, entry in enumerate(entries, 1) if entry["problems"]}
    for crossing in crossings:
        if not crossing["entries"]:
            crossing["status"] = "unlisted"
            failures.append(f"unlisted crossing {crossing['reset']} -> {crossing['kind']} {crossing['name']}")
        elif set(crossing["entries"]) & bad_entries:
            crossing["status"] = "listed, not verified"
        else:
            crossing["status"] = "listed, verified"
    return endpoints, crossings, failures


def write_report(path, netlist_path, list_path, endpoints, crossings, entries, failures, design):
    lines = [f"netlist   {netlist_path}", f"list      {list_path or '(none)'}",
             f"endpoints {len(endpoints)}", ""]
    for reset in RESETS:
        lines.append(f"reset {reset:<10} reaches {len(design.reach[reset])} nets between clock edges")
    lines += ["", "# Crossings", ""]
    header = ("reset", "kind", "endpoint", "pin", "clock", "own reset", "status")
    rows = [header] + [(crossing["reset"], crossing["kind"], crossing["name"], crossing["pin"], crossing["clock"],
                        ",".join(crossing["own"]) or "none", crossing["status"]) for crossing in crossings]
    widths = [max(len(row[column]) for row in rows) for column in range(len(header) - 1)]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)) + "  " + row[-1])

    lines += ["", "# Counts", ""]
    lines.append(f"{'kind':<14}" + "".join(f"{reset:>11}" for reset in RESETS) + f"{'endpoints':>11}")
    for kind in KINDS:
        counts = [sum(1 for crossing in crossings if crossing["kind"] == kind and crossing["reset"] == reset)
                  for reset in RESETS]
        total = sum(1 for endpoint in endpoints if endpoint["kind"] == kind)
        lines.append(f"{kind:<14}" + "".join(f"{count:>11}" for count in counts) + f"{total:>11}")
    counts = [sum(1 for crossing in crossings if crossing["reset"] == reset) for reset in RESETS]
    lines.append(f"{'all':<14}" + "".join(f"{count:>11}" for count in counts) + f"{len(endpoints):>11}")

    lines += ["", "# Crossings by endpoint clock and own reset", ""]
    groups = {}
    for crossing in crossings:
        key = (crossing["reset"], crossing["kind"], crossing["clock"], ",".join(crossing["own"]) or "none")
        groups[key] = groups.get(key, 0) + 1
    lines.append(f"{'reset':<11}{'kind':<15}{'clock':<17}{'own reset':<11}{'count':>7}")
    for (reset, kind, clock, own), count in sorted(groups.items()):
        lines.append(f"{reset:<11}{kind:<15}{clock:<17}{own:<11}{count:>7}")

    lines += ["", "# Entries", ""]
    for entry in entries:
        verdict = "verified" if not entry["problems"] else "FAILED"
        lines.append(f"{entry['label']}: {entry['matched']} crossing(s), {verdict}")
        lines += [f"    {problem}" for problem in entry["problems"]]
    if not entries:
        lines.append("none")

    lines += ["", "# Storage feeding only idle scan inputs (not endpoints)", ""]
    lines += design.scan_only or ["none"]

    lines += ["", f"verdict   {'PASS' if not failures else 'FAIL'} ({len(failures)} failure(s))"]
    if path:
        Path(path).parent.mkdir(parents=True, exist_ok=True)
        Path(path).write_text("\n".join(lines) + "\n")
    return lines


# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

def macro_liberty_paths(patterns):
    paths = []
    for pattern in patterns:
        matches = sorted(glob.glob(pattern))
        if not matches:
            raise CheckError(f"no macro Liberty file matches {pattern}")
        paths += matches
    return paths


def used_cells(text):
    return set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", text, flags=re.M))


def run_check(netlist_path, liberty, macro_patterns, list_path, report_path, quiet=False):
    """Exit status of one check: 0 pass, 1 crossing failures, 2 cannot run."""
    try:
        text = Path(netlist_path).read_text()
        cells = read_library(liberty, macro_liberty_paths(macro_patterns), used_cells(text))
        entries = read_list(list_path)
        design = Design(Netlist(text, netlist_path, cells))
        endpoints, crossings, failures = judge(design, entries)
        lines = write_report(report_path, netlist_path, list_path, endpoints, crossings, entries, failures, design)
    except CheckError as error:
        if not quiet:
            print(f"reset_crossings: error: {error}", file=sys.stderr)
        return 2, [f"error: {error}"]
    if not quiet:
        start, end = lines.index("# Counts"), lines.index("# Storage feeding only idle scan inputs (not endpoints)")
        print("\n".join(lines[start:end]))
        print(f"{len(design.scan_only)} storage cells feed only idle scan inputs and are no endpoints")
        print(lines[-1])
        for failure in failures[:40]:
            print(f"  {failure}")
        if len(failures) > 40:
            print(f"  ... {len(failures) - 40} more failures in the report")
    return (1 if failures else 0), failures


# ------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------

def verilog_name(net):
    return net if re.fullmatch(r"[A-Za-z_][\w$]*", net) else f"\\{net} "


def instance_span(text, instance_name):
    match = re.search(r"^\s*\w+\s+" + re.escape(verilog_name(instance_name).rstrip()) + r"\s+\(", text, flags=re.M)
    if not match:
        raise CheckError(f"self-test cannot find instance {instance_name}")
    end = text.index(";", match.end())
    return match.start(), end + 1


def reconnect(text, instance_name, pin, net):
    start, end = instance_span(text, instance_name)
    statement, count = re.subn(r"\.%s\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)" % re.escape(pin),
                               f".{pin}({verilog_name(net)})", text[start:end])
    if count != 1:
        raise CheckError(f"self-test cannot reconnect {instance_name}/{pin}")
    return text[:start] + statement + text[end:]


def add_cell(text, statement):
    end = text.rindex("endmodule")
    return text[:end] + "  " + statement + "\n" + text[end:]


def self_test(args):
    folder = Path(args.self_test)
    folder.mkdir(parents=True, exist_ok=True)
    text = Path(args.netlist).read_text()
    cells = read_library(args.liberty, macro_liberty_paths(args.macro_liberty), used_cells(text))
    entries = read_list(args.list)
    design = Design(Netlist(text, args.netlist, cells))
    endpoints, crossings, failures = judge(design, entries)
    synchronizers = [(entry, crossing) for crossing in crossings for entry in entries
                     if entry["scheme"] == "synchronizer" and crossing["entries"] and entry["problems"] == []
                     and crossing["reset"] == entry["reset"] and crossing["kind"] == "register data"
                     and any(pattern.match(crossing["name"]) for pattern in entry["patterns"])]
    if failures or not synchronizers:
        raise CheckError("the self-test needs a netlist that passes with at least one verified synchronizer")
    domain = {entry["reset"]: crossing["clock"] for entry, crossing in synchronizers}
    entry, first = synchronizers[0]
    reset = entry["reset"]
    first_instance = design.instances[first["index"]].name
    second_index = [load for load in design.functional_loads(
        [design.instances[first["index"]].pins["Q"]]) if load[0] == "data"][0][3]
    second_instance = design.instances[second_index].name
    other_clock = next((port for port in ("clk", "clk_cfg") if port != first["clock"]), None)

    plants = []

    def plant_netlist(label, description, new_text, expected=1):
        path = folder / f"{label}.v"
        path.write_text(new_text)
        plants.append((label, description, str(path), args.list, expected))

    def plant_list(label, description, new_entries, expected=1):
        path = folder / f"{label}.toml"
        blocks = ["[[crossing]]\n" + "".join(f"{key:<6} = {json.dumps(value)}\n" for key, value in item.items())
                  for item in new_entries]
        path.write_text("\n".join(blocks))
        plants.append((label, description, args.netlist, str(path), expected))

    listed = [{key: item[key] for key in ("reset", "to", "scheme", "reason")} for item in entries]
    plants.append(("unplanted", "the netlist and list as given", args.netlist, args.list, 0))

    # broken synchronizers
    plant_netlist("first_stage_cleared", f"{first['name']} gets RESET_B from {reset}",
                  reconnect(text, first_instance, "RESET_B", reset))
    other_reset = next(name for name in RESETS if name != reset)
    plant_netlist("first_stage_cleared_other", f"{first['name']} gets RESET_B from {other_reset}",
                  reconnect(text, first_instance, "RESET_B", other_reset))
    gated = add_cell(text, f"sg13g2_and2_1 planted_reset_and (.A({verilog_name(reset)}), "
                           f".B(scan_in[0]), .X(planted_reset_data));")
    plant_netlist("first_stage_gated", f"{first['name']}/D takes {reset} through an AND with scan_in[0]",
                  reconnect(gated, first_instance, "D", "planted_reset_data"))
    first_output = design.instances[first["index"]].pins["Q"]
    loaded = add_cell(text, f"sg13g2_and2_1 planted_extra_load (.A({verilog_name(first_output)}), "
                            f".B(scan_in[1]), .X(planted_extra_net));")
    plant_netlist("first_stage_extra_load", f"{first['name']}/Q also feeds an AND gate (planted_extra_load)", loaded)
    if other_clock:
        plant_netlist("second_stage_other_clock", f"{base_name(second_instance)} is clocked by {other_clock}",
                      reconnect(text, second_instance, "CLK", other_clock))

    # planted crossings
    for planted_reset in RESETS:
        own_clock = domain.get(planted_reset)
        candidates = [endpoint for endpoint in endpoints if endpoint["kind"] == "register data"
                      and own_clock and endpoint["clock"] not in (own_clock, "-")
                      and not endpoint["clock"].startswith(("generated", "constant", "undriven"))
                      and endpoint["name"].startswith("u_control.")
                      and design.instances[endpoint["index"]].cell.name.startswith("sg13g2_")]
        preferred = [endpoint for endpoint in candidates if endpoint["name"] in
                     ("u_control.u_registers.busy", "u_control.u_core_control.frame_owned")]
        if not (preferred or candidates):
            continue
        victim = (preferred or candidates)[0]
        instance_name = design.instances[victim["index"]].name
        data_net = design.instances[victim["index"]].pins[victim["pin"]]
        planted = add_cell(text, f"sg13g2_and2_1 planted_crossing_and (.A({verilog_name(data_net)}), "
                                 f".B({verilog_name(planted_reset)}), .X(planted_crossing_net));")
        plant_netlist(f"crossing_{planted_reset}",
                      f"{victim['name']} ({victim['clock']}) takes its D through an AND with {planted_reset}",
                      reconnect(planted, instance_name, victim["pin"], "planted_crossing_net"))

    # list faults
    plant_list("list_empty", "an empty crossing list", [])
    plant_list("list_unmatched", "an extra entry for u_control.no_such_register",
               listed + [{"reset": reset, "to": ["u_control.no_such_register"], "scheme": "synchronizer",
                          "reason": "Planted entry."}])
    plant_list("list_scheme", "the first entry's scheme renamed to handshake",
               [dict(listed[0], scheme="handshake")] + listed[1:])

    # inputs the check cannot read
    lines = text.split("\n")
    middle = len(lines) // 2
    plant_netlist("unparsed_line", f"a garbage line inserted at line {middle + 1}",
                  "\n".join(lines[:middle] + ["  @@ planted garbage @@"] + lines[middle:]), expected=2)
    plant_netlist("unknown_cell", "an instance of cell sg13g2_no_such_cell",
                  add_cell(text, "sg13g2_no_such_cell planted_unknown (.A(clk));"), expected=2)

    with ProcessPoolExecutor(max_workers=SELF_TEST_WORKERS) as pool:
        futures = [pool.submit(run_check, netlist, args.liberty, args.macro_liberty, list_path,
                               str(folder / f"{label}.report"), True)
                   for label, _, netlist, list_path, _ in plants]
        results = [future.result() for future in futures]

    # planted netlists are large and rebuilt on every run
    for _, _, netlist, _, _ in plants:
        if Path(netlist).parent == folder:
            Path(netlist).unlink()

    caught = 0
    lines = []
    for (label, description, _, _, expected), (status, messages) in zip(plants, results):
        good = status == expected
        caught += good
        verdict = {0: "pass", 1: "FAIL", 2: "cannot run"}[status]
        lines.append(f"{'ok ' if good else 'BAD'} {label:<26} exit {status} ({verdict}), expected {expected}: {description}")
        shown = messages if status else []
        for message in shown[:3]:
            lines.append(f"      {message}")
        if len(shown) > 3:
            lines.append(f"      ... {len(shown) - 3} more")
    lines.append(f"{caught} of {len(plants)} judged as expected")
    print("\n".join(lines))
    (folder / "self_test.txt").write_text("\n".join(lines) + "\n")
    return 0 if caught == len(plants) else 1


def main():
    flow_home, pdk_root = os.environ.get("FLOW_HOME"), os.environ.get("PDK_ROOT")
    parser = argparse.ArgumentParser(description="Reset-domain crossings of a flat gate-level netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", default=flow_home and
                        f"{flow_home}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
    parser.add_argument("--macro-liberty", action="append",
                        help="glob of SRAM Liberty files (repeatable)")
    parser.add_argument("--list", help="crossing list (TOML); none means every crossing fails")
    parser.add_argument("--report")
    parser.add_argument("--self-test", metavar="DIR")
    args = parser.parse_args()
    if args.macro_liberty is None:
        args.macro_liberty = [pdk_root and f"{pdk_root}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/*_slow_1p08V_125C.lib"]
    if not args.liberty or not all(args.macro_liberty):
        print("reset_crossings: error: no Liberty given and FLOW_HOME/PDK_ROOT unset", file=sys.stderr)
        return 2
    if args.self_test:
        try:
            return self_test(args)
        except CheckError as error:
            print(f"reset_crossings: error: {error}", file=sys.stderr)
            return 2
    status, _ = run_check(args.netlist, args.liberty, args.macro_liberty, args.list, args.report)
    return status


if __name__ == "__main__":
    sys.exit(main())
