#!/usr/bin/env python3
# ------------------------------------------------------------------
# spare_cells.py : spare cell groups in the netlist and layout
# ------------------------------------------------------------------
"""Add the spare cell groups to a gate-level netlist, or hold a placed or
routed DEF to them."""

import argparse
import fnmatch
import math
import re
import sys
import tkinter
from dataclasses import dataclass, field
from pathlib import Path

SETTINGS = Path("flow/settings.tcl")
SPARE_SETTINGS = ("spare_prefix", "spare_grid", "spare_cells", "spare_ties", "spare_clock")

SCAN_ENABLE = "scan_en"
FLOP_PINS = {"CLK", "D", "RESET_B"}
SCAN_PINS = {"SCE", "SCD"}
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
DRIVE = re.compile(r"sg13g2_(inv|buf)_(\d+)$")

PLANT_SHIFT_SITES = 40


class SpareError(Exception):
    pass


# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

def read_settings(extra_files, overrides):
    """Variables of the flow settings, read by a Tcl interpreter. FULMAR_GRADE
    in the environment selects a derivative's file, as in the flow."""
    tcl = tkinter.Tcl()
    try:
        tcl.eval(f"source {{{SETTINGS}}}")
        for path in extra_files:
            tcl.eval(f"source {{{path}}}")
        for name, value in overrides.items():
            tcl.eval(f"set {name} {{{value}}}")
    except tkinter.TclError as error:
        raise SpareError(f"settings: {error}")
    settings = {"_tcl": tcl}
    for name in tcl.eval("info globals").split():
        if tcl.eval(f"array exists {name}") == "0":
            settings[name] = tcl.eval(f"set {name}")
    return settings


def tcl_list(settings, name):
    return list(settings["_tcl"].splitlist(settings[name]))


@dataclass
class Member:
    name: str
    kind: str
    master: str


@dataclass
class Spec:
    prefix: str
    rows: int
    columns: int
    cells: list
    high_tie: str
    low_tie: str
    clock: str
    scan_twin: dict

    def base(self, row, column):
        return f"{self.prefix}_r{row}_c{column}"

    def groups(self):
        return [(row, column) for row in range(self.rows) for column in range(self.columns)]

    def members(self, row, column):
        """Tie cells first, then the cells in the order of the settings."""
        base = self.base(row, column)
        members = [Member(f"{base}_tiehi", "tiehi", self.high_tie), Member(f"{base}_tielo", "tielo", self.low_tie)]
        for kind, master, count in self.cells:
            for index in range(1, count + 1):
                name = f"{base}_{kind}" if count == 1 else f"{base}_{kind}_{index}"
                members.append(Member(name, kind, master))
        return members

    def is_flop(self, master):
        return master in self.scan_twin


def spare_spec(settings):
    missing = [name for name in SPARE_SETTINGS if name not in settings]
    if missing:
        raise SpareError(f"settings: no {', '.join(missing)}; the compact derivative's settings "
                         f"(FULMAR_GRADE=compact) or --settings give them")
    grid = tcl_list(settings, "spare_grid")
    words = tcl_list(settings, "spare_cells")
    ties = tcl_list(settings, "spare_ties")
    if len(grid) != 2 or not all(value.isdigit() and int(value) > 0 for value in grid):
        raise SpareError(f"settings: spare_grid '{settings['spare_grid']}' is not a count of rows and of columns")
    if not words or len(words) % 3:
        raise SpareError(f"settings: spare_cells '{settings['spare_cells']}' is not a list of kind, master and count")
    cells = []
    for kind, master, count in zip(words[0::3], words[1::3], words[2::3]):
        if not re.fullmatch(r"[a-z][a-z0-9]*", kind) or not count.isdigit() or int(count) < 1:
            raise SpareError(f"settings: spare_cells entry '{kind} {master} {count}' is not a kind, master and count")
        cells.append((kind, master, int(count)))
    kinds = [kind for kind, _, _ in cells]
    if len(set(kinds)) != len(kinds) or {"tiehi", "tielo"} & set(kinds):
        raise SpareError("settings: the kinds of spare_cells repeat or take a tie cell's name")
    if len(ties) != 2:
        raise SpareError(f"settings: spare_ties '{settings['spare_ties']}' is not a high and a low tie master")
    if not re.fullmatch(r"[A-Za-z_]\w*", settings["spare_prefix"]):
        raise SpareError(f"settings: spare_prefix '{settings['spare_prefix']}' is not a plain name")
    pairs = tcl_list(settings, "scan_pairs")
    return Spec(settings["spare_prefix"], int(grid[0]), int(grid[1]), cells, ties[0], ties[1],
                settings["spare_clock"], dict(zip(pairs[0::2], pairs[1::2])))


