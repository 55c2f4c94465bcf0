#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_floorplan.py : placed design against floorplan and scan rules
# ------------------------------------------------------------------
"""Hold a placed DEF and the flow settings to the floorplan and scan rules."""

import argparse
import fnmatch
import re
import sys
import tkinter
import tomllib
from dataclasses import dataclass, field
from pathlib import Path

SETTINGS = Path("flow/settings.tcl")
LIMITS = Path("signoff/fulmar.limits.toml")

STORES = {
    "line": "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "cell": "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "weight": "RM_IHPSG13_1P_256x64_c2_bm_bist",
}
STORE_COUNTS = {"line": 4, "cell": 4, "weight": 2}

WEST_PORTS = ["pix_*", "det_*"]
SOUTH_PORTS = ["cfg_*", "irq", "scan_*"]
MIDDLE_PORTS = ["clk", "clk_cfg", "rst_n", "rst_cfg_n"]
MIDDLE_REACH = 50.0
CLOCK_PORTS = {"clk", "clk_cfg"}
SCAN_BALANCE = 0.02


# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

def read_settings(path, overrides):
    """Variables of the flow settings, read by a Tcl interpreter."""
    tcl = tkinter.Tcl()
    tcl.eval(f"source {{{path}}}")
    for name, value in overrides.items():
        tcl.eval(f"set {name} {{{value}}}")
    names = tcl.eval("info globals").split()
    settings = {}
    for name in names:
        if tcl.eval(f"array exists {name}") == "1" or name in ("env", "tcl_platform"):
            continue
        settings[name] = tcl.eval(f"set {name}")
    settings["_tcl"] = tcl
    return settings


def tcl_list(settings, name):
    return list(settings["_tcl"].splitlist(settings[name]))


@dataclass
class Master:
    width: float = 0.0
    height: float = 0.0
    block: bool = False
    pins: dict = field(default_factory=dict)


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters.setdefault(words[1], Master())
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master.block = words[1] == "BLOCK"
            elif words[0] == "SIZE":
                master.width, master.height = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                master.pins[pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


@dataclass
class Component:
    name: str
    master: str
    status: str
    x: float
    y: float
    orient: str


@dataclass
class Design:
    units: float = 1000.0
    die: tuple = (0, 0, 0, 0)
    core: tuple = (0, 0, 0, 0)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    blockages: list = field(default_factory=list)
    supply_shapes: list = field(default_factory=list)
    supply_pin_layers: set = field(default_factory=set)
    nets: dict = field(default_factory=dict)
    pin_net: dict = field(default_factory=dict)


def statements(lines):
    """Yield each '- ... ;' statement of a DEF section as one string."""
    text = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("- "):
            text = [stripped]
        elif text:
            text.append(stripped)
        if text and stripped.endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = Design()
    sections = {}
    current = None
    rows = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if current:
            if words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
            else:
                sections[current].append(line)
            continue
        if words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
            current = words[0]
            sections[current] = []
        elif words[0] == "UNITS":
            design.units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            design.die = tuple(value / design.units for value in numbers[:4])
        elif words[0] == "ROW":
            rows.append(words)
    unit = design.units

    # Core: the rows' bounding box
    boxes = []
    for row in rows:
        x, y, count = float(row[3]), float(row[4]), int(row[7])
        step = float(row[11]) if len(row) > 11 else 0.0
        boxes.append((x, y, x + count * step, y + 3780.0))
    design.core = tuple(value / unit for value in (
        min(box[0] for box in boxes), min(box[1] for box in boxes),
        max(box[2] for box in boxes), max(box[3] for box in boxes)))

    placed = re.compile(r"\+\s*(PLACED|FIXED|COVER|UNPLACED)(?:\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?")
    for statement in statements(sections.get("COMPONENTS", [])):
        words = statement.split()
        match = placed.search(statement)
        status, x, y, orient = match.groups() if match else ("UNPLACED", None, None, None)
        name = words[1].replace("\\", "")
        design.components[name] = Component(name, words[2], status,
                                            float(x or 0) / unit, float(y or 0) / unit, orient or "")

    for statement in statements(sections.get("PINS", [])):
        name = statement.split()[1].replace("\\", "")
        net = re.search(r"\+\s*NET\s+(\S+)", statement)
        layers = re.findall(r"\+\s*LAYER\s+(\w+)", statement)
        if "+ SPECIAL" in statement:
            design.supply_pin_layers.update(layers)
            continue
        where = placed.search(statement)
        design.pins[name] = {
            "net": net.group(1).replace("\\", "") if net else None,
            "layers": layers,
            "x": float(where.group(2)) / unit if where and where.group(2) else None,
            "y": float(where.group(3)) / unit if where and where.group(3) else None,
        }

    for statement in statements(sections.get("BLOCKAGES", [])):
        numbers = [float(value) / unit for value in re.findall(r"-?\d+", statement.split("RECT", 1)[-1])]
        design.blockages.append({"placement": "PLACEMENT" in statement, "soft": "SOFT" in statement,
                                 "rect": tuple(numbers[:4])})

    wire = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+\s*SHAPE\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)")
    for statement in statements(sections.get("SPECIALNETS", [])):
        net = statement.split()[1]
        for layer, width, x0, y0, x1, y1 in wire.findall(statement):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            half = float(width) / 2
            box = (min(float(x0), float(x1)) - half, min(float(y0), float(y1)) - half,
                   max(float(x0), float(x1)) + half, max(float(y0), float(y1)) + half)
            design.supply_shapes.append((net, layer, tuple(value / unit for value in box)))
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement):
            design.supply_shapes.append((net, layer, None))

    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for statement in statements(sections.get("NETS", [])):
        name = statement.split()[1].replace("\\", "")
        head = statement.split("+", 1)[0]
        members = [(comp.replace("\\", ""), pin) for comp, pin in connection.findall(head)]
        design.nets[name] = members
        for member in members:
            design.pin_net[member] = name
    return design


