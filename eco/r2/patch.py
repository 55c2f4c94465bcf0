#!/usr/bin/env python3
# ------------------------------------------------------------------
# patch.py : revision 2's logic difference mapped onto spare cells
# ------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys
import zlib

import numpy as np

WORDS = 128
TERM_TRIES = 40
BIASES = (0.5, 0.5, 0.5, 0.1, 0.9, 0.02, 0.98, 0.3, 0.7)
EXPECTED = ("u_control.u_registers.irq", "u_control.u_axi_lite.cfg_rdata[0]", "u_control.u_axi_lite.cfg_rdata[1]")

# Spare kinds and the pins of their masters
SPARE_KINDS = {
    "nand2": ("sg13g2_nand2_1", ("A", "B"), "Y"),
    "nor2":  ("sg13g2_nor2_1", ("A", "B"), "Y"),
    "inv":   ("sg13g2_inv_2", ("A",), "Y"),
    "mux2":  ("sg13g2_mux2_1", ("A0", "A1", "S"), "X"),
    "buf":   ("sg13g2_buf_2", ("A",), "X"),
}
SPARE_MEMBERS = {"nand2": ("nand2_1", "nand2_2"), "nor2": ("nor2_1", "nor2_2"),
                 "inv": ("inv_1", "inv_2"), "mux2": ("mux2",), "buf": ("buf",)}
GATE_KINDS = {"$_NAND_": "nand2", "$_NOR_": "nor2", "$_NOT_": "inv", "$_MUX_": "mux2"}


class PatchError(Exception):
    pass


# ------------------------------------------------------------------
# Liberty functions
# ------------------------------------------------------------------

def read_liberty(path):
    """Cell name -> (input pins, {output pin: function}, sequential)."""
    cells = {}
    text = open(path).read()
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth:
            brace = re.search(r"[{}]", text[index:])
            index += brace.end()
            depth += 1 if brace.group() == "{" else -1
        body = text[start:index]
        sequential = re.search(r"\n\s*(ff|latch|statetable)\s*\(", body) is not None
        inputs, outputs = [], {}
        for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            head = body[pin.end():pin.end() + 4000]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", head)
            function = re.search(r"function\s*:\s*\"([^\"]*)\"", head.split("\n    pin", 1)[0])
            if direction is None:
                continue
            if direction.group(1) == "input":
                inputs.append(pin.group(1))
            elif direction.group(1) == "output":
                outputs[pin.group(1)] = function.group(1) if function else None
        cells[name] = (inputs, outputs, sequential)
    return cells


def compile_function(text):
    """Liberty expression as a Python expression on numpy words."""
    tokens = re.findall(r"[A-Za-z_]\w*|[()!*+&|^']|[01]", text.replace(" ", ""))
    position = 0

    # or := xor ('+' xor)* ; xor := and ('^' and)* ; and := unary ('*' unary)*
    def parse_or():
        nonlocal position
        left = parse_xor()
        while position < len(tokens) and tokens[position] in "+|":
            position += 1
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        nonlocal position
        left = parse_and()
        while position < len(tokens) and tokens[position] == "^":
            position += 1
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        nonlocal position
        left = parse_unary()
        while position < len(tokens) and tokens[position] in "*&":
            position += 1
            left = f"({left} & {parse_unary()})"
        return left

    def parse_unary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return f"(~{parse_unary()})"
        if token == "(":
            inner = parse_or()
            position += 1
            return inner
        if token == "0":
            return "ZERO"
        if token == "1":
            return "ONE"
        return f"v['{token}']"

    expression = parse_or()
    if position != len(tokens):
        raise PatchError(f"liberty: can't read the function '{text}'")
    return compile(expression, text, "eval")


# ------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------