# ------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------

@dataclass
class Master:
    width: float = 0.0
    height: float = 0.0
    block: bool = False
    pins: dict = field(default_factory=dict)

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "INPUT"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "OUTPUT"]


def read_lefs(paths):
    """Masters and the sites' sizes of LEF files."""
    masters, sites = {}, {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise SpareError(f"cannot read LEF {path}: {error.strerror}")
        master = pin = site = None
        with handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "SITE" and len(words) > 1:
                    site = words[1]
                elif words[0] == "MACRO":
                    master, site = masters.setdefault(words[1], Master()), None
                elif words[0] == "SIZE" and site:
                    sites[site] = (float(words[1]), float(words[3]))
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
    return masters, sites


def kit_views(settings):
    return read_lefs([settings["cell_lef"]] + tcl_list(settings, "sram_lefs"))


def needed_master(masters, name):
    if name not in masters:
        raise SpareError(f"the kit's LEF has no master {name}")
    return masters[name]


# ------------------------------------------------------------------
# Netlist insertion
# ------------------------------------------------------------------

def max_fanout(settings):
    with open(settings["cell_lib"]) as handle:
        head = handle.read(1 << 16)
    found = re.search(r"default_max_fanout\s*:\s*([\d.]+)", head)
    if not found:
        raise SpareError(f"{settings['cell_lib']} gives no default_max_fanout")
    return float(found.group(1))


def group_text(spec, masters, row, column, fanout):
    """Wires and instances of one group. The flop's pins are tied first; every
    gate input then goes to the tie with fewer loads, the low one on a draw."""
    base = spec.base(row, column)
    high, low = f"{base}_hi", f"{base}_lo"
    loads = {high: 0, low: 0}
    plans = []
    for member in spec.members(row, column):
        master = needed_master(masters, member.master)
        pins = {}
        if member.kind == "tiehi":
            pins[master.outputs()[0]] = high
        elif member.kind == "tielo":
            pins[master.outputs()[0]] = low
        elif spec.is_flop(member.master):
            pins.update({"CLK": spec.clock, "D": low, "RESET_B": high})
            loads[low] += 1
            loads[high] += 1
        plans.append((member, master, pins))
    for member, master, pins in plans:
        if member.kind in ("tiehi", "tielo"):
            continue
        for pin in master.inputs():
            if pin not in pins:
                tie = low if loads[low] <= loads[high] else high
                pins[pin] = tie
                loads[tie] += 1
    for net, count in loads.items():
        if count > fanout:
            raise SpareError(f"{net} would drive {count} pins, over the kit's fanout limit of {fanout:g}")

    lines = [f"  wire {high};", f"  wire {low};"]
    for member, master, pins in plans:
        connections = ",\n".join(f"    .{pin}({net})" for pin, net in pins.items())
        lines.append(f"  {member.master} {member.name} (\n{connections}\n  );")
    return lines


def input_ports(module_text):
    """Names declared as inputs of a module, in either port style."""
    names = set()
    for declaration in re.findall(r"\binput\b(.*?)(?=;|\boutput\b|\binout\b|\)\s*;)", module_text, re.S):
        declaration = re.sub(r"\[[^\]]*\]", " ", declaration)
        for word in re.findall(r"[A-Za-z_][\w$]*", declaration):
            if word not in ("wire", "reg", "logic", "signed", "unsigned", "tri"):
                names.add(word)
    return names


def insert(netlist, output, settings):
    spec = spare_spec(settings)
    top = settings["design_top"]
    masters, _ = kit_views(settings)
    dont_use = tcl_list(settings, "dont_use")
    for member in spec.members(0, 0):
        needed_master(masters, member.master)
        if any(fnmatch.fnmatchcase(member.master, pattern) for pattern in dont_use):
            raise SpareError(f"the spare master {member.master} is don't-use in the settings")
        if spec.is_flop(member.master) and not FLOP_PINS <= set(masters[member.master].pins):
            raise SpareError(f"the spare flop {member.master} lacks one of the pins {sorted(FLOP_PINS)}")
    fanout = max_fanout(settings)

    try:
        text = Path(netlist).read_text()
    except OSError as error:
        raise SpareError(f"cannot read {netlist}: {error.strerror}")
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        raise SpareError(f"{netlist} has no module {top}")
    end = re.compile(r"^\s*endmodule\b", re.M).search(text, start.end())
    if not end:
        raise SpareError(f"module {top} of {netlist} has no endmodule")
    module_text = text[start.start():end.start()]
    if spec.clock not in input_ports(module_text):
        raise SpareError(f"module {top} of {netlist} has no input {spec.clock}")
    taken = re.search(rf"\b{re.escape(spec.prefix)}_r\d+_c\d+_\w+", module_text)
    if taken:
        raise SpareError(f"module {top} of {netlist} already holds {taken.group(0)}")

    lines = []
    for row, column in spec.groups():
        lines.extend(group_text(spec, masters, row, column, fanout))
    added = "\n".join(lines) + "\n"
    Path(output).write_text(text[:end.start()] + added + text[end.start():])
    cells = len(spec.members(0, 0)) * len(spec.groups())
    print(f"spare cells: {len(spec.groups())} groups of {len(spec.members(0, 0))} cells, {cells} cells "
          f"and {2 * len(spec.groups())} tie nets added to {top} in {output}")
    return True


# ------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------

@dataclass
class Component:
    name: str
    master: str
    status: str
    x: float
    y: float
    orient: str


@dataclass
class Row:
    x: float
    y: float
    orient: str
    end: float
    step: float


@dataclass
class Layout:
    units: float = 1000.0
    components: dict = field(default_factory=dict)
    rows: list = field(default_factory=list)
    nets: dict = field(default_factory=dict)
    pin_net: dict = field(default_factory=dict)
    blockages: list = field(default_factory=list)


PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER|UNPLACED)(?:\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    """Components, rows, placement blockages and net members of a DEF. Every
    statement of these sections must be read, and their counts must match."""
    layout = Layout()
    counts, seen = {}, {"COMPONENTS": 0, "NETS": 0}
    section, statement, net, head = None, [], None, False
    try:
        handle = open(path)
    except OSError as error:
        raise SpareError(f"cannot read DEF {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if section == "NETS":
                if stripped.startswith("- "):
                    words = stripped.split()
                    net, head = plain(words[1]), True
                    layout.nets[net] = []
                    seen["NETS"] += 1
                    stripped = stripped[2 + len(words[1]):]
                elif stripped == "END NETS":
                    section = None
                    continue
                if head and net is not None:
                    part = stripped.split("+", 1)[0].split(";", 1)[0]
                    for component, pin in CONNECTION.findall(part):
                        member = (plain(component), pin)
                        layout.nets[net].append(member)
                        layout.pin_net[member] = net
                    if "+" in stripped or ";" in stripped:
                        head = False
                continue
            if section in ("COMPONENTS", "BLOCKAGES"):
                if stripped == f"END {section}":
                    section = None
                    continue
                statement.append(stripped)
                if not stripped.endswith(";"):
                    continue
                text, statement = " ".join(statement), []
                if section == "COMPONENTS":
                    words = text.split()
                    where = PLACEMENT.search(text)
                    if len(words) < 3 or words[0] != "-":
                        raise SpareError(f"{path}:{number}: unreadable component '{text[:80]}'")
                    status, x, y, orient = where.groups() if where else ("UNPLACED", None, None, None)
                    name = plain(words[1])
                    layout.components[name] = Component(name, words[2], status, float(x or 0) / layout.units,
                                                        float(y or 0) / layout.units, orient or "")
                    seen["COMPONENTS"] += 1
                elif "PLACEMENT" in text.split("RECT", 1)[0]:
                    if "RECT" not in text:
                        raise SpareError(f"{path}:{number}: unreadable blockage '{text[:80]}'")
                    numbers = [float(value) / layout.units for value in re.findall(r"-?\d+", text.split("RECT", 1)[1])]
                    layout.blockages.append(tuple(numbers[:4]))
                continue
            words = stripped.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "BLOCKAGES"):
                section = words[0]
                counts[section] = int(words[1])
            elif words[0] == "UNITS":
                layout.units = float(words[3])
            elif words[0] == "ROW":
                match = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+)(?: STEP (\d+) (\d+))?", stripped)
                if not match:
                    raise SpareError(f"{path}:{number}: unreadable row '{stripped}'")
                x, y, orient, across, _, step, _ = match.groups()
                step = float(step or 0) / layout.units
                x, y = float(x) / layout.units, float(y) / layout.units
                layout.rows.append(Row(x, y, orient, x + int(across) * step, step))
    for name in ("COMPONENTS", "NETS"):
        if name not in counts:
            raise SpareError(f"{path} has no {name} section")
        if counts[name] != seen[name]:
            raise SpareError(f"{path}: {name} declares {counts[name]} statements, {seen[name]} were read")
    if not layout.rows:
        raise SpareError(f"{path} has no rows")
    return layout