def start_utilization(netlist, masters, core_area):
    """Cells and macros of the synthesized netlist over the core."""
    area = 0.0
    for master, _ in re.findall(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\S+)\s*\(", open(netlist).read(), re.M):
        size = masters[master]
        area += size.width * size.height
    return area / core_area


# ------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------

def box_of(component, masters):
    master = masters[component.master]
    width, height = master.width, master.height
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def store_macros(design):
    """Macros of each store, ordered by the indexes in their paths."""
    stores = {}
    for store, master in STORES.items():
        found = []
        for component in design.components.values():
            if component.master == master:
                path = re.sub(r"g_\d+x\d+", "", component.name)
                found.append(([int(number) for number in re.findall(r"\d+", path)], component))
        stores[store] = [component for _, component in sorted(found, key=lambda pair: pair[0])]
    return stores


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


class Checker:
    def __init__(self, design, masters, settings, limits, netlist):
        self.design = design
        self.masters = masters
        self.settings = settings
        self.limits = limits
        self.netlist = netlist
        self.failures = []
        self.notes = []

    def fail(self, rule, text):
        self.failures.append((rule, text))

    def number(self, name):
        return float(self.settings[name])

    def run(self):
        self.stores = store_macros(self.design)
        for rule in (self.outline, self.utilization, self.macros, self.channels, self.halos,
                     self.pins, self.layers, self.scan):
            rule()
        return self.failures

    # Outline: aspect ratio and long side east-west
    def outline(self):
        x0, y0, x1, y1 = self.design.core
        width, height = x1 - x0, y1 - y0
        aspect = self.number("core_aspect")
        self.notes.append(f"core {width:.2f} x {height:.2f} um, die {self.design.die[2]:.2f} x {self.design.die[3]:.2f} um")
        if "die_size" in self.settings:
            fixed = [float(value) for value in self.settings["_tcl"].splitlist(self.settings["die_size"])]
            if any(abs(got - want) > 0.005 for got, want in zip(self.design.die[2:], fixed)):
                self.fail("outline", f"die {self.design.die[2]:.2f} x {self.design.die[3]:.2f} um, "
                                     f"the fixed outline is {fixed[0]:.2f} x {fixed[1]:.2f} um")
        elif abs(width / height - aspect) > 0.02 * aspect:
            self.fail("outline", f"core aspect {width / height:.3f}, the setting is {aspect}")

    # Utilization at the start and after placement
    def utilization(self):
        x0, y0, x1, y1 = self.design.core
        core_area = (x1 - x0) * (y1 - y0)
        area = sum(self.masters[c.master].width * self.masters[c.master].height
                   for c in self.design.components.values()
                   if c.master in self.masters and not c.master.startswith(("sg13g2_fill", "sg13g2_decap")))
        placed = area / core_area
        limit = self.number("place_utilization_max")
        self.notes.append(f"utilization {placed:.1%} placed")
        if placed > limit:
            self.fail("utilization", f"placed utilization {placed:.1%} is over {limit:.0%}")
        if self.netlist:
            start = start_utilization(self.netlist, self.masters, core_area)
            target = self.number("core_utilization")
            self.notes.append(f"utilization {start:.1%} at synthesis")
            if "core_utilization_band" in self.settings:
                low, high = (float(value) for value in tcl_list(self.settings, "core_utilization_band"))
                if not low <= start <= high:
                    self.fail("utilization", f"synthesized cells and macros fill {start:.1%} of the core, "
                                             f"outside {low:.0%} to {high:.0%}")
            elif "die_size" in self.settings:
                self.notes.append("the outline is fixed, so the starting utilization is not held to its target")
            elif abs(start - target) > 0.01:
                self.fail("utilization", f"synthesized cells and macros fill {start:.1%} of the core, the target is {target:.0%}")

    # Macros: count, orientation, status, place in the plan
    def macros(self):
        cx0, cy0, cx1, cy1 = self.design.core
        for store, count in STORE_COUNTS.items():
            if len(self.stores[store]) != count:
                self.fail("macros", f"{len(self.stores[store])} {store} store macros, expected {count}")
                return
        for store in self.stores.values():
            for macro in store:
                box = box_of(macro, self.masters)
                if macro.orient not in ("N", "FS"):
                    self.fail("orientation", f"{macro.name} is {macro.orient}; only R0 (N) and MX (FS) keep its Metal4 supply pins under the Metal5 stripes")
                if macro.status not in ("FIXED", "PLACED", "COVER"):
                    self.fail("macros", f"{macro.name} is {macro.status}")
                if box[0] < cx0 - 1e-6 or box[1] < cy0 - 1e-6 or box[2] > cx1 + 1e-6 or box[3] > cy1 + 1e-6:
                    self.fail("macros", f"{macro.name} is not inside the core")
                # Pins on the bottom edge (N) or the top edge (FS) must face the core
                if macro.orient == "N" and box[1] <= cy0 + 1e-6:
                    self.fail("orientation", f"{macro.name} faces its pins to the south edge of the core")
                if macro.orient == "FS" and box[3] >= cy1 - 1e-6:
                    self.fail("orientation", f"{macro.name} faces its pins to the north edge of the core")
        line, cell, weight = self.stores["line"], self.stores["cell"], self.stores["weight"]
        arrangement = self.settings["macro_arrangement"]
        if arrangement == "north_row":
            # L0, C0 and C1 along the north edge; L2, L3 and W0 along the south edge
            north = [line[0], cell[0], cell[1]]
            south = [line[2], line[3], weight[0]]
            west, east = [], [weight[0]]
            stacks = ((line[0], line[1]), (cell[0], cell[2]), (cell[1], cell[3]), (weight[1], weight[0]))
            if not line[0].x < cell[0].x < cell[1].x:
                self.fail("plan", "the north row is not L0, C0, C1 from west to east")
        elif arrangement == "west_column":
            # The line store a column on the west edge from the south edge up,
            # the cell store two stacks on the north edge against the west and
            # east edges, the weight store in the south-east corner
            north = [cell[0], cell[1]]
            south = [line[3], weight[0]]
            west, east = line + [cell[0], cell[2]], [cell[1], cell[3], weight[0], weight[1]]
            stacks = ((line[0], line[1]), (line[1], line[2]), (line[2], line[3]),
                      (cell[0], cell[2]), (cell[1], cell[3]), (weight[1], weight[0]))
            if not cell[0].x < cell[1].x:
                self.fail("plan", "C0 is not west of C1")
        else:
            self.fail("plan", f"no macro arrangement {arrangement}")
            return
        for macro in north:
            if abs(box_of(macro, self.masters)[3] - cy1) > 4.0:
                self.fail("plan", f"{macro.name} is not on the north edge")
        for macro in south:
            if abs(box_of(macro, self.masters)[1] - cy0) > 4.0:
                self.fail("plan", f"{macro.name} is not on the south edge")
        for macro in west:
            if abs(box_of(macro, self.masters)[0] - cx0) > 4.0:
                self.fail("plan", f"{macro.name} is not on the west edge")
        for macro in east:
            if abs(box_of(macro, self.masters)[2] - cx1) > 4.0:
                self.fail("plan", f"{macro.name} is not on the east edge")
        for upper, lower in stacks:
            if abs(upper.x - lower.x) > 1.0 or upper.y <= lower.y:
                self.fail("plan", f"{lower.name} is not stacked below {upper.name}")

    # Channels between macros, and soft blockages over them
    def channels(self):
        macros = [macro for store in self.stores.values() for macro in store]
        row = self.number("macro_channel")
        stack = self.number("macro_stack_channel")
        blocked_below = self.number("channel_blocked_below")
        soft = [b["rect"] for b in self.design.blockages if b["placement"] and b["soft"]]
        for index, first in enumerate(macros):
            for second in macros[index + 1:]:
                a, b = box_of(first, self.masters), box_of(second, self.masters)
                if overlap(a, b):
                    self.fail("channels", f"{first.name} overlaps {second.name}")
                    continue
                x_gap = max(a[0], b[0]) - min(a[2], b[2])
                y_gap = max(a[1], b[1]) - min(a[3], b[3])
                if x_gap < 0:
                    gap, needed = y_gap, stack
                    middle = ((max(a[0], b[0]) + min(a[2], b[2])) / 2, (min(a[3], b[3]) + max(a[1], b[1])) / 2)
                elif y_gap < 0:
                    gap, needed = x_gap, row
                    middle = ((min(a[2], b[2]) + max(a[0], b[0])) / 2, (max(a[1], b[1]) + min(a[3], b[3])) / 2)
                else:
                    continue
                if gap < needed - 1e-6:
                    self.fail("channels", f"{gap:.1f} um between {first.name} and {second.name}, at least {needed:.0f}")
                if gap < blocked_below and not any(
                        r[0] <= middle[0] <= r[2] and r[1] <= middle[1] <= r[3] for r in soft):
                    self.fail("channels", f"no soft placement blockage over the channel between {first.name} and {second.name}")

    # No standard cell within a macro's halo
    def halos(self):
        halo = self.number("macro_halo")
        zones = []
        for store in self.stores.values():
            for macro in store:
                x0, y0, x1, y1 = box_of(macro, self.masters)
                zones.append((macro.name, (x0 - halo, y0 - halo, x1 + halo, y1 + halo)))
        inside = []
        for component in self.design.components.values():
            master = self.masters.get(component.master)
            if master is None or master.block or component.status == "UNPLACED":
                continue
            box = box_of(component, self.masters)
            for name, zone in zones:
                if overlap(box, zone):
                    inside.append(f"{component.name} in the halo of {name}")
                    break
        if inside:
            self.fail("halos", f"{len(inside)} cells inside macro halos, such as {inside[0]}")
        unplaced = [c.name for c in self.design.components.values() if c.status == "UNPLACED"]
        if unplaced:
            self.fail("placement", f"{len(unplaced)} instances are unplaced, such as {unplaced[0]}")

    # Port sides and ranges
    def pins(self):
        dx0, dy0, dx1, dy1 = self.design.die
        line, cell, weight = self.stores["line"], self.stores["cell"], self.stores["weight"]
        if self.settings["macro_arrangement"] == "west_column":
            west_low = box_of(line[0], self.masters)[3]
            west_high = box_of(cell[2], self.masters)[1]
            west_span = "between L0 and C2"
        else:
            west_low = box_of(line[2], self.masters)[3]
            west_high = box_of(line[1], self.masters)[1]
            west_span = "between L2 and L1"
        south_low = box_of(line[3], self.masters)[2]
        south_high = box_of(weight[0], self.masters)[0]
        middle = (dx0 + dx1) / 2
        allowed = {self.settings["pin_layer_horizontal"], self.settings["pin_layer_vertical"]}
        for name, pin in self.design.pins.items():
            base = name.split("[")[0]
            x, y = pin["x"], pin["y"]
            if x is None:
                self.fail("pins", f"{name} is not placed")
                continue
            if not set(pin["layers"]) <= allowed:
                self.fail("pins", f"{name} is on {pin['layers']}, not on {sorted(allowed)}")
            if matches(base, WEST_PORTS):
                if abs(x - dx0) > 1.0 or not west_low <= y <= west_high:
                    self.fail("pins", f"{name} at ({x:.1f}, {y:.1f}) is not on the west edge {west_span}")
            elif matches(base, MIDDLE_PORTS):
                if abs(y - dy0) > 1.0 or abs(x - middle) > MIDDLE_REACH:
                    self.fail("pins", f"{name} at ({x:.1f}, {y:.1f}) is not near the middle of the south edge")
            elif matches(base, SOUTH_PORTS):
                if abs(y - dy0) > 1.0 or not south_low <= x <= south_high:
                    self.fail("pins", f"{name} at ({x:.1f}, {y:.1f}) is not on the south edge between L3 and W0")
            else:
                self.fail("pins", f"{name} belongs to no edge of the plan")

    # Routing and supply layers
    def layers(self):
        routing = self.limits.get("routing", {})
        top = routing.get("top_layer")
        supply_top = routing.get("top_supply_layer")
        if self.settings["max_routing_layer"] != top:
            self.fail("layers", f"signals route up to {self.settings['max_routing_layer']}, the limit is {top}")
        if self.settings["min_routing_layer"] != "Metal1":
            self.fail("layers", f"signals route from {self.settings['min_routing_layer']}, not from Metal1")
        order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
        used = {layer for _, layer, _ in self.design.supply_shapes}
        above = [layer for layer in used if order.index(layer) > order.index(supply_top)] if supply_top in order else []
        if above:
            self.fail("layers", f"supply wires on {sorted(above)}, above {supply_top}")
        if self.design.supply_pin_layers != {supply_top}:
            self.fail("layers", f"supply pins on {sorted(self.design.supply_pin_layers)}, the block's are its {supply_top} straps")
        for store in self.stores.values():
            for macro in store:
                box = box_of(macro, self.masters)
                for net in ("VDD", "VSS"):
                    stripes = [shape for name, layer, shape in self.design.supply_shapes
                               if name == net and layer == "Metal5" and shape and overlap(shape, box)]
                    if len(stripes) < 2:
                        self.fail("layers", f"{macro.name} has {len(stripes)} Metal5 {net} stripes over it")

    # Scan chains, traced through the netlist of the DEF
    def scan(self):
        scan_masters = set(tcl_list(self.settings, "scan_pairs")[1::2])
        lockup = self.settings["scan_lockup"]
        first_stages = tcl_list(self.settings, "scan_sync_first")
        flops = {name for name, c in self.design.components.items() if c.master in scan_masters}
        plain = [name for name, c in self.design.components.items()
                 if c.master in set(tcl_list(self.settings, "scan_pairs")[0::2])]
        if plain:
            self.fail("scan", f"{len(plain)} flip-flops were not replaced by scan flip-flops, such as {plain[0]}")
        if not flops:
            self.notes.append("scan: no scan flip-flops yet")
            return
        count = int(self.settings["scan_chains"])
        seen = set()
        lengths = []
        for index in range(count):
            chain = self.trace(index, scan_masters, lockup)
            if chain is None:
                return
            elements = [name for name, _ in chain]
            flops_only = [name for name, kind in chain if kind == "flop"]
            repeated = seen & set(flops_only)
            if repeated:
                self.fail("scan", f"chain {index} passes {sorted(repeated)[0]} again")
            seen.update(flops_only)
            lengths.append(len(flops_only))
            for position, (name, kind) in enumerate(chain):
                if kind != "flop" or not matches(name, first_stages):
                    continue
                if position == len(chain) - 1:
                    self.fail("scan", f"chain {index} ends on the synchronizer stage {name}")
                    continue
                following = elements[position + 1]
                q_net = self.design.pin_net.get((name, "Q"))
                if self.design.pin_net.get((following, "D")) != q_net:
                    self.fail("scan", f"in chain {index} the synchronizer stage {name} is followed by {following}, not by its second stage")
            for (first, kind_a), (second, kind_b) in zip(chain, chain[1:]):
                if kind_a == "flop" and kind_b == "flop" and self.domain(first) != self.domain(second):
                    self.fail("scan", f"chain {index} passes from {self.domain(first)} to {self.domain(second)} at {second} without a lockup latch")
        missing = flops - seen
        if missing:
            self.fail("scan", f"{len(missing)} scan flip-flops are on no chain, such as {sorted(missing)[0]}")
        if lengths and max(lengths) - min(lengths) > max(2, SCAN_BALANCE * max(lengths)):
            self.fail("scan", f"chain lengths {min(lengths)} to {max(lengths)} are not balanced")
        self.notes.append(f"scan: {count} chains of {min(lengths)} to {max(lengths)} flip-flops")

    def followers(self, net):
        """Scan inputs, lockup latch inputs and ports behind a net, through
        buffers and inverters, each with the number of inversions on the way.
        Timing repair may split a scan connection into inverter pairs."""
        found, queue, visited = [], [(net, 0)], set()
        while queue:
            current, inversions = queue.pop()
            if (current, inversions % 2) in visited:
                continue
            visited.add((current, inversions % 2))
            for comp, pin in self.design.nets.get(current, []):
                if comp == "PIN":
                    if self.design.pins.get(pin, {}).get("net") and pin.startswith("scan_out"):
                        found.append(("port", pin, inversions))
                    continue
                master = self.design.components[comp].master
                if pin == "SCD":
                    found.append(("flop", comp, inversions))
                elif master == self.settings["scan_lockup"] and comp.startswith("scan_lockup") and pin == "D":
                    found.append(("lockup", comp, inversions))
                elif re.match(r"sg13g2_(buf|dlygate)", master) and pin == "A":
                    output = self.design.pin_net.get((comp, "X"))
                    if output:
                        queue.append((output, inversions))
                elif re.match(r"sg13g2_inv_", master) and pin == "A":
                    output = self.design.pin_net.get((comp, "Y"))
                    if output:
                        queue.append((output, inversions + 1))
        return found

    def trace(self, index, scan_masters, lockup):
        port = f"scan_in[{index}]"
        net = self.design.pins.get(port, {}).get("net")
        chain = []
        end = f"scan_out[{index}]"
        for _ in range(len(self.design.components) + 2):
            where = chain[-1][0] if chain else port
            if net is None:
                self.fail("scan", f"chain {index} breaks after {where}")
                return None
            found = self.followers(net)
            if len(found) != 1:
                self.fail("scan", f"chain {index} has {len(found)} successors after {where}")
                return None
            kind, name, inversions = found[0]
            if inversions % 2:
                self.fail("scan", f"chain {index} inverts between {where} and {name}")
            if kind == "port":
                if name != end:
                    self.fail("scan", f"chain {index} ends at {name}")
                return chain
            chain.append((name, kind))
            net = self.design.pin_net.get((name, "Q"))
        self.fail("scan", f"chain {index} does not end")
        return None

    def domain(self, flop):
        """Clock port behind a flop's clock pin, through buffers and clock gates."""
        net = self.design.pin_net.get((flop, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            for comp, pin in self.design.nets.get(net, []):
                if comp == "PIN" and pin in CLOCK_PORTS:
                    return pin
            driver = None
            for comp, pin in self.design.nets.get(net, []):
                if comp != "PIN" and self.masters[self.design.components[comp].master].pins.get(pin) == "OUTPUT":
                    driver = comp
            if driver is None:
                return None
            net = self.design.pin_net.get((driver, "A")) or self.design.pin_net.get((driver, "CLK"))
        return None


# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

def check(def_path, netlist, overrides, quiet=False):
    settings = read_settings(SETTINGS, overrides)
    limits = tomllib.load(open(settings.get("limits_file", LIMITS), "rb"))
    lefs = [settings["cell_lef"]] + tcl_list(settings, "sram_lefs")
    masters = read_lefs(lefs)
    design = read_def(def_path)
    checker = Checker(design, masters, settings, limits, netlist)
    failures = checker.run()
    if not quiet:
        for note in checker.notes:
            print(f"note: {note}")
        for rule, text in failures:
            print(f"FAIL {rule}: {text}")
        print("FLOORPLAN PASS" if not failures else f"FLOORPLAN FAIL ({len(failures)} findings)")
    return failures


def planted_faults(text):
    """Copies of a clean DEF, each with one fault, and the rule that must catch it."""
    faults = []
    macro = re.search(r"^(\s*- \S+ RM_IHPSG13_1P_512x64\S* \+ FIXED \( -?\d+ -?\d+ \) )(N|FS)( ;)", text, re.M)
    faults.append(("orientation", text[:macro.start(2)] + "E" + text[macro.end(2):]))
    pin = re.search(r"^(\s*- pix_tdata\[0\] .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )(\w+)", text, re.M | re.S)
    die_top = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text).group(2)
    faults.append(("pins", text[:pin.start(2)] + "500000 " + die_top + text[pin.end(3):]))
    cell = re.search(r"^(\s*- \S+ sg13g2_nand2_1 \+ (?:SOURCE \w+ \+ )?PLACED \( )(-?\d+) (-?\d+)( \))", text, re.M)
    weight = re.search(r"^\s*- \S+ RM_IHPSG13_1P_256x64\S* \+ FIXED \( (-?\d+) (-?\d+) \)", text, re.M)
    faults.append(("halos", text[:cell.start(2)] + f"{int(weight.group(1)) - 4800} {weight.group(2)}" + text[cell.end(3):]))
    scan = re.search(r"\( (\S+) SCD \)", text)
    faults.append(("scan", text[:scan.start()] + text[scan.end():]))
    return faults


def inverted_chain(text, design):
    """A copy whose scan connection passes one inverter: a buffer between a
    scan flop's output and the next scan input becomes an inverter."""
    for (comp, pin), net in design.pin_net.items():
        if pin != "SCD":
            continue
        for member, member_pin in design.nets.get(net, []):
            master = design.components.get(member)
            if member_pin == "X" and master and master.master.startswith("sg13g2_buf_"):
                if not re.fullmatch(r"\w+", member):
                    continue
                escaped = re.escape(member)
                head = re.compile(r"^(\s*- " + escaped + r" )sg13g2_buf_\d+\b", re.M)
                pin_x = re.compile(r"\( (" + escaped + r") X \)")
                a_pin = re.compile(r"\( (" + escaped + r") A \)")
                if head.search(text) and pin_x.search(text) and a_pin.search(text):
                    text = head.sub(lambda m: m.group(1) + "sg13g2_inv_1", text, count=1)
                    text = pin_x.sub(lambda m: f"( {m.group(1)} Y )", text, count=1)
                    return text
    raise ValueError("no buffer drives a scan input, so no inverted chain can be planted")


def self_test(def_path, netlist, folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    results = []
    clean = check(def_path, netlist, {}, quiet=True)
    results.append(("clean inputs pass", not clean, clean[:1]))
    text = open(def_path).read()
    faults = [(rule, faulty, "") for rule, faulty in planted_faults(text)]
    faults.append(("scan", inverted_chain(text, read_def(def_path)), "inverts"))
    for rule, faulty, says in faults:
        label = f"{rule} ({says})" if says else rule
        path = folder / f"fault_{label.split()[0]}{'_' + says if says else ''}.def"
        path.write_text(faulty)
        found = check(path, netlist, {}, quiet=True)
        caught = any(r == rule and says in message for r, message in found)
        results.append((f"planted {label} fault is caught", caught, found[:1]))
    if "die_size" in read_settings(SETTINGS, {}):
        found = check(def_path, netlist, {"die_size": "2315.52 1660.00"}, quiet=True)
        results.append(("a fixed outline other than the die's is caught by outline",
                        any(r == "outline" for r, _ in found), found[:1]))
    for rule, overrides in (("layers", {"max_routing_layer": "TopMetal2"}),
                            ("channels", {"macro_channel": "90.0", "macro_stack_channel": "90.0"}),
                            ("utilization", {"place_utilization_max": "0.40"})):
        found = check(def_path, netlist, overrides, quiet=True)
        results.append((f"setting {overrides} is caught by {rule}", any(r == rule for r, _ in found), found[:1]))
    settings = read_settings(SETTINGS, {})
    if "core_utilization_band" in settings and netlist:
        # A band just above the configured one
        high = max(float(value) for value in tcl_list(settings, "core_utilization_band"))
        band = f"{high + 0.01:.2f} {high + 0.05:.2f}"
        found = check(def_path, netlist, {"core_utilization_band": band}, quiet=True)
        results.append(("a synthesized utilization outside the band is caught by utilization",
                        any(r == "utilization" and "outside" in m for r, m in found), found[:1]))
    # The weight store's W0 moved 100 um west, off the east edge in either arrangement
    weight = re.search(r"^(\s*- \S+g_macro\\\[0\\\]\S* RM_IHPSG13_1P_256x64\S* \+ FIXED \( )(-?\d+)( -?\d+ \))",
                       text, re.M)
    if weight is None:
        results.append(("a weight store macro to move", False, ["no W0 in the DEF"]))
    else:
        moved = text[:weight.start(2)] + str(int(weight.group(2)) - 100000) + text[weight.end(2):]
        path = folder / "fault_plan.def"
        path.write_text(moved)
        found = check(path, netlist, {}, quiet=True)
        results.append(("W0 off the east edge is caught by plan", any(r == "plan" for r, _ in found), found[:1]))
    for name, passed, detail in results:
        print(f"{'PASS' if passed else 'FAIL'} {name}" + ("" if passed else f": {detail}"))
    passed = all(passed for _, passed, _ in results)
    print("SELF-TEST PASS" if passed else "SELF-TEST FAIL")
    return passed


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="Exits with 1 when a rule is broken. --self-test passes only if the clean inputs pass "
               "and each planted fault is caught by the rule that it breaks.")
    parser.add_argument("def_path", help="placed DEF")
    parser.add_argument("--netlist", help="synthesized netlist, for the starting utilization")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="override a flow setting")
    parser.add_argument("--self-test", metavar="FOLDER", help="plant faults in copies under FOLDER")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(0 if self_test(args.def_path, args.netlist, args.self_test) else 1)
    overrides = dict(item.split("=", 1) for item in args.set)
    sys.exit(1 if check(args.def_path, args.netlist, overrides) else 0)


if __name__ == "__main__":
    main()
