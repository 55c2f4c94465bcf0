#!/usr/bin/env python3
# ------------------------------------------------------------------
# difference.py : register-level difference of two synthesized netlists
# ------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import time

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "r2"))
import patch  # noqa: E402

SCAN_PORTS = ("scan_mode", "scan_en")
KIND_ORDER = ("removed", "added", "clock", "clear", "set", "next", "enable", "macro", "output")
TRACE_STEPS = 400
CONSTANT_DEPTH = 8
PROOF_SECONDS = 1800


class DifferenceError(Exception):
    pass


# ------------------------------------------------------------------
# Liberty: the pins of each sequential cell by role
# ------------------------------------------------------------------

def expression_pins(text):
    return sorted(set(re.findall(r"[A-Za-z_]\w*", text or "")))


def pin_sense(text):
    """A single-pin expression as (pin, inverted), else None."""
    match = re.fullmatch(r"\s*(!)?\s*\(?\s*([A-Za-z_]\w*)\s*\)?\s*(')?\s*", text or "")
    if match is None:
        return None
    return match.group(2), bool(match.group(1)) != bool(match.group(3))


def read_sequential(path, cells):
    """Cell -> its kind ('ff', 'latch' or 'gate') and the roles of its pins."""
    text = open(path).read()
    starts = [(match.start(), match.group(1))
              for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
    table = {}
    for group in re.finditer(r"\n\s*(ff|latch|statetable)\s*\([^)]*\)\s*\{([^}]*)\}", text):
        owner = [name for start, name in starts if start < group.start()][-1]
        attributes = dict(re.findall(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", group.group(2)))
        inputs = cells[owner][0]
        if group.group(1) == "statetable":
            clock = "CLK" if "CLK" in inputs else None
            if clock is None:
                raise DifferenceError(f"liberty: {owner}'s state table has no CLK pin")
            table[owner] = {"kind": "gate", "clock": clock, "next": None,
                            "data": [pin for pin in inputs if pin != clock], "clear": None, "preset": None}
            continue
        if group.group(1) == "ff":
            clock, data = attributes.get("clocked_on"), attributes.get("next_state")
        else:
            clock, data = attributes.get("enable"), attributes.get("data_in")
        table[owner] = {"kind": group.group(1), "clock": clock, "next": data,
                        "data": expression_pins(data), "clear": attributes.get("clear"),
                        "preset": attributes.get("preset")}
    return table


# ------------------------------------------------------------------
# Netlist view: registers, clock gates, macros and their state keys
# ------------------------------------------------------------------

class Design:
    def __init__(self, path, cells, sequential, functions, same=None):
        self.netlist = patch.Netlist(path, cells)
        self.cells = cells
        self.sequential = sequential
        self.functions = functions
        self.same = same or {}
        self.registers, self.gates, self.macros = {}, {}, {}
        self.split_buses()
        for name, (master, _) in self.netlist.instances.items():
            if name.startswith("spare_"):
                continue
            info = sequential.get(master)
            if master not in cells:
                self.macros[name] = name
            elif info is None:
                continue
            elif info["kind"] == "gate":
                self.gates[name] = name
            else:
                register = patch.register_name(name)
                if register in self.registers:
                    raise DifferenceError(f"{path}: two instances for the register {register}")
                self.registers[register] = name
        self.simulation = self.make_simulation()
        self.constants = {}

    def split_buses(self):
        """Macro pins joined to concatenations, split into one pin a bit."""
        netlist = self.netlist
        for name, (master, connections) in netlist.instances.items():
            if master in self.cells:
                continue
            for pin, value in list(connections.items()):
                if not value.startswith("{"):
                    continue
                bits = [patch.plain(item.strip()) for item in value.strip("{}").split(",")]
                del connections[pin]
                netlist.driver.pop(value, None)
                netlist.loads.pop(value, None)
                for index, net in enumerate(reversed(bits)):
                    bit_pin = f"{pin}[{index}]"
                    connections[bit_pin] = net
                    if pin.startswith("A_DOUT"):
                        netlist.driver[net] = (name, bit_pin)
                    else:
                        netlist.loads.setdefault(net, []).append((name, bit_pin))

    def state_key(self, instance, pin):
        name = patch.register_name(instance)
        return f"{self.same.get(name, name)}/{pin}"

    def outputs_of(self, instance):
        master, connections = self.netlist.instances[instance]
        if master in self.cells:
            return [(pin, connections[pin]) for pin in self.cells[master][1] if pin in connections]
        return [(pin, net) for pin, net in connections.items() if pin.startswith("A_DOUT")]

    def inputs_of(self, instance):
        master, connections = self.netlist.instances[instance]
        if master in self.cells:
            return [(pin, connections[pin]) for pin in self.cells[master][0] if pin in connections]
        return [(pin, net) for pin, net in connections.items() if not pin.startswith("A_DOUT")]

    def make_simulation(self):
        simulation = patch.Simulation(self.netlist, self.functions)
        for port in SCAN_PORTS:
            if port in self.netlist.ports:
                simulation.values[port] = simulation.ZERO
        for name in self.netlist.instances:
            if self.netlist.is_cut(name):
                for pin, net in self.outputs_of(name):
                    simulation.values[net] = patch.variable(self.state_key(name, pin))
        return simulation

    def gating(self, register):
        """The clock gates on a register's clock and the nets of their enables."""
        instance = self.registers[register]
        master, connections = self.netlist.instances[instance]
        clock = pin_sense(self.sequential[master]["clock"])
        if clock is None:
            return []
        _, _, passed = self.trace(connections.get(clock[0], "1'b0"))
        enables = []
        for gate in passed:
            gate_master, gate_connections = self.netlist.instances[gate]
            enables.append([gate_connections.get(pin, "1'b0") for pin in self.sequential[gate_master]["data"]])
        return enables

    def next_state(self, register):
        """The next state, held where a clock gate on the register's clock is closed."""
        instance = self.registers[register]
        master, connections = self.netlist.instances[instance]
        info = self.sequential[master]
        if info["next"].strip() != "D" or "Q" not in self.cells[master][1]:
            raise DifferenceError(f"{master}: only cells whose next state is D and with a Q pin are compared")
        data = self.simulation.value(connections.get("D", "1'b0"))
        enabled = patch.Simulation.ONE
        for nets in self.gating(register):
            open_gate = patch.Simulation.ZERO
            for net in nets:
                open_gate = open_gate | self.simulation.value(net)
            enabled = enabled & open_gate
        held = patch.variable(self.state_key(instance, "Q"))
        return (data & enabled) | (held & ~enabled)

    # ------------------------------------------------------------------
    # Connections traced back through buffers, inverters and clock gates
    # ------------------------------------------------------------------

    def truth_table(self, master, pin, fixed):
        """The output's truth table over the free inputs: (table, free pins, row mask)."""
        inputs = self.cells[master][0]
        free = [name for name in inputs if name not in fixed]
        rows = 1 << len(free)
        mask = np.uint64((1 << rows) - 1) if rows < 64 else ~np.uint64(0)
        local = {}
        for name in inputs:
            if name in fixed:
                local[name] = np.array([mask if fixed[name] else 0], dtype=np.uint64)
            else:
                index = free.index(name)
                column = sum(1 << row for row in range(rows) if (row >> index) & 1)
                local[name] = np.array([column], dtype=np.uint64)
        zero, one = np.zeros(1, dtype=np.uint64), np.array([mask], dtype=np.uint64)
        value = eval(self.functions[(master, pin)], {"v": local, "ZERO": zero, "ONE": one})
        return int(value[0]) & int(mask), free, int(mask)

    def constant(self, net, depth=0):
        """0 or 1 where the net is constant with the scan ports at 0, else None."""
        if net in self.constants:
            return self.constants[net]
        value = None
        if net in ("1'b0", "1'b1"):
            value = int(net[-1])
        elif self.netlist.ports.get(net) == "input":
            value = 0 if net in SCAN_PORTS else None
        elif net in self.netlist.driver and depth < CONSTANT_DEPTH:
            name, pin = self.netlist.driver[net]
            if not self.netlist.is_cut(name):
                master, connections = self.netlist.instances[name]
                fixed = {}
                for input_pin in self.cells[master][0]:
                    level = self.constant(connections.get(input_pin, "1'b0"), depth + 1)
                    if level is not None:
                        fixed[input_pin] = level
                table, _, mask = self.truth_table(master, pin, fixed)
                value = 0 if table == 0 else 1 if table == mask else None
        if value is not None or depth == 0:
            self.constants[net] = value
        return value

    def trace(self, net):
        """(source, inverted, clock gates passed) of a net with the scan ports at 0."""
        inverted, passed = False, []
        for _ in range(TRACE_STEPS):
            level = self.constant(net)
            if level is not None:
                return f"const{level ^ inverted}", False, passed
            if self.netlist.ports.get(net) == "input":
                return net, inverted, passed
            if net not in self.netlist.driver:
                return f"open {net}", inverted, passed
            name, pin = self.netlist.driver[net]
            master, connections = self.netlist.instances[name]
            if name in self.gates:
                passed.append(name)
                net = connections[self.sequential[master]["clock"]]
                continue
            if self.netlist.is_cut(name):
                source = self.state_key(name, pin)
                return source[:-2] if source.endswith("/Q") else source, inverted, passed
            fixed = {}
            for input_pin in self.cells[master][0]:
                level = self.constant(connections.get(input_pin, "1'b0"))
                if level is not None:
                    fixed[input_pin] = level
            table, free, mask = self.truth_table(master, pin, fixed)
            follows = None
            for index, input_pin in enumerate(free):
                column = sum(1 << row for row in range(mask.bit_length()) if (row >> index) & 1)
                if table == column:
                    follows = (input_pin, False)
                elif table == mask & ~column:
                    follows = (input_pin, True)
            if follows is None:
                return f"logic {master}", inverted, passed
            inverted ^= follows[1]
            net = connections[follows[0]]
        raise DifferenceError(f"{self.netlist.path}: the trace from {net} does not end")

    def connection(self, instance, role):
        """A register's clock, clear or set connection as text."""
        master, connections = self.netlist.instances[instance]
        info = self.sequential[master]
        expression = info[role]
        if not expression:
            return "none"
        sense = pin_sense(expression)
        if sense is None:
            return f"function {expression}"
        pin, active_low = sense
        source, inverted, passed = self.trace(connections.get(pin, "1'b0"))
        via = "".join(f" via {gate}" for gate in passed)
        if source.startswith("const"):
            active = int(source[-1]) == (0 if active_low else 1)
            if role == "clock":
                return "tied"
            return "tied on" if active else "tied off"
        low = active_low != inverted
        if role == "clock":
            if info["kind"] == "ff":
                return f"{source} {'fall' if low else 'rise'}{via}"
            return f"{source} {'low' if low else 'high'}{via}"
        return f"{source} {'low' if low else 'high'}{via}"


# ------------------------------------------------------------------
# The finder
# ------------------------------------------------------------------

def find(old, new, log):
    items = []
    common = sorted(set(old.registers) & set(new.registers))
    for register in sorted(set(old.registers) - set(new.registers)):
        items.append(f"removed {register}")
    for register in sorted(set(new.registers) - set(old.registers)):
        items.append(f"added {register}")
    log(f"difference: {len(old.registers)} registers before, {len(new.registers)} after, {len(common)} common")

    # Clock, clear and set connections
    sources = {}
    for register in common:
        for role, word in (("clock", "clock"), ("clear", "clear"), ("preset", "set")):
            before = old.connection(old.registers[register], role)
            after = new.connection(new.registers[register], role)
            if before != after:
                items.append(f"{word} {register} {before} -> {after}")
            source = f"{word} {re.sub(r' via .*', ' via clock gates', after)}"
            sources[source] = sources.get(source, 0) + 1
    for source, count in sorted(sources.items()):
        log(f"difference: {count:6d} common registers with the new {source}")

    # Next states over random patterns
    for register in common:
        if not np.array_equal(old.next_state(register), new.next_state(register)):
            items.append(f"next {register}")
    log(f"difference: next states of {len(common)} registers compared over {patch.WORDS * 64} patterns")

    # Clock gate enables, macro inputs and output ports
    for kind, old_set, new_set in (("enable", old.gates, new.gates), ("macro", old.macros, new.macros)):
        for name in sorted(set(old_set) - set(new_set)):
            items.append(f"removed {name}")
        for name in sorted(set(new_set) - set(old_set)):
            items.append(f"added {name}")
        for name in sorted(set(old_set) & set(new_set)):
            old_pins, new_pins = dict(old.inputs_of(name)), dict(new.inputs_of(name))
            if kind == "enable":
                clock = old.sequential[old.netlist.instances[name][0]]["clock"]
                old_pins.pop(clock, None)
                new_pins.pop(clock, None)
            for pin in sorted(set(old_pins) | set(new_pins)):
                if pin not in old_pins or pin not in new_pins or not np.array_equal(
                        old.simulation.value(old_pins[pin]), new.simulation.value(new_pins[pin])):
                    items.append(f"{kind} {name}/{pin}")
    for port in sorted(port for port, kind in new.netlist.ports.items() if kind == "output"):
        if old.netlist.ports.get(port) != "output":
            items.append(f"added {port}")
        elif not np.array_equal(old.simulation.value(port), new.simulation.value(port)):
            items.append(f"output {port}")
    for port in sorted(port for port, kind in old.netlist.ports.items() if kind == "output"):
        if new.netlist.ports.get(port) != "output":
            items.append(f"removed {port}")
    log(f"difference: {len(old.gates)} clock gates, {len(old.macros)} macros and the output ports compared")
    return sorted(set(items), key=item_order)


def item_order(item):
    word, rest = item.split(" ", 1)
    return KIND_ORDER.index(word) if word in KIND_ORDER else len(KIND_ORDER), rest


def read_expected(path):
    items = []
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if line:
            items.append(" ".join(line.split()))
    return items


def compare(found, expected, log):
    missing = [item for item in expected if item not in found]
    extra = [item for item in found if item not in expected]
    for item in missing:
        log(f"difference: expected only: {item}")
    for item in extra:
        log(f"difference: found only:    {item}")
    return not missing and not extra


# ------------------------------------------------------------------
# Proof: both netlists cut at their state, compared with ABC
# ------------------------------------------------------------------

def escaped(net):
    return "\\n_" + net + " "


def compared_points(design, items):
    """Key -> net of every point that the proof compares."""
    skip = set()
    for item in items:
        word, rest = item.split(" ", 1)
        register = rest.split(" ", 1)[0]
        skip.add((word, register))
    points = {}
    for register, instance in design.registers.items():
        if ("removed", register) in skip or ("added", register) in skip:
            continue
        master, connections = design.netlist.instances[instance]
        info = design.sequential[master]
        roles = (("next", info["data"]), ("clock", expression_pins(info["clock"])),
                 ("clear", expression_pins(info["clear"])), ("set", expression_pins(info["preset"])))
        for word, pins in roles:
            if (word, register) in skip:
                continue
            for pin in pins:
                net = connections.get(pin, "1'b0")
                if word == "next":
                    points[f"{register}/{pin}"] = ("held", net, design.gating(register),
                                                    design.state_key(instance, "Q"))
                else:
                    points[f"{register}/{pin}"] = ("net", net)
    for kind, names in (("enable", design.gates), ("macro", design.macros)):
        for name in names:
            for pin, net in design.inputs_of(name):
                if (kind, f"{name}/{pin}") not in skip and ("removed", name) not in skip \
                        and ("added", name) not in skip:
                    points[f"{name}/{pin}"] = ("net", net)
    for port, kind in design.netlist.ports.items():
        if kind == "output" and ("output", port) not in skip:
            points[f"port/{port}"] = ("net", port)
    return points


def cut_module(design, module, inputs, outputs, points):
    """The netlist with its state cut: state and ports as inputs, compared points as outputs."""
    netlist = design.netlist
    lines = [f"module {module} ({', '.join(list(inputs.values()) + list(outputs.values()))});"]
    lines += [f"  input {name};" for name in inputs.values()]
    lines += [f"  output {name};" for name in outputs.values()]
    nets, body = set(), []
    for name, (master, connections) in netlist.instances.items():
        if netlist.is_cut(name) or name.startswith("spare_"):
            continue
        pins = []
        for pin, net in connections.items():
            if net in ("1'b0", "1'b1"):
                pins.append(f".{pin}({net})")
            else:
                pins.append(f".{pin}({escaped(net)})")
                nets.add(net)
        body.append(f"  {master} {escaped(name)}({', '.join(pins)});")
    for point in points.values():
        nets.add(point[1])
        if point[0] == "held":
            nets.update(net for group in point[2] for net in group)
    used = {net for net in nets if net not in ("1'b0", "1'b1")}
    lines += [f"  wire {escaped(net)};" for net in sorted(used)]
    for net in sorted(used):
        key = state_input(design, net)
        if key is not None:
            source = "1'b0" if key == "scan" else inputs[key]
            lines.append(f"  assign {escaped(net)} = {source};")
    lines += body
    def reference(net):
        return net if net in ("1'b0", "1'b1") else escaped(net)

    for key, name in outputs.items():
        point = points[key]
        if point[0] == "net":
            lines.append(f"  assign {name} = {reference(point[1])};")
            continue
        _, data, groups, held = point
        if not groups:
            lines.append(f"  assign {name} = {reference(data)};")
            continue
        enabled = " & ".join("(" + " | ".join(reference(net) for net in group) + ")" for group in groups)
        lines.append(f"  assign {name} = ({enabled}) ? {reference(data)} : {inputs[held]};")
    lines.append("endmodule")
    return lines


def state_input(design, net):
    """The shared input that a net stands for, or None where a gate drives it."""
    netlist = design.netlist
    if net in netlist.driver:
        name, pin = netlist.driver[net]
        if netlist.is_cut(name):
            return design.state_key(name, pin)
        return None
    if netlist.ports.get(net) == "input":
        return "scan" if net in SCAN_PORTS else f"port/{net}"
    return f"open/{net}"


def prove(old, new, items, liberty, work, log):
    os.makedirs(work, exist_ok=True)
    start = time.time()
    old_points, new_points = compared_points(old, items), compared_points(new, items)
    if set(old_points) != set(new_points):
        only = sorted(set(old_points) ^ set(new_points))
        raise DifferenceError(f"proof: compared points differ between the netlists: {', '.join(only[:8])}")
    keys = set()
    for design in (old, new):
        for net in design.netlist.driver.keys() | set(design.netlist.ports):
            key = state_input(design, net)
            if key is not None:
                keys.add(key)
        for net in (n for _, (_, c) in design.netlist.instances.items() for n in c.values()):
            if net not in design.netlist.driver and net not in ("1'b0", "1'b1"):
                keys.add(state_input(design, net))
    keys.discard("scan")
    inputs = {key: f"x{index}" for index, key in enumerate(sorted(keys))}
    outputs = {key: f"y{index}" for index, key in enumerate(sorted(old_points))}

    # Scan ports are tied low on both sides, as in the finder's patterns
    sides = ["\n".join(cut_module(design, module, inputs, outputs, points))
             for design, module, points in ((old, "old_cut", old_points), (new, "new_cut", new_points))]
    ports = list(inputs.values())
    miter = [f"module miter ({', '.join(ports)}, differ);"]
    miter += [f"  input {name};" for name in ports]
    miter.append(f"  output [{len(outputs) - 1}:0] differ;")
    miter.append(f"  wire [{len(outputs) - 1}:0] old_points, new_points;")
    for module, bus in (("old_cut", "old_points"), ("new_cut", "new_points")):
        connections = [f".{name}({name})" for name in ports]
        connections += [f".{name}({bus}[{index}])" for index, name in enumerate(outputs.values())]
        miter.append(f"  {module} u_{module} ({', '.join(connections)});")
    miter.append("  assign differ = old_points ^ new_points;")
    miter.append("endmodule")
    source = os.path.join(work, "miter.v")
    with open(source, "w") as out:
        out.write(sides[0] + "\n\n" + sides[1] + "\n\n" + "\n".join(miter) + "\n")
    with open(os.path.join(work, "points.txt"), "w") as out:
        for index, key in enumerate(outputs):
            out.write(f"{index} {key}\n")

    aiger = os.path.join(work, "miter.aig")
    script = os.path.join(work, "miter.ys")
    with open(script, "w") as out:
        out.write(f"read_liberty -ignore_miss_func {liberty}\n"
                  f"read_verilog {source}\n"
                  "hierarchy -check -top miter\n"
                  "flatten\n"
                  "setundef -undriven -zero\n"
                  "opt_clean -purge\n"
                  "aigmap\n"
                  f"write_aiger -map {work}/miter.map {aiger}\n"
                  "stat\n")
    run(["yosys", "-q", "-l", os.path.join(work, "yosys.log"), "-s", script], work, "yosys")
    if subprocess.run(["grep", "-q", "\\$_DFF\\|\\$dff\\|\\$_DLATCH", os.path.join(work, "yosys.log")]).returncode == 0:
        raise DifferenceError("proof: the cut netlists still hold state elements")
    # iprove checks every output of the miter; &cec -m passed a planted difference on a second output
    abc = run(["yosys-abc", "-c", f"read_aiger {aiger}; print_stats; strash; iprove"], work, "abc")
    open(os.path.join(work, "abc.log"), "w").write(abc)
    seconds = time.time() - start
    verdict = re.search(r"^(UNSATISFIABLE|SATISFIABLE|UNDECIDED)\b(?: \(output = (\d+)\))?", abc, re.M)
    if verdict is None or verdict.group(1) != "UNSATISFIABLE":
        if verdict is not None and verdict.group(1) == "SATISFIABLE":
            point = list(outputs)[int(verdict.group(2))] if verdict.group(2) else "unknown"
            raise DifferenceError(f"proof: not equivalent at {point}; see {work}/abc.log")
        raise DifferenceError(f"proof: undecided; see {work}/abc.log")
    log(f"proof: PASS {len(outputs)} compared points over {len(inputs)} inputs equal, {seconds:.0f} s")
    return len(outputs), seconds


def run(command, work, label):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=PROOF_SECONDS,
                                env=dict(os.environ, TMPDIR="/tmp"))
    except subprocess.TimeoutExpired:
        raise DifferenceError(f"proof: {label} did not finish in {PROOF_SECONDS} s")
    if result.returncode:
        raise DifferenceError(f"proof: {label} failed: {(result.stdout + result.stderr)[-1500:]}")
    return result.stdout + result.stderr


# ------------------------------------------------------------------
# Self-test: planted changes in copies of the new netlist
# ------------------------------------------------------------------

def plant(new_path, directory, new, log):
    text = open(new_path).read()
    plants = {}

    def reference(net):
        return net if re.fullmatch(r"\w+", net) else "\\" + net + " "

    # Clear of a common register moved to the tie-hi net
    register = "u_control.u_registers.ack_seen"
    instance = new.registers[register]
    master, connections = new.netlist.instances[instance]
    pattern = re.compile(re.escape(instance) + r"\s*\((.*?)\);", re.S)
    match = pattern.search(text)
    tie = [net for net, (name, _) in new.netlist.driver.items()
           if new.netlist.instances[name][0] == "sg13g2_tiehi"][0]
    body = re.sub(r"\.RESET_B\([^()]*\)", f".RESET_B({reference(tie)})", match.group(1))
    plants["clear"] = (text[:match.start(1)] + body + text[match.end(1):],
                       f"clear {register} {new.connection(instance, 'clear')} -> tied off")

    # One register taken out, its output left to a tie-lo cell
    register = "u_control.u_registers.done_seen"
    instance = new.registers[register]
    match = re.search(r"\n\s*\w+\s+" + re.escape("\\" + instance) + r"\s*\(.*?\);", text, re.S)
    q_net = new.netlist.instances[instance][1]["Q"]
    replacement = f"\n  sg13g2_tielo planted_tie (.L_LO({reference(q_net)}));"
    plants["removed"] = (text[:match.start()] + replacement + text[match.end():], f"removed {register}")

    # A NAND in the cone of a register's D swapped for a NOR
    for register in sorted(new.registers):
        instance = new.registers[register]
        d_net = new.netlist.instances[instance][1].get("D")
        driver = new.netlist.driver.get(d_net)
        if driver and new.netlist.instances[driver[0]][0] == "sg13g2_nand2_1":
            gate = driver[0]
            break
    match = re.search(r"\n(\s*)sg13g2_nand2_1(\s+" + re.escape(gate if gate.startswith("_") else "\\" + gate)
                      + r"\s*\()", text)
    plants["gate"] = (text[:match.start()] + f"\n{match.group(1)}sg13g2_nor2_1{match.group(2)}" + text[match.end():],
                      f"next {register}")
    paths = {}
    for kind, (content, item) in plants.items():
        path = os.path.join(directory, f"planted_{kind}.v")
        open(path, "w").write(content)
        paths[kind] = (path, item)
        log(f"self-test: planted {kind}: {item}")
    return paths


def self_test(args, old, cells, sequential, functions, expected, new, log):
    os.makedirs(args.self_test, exist_ok=True)
    planted = plant(args.new, args.self_test, new, log)
    failures = 0
    for kind, (path, item) in planted.items():
        faulty = Design(path, cells, sequential, functions)
        found = find(old, faulty, lambda text: None)
        if item in found and not compare(found, expected, lambda text: None):
            log(f"self-test: PASS planted {kind} found as '{item}', so the lists differ")
        else:
            log(f"self-test: FAIL planted {kind} not found as '{item}'")
            failures += 1

        # The proof alone must reject the gate swap too
        if kind == "gate":
            try:
                prove(old, faulty, expected, args.liberty, os.path.join(args.self_test, "proof_gate"), log)
            except DifferenceError as error:
                log(f"self-test: PASS the proof rejects the planted gate: {error}")
            else:
                log("self-test: FAIL the proof passes the planted gate")
                failures += 1
    return failures


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="register-level difference of two synthesized netlists")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--old", required=True, help="the earlier revision's synthesized netlist")
    parser.add_argument("--new", required=True, help="the later revision's synthesized netlist")
    parser.add_argument("--expected", required=True, help="the expected difference, one item a line")
    parser.add_argument("--out", required=True, help="folder of the found list, the log and the proof")
    parser.add_argument("--same", action="append", default=[], metavar="OLD=NEW",
                        help="read the old netlist's register OLD as the new netlist's register NEW")
    parser.add_argument("--self-test", metavar="DIR",
                        help="also check that planted changes in copies of the new netlist are caught")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    log_file = open(os.path.join(args.out, "difference.log"), "w")

    def log(text):
        print(text, flush=True)
        log_file.write(text + "\n")
        log_file.flush()

    same = {}
    for pair in args.same:
        if "=" not in pair:
            raise DifferenceError(f"--same {pair}: OLD=NEW expected")
        before, after = pair.split("=", 1)
        same[before] = after
    cells = patch.read_liberty(args.liberty)
    sequential = read_sequential(args.liberty, cells)
    functions = patch.functions_of(cells)
    old = Design(args.old, cells, sequential, functions, same)
    new = Design(args.new, cells, sequential, functions)
    for before, after in same.items():
        if before not in old.registers or after not in new.registers:
            raise DifferenceError(f"--same {before}={after}: no such register pair")
        log(f"difference: the old {before} is read as the new {after}")

    # Found list against the expected list
    expected = read_expected(args.expected)
    found = find(old, new, log)
    with open(os.path.join(args.out, "found.txt"), "w") as out:
        out.write("# Register-level difference found by eco/r4/difference.py\n")
        out.write(f"# old {args.old}\n# new {args.new}\n")
        for pair in args.same:
            out.write(f"# same {pair}\n")
        out.write("\n".join(found) + "\n")
    for item in found:
        log(f"found: {item}")
    status = 0
    if compare(found, expected, log):
        log(f"difference: PASS the {len(found)} items found are the {len(expected)} expected")
    else:
        log("difference: FAIL the found list differs from the expected list")
        status = 1

    if status == 0:
        prove(old, new, found, args.liberty, os.path.join(args.out, "proof"), log)

    if args.self_test:
        failures = self_test(args, old, cells, sequential, functions, expected, new, log)
        if failures:
            log(f"self-test: FAIL {failures} planted changes were missed")
            status = 1
        else:
            log("self-test: PASS every planted change was caught")
    return status


if __name__ == "__main__":
    try:
        sys.exit(main())
    except DifferenceError as error:
        print(f"difference: FAIL {error}")
        sys.exit(1)
    except patch.PatchError as error:
        print(f"difference: FAIL {error}")
        sys.exit(1)