# ------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------

def box_of(component, master):
    width, height = master.width, master.height
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def core_of(layout, row_height):
    """The rows' extent, which the placement takes as its core."""
    return (min(row.x for row in layout.rows), min(row.y for row in layout.rows),
            max(row.end for row in layout.rows), max(row.y for row in layout.rows) + row_height)


def grid_point(spec, core, row, column):
    x0, y0, x1, y1 = core
    return (x0 + (column + 0.5) * (x1 - x0) / spec.columns, y0 + (row + 0.5) * (y1 - y0) / spec.rows)


def nearest_free(layout, obstacles, row_height, width, point):
    """Distance from a point to the centre of the nearest stretch of a row,
    one group wide, that no obstacle covers. Sites and other groups are left
    out, so that this is a lower bound of the placement's choice."""
    best = math.inf
    for row in sorted(layout.rows, key=lambda row: abs(row.y + row_height / 2 - point[1])):
        dy = abs(row.y + row_height / 2 - point[1])
        if dy >= best:
            break
        blocked = sorted((box[0], box[2]) for box in obstacles
                         if box[1] < row.y + row_height - 1e-6 and box[3] > row.y + 1e-6)
        start = row.x
        for low, high in blocked + [(row.end, row.end)]:
            low = min(low, row.end)
            if low - start >= width - 1e-6:
                centre = min(max(point[0], start + width / 2), low - width / 2)
                best = min(best, math.hypot(centre - point[0], dy))
            start = max(start, high)
    return best