def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        text = open(path).read()
        module = re.search(r"\bmodule\s+fulmar\b(.*?)\bendmodule", text, re.S)
        if module is None:
            raise PatchError(f"{path}: no module fulmar")
        body = module.group(1)
        self.ports = {}
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[[^\]]*\])?\s*([^;]*);", body, re.M):
            for name in names.split(","):
                name = plain(name.strip())
                if width:
                    high, low = (int(x) for x in width.strip("[]").split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = kind
                else:
                    self.ports[name] = kind
        if "assign" in re.findall(r"^\s*(assign)\b", body, re.M):
            raise PatchError(f"{path}: assign statements are not read")
        self.instances = {}
        self.driver = {}
        self.loads = {}
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
        for master, name, pins in pattern.findall(body):
            if master in ("input", "output", "wire", "module"):
                continue
            name = plain(name)
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
                if net:
                    connections[pin] = plain(net)
            self.instances[name] = (master, connections)
            cell = cells.get(master)
            for pin, net in connections.items():
                if cell is None or pin in cell[1]:
                    if cell is None and not pin.startswith("A_DOUT"):
                        self.loads.setdefault(net, []).append((name, pin))
                        continue
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.cells = cells

    def is_cut(self, name):
        master = self.instances[name][0]
        cell = self.cells.get(master)
        return cell is None or cell[2]


# ------------------------------------------------------------------
# Random simulation with the cut points as inputs
# ------------------------------------------------------------------

def cut_key(netlist, net):
    """Name of the free variable that a net stands for, or None if a gate drives it."""
    if net in netlist.driver:
        name, pin = netlist.driver[net]
        if netlist.is_cut(name):
            return f"{name}/{pin}"
        return None
    if netlist.ports.get(net) == "input":
        return f"port/{net}"
    if re.fullmatch(r"1'b[01]", net):
        return net
    return f"open/{net}"


def variable(key):
    if key == "1'b0":
        return np.zeros(WORDS, dtype=np.uint64)
    if key == "1'b1":
        return np.full(WORDS, ~np.uint64(0), dtype=np.uint64)
    # Bits of one bus share a bias in each block of 64 patterns, so that
    # decodes of a whole address or field are met often enough
    seed = zlib.crc32(key.encode())
    bus = zlib.crc32(re.sub(r"\[\d+\]", "", key).encode())
    generator = np.random.default_rng(seed)
    bits = np.zeros(WORDS * 64, dtype=bool)
    for block in range(WORDS):
        bias = BIASES[(bus + block * 7919 + (block * block) % 13) % len(BIASES)]
        bits[block * 64:(block + 1) * 64] = generator.random(64) < bias
    return np.packbits(bits, bitorder="little").view(np.uint64)


class Simulation:
    ZERO = np.zeros(WORDS, dtype=np.uint64)
    ONE = np.full(WORDS, ~np.uint64(0), dtype=np.uint64)

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.values = {}

    def value(self, net):
        values = self.values
        if net in values:
            return values[net]
        stack = [net]
        netlist = self.netlist
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            key = cut_key(netlist, current)
            if key is not None:
                values[current] = variable(key)
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            master, connections = netlist.instances[name]
            inputs, outputs, _ = netlist.cells[master]
            missing = [connections[p] for p in inputs if p in connections and connections[p] not in values]
            if missing:
                stack.extend(missing)
                continue
            local = {p: values[connections[p]] if p in connections else self.ZERO for p in inputs}
            values[current] = eval(self.functions[(master, pin)],
                                   {"v": local, "ZERO": self.ZERO, "ONE": self.ONE}).astype(np.uint64)
            stack.pop()
        return values[net]


def functions_of(cells):
    table = {}
    for master, (inputs, outputs, sequential) in cells.items():
        if sequential:
            continue
        for pin, function in outputs.items():
            if function:
                table[(master, pin)] = compile_function(function)
    return table


def cone(netlist, net):
    """Gates in the fan-in of a net, up to the cut points."""
    gates, leaves, stack, seen = [], set(), [net], set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        key = cut_key(netlist, current)
        if key is not None:
            leaves.add((current, key))
            continue
        name, _ = netlist.driver[current]
        gates.append(name)
        master, connections = netlist.instances[name]
        for pin in netlist.cells[master][0]:
            if pin in connections:
                stack.append(connections[pin])
    return gates, leaves


def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


def registers(netlist):
    """Register name -> (instance, D net) for every flop with a D pin."""
    found = {}
    for name, (master, connections) in netlist.instances.items():
        cell = netlist.cells.get(master)
        if cell and cell[2] and "D" in connections and not name.startswith("spare_"):
            found[register_name(name)] = (name, connections["D"])
    return found


# ------------------------------------------------------------------
# Logic difference between the two synthesized netlists
# ------------------------------------------------------------------

def difference(old, new, functions, log):
    old_sim, new_sim = Simulation(old, functions), Simulation(new, functions)
    old_registers, new_registers = registers(old), registers(new)
    if set(old_registers) != set(new_registers):
        raise PatchError("the netlists' registers differ: "
                         + ", ".join(sorted(set(old_registers) ^ set(new_registers))[:10]))
    changed = []
    for name in sorted(old_registers):
        before = old_sim.value(old_registers[name][1])
        after = new_sim.value(new_registers[name][1])
        if not np.array_equal(before, after):
            changed.append(name)
    log(f"difference: {len(old_registers)} registers compared over {WORDS * 64} patterns, {len(changed)} differ")
    report = {}
    for name in changed:
        before = old_sim.value(old_registers[name][1])
        after = new_sim.value(new_registers[name][1])
        rises = int(sum(bin(int(word)).count("1") for word in (after & ~before)))
        falls = int(sum(bin(int(word)).count("1") for word in (before & ~after)))
        _, old_leaves = cone(old, old_registers[name][1])
        _, new_leaves = cone(new, new_registers[name][1])
        added = sorted({key for _, key in new_leaves} - {key for _, key in old_leaves})
        dropped = sorted({key for _, key in old_leaves} - {key for _, key in new_leaves})
        report[name] = {"rises": rises, "falls": falls, "inputs_added": added, "inputs_dropped": dropped,
                        "old_inputs": len(old_leaves), "new_inputs": len(new_leaves)}
        log(f"difference: {name}: next state rises on {rises} and falls on {falls} patterns where revision 1's "
            f"does not; {len(old_leaves)} inputs before, {len(new_leaves)} after")
        for key in added:
            log(f"difference:   input added   {key}")
        for key in dropped:
            log(f"difference:   input dropped {key}")
    return changed, report


# ------------------------------------------------------------------
# Patch: revision 2's cone cut at nets that the routed layout has
# ------------------------------------------------------------------

def signature(values):
    return values.tobytes()


class Frontier:
    """Routed nets by the function they carry, for both polarities."""

    def __init__(self, routed, functions, positions):
        self.routed = routed
        self.sim = Simulation(routed, functions)
        self.by_signature = {}
        self.positions = positions
        for net in routed.driver:
            name, pin = routed.driver[net]
            if name.startswith("spare_") or net.startswith("clknet"):
                continue
            master = routed.instances[name][0]
            if master.startswith("sg13g2_tie") or master.startswith("sg13g2_fill"):
                continue
            values = self.sim.value(net)
            self.by_signature.setdefault(signature(values), []).append(net)

    def find(self, values, near):
        """An existing net with these values, or its complement: (net, inverted)."""
        if not values.any() or not (~values).any():
            return None
        for inverted, wanted in ((False, values), (True, ~values)):
            nets = self.by_signature.get(signature(wanted))
            if nets:
                best = min(nets, key=lambda net: (self.distance(net, near), net))
                return best, inverted
        return None

    def distance(self, net, near):
        name, _ = self.routed.driver[net]
        place = self.positions.get(name)
        if place is None or near is None:
            return 0.0
        return abs(place[0] - near[0]) + abs(place[1] - near[1])


def patch_cone(new, new_sim, frontier, root, near):
    """Revision 2's gates above the nets that the routed layout has."""
    gates, inputs, order = {}, {}, []

    def visit(net):
        if net in inputs or net in gates:
            return
        found = frontier.find(new_sim.value(net), near)
        key = cut_key(new, net)
        if found is not None and net != root:
            inputs[net] = found
            return
        if key is not None:
            if key.startswith("1'b"):
                inputs[net] = (key, False)
                return
            raise PatchError(f"patch: {net} ({key}) has no net of the same function in the routed layout")
        name, _ = new.driver[net]
        master, connections = new.instances[name]
        gates[net] = name
        for pin in new.cells[master][0]:
            if pin in connections:
                visit(connections[pin])
        order.append(net)

    visit(root)
    return gates, inputs, order


# ------------------------------------------------------------------
# Mapping onto the spare kinds with the open synthesis tool
# ------------------------------------------------------------------

def write_patch_module(path, new, gates, inputs, root):
    names = {}
    ports = []
    for index, net in enumerate(sorted(inputs)):
        names[net] = f"in{index}"
        ports.append(f"in{index}")
    lines = [f"module patch ({', '.join(ports + ['out'])});"]
    lines += [f"  input {port};" for port in ports]
    lines.append("  output out;")
    for index, net in enumerate(sorted(gates)):
        names.setdefault(net, "out" if net == root else f"n{index}")
        if net != root:
            lines.append(f"  wire {names[net]};")
    for net in sorted(gates):
        name = gates[net]
        master, connections = new.instances[name]
        pins = [f".{pin}({names[connections[pin]]})" for pin in new.cells[master][0] if pin in connections]
        output = [pin for pin, value in connections.items() if value == net][0]
        pins.append(f".{output}({names[net]})")
        lines.append(f"  {master} g{len(lines)} ({', '.join(pins)});")
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")
    return {f"in{index}": net for index, net in enumerate(sorted(inputs))}


def map_patch(work, liberty, source):
    script = os.path.join(work, "map.ys")
    mapped = os.path.join(work, "mapped.json")
    open(script, "w").write(
        f"read_liberty -ignore_miss_func {liberty}\n"
        f"read_verilog {source}\n"
        "hierarchy -top patch\n"
        "flatten\n"
        "techmap\n"
        "opt -fast\n"
        "abc -g NAND,NOR,MUX\n"
        "opt_clean -purge\n"
        f"write_json {mapped}\n")
    result = subprocess.run(["yosys", "-q", "-s", script], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode:
        raise PatchError("mapping failed: " + result.stderr[-2000:])
    design = json.load(open(mapped))["modules"]["patch"]
    bits = {}
    for name, port in design["ports"].items():
        bits[port["bits"][0]] = name
    for name, item in design["netnames"].items():
        for bit in item["bits"]:
            bits.setdefault(bit, name)
    gates = []
    for name, cell in design["cells"].items():
        kind = GATE_KINDS.get(cell["type"])
        if kind is None:
            raise PatchError(f"mapping left a {cell['type']}, which no spare kind is")
        connections = {pin: cell["connections"][pin][0] for pin in cell["connections"]}
        gates.append((kind, connections))
    return gates, design["ports"]


# ------------------------------------------------------------------
# Spare cells on the layout
# ------------------------------------------------------------------

def read_def_places(path):
    places = {}
    text = open(path).read()
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for match in re.finditer(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        places[plain(match.group(1).replace("\\", ""))] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return places


def free_spares(routed, places):
    """Unused spare cells by kind: (name, place)."""
    spares = {kind: [] for kind in SPARE_KINDS}
    for name, (master, connections) in routed.instances.items():
        match = re.fullmatch(r"spare_r(\d+)_c(\d+)_(\w+)", name)
        if not match:
            continue
        member = match.group(3)
        for kind, members in SPARE_MEMBERS.items():
            if member in members:
                ties = {f"spare_r{match.group(1)}_c{match.group(2)}_{level}" for level in ("hi", "lo")}
                pins = SPARE_KINDS[kind][1]
                output = SPARE_KINDS[kind][2]
                if all(connections.get(pin) in ties for pin in pins) and output not in connections:
                    spares[kind].append((name, places[name]))
    return spares


# ------------------------------------------------------------------
# A net, or two, that the difference can be made from
# ------------------------------------------------------------------

def covering_terms(frontier, before, after, near, log):
    """Where the next state only rises (or only falls), terms g of one or
    two routed nets with after = before | g (or before & ~g) over the
    patterns, best first; each is proved before it is taken."""
    rises, falls = after & ~before, before & ~after
    if rises.any() and falls.any():
        return
    rising = bool(rises.any())
    need = rises if rising else falls
    forbid = ~after if rising else after
    keys = list(frontier.by_signature)
    matrix = np.frombuffer(b"".join(keys), dtype=np.uint64).reshape(len(keys), WORDS)
    candidates = []
    for inverted, values in ((False, matrix), (True, ~matrix)):
        covers = ~((need & ~values).any(axis=1))
        for index in np.nonzero(covers)[0]:
            overlap = int(sum(bin(int(word)).count("1") for word in (values[index] & forbid)))
            nets = frontier.by_signature[keys[index]]
            net = min(nets, key=lambda name: (frontier.distance(name, near), name))
            candidates.append((overlap, frontier.distance(net, near), net, inverted, values[index]))
    candidates.sort(key=lambda item: (item[0], item[1], item[2]))
    for item in candidates:
        if item[0] == 0:
            yield rising, [(item[2], item[3])]
    pool = candidates[:400]
    pairs = []
    for first in range(len(pool)):
        for second in range(first + 1, len(pool)):
            if ((pool[first][4] & pool[second][4]) & forbid).any():
                continue
            score = (pool[first][3] + pool[second][3], pool[first][1] + pool[second][1], pool[first][2], pool[second][2])
            pairs.append((score, pool[first], pool[second]))
    pairs.sort(key=lambda item: item[0])
    for _, first, second in pairs:
        yield rising, [(first[2], first[3]), (second[2], second[3])]


def term_gates(rising, terms, old_d):
    """Gates over the old next state and the term: (kind, {pin: net or
    'tie_hi'/'tie_lo' or gate index}); the last gate gives the new next state."""
    constant = "tie_hi" if rising else "tie_lo"
    gates = []
    if len(terms) == 1:
        net, inverted = terms[0]
        if inverted:
            gates.append(("mux2", {"A0": constant, "A1": old_d, "S": net}))
        else:
            gates.append(("mux2", {"A0": old_d, "A1": constant, "S": net}))
        return gates
    (first, first_inverted), (second, second_inverted) = terms
    if first_inverted and second_inverted:
        gates.append(("nor2", {"A": first, "B": second}))
        gates.append(("mux2", {"A0": old_d, "A1": constant, "S": 0}))
        return gates
    inputs = []
    for net, inverted in terms:
        if inverted:
            gates.append(("inv", {"A": net}))
            inputs.append(len(gates) - 1)
        else:
            inputs.append(net)
    gates.append(("nand2", {"A": inputs[0], "B": inputs[1]}))
    gates.append(("mux2", {"A0": constant, "A1": old_d, "S": len(gates) - 1}))
    return gates


def cone_gates(work, liberty, new, gates, inputs, root):
    """Revision 2's gates above the routed nets, mapped onto the spare
    kinds by the open synthesis tool."""
    port_nets = write_patch_module(os.path.join(work, "patch.v"), new, gates, inputs, root)
    mapped, ports = map_patch(work, liberty, os.path.join(work, "patch.v"))
    bit_of_port = {port["bits"][0]: name for name, port in ports.items()}
    driver = {}
    for index, (kind, connections) in enumerate(mapped):
        output = {"nand2": "Y", "nor2": "Y", "inv": "Y", "mux2": "Y"}[kind]
        driver[connections[output]] = index
    result = []
    for kind, connections in mapped:
        pins = {}
        names = {"nand2": {"A": "A", "B": "B"}, "nor2": {"A": "A", "B": "B"}, "inv": {"A": "A"},
                 "mux2": {"A": "A0", "B": "A1", "S": "S"}}[kind]
        for pin, spare_pin in names.items():
            bit = connections[pin]
            if bit in ("0", "1"):
                pins[spare_pin] = "tie_hi" if bit == "1" else "tie_lo"
            elif bit in driver:
                pins[spare_pin] = driver[bit]
            else:
                port = bit_of_port[bit]
                net = port_nets[port]
                routed_net, inverted = inputs[net]
                if inverted:
                    raise PatchError(f"patch: {net} stands inverted; the mapping takes it as it is")
                pins[spare_pin] = routed_net
        result.append((kind, pins))
    # The gate that drives the output goes last
    out_bit = ports["out"]["bits"][0]
    if out_bit in ("0", "1") or out_bit not in driver:
        raise PatchError("patch: the mapped output is not driven by a gate")
    last = driver[out_bit]
    order = [index for index in range(len(result)) if index != last] + [last]
    renumber = {old: new_index for new_index, old in enumerate(order)}
    ordered = []
    for index in order:
        kind, pins = result[index]
        ordered.append((kind, {pin: renumber[value] if isinstance(value, int) else value
                               for pin, value in pins.items()}))
    return ordered


# ------------------------------------------------------------------
# Proof of the patched cone against revision 2's
# ------------------------------------------------------------------

def verilog_name(text):
    return "\\" + text + " "


def cone_module(netlist, roots, inputs_out):
    """A module with the cones of the given nets, inputs named by their cut keys."""
    gate_lines, wires, seen = [], set(), set()
    for net in roots:
        gates, leaves = cone(netlist, net)
        for leaf, key in leaves:
            inputs_out[key] = leaf
        for name in gates:
            if name in seen:
                continue
            seen.add(name)
            master, connections = netlist.instances[name]
            pins = []
            for pin, value in connections.items():
                if pin in netlist.cells[master][0] or pin in netlist.cells[master][1]:
                    pins.append(f".{pin}({verilog_name('n_' + value)})")
                    wires.add(value)
            gate_lines.append(f"  {master} {verilog_name('g_' + name)} ({', '.join(pins)});")
    return gate_lines, wires


def prove(work, liberty, new, routed, root, old_d, gates):
    """yosys SAT proof that the routed nets with the patch gates give
    revision 2's next state."""
    os.makedirs(work, exist_ok=True)
    keys = {}
    gold_lines, gold_wires = cone_module(new, [root], keys)
    used = sorted({value for _, pins in gates for value in pins.values()
                   if isinstance(value, str) and value not in ("tie_hi", "tie_lo")})
    gate_keys = {}
    gate_lines, gate_wires = cone_module(routed, used, gate_keys)
    keys.update(gate_keys)
    for index, (kind, pins) in enumerate(gates):
        master, inputs, output = SPARE_KINDS[kind]
        connections = []
        for pin, value in pins.items():
            if value == "tie_hi":
                connections.append(f".{pin}(1'b1)")
            elif value == "tie_lo":
                connections.append(f".{pin}(1'b0)")
            elif isinstance(value, int):
                connections.append(f".{pin}(p{value})")
            else:
                connections.append(f".{pin}({verilog_name('n_' + value)})")
        connections.append(f".{output}(p{index})")
        gate_lines.append(f"  wire p{index};")
        gate_lines.append(f"  {master} patch{index} ({', '.join(connections)});")
    ports = sorted(k for k in keys if not k.startswith("1'b"))
    port_names = {key: f"x{index}" for index, key in enumerate(ports)}

    def module(name, lines, wires, netlist, output):
        text = [f"module {name} ({', '.join(port_names[key] for key in ports)}, out);"]
        text += [f"  input {port_names[key]};" for key in ports]
        text.append("  output out;")
        leaves = {}
        for key in ports:
            leaves[key] = port_names[key]
        for wire in sorted(wires):
            text.append(f"  wire {verilog_name('n_' + wire)};")
        for wire in sorted(wires):
            key = cut_key(netlist, wire)
            if key is not None:
                source = "1'b0" if key == "1'b0" else "1'b1" if key == "1'b1" else port_names[key]
                text.append(f"  assign {verilog_name('n_' + wire)} = {source};")
        text += lines
        text.append(f"  assign out = {output};")
        text.append("endmodule")
        return text

    for net in used + [old_d]:
        gate_wires.add(net)
    gold = module("gold", gold_lines, gold_wires | {root}, new, verilog_name("n_" + root))
    gate = module("gate", gate_lines, gate_wires, routed, f"p{len(gates) - 1}")
    source = os.path.join(work, "proof.v")
    open(source, "w").write("\n".join(gold + gate) + "\n")
    script = os.path.join(work, "proof.ys")
    open(script, "w").write(
        f"read_liberty -ignore_miss_func {liberty}\n"
        f"read_verilog {source}\n"
        "hierarchy -check\n"
        "flatten\n"
        "proc\n"
        "miter -equiv -flatten -make_assert gold gate miter\n"
        "hierarchy -top miter\n"
        "sat -verify -prove-asserts -show-ports miter\n")
    result = subprocess.run(["yosys", "-q", "-s", script], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    open(os.path.join(work, "proof.log"), "w").write(result.stdout + result.stderr)
    if result.returncode:
        raise PatchError(f"patch: the proof of {root} failed; see {work}/proof.log")
    return len(ports)


# ------------------------------------------------------------------
# Spare assignment and the change list
# ------------------------------------------------------------------

def group_of(name):
    match = re.fullmatch(r"(spare_r\d+_c\d+)_\w+", name)
    return match.group(1)


def nearest_spare(kind, spares, used, anchor):
    free = [item for item in spares[kind] if item[0] not in used]
    if not free:
        raise PatchError(f"patch: no free spare {kind} is left")
    name, place = min(free, key=lambda item: (abs(item[1][0] - anchor[0]) + abs(item[1][1] - anchor[1]), item[0]))
    used.add(name)
    return name, place


def place_gates(label, gates, spares, used, anchor, routed, shared):
    """Spare cells for the gates, nearest to the pins' centre first, and
    their pin changes: ('connect'|'disconnect', instance, pin, net). A gate
    that an earlier patch already built from the same nets is shared."""
    changes, placed, outputs = [], [], {}
    for index, (kind, pins) in enumerate(gates):
        master, inputs, output = SPARE_KINDS[kind]
        wanted = {}
        for pin in inputs:
            value = pins[pin]
            wanted[pin] = outputs[value] if isinstance(value, int) else value
        last = index == len(gates) - 1
        key = (kind, tuple(sorted(wanted.items())))
        if not last and key in shared and "tie_hi" not in wanted.values() and "tie_lo" not in wanted.values():
            outputs[index], spare, place = shared[key]
            placed.append((kind, spare, place, outputs[index], True))
            continue
        spare, place = nearest_spare(kind, spares, used, anchor)
        group = group_of(spare)
        current = routed.instances[spare][1]
        for pin in inputs:
            net = {"tie_hi": f"{group}_hi", "tie_lo": f"{group}_lo"}.get(wanted[pin], wanted[pin])
            if current.get(pin) != net:
                changes.append(("disconnect", spare, pin, current.get(pin)))
                changes.append(("connect", spare, pin, net))
        outputs[index] = f"eco_r2_{label}_next" if last else f"eco_r2_{label}_{index}"
        changes.append(("connect", spare, output, outputs[index]))
        shared[key] = (outputs[index], spare, place)
        placed.append((kind, spare, place, outputs[index], False))
    return changes, placed


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="revision 2's logic difference mapped onto spare cells")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--old", required=True, help="revision 1's synthesized netlist")
    parser.add_argument("--new", required=True, help="revision 2's synthesized netlist")
    parser.add_argument("--routed", required=True, help="release 1.2's routed netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="release 1.2's routed DEF")
    parser.add_argument("--out", required=True, help="folder of the change list and the work files")
    parser.add_argument("--self-test", action="store_true",
                        help="also prove a patch with a planted fault, which must fail, for each register")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    log_file = open(os.path.join(args.out, "patch.log"), "w")

    def log(text):
        print(text)
        log_file.write(text + "\n")

    cells = read_liberty(args.liberty)
    functions = functions_of(cells)
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    routed = Netlist(args.routed, cells)

    # Registers whose next state differs between the revisions
    changed, report = difference(old, new, functions, log)
    if tuple(changed) != tuple(sorted(EXPECTED)):
        raise PatchError(f"expected {', '.join(sorted(EXPECTED))} to differ, found {', '.join(changed) or 'none'}")

    places = read_def_places(args.def_file)
    routed_registers = registers(routed)
    new_registers = registers(new)
    frontier = Frontier(routed, functions, places)
    new_sim = Simulation(new, functions)
    log(f"patch: {len(frontier.by_signature)} functions among the routed layout's nets")
    spares = free_spares(routed, places)
    log("patch: free spares " + ", ".join(f"{kind} {len(items)}" for kind, items in spares.items()))

    used = set()
    shared = {}
    all_changes = []
    summary = {"difference": report, "patches": {}}
    for name in changed:
        label = {"u_control.u_registers.irq": "irq", "u_control.u_axi_lite.cfg_rdata[0]": "rdata0",
                 "u_control.u_axi_lite.cfg_rdata[1]": "rdata1"}[name]
        instance, old_d = routed_registers[name]
        near = places[instance]
        root = new_registers[name][1]
        work = os.path.join(args.out, label)
        os.makedirs(work, exist_ok=True)
        before = frontier.sim.value(old_d)
        after = new_sim.value(root)

        # A term of existing nets where one covers the difference, else
        # revision 2's cone above the nets that the layout has
        gates = None
        for attempt, (rising, nets) in enumerate(covering_terms(frontier, before, after, near, log)):
            if attempt == TERM_TRIES:
                break
            candidate = term_gates(rising, nets, old_d)
            text = " & ".join(("~" if inverted else "") + net for net, inverted in nets)
            try:
                inputs_proved = prove(work, args.liberty, new, routed, root, old_d, candidate)
            except PatchError:
                log(f"patch: {name}: the term {text} holds on the patterns, not in the proof")
                continue
            gates = candidate
            log(f"patch: {name}: the next state {'rises' if rising else 'falls'} by {text}")
            break
        if gates is None:
            cone_nets, inputs, _ = patch_cone(new, new_sim, frontier, root, near)
            log(f"patch: {name}: {len(cone_nets)} gates of revision 2 above {len(inputs)} routed nets")
            for net, (routed_net, inverted) in sorted(inputs.items()):
                log(f"patch:   {'~' if inverted else ''}{routed_net} for revision 2's {net}")
            gates = cone_gates(work, args.liberty, new, cone_nets, inputs, root)
            inputs_proved = prove(work, args.liberty, new, routed, root, old_d, gates)
        log(f"patch: {name}: {len(gates)} spare gates, proved equal to revision 2's next state over "
            f"{inputs_proved} inputs")

        # A planted fault must fail the proof: the first gate's kind or the
        # mux's data inputs swapped
        if args.self_test:
            faulty = [(kind, dict(pins)) for kind, pins in gates]
            kind, pins = faulty[0]
            if kind == "mux2":
                pins["A0"], pins["A1"] = pins["A1"], pins["A0"]
            else:
                faulty[0] = ({"nand2": "nor2", "nor2": "nand2", "inv": "buf"}[kind], pins)
            try:
                prove(os.path.join(work, "fault"), args.liberty, new, routed, root, old_d, faulty)
            except PatchError:
                log(f"patch: {name}: PASS the planted fault ({faulty[0][0]} in place of {kind}) fails the proof")
            else:
                raise PatchError(f"{name}: the proof passed a patch with a planted fault")

        # Spares nearest to the pins that the gates join
        pins = [places[instance]]
        for _, connections in gates:
            for value in connections.values():
                if isinstance(value, str) and value in routed.driver:
                    pins.append(places.get(routed.driver[value][0], places[instance]))
        anchor = (sum(p[0] for p in pins) / len(pins), sum(p[1] for p in pins) / len(pins))
        changes, placed = place_gates(label, gates, spares, used, anchor, routed, shared)
        all_changes += changes
        all_changes += [("disconnect", instance, "D", old_d), ("connect", instance, "D", f"eco_r2_{label}_next")]
        summary["patches"][name] = {
            "register": instance, "old_next": old_d, "anchor_um": [round(anchor[0], 1), round(anchor[1], 1)],
            "gates": [{"kind": kind, "spare": spare, "place_um": list(place), "output": net, "shared": reused,
                       "pins": {pin: value if not isinstance(value, int) else f"gate {value}"
                                for pin, value in connections.items()}}
                      for (kind, connections), (kind, spare, place, net, reused) in zip(gates, placed)]}
        for kind, spare, place, net, reused in placed:
            distance = abs(place[0] - anchor[0]) + abs(place[1] - anchor[1])
            log(f"patch:   {kind:5s} {spare:22s} at ({place[0]:.1f}, {place[1]:.1f}), {distance:.0f} um from the "
                f"pins' centre, drives {net}{' (shared)' if reused else ''}")

    with open(os.path.join(args.out, "changes.txt"), "w") as out:
        out.write("# Revision 2's pin changes on release 1.2's routed layout, generated by eco/r2/patch.py\n")
        out.write("# action      instance                                   pin  net\n")
        for action, instance, pin, net in all_changes:
            out.write(f"{action:12s} {instance:42s} {pin:4s} {net}\n")
    json.dump(summary, open(os.path.join(args.out, "patch.json"), "w"), indent=2)
    log(f"patch: {len(all_changes)} pin changes, {len(used)} spare cells used")


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print(f"patch: FAIL {error}")
        sys.exit(1)