# ------------------------------------------------------------------
# Check
# ------------------------------------------------------------------

class Checker:
    def __init__(self, layout, settings, banned, used=None):
        self.layout = layout
        self.used = used or {}
        self.settings = settings
        self.spec = spare_spec(settings)
        self.banned = banned
        self.masters, sites = kit_views(settings)
        site = settings["place_site"]
        if site not in sites:
            raise SpareError(f"the kit's LEF has no site {site}")
        self.row_height = sites[site][1]
        self.failures = []
        self.notes = []

    def fail(self, rule, text):
        self.failures.append((rule, text))

    def master_of(self, name):
        component = self.layout.components[name]
        if component.master not in self.masters:
            raise SpareError(f"{name} is a {component.master}, which the kit's LEF lacks")
        return self.masters[component.master]

    def run(self):
        spec = self.spec
        expected = {}
        for row, column in spec.groups():
            expected[(row, column)] = spec.members(row, column)
        names = {member.name for members in expected.values() for member in members}
        pattern = re.compile(rf"{re.escape(spec.prefix)}_r\d+_c\d+_")
        strays = sorted(name for name in self.layout.components if pattern.match(name) and name not in names)
        for name in strays:
            self.fail("groups", f"{name} is a spare cell of no group of the grid")

        self.obstacles = self.keep_outs()
        self.group_boxes = []
        found_groups = found_cells = 0
        distances = []
        for (row, column), members in expected.items():
            base = spec.base(row, column)
            present = [member for member in members if member.name in self.layout.components]
            if not present:
                self.fail("groups", f"group {base} is missing")
                continue
            for member in members:
                if member not in present:
                    self.fail("groups", f"{member.name} of group {base} is missing")
            found_groups += len(present) == len(members)
            found_cells += len(present)
            self.cell_masters(present)
            distance = self.places(row, column, present, len(present) == len(members))
            if distance is not None:
                distances.append(distance)
            if len(present) == len(members):
                self.connections(base, present)
        self.overlaps()
        self.summary = f"{found_groups} of {len(expected)} groups complete, {found_cells} of {len(names)} cells"
        masters = {}
        for name in names & set(self.layout.components):
            master = self.layout.components[name].master
            masters[master] = masters.get(master, 0) + 1
        self.notes.append("cells by master: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
        if distances:
            self.notes.append(f"groups stand {min(distances):.1f} to {max(distances):.1f} um from their grid points")
        return self.failures

    # Masters: the settings', scan twins for flops, drive 2 at least, none banned
    def cell_masters(self, members):
        for member in members:
            component = self.layout.components[member.name]
            wanted = self.spec.scan_twin.get(member.master, member.master)
            if component.master != wanted:
                self.fail("masters", f"{member.name} is a {component.master}, not a {wanted}")
            if component.master in self.banned:
                self.fail("masters", f"{member.name} is a {component.master}, which the kit update bans")
            drive = DRIVE.match(component.master)
            if drive and int(drive.group(2)) < 2:
                self.fail("masters", f"{member.name} is a {component.master}, below drive 2")

    # Places: fixed, on a row and its sites, side by side, clear, near the grid point
    def keep_outs(self):
        margin = max(float(self.settings["macro_stack_channel"]), float(self.settings["macro_halo"]))
        zones = []
        for component in self.layout.components.values():
            master = self.masters.get(component.master)
            if master and master.block:
                zones.append(grow(box_of(component, master), margin))
        return zones + list(self.layout.blockages)

    def places(self, row, column, members, complete):
        base = self.spec.base(row, column)
        placed = []
        for member in members:
            component = self.layout.components[member.name]
            if component.status != "FIXED":
                self.fail("status", f"{member.name} is {component.status}, not FIXED")
            if component.status == "UNPLACED":
                continue
            box = box_of(component, self.master_of(member.name))
            placed.append((box, member.name))
            rows = [line for line in self.layout.rows if abs(line.y - component.y) < 1e-6
                    and line.x - 1e-6 <= component.x and box[2] <= line.end + 1e-6]
            if not rows:
                self.fail("places", f"{member.name} at ({component.x:.2f}, {component.y:.2f}) is on no row")
                continue
            line = rows[0]
            sites = (component.x - line.x) / line.step if line.step else 0.0
            if abs(sites - round(sites)) > 1e-6:
                self.fail("places", f"{member.name} at ({component.x:.2f}, {component.y:.2f}) is off the sites")
            if component.orient != line.orient:
                self.fail("places", f"{member.name} is {component.orient}, its row is {line.orient}")
            for zone in self.obstacles:
                if overlap(box, zone):
                    self.fail("places", f"{member.name} at ({component.x:.2f}, {component.y:.2f}) is inside a macro's "
                                        f"keep-out or a placement blockage")
                    break
        if not placed:
            return None

        # Side by side in one row, each cell against the next
        placed.sort()
        for (first, first_name), (second, second_name) in zip(placed, placed[1:]):
            if abs(first[1] - second[1]) > 1e-6 or abs(first[2] - second[0]) > 1e-6:
                self.fail("places", f"{second_name} at ({second[0]:.2f}, {second[1]:.2f}) does not abut "
                                    f"{first_name} of group {base}")
        group = (placed[0][0][0], min(box[1] for box, _ in placed),
                 max(box[2] for box, _ in placed), max(box[3] for box, _ in placed))
        self.group_boxes.append((group, base))
        if not complete:
            return None

        # Near the grid point: within a group's width of the nearest free stretch
        core = core_of(self.layout, self.row_height)
        point = grid_point(self.spec, core, row, column)
        width = group[2] - group[0]
        centre = ((group[0] + group[2]) / 2, (group[1] + group[3]) / 2)
        distance = math.hypot(centre[0] - point[0], centre[1] - point[1])
        free = nearest_free(self.layout, self.obstacles, self.row_height, width, point)
        if distance > free + width + 1e-6:
            self.fail("places", f"group {base} stands {distance:.1f} um from its grid point "
                                f"({point[0]:.1f}, {point[1]:.1f}), a free place is {free:.1f} um from it")
        return distance

    def overlaps(self):
        boxes = sorted(self.group_boxes)
        for index, (box, name) in enumerate(boxes):
            for other, other_name in boxes[index + 1:]:
                if other[0] >= box[2]:
                    break
                if overlap(box, other):
                    self.fail("places", f"group {name} overlaps group {other_name}")

    # Connections: ties, open outputs, the flop's clock, scan enable and scan data
    def connections(self, base, members):
        layout = self.layout
        ties = {}
        for member in members[:2]:
            output = self.master_of(member.name).outputs()
            net = layout.pin_net.get((member.name, output[0])) if len(output) == 1 else None
            if net is None:
                self.fail("connections", f"{member.name} drives no net")
                return
            ties[member.kind] = net
        high, low = ties["tiehi"], ties["tielo"]
        if high == low:
            self.fail("connections", f"the ties of group {base} share the net {high}")
            return
        names = {member.name for member in members}
        for net in (high, low):
            for component, pin in layout.nets[net]:
                if component not in names:
                    self.fail("connections", f"the tie net {net} reaches {component}/{pin}, outside group {base}")

        for member in members[2:]:
            master = self.master_of(member.name)
            component = layout.components[member.name].master
            if member.name in self.used:
                self.used_member(member.name, master, high, low)
                continue
            if self.spec.is_flop(member.master):
                self.flop(member.name, master, high, low)
                continue
            for pin in master.inputs():
                net = layout.pin_net.get((member.name, pin))
                if net not in (high, low):
                    self.fail("connections", f"{member.name}/{pin} is on {net or 'no net'}, not on a tie of group {base}")
            for pin in master.outputs():
                net = layout.pin_net.get((member.name, pin))
                if net is not None:
                    self.fail("connections", f"{member.name}/{pin} of the {component} drives {net}, it must stay open")

    # A spare that a metal change used: each pin on the net that the
    # change list gives it, or still on a tie of its group
    def used_member(self, name, master, high, low):
        wanted = self.used[name]
        for pin in master.inputs() + master.outputs():
            net = self.layout.pin_net.get((name, pin))
            if pin in wanted:
                if net != wanted[pin]:
                    self.fail("connections", f"{name}/{pin} is on {net or 'no net'}, the change list gives {wanted[pin]}")
            elif pin in master.inputs() and net not in (high, low):
                self.fail("connections", f"{name}/{pin} is on {net or 'no net'}, not on a tie of its group")
            elif pin in master.outputs() and net is not None:
                self.fail("connections", f"{name}/{pin} drives {net}, which the change list does not give it")

    def flop(self, name, master, high, low):
        pin_net = self.layout.pin_net
        wanted = {"D": low, "RESET_B": high}
        for pin, net in wanted.items():
            if pin_net.get((name, pin)) != net:
                self.fail("connections", f"{name}/{pin} is on {pin_net.get((name, pin)) or 'no net'}, not on {net}")
        for pin, port in (("CLK", self.spec.clock), ("SCE", SCAN_ENABLE)):
            net = pin_net.get((name, pin))
            if net in (high, low, None):
                self.fail("connections", f"{name}/{pin} is on {net or 'no net'}, not on a net from {port}")
                continue
            found, inversions = self.source_port(net)
            if found != port or inversions % 2:
                self.fail("connections", f"{name}/{pin} is on {net}, which comes from "
                                         f"{found or 'no port'}{' inverted' if inversions % 2 else ''}, not from {port}")
        for pin in ("SCD", "Q"):
            if pin_net.get((name, pin)) in (high, low, None):
                self.fail("connections", f"{name}/{pin} is on {pin_net.get((name, pin)) or 'no net'}, not on its scan chain")
        for pin in master.outputs():
            if pin != "Q" and pin_net.get((name, pin)) is not None:
                self.fail("connections", f"{name}/{pin} drives {pin_net[(name, pin)]}, it must stay open")
        for pin in master.inputs():
            if pin not in FLOP_PINS | SCAN_PINS:
                self.fail("connections", f"{name}/{pin} is a flop input that the check does not know")

    def source_port(self, net):
        """Input port behind a net, through buffers and inverters, with the
        number of inversions on the way."""
        inversions = 0
        for _ in range(64):
            members = self.layout.nets.get(net, [])
            drivers = [(component, pin) for component, pin in members if component != "PIN"
                       and self.master_of(component).pins.get(pin) == "OUTPUT"]
            ports = [pin for component, pin in members if component == "PIN"]
            if not drivers:
                return (ports[0] if len(ports) == 1 else None), inversions
            if len(drivers) > 1:
                return None, inversions
            component = drivers[0][0]
            master = self.layout.components[component].master
            if INVERTER.match(master):
                inversions += 1
            elif not BUFFER.match(master):
                return None, inversions
            net = self.layout.pin_net.get((component, "A"))
            if net is None:
                return None, inversions
        return None, inversions


def clock_leaves(def_path, settings, out_path):
    """Each spare flop's clock leaf: the net on its clock pin, the buffer
    that drives it and how far that buffer stands from the flop."""
    layout = read_def(def_path)
    prefix = settings["spare_prefix"] + "_"
    lines = [f"{'spare flop':28s} {'leaf net':28s} {'leaf buffer':28s} {'distance um':>11s}"]
    for name, component in sorted(layout.components.items()):
        if not name.startswith(prefix) or (name, "CLK") not in layout.pin_net:
            continue
        net = layout.pin_net[(name, "CLK")]
        drivers = [member for member, pin in layout.nets[net] if member != "PIN" and pin in ("X", "Y", "GCLK")]
        if len(drivers) != 1:
            raise SpareError(f"{name}/CLK is on {net}, which has {len(drivers)} drivers")
        buffer = layout.components[drivers[0]]
        distance = abs(buffer.x - component.x) + abs(buffer.y - component.y)
        lines.append(f"{name:28s} {net:28s} {buffer.name:28s} {distance:11.1f}")
    if len(lines) == 1:
        raise SpareError(f"no spare flop with a clock in {def_path}")
    Path(out_path).write_text("\n".join(lines) + "\n")
    print(f"note: {len(lines) - 1} spare flops' clock leaves written to {out_path}")


def read_banned(path):
    try:
        banned = set(Path(path).read_text().split())
    except OSError as error:
        raise SpareError(f"cannot read the ban list {path}: {error.strerror}")
    if not banned:
        raise SpareError(f"the ban list {path} is empty")
    return banned


def read_used(path, prefix):
    """Spare pins that a change list connects: {instance: {pin: net}}."""
    used = {}
    if path is None:
        return used
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise SpareError(f"cannot read the change list {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        words = line.split()
        if len(words) == 4 and words[0] == "remove" and words[2:] == ["-", "-"]:
            if words[1].startswith(prefix + "_"):
                raise SpareError(f"{path}:{number}: the change list removes the spare cell {words[1]}")
            continue
        if len(words) != 4 or words[0] not in ("connect", "disconnect"):
            raise SpareError(f"{path}:{number}: not an action, instance, pin and net: {line.strip()}")
        action, instance, pin, net = words
        if action == "connect" and instance.startswith(prefix + "_"):
            used.setdefault(instance, {})[pin] = net
    if not used:
        raise SpareError(f"the change list {path} uses no spare cell")
    return used


def check(def_path, banned_path, settings, quiet=False, used_path=None):
    used = read_used(used_path, settings["spare_prefix"])
    checker = Checker(read_def(def_path), settings, read_banned(banned_path), used)
    failures = checker.run()
    missing = sorted(name for name in used if name not in checker.layout.components)
    for name in missing:
        checker.fail("groups", f"{name}, which the change list uses, is missing")
    if used:
        checker.notes.append(f"{len(used)} spare cells used by the change list: " + ", ".join(sorted(used)))
    if not quiet:
        for note in checker.notes:
            print(f"note: {note}")
        for rule, text in failures:
            print(f"FAIL {rule}: {text}")
        print(f"SPARES PASS ({checker.summary})" if not failures
              else f"SPARES FAIL ({len(failures)} findings; {checker.summary})")
    return failures


def attempt(def_path, banned_path, settings, used_path=None):
    try:
        return check(def_path, banned_path, settings, quiet=True, used_path=used_path)
    except SpareError as error:
        return [("read", str(error))]


# ------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------

def component_line(name):
    return re.compile(rf"^[ \t]*- {re.escape(name)} (\S+) .*\n", re.M)


def plant_missing(text, members):
    for member in members:
        text, count = component_line(member.name).subn("", text, count=1)
        if count != 1:
            raise SpareError(f"no component {member.name} to remove")
        text = re.sub(rf" ?\( {re.escape(member.name)} \S+ \)", "", text)
    count = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
    return re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {count - len(members)} ;", text, count=1, flags=re.M)


def plant_moved(text, name, units, site_width):
    line = component_line(name).search(text)
    if not line:
        raise SpareError(f"no component {name} to move")
    shift = round(PLANT_SHIFT_SITES * site_width * units)
    moved = re.sub(r"\( (-?\d+) (-?\d+) \)", lambda found: f"( {int(found.group(1)) + shift} {found.group(2)} )",
                   line.group(0), count=1)
    return text[:line.start()] + moved + text[line.end():]


def plant_output(text, gate, pin, flop):
    anchor = f"( {flop} Q )"
    if text.count(anchor) != 1:
        raise SpareError(f"no single net on {flop}/Q to connect {gate}/{pin} to")
    return text.replace(anchor, f"{anchor} ( {gate} {pin} )")


def plant_tie(text, gate, pin, flop):
    anchor = f"( {flop} Q )"
    tie = re.search(rf" \( {re.escape(gate)} {pin} \)", text)
    if text.count(anchor) != 1 or tie is None:
        raise SpareError(f"no tie on {gate}/{pin}, or no single net on {flop}/Q, to move it to")
    text = text[:tie.start()] + text[tie.end():]
    return text.replace(anchor, f"{anchor} ( {gate} {pin} )")


def plant_gated(text, flop):
    """The flop's clock moved onto the output of a clock gate."""
    gate = re.search(r"^[ \t]*- (\S+) sg13g2_\w*lgcp_\d+ ", text, re.M)
    clock = re.search(rf" \( {re.escape(flop)} CLK \)", text)
    if gate is None or clock is None:
        raise SpareError(f"no clock gate in the layout, or no clock on {flop}, to plant a gated leaf")
    anchor = f"( {gate.group(1)} GCLK )"
    if text.count(anchor) != 1:
        raise SpareError(f"no single net on {gate.group(1)}/GCLK")
    text = text[:clock.start()] + text[clock.end():]
    return text.replace(anchor, f"{anchor} ( {flop} CLK )")


def plant_master(text, name, banned):
    line = component_line(name).search(text)
    if not line:
        raise SpareError(f"no component {name} to swap")
    master = line.group(1)
    weaker = re.sub(r"_\d+$", "_1", master)
    if weaker not in banned:
        raise SpareError(f"{weaker}, the drive-1 twin of {master}, is not banned")
    return text[:line.start(1)] + weaker + text[line.end(1):]


def self_test(def_path, banned_path, settings, folder, used_path=None):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    passed = True
    clean = attempt(def_path, banned_path, settings, used_path)
    if clean:
        print(f"FAIL clean case: {clean[0][0]}: {clean[0][1]} ({len(clean)} findings)")
        passed = False
    else:
        print("PASS clean case passes")

    spec = spare_spec(settings)
    masters, sites = kit_views(settings)
    site_width = sites[settings["place_site"]][0]
    members = spec.members(0, 0)
    gates = [member for member in members[2:] if not spec.is_flop(member.master)]
    flop = next((member for member in members if spec.is_flop(member.master)), None)
    weak = next((member for member in gates if DRIVE.match(member.master)), None)
    if flop is None or weak is None or not gates:
        print("FAIL planted cases: the groups hold no flop, or no inverter or buffer")
        print("SELF-TEST FAIL")
        return False
    text = Path(def_path).read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    banned = read_banned(banned_path)
    gate = gates[0]
    cases = [
        ("missing", "groups", f"group {spec.base(0, 0)} is missing", lambda: plant_missing(text, members)),
        ("moved", "places", f"{gate.name} at", lambda: plant_moved(text, gate.name, units, site_width)),
        ("output", "connections", f"{gate.name}/",
         lambda: plant_output(text, gate.name, masters[gate.master].outputs()[0], flop.name)),
        ("banned", "masters", f"{weak.name} is a", lambda: plant_master(text, weak.name, banned)),
        ("tie", "connections", f"{gate.name}/",
         lambda: plant_tie(text, gate.name, masters[gate.master].inputs()[0], flop.name)),
    ]
    if re.search(r"^[ \t]*- \S+ sg13g2_\w*lgcp_\d+ ", text, re.M):
        cases.append(("gated", "connections", f"{flop.name}/CLK", lambda: plant_gated(text, flop.name)))
    words = {"missing": "missing", "moved": "abut", "output": "open", "banned": "bans", "tie": "not on a tie",
             "gated": "not from"}
    for case, rule, target, plant in cases:
        path = folder / f"{case}.def"
        try:
            path.write_text(plant())
        except (SpareError, OSError) as error:
            print(f"FAIL {case} case: {error}")
            passed = False
            continue
        found = [(r, message) for r, message in attempt(path, banned_path, settings, used_path)
                 if (r, message) not in clean]
        caught = [message for r, message in found if r == rule and target in message and words[case] in message]
        if caught:
            print(f"PASS {case} case fails: {rule}: {caught[0]}")
        else:
            print(f"FAIL {case} case is not caught: {found[:1] or 'no new finding'}")
            passed = False
    print("SELF-TEST PASS" if passed else "SELF-TEST FAIL")
    return passed


# ------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", action="append", default=[], metavar="FILE",
                        help="Tcl file sourced after the flow settings")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="override a flow setting")
    commands = parser.add_subparsers(dest="command", required=True)
    adding = commands.add_parser("insert", help="copy a netlist and add the spare groups to its top module")
    adding.add_argument("netlist", help="flat gate-level netlist")
    adding.add_argument("output", help="netlist with the spare groups")
    checking = commands.add_parser(
        "check", help="hold a placed or routed DEF to the spare groups",
        epilog="Exits with 1 on any finding or unreadable input. --self-test passes only if the "
               "clean DEF passes and each planted fault is caught.")
    checking.add_argument("def_path", help="placed or routed DEF")
    checking.add_argument("--banned", required=True, help="the kit update's banned masters, one a line")
    checking.add_argument("--self-test", metavar="FOLDER", help="plant faults in copies of the DEF under FOLDER")
    checking.add_argument("--used", metavar="CHANGES", help="change list of a metal change that uses spare cells")
    checking.add_argument("--leaves", metavar="FILE", help="write each spare flop's clock leaf to FILE")
    args = parser.parse_args()
    if any("=" not in item for item in args.set):
        parser.error("--set takes NAME=VALUE")
    overrides = dict(item.split("=", 1) for item in args.set)
    try:
        settings = read_settings(args.settings, overrides)
        if args.command == "insert":
            return 0 if insert(args.netlist, args.output, settings) else 1
        if args.self_test:
            return 0 if self_test(args.def_path, args.banned, settings, args.self_test, args.used) else 1
        failures = check(args.def_path, args.banned, settings, used_path=args.used)
        if args.leaves:
            clock_leaves(args.def_path, settings, args.leaves)
        return 1 if failures else 0
    except SpareError as error:
        print(f"FAIL {error}")
        print("SPARES FAIL" if args.command == "check" else "SPARE INSERT FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
