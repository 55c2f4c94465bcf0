#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_views.py : read-back check of the block's hand-off views
# ------------------------------------------------------------------
"""Read the hand-off views of fulmar back and hold them to the routed DEF."""

import argparse
import os
import re
import shutil
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
VIEW_FILES = (["fulmar.gds", "fulmar.lef", "fulmar.v"]
              + [f"fulmar_{corner}.lib" for corner in CORNERS]
              + [f"fulmar_{corner}.spef" for corner in CORNERS]
              + [f"fulmar_{mode}.sdc" for mode in MODES])

CLOCK_PORTS = ("clk", "clk_cfg")
RESET_PORTS = ("rst_n", "rst_cfg_n")
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "TopMetal1"
OBSTRUCTION_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
FORBIDDEN_LAYER = "TopMetal2"
POSITION_TOLERANCE = 0.01
SIZE_TOLERANCE = 0.0005
FILL_PREFIXES = ("sg13g2_fill", "sg13g2_decap")

# ------------------------------------------------------------------
# Clocks and port budgets (ns): Fulmar-ODE specification, section 4.4
# ------------------------------------------------------------------

# Functional periods and setup uncertainties of each speed grade; the
# grade is the one that the build names (FULMAR_GRADE), else release 1.0
GRADES = {
    "115": ({"clk": 8.696, "clk_cfg": 17.392}, {"clk": 0.261, "clk_cfg": 0.522}),
    "130": ({"clk": 7.692, "clk_cfg": 15.384}, {"clk": 0.231, "clk_cfg": 0.462}),
    "compact": ({"clk": 8.696, "clk_cfg": 17.392}, {"clk": 0.261, "clk_cfg": 0.522}),
}
FUNC_PERIODS, FUNC_SETUP_UNCERTAINTY = GRADES[os.environ.get("FULMAR_GRADE") or "115"]

PERIODS = {
    "func":  FUNC_PERIODS,
    "shift": {"clk": 40.0,  "clk_cfg": 40.0},
}
SETUP_UNCERTAINTY = {
    "func":  FUNC_SETUP_UNCERTAINTY,
    "shift": {"clk": 1.2,   "clk_cfg": 1.2},
}
HOLD_UNCERTAINTY = 0.05
CROSSING_MARGIN = 0.100
SCAN_SHARE = 0.25
SHIFT_SHARE = 0.25

# Interface: clock, functional -max budget (None: SCAN_SHARE of the period), ports by base name
INTERFACES = {
    "west input":   ("clk",     3.5,  ("pix_tdata", "pix_tvalid", "pix_tlast", "pix_tuser", "det_tready")),
    "west output":  ("clk",     3.9,  ("pix_tready", "det_tdata", "det_tvalid", "det_tlast")),
    "south input":  ("clk_cfg", 8.7,  ("cfg_awaddr", "cfg_awvalid", "cfg_wdata", "cfg_wstrb", "cfg_wvalid",
                                       "cfg_bready", "cfg_araddr", "cfg_arvalid", "cfg_rready")),
    "south output": ("clk_cfg", 7.8,  ("cfg_awready", "cfg_wready", "cfg_bresp", "cfg_bvalid", "cfg_arready",
                                       "cfg_rdata", "cfg_rresp", "cfg_rvalid", "irq")),
    "scan":         ("clk",     None, ("scan_en", "scan_mode", "scan_in", "scan_out")),
}
SDC_TOLERANCE = 0.0005

# Representative arcs: name, port, clock, timing type
# scan_out[0] is launched by clk_cfg, because scan chains 0 to 2 end in the
# control domain, so its arc in the views is related to clk_cfg.
ARCS = (
    ("west setup",            "pix_tvalid",  "clk",     "setup_rising"),
    ("west clock-to-output",  "det_tvalid",  "clk",     "rising_edge"),
    ("south setup",           "cfg_awvalid", "clk_cfg", "setup_rising"),
    ("south clock-to-output", "cfg_rvalid",  "clk_cfg", "rising_edge"),
    ("scan setup",            "scan_in[0]",  "clk",     "setup_rising"),
    ("scan clock-to-output",  "scan_out[0]", "clk_cfg", "rising_edge"),
)
ARC_TABLES = {
    "setup_rising": ("rise_constraint", "fall_constraint"),
    "hold_rising":  ("rise_constraint", "fall_constraint"),
    "rising_edge":  ("cell_rise", "cell_fall"),
}

# A setup value is a data delay less a clock insertion delay. Most inputs
# have negative setup values, which fall as the corner slows, so setup arcs
# are ordered by setup plus hold at the same entry, which grows with every delay.
WINDOW_PARTNER = {"setup_rising": "hold_rising"}

DEF_DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}


class ViewError(Exception):
    pass


def listing(names, limit=5):
    names = sorted(names)
    if len(names) <= limit:
        return ", ".join(names)
    return ", ".join(names[:limit]) + f" and {len(names) - limit} more"


def number_text(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def bits_of(name):
    """Bit names of 'bus[3:0]', 'bus[2]' or 'port'."""
    match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return [f"{base}[{bit}]" for bit in range(first, last + step, step)]


def base_name(port):
    return port.split("[", 1)[0]


def edge_of(x, y, width, height):
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


# ------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------

@dataclass
class Pin:
    direction: str
    use: str = "SIGNAL"
    special: bool = False
    shapes: list = field(default_factory=list)
    centres: list = field(default_factory=list)


@dataclass
class Floorplan:
    width: float
    height: float
    pins: dict


def orient_point(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x)}[orient]


def read_def(path):
    units = None
    die = None
    section = None
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is not None:
                if words[0] == "END" and words[1:2] == ["PINS"]:
                    break
                section.append(line)
            elif words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "PINS":
                section = []
        else:
            raise ViewError("no complete PINS section")
    if units is None or die is None:
        raise ViewError("no UNITS or DIEAREA before the PINS section")

    pins = {}
    text = " ".join(section).replace("(", " ( ").replace(")", " ) ")
    for statement in text.split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-":
            raise ViewError(f"PINS statement not understood: {' '.join(tokens[:6])}")
        name = tokens[1].replace("\\", "")
        if "DIRECTION" not in tokens:
            raise ViewError(f"pin {name} has no DIRECTION")
        pin = Pin(tokens[tokens.index("DIRECTION") + 1])
        if "USE" in tokens:
            pin.use = tokens[tokens.index("USE") + 1]
        pin.special = "SPECIAL" in tokens
        rects = []
        places = []
        for index, token in enumerate(tokens):
            if token == "LAYER":
                first = tokens.index("(", index)
                corners = tokens[first:first + 8]
                if corners[3::4] != [")", ")"] or corners[4] != "(":
                    raise ViewError(f"pin {name}: LAYER shape not understood")
                rects.append((tokens[index + 1], [float(value) for value in corners[1:3] + corners[5:7]]))
            elif token in ("PLACED", "FIXED", "COVER"):
                if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                    raise ViewError(f"pin {name}: placement not understood")
                places.append((float(tokens[index + 2]), float(tokens[index + 3]), tokens[index + 5]))
        if not pin.special:
            if len(rects) != 1 or len(places) != 1:
                raise ViewError(f"signal pin {name} has {len(rects)} shapes and {len(places)} placements")
        for (layer, (x1, y1, x2, y2)), (x, y, orient) in zip(rects, places):
            dx, dy = orient_point((x1 + x2) / 2, (y1 + y2) / 2, orient)
            pin.shapes.append(layer)
            pin.centres.append(((x + dx - die[0]) / units, (y + dy - die[1]) / units))
        pins[name] = pin
    if not pins:
        raise ViewError("PINS section is empty")
    return Floorplan((die[2] - die[0]) / units, (die[3] - die[1]) / units, pins)


def signal_pins(floorplan):
    return {name: pin for name, pin in floorplan.pins.items() if not pin.special}


# ------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------

@dataclass
class Macro:
    name: str
    kind: str = ""
    width: float = None
    height: float = None
    pins: dict = field(default_factory=dict)
    obstructions: list = field(default_factory=list)


def lef_geometry(tokens, position):
    """Shapes of a PORT or OBS block as (layer, x1, y1, x2, y2), up to its END."""
    shapes = []
    layer = None
    while tokens[position] != "END":
        words = []
        while tokens[position] != ";":
            words.append(tokens[position])
            position += 1
        position += 1
        keyword = words[0]
        values = words[1:]
        if values[:1] == ["MASK"]:
            values = values[2:]
        if keyword == "LAYER":
            layer = values[0]
        elif keyword == "RECT":
            x1, y1, x2, y2 = (float(value) for value in values[:4])
            shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif keyword == "POLYGON":
            points = [float(value) for value in values]
            shapes.append((layer, min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2])))
        elif keyword == "VIA":
            shapes.append((f"via {values[2]}", 0.0, 0.0, 0.0, 0.0))
        elif keyword not in ("WIDTH", "CLASS"):
            raise ViewError(f"geometry statement not understood: {' '.join(words)}")
    return shapes, position + 1


def read_lef(path):
    text = re.sub(r"#[^\n]*", " ", Path(path).read_text(encoding="utf-8"))
    tokens = re.findall(r'"[^"]*"|;|[^\s;]+', text)
    macros = {}
    position = 0

    def skip_statement(position):
        while tokens[position] != ";":
            position += 1
        return position + 1

    while position < len(tokens):
        word = tokens[position]
        if word == "MACRO":
            macro = Macro(tokens[position + 1])
            position += 2
            while not (tokens[position] == "END" and tokens[position + 1] == macro.name):
                word = tokens[position]
                if word == "PIN":
                    name = tokens[position + 1]
                    pin = Pin("")
                    position += 2
                    while not (tokens[position] == "END" and tokens[position + 1] == name):
                        if tokens[position] == "PORT":
                            shapes, position = lef_geometry(tokens, position + 1)
                            pin.shapes.extend(shapes)
                            continue
                        if tokens[position] == "DIRECTION":
                            pin.direction = tokens[position + 1]
                        elif tokens[position] == "USE":
                            pin.use = tokens[position + 1]
                        position = skip_statement(position)
                    macro.pins[name] = pin
                    position += 2
                elif word == "OBS":
                    shapes, position = lef_geometry(tokens, position + 1)
                    macro.obstructions.extend(shapes)
                else:
                    if word == "CLASS":
                        macro.kind = tokens[position + 1]
                    elif word == "SIZE":
                        if tokens[position + 2] != "BY":
                            raise ViewError("SIZE not understood")
                        macro.width = float(tokens[position + 1])
                        macro.height = float(tokens[position + 3])
                    position = skip_statement(position)
            macros[macro.name] = macro
            position += 2
        elif word == "END":
            position += 2
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            while not (tokens[position] == "END" and tokens[position + 1] == word):
                position += 1
            position += 2
        elif word in ("SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE"):
            name = tokens[position + 1]
            position += 2
            while not (tokens[position] == "END" and tokens[position + 1] == name):
                position += 1
            position += 2
        else:
            position = skip_statement(position)
    if not macros:
        raise ViewError("no MACRO")
    return macros


# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------

@dataclass
class Group:
    kind: str
    names: list
    attributes: dict = field(default_factory=dict)
    complex: dict = field(default_factory=dict)
    groups: list = field(default_factory=list)

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'(\s+|\\[ \t]*\r?\n|/\*.*?\*/)|("(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+)', re.S)


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read_liberty(path):
    text = Path(path).read_text(encoding="utf-8")
    tokens = [token for _, token in LIBERTY_TOKEN.findall(text) if token]
    position = 0

    def body(group, top):
        nonlocal position
        while position < len(tokens):
            name = tokens[position]
            if name == "}":
                if top:
                    raise ViewError("unbalanced '}'")
                position += 1
                return
            follow = tokens[position + 1]
            position += 2
            if follow == ":":
                value = []
                while tokens[position] not in (";", "}"):
                    value.append(unquote(tokens[position]))
                    position += 1
                if tokens[position] == ";":
                    position += 1
                group.attributes[name] = " ".join(value)
            elif follow == "(":
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(unquote(tokens[position]))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, arguments)
                    body(child, False)
                    group.groups.append(child)
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    group.complex.setdefault(name, []).append(arguments)
            else:
                raise ViewError(f"'{follow}' after '{name}' not understood")
        if not top:
            raise ViewError("file ends inside a group")

    root = Group("file", [])
    body(root, True)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ViewError(f"{len(libraries)} library groups")
    return libraries[0]


@dataclass
class LibertyPin:
    direction: str
    clock: bool
    timings: list


def liberty_pins(library, cell):
    """Pins by bit name, from pin groups and bus groups alike."""
    types = {group.names[0]: group for group in library.children("type")}
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            for name in group.names:
                for bit in bits_of(name):
                    pins[bit] = LibertyPin(group.attributes.get("direction", ""),
                                           group.attributes.get("clock") == "true", group.children("timing"))
        elif group.kind == "bus":
            bus = group.names[0]
            bus_type = types.get(group.attributes.get("bus_type"))
            if bus_type is None:
                raise ViewError(f"bus {bus} has no type")
            first = int(bus_type.attributes["bit_from"])
            last = int(bus_type.attributes["bit_to"])
            step = 1 if last >= first else -1
            direction = group.attributes.get("direction", "")
            clock = group.attributes.get("clock") == "true"
            shared = group.children("timing")
            for bit in range(first, last + step, step):
                pins[f"{bus}[{bit}]"] = LibertyPin(direction, clock, list(shared))
            for inner in group.children("pin"):
                for name in inner.names:
                    name = f"{bus}[{name}]" if re.fullmatch(r"\d+(:\d+)?", name) else name
                    for bit in bits_of(name):
                        pins[bit] = LibertyPin(inner.attributes.get("direction", direction),
                                               inner.attributes.get("clock", "true" if clock else "") == "true",
                                               shared + inner.children("timing"))
    return pins


def middle_entry(table):
    rows = [[float(value) for value in row.split(",") if value.strip()] for row in table.complex["values"][0]]
    if not rows or any(len(row) != len(rows[0]) for row in rows):
        raise ViewError(f"{table.kind} table is not rectangular")
    if len(rows) == 1:
        column = len(rows[0]) // 2
        return rows[0][column], f"[{column}] of {len(rows[0])}"
    row, column = len(rows) // 2, len(rows[0]) // 2
    return rows[row][column], f"[{row}][{column}] of {len(rows)} x {len(rows[0])}"


def arc_value(pins, port, clock, timing_type):
    """Largest middle entry over the port's matching timing groups and their rise and fall tables."""
    pin = pins.get(port)
    if pin is None:
        raise ViewError(f"no pin {port}")
    found = []
    for timing in pin.timings:
        if timing.attributes.get("timing_type") != timing_type:
            continue
        if clock not in timing.attributes.get("related_pin", "").split():
            continue
        for kind in ARC_TABLES[timing_type]:
            for table in timing.children(kind):
                found.append(middle_entry(table))
    if not found:
        raise ViewError(f"no {timing_type} arc of {port} to {clock}")
    return max(found)


# ------------------------------------------------------------------
# SDC
# ------------------------------------------------------------------

SDC_OPTIONS = {
    "create_clock":           ({"-name", "-period", "-waveform", "-comment"}, {"-add"}),
    "create_generated_clock": ({"-name", "-source", "-divide_by", "-multiply_by", "-edges", "-edge_shift",
                                "-duty_cycle", "-master_clock", "-comment"}, {"-add", "-invert", "-combinational"}),
    "set_clock_uncertainty":  ({"-from", "-to", "-rise_from", "-rise_to", "-fall_from", "-fall_to"},
                               {"-setup", "-hold", "-rise", "-fall"}),
    "set_input_delay":        ({"-clock", "-reference_pin"},
                               {"-min", "-max", "-rise", "-fall", "-add_delay", "-clock_fall",
                                "-network_latency_included", "-source_latency_included", "-level_sensitive"}),
}
SDC_OPTIONS["set_output_delay"] = SDC_OPTIONS["set_input_delay"]

# Read but not interpreted here
SDC_OTHER = {
    "current_design", "set_propagated_clock", "set_load", "set_driving_cell", "set_drive", "set_case_analysis",
    "set_timing_derate", "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path",
    "set_clock_groups", "set_clock_latency", "set_clock_transition", "set_input_transition",
    "set_max_transition", "set_max_fanout", "set_max_capacitance", "set_min_capacitance", "set_fanout_load",
    "set_disable_timing", "set_units", "set_max_area", "group_path", "set_sense", "set_ideal_network",
    "set_ideal_latency", "set_ideal_transition", "set_wire_load_model", "set_wire_load_mode",
    "set_wire_load_min_block_size", "set_wire_load_selection_group", "set_operating_conditions",
    "set_min_pulse_width", "set_clock_gating_check", "set_data_check", "set_logic_zero", "set_logic_one",
    "set_logic_dc", "set_resistance", "set_port_fanout_number", "set_dont_touch", "set_dont_touch_network",
    "set_max_time_borrow", "set_voltage", "set_level_shifter_strategy", "set_level_shifter_threshold",
    "set_max_dynamic_power", "set_max_leakage_power", "set_hierarchy_separator", "set",
}
NUMBER = re.compile(r"-?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")


def closing(text, start, opening, close):
    depth = 0
    index = start
    while index < len(text):
        character = text[index]
        if character == "\\":
            index += 2
            continue
        if character == opening:
            depth += 1
        elif character == close:
            depth -= 1
            if depth == 0:
                return index
        index += 1
    raise ViewError(f"unbalanced '{opening}'")


def tcl_words(text):
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            end = closing(text, index, "{", "}")
            words.append(("text", text[index + 1:end]))
        elif text[index] == "[":
            end = closing(text, index, "[", "]")
            words.append(("command", text[index + 1:end]))
        elif text[index] == '"':
            end = text.index('"', index + 1)
            words.append(("text", text[index + 1:end]))
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(("text", text[index:end]))
            end -= 1
        index = end + 1
    return words


def tcl_commands(text):
    """Commands of a Tcl file with their first line numbers, continuations joined."""
    commands = []
    buffer = ""
    first_line = 0
    depth = 0
    for number, line in enumerate(text.splitlines(), 1):
        if not buffer and line.lstrip().startswith("#"):
            continue
        continued = line.endswith("\\")
        line = line[:-1] + " " if continued else line + "\n"
        if not buffer:
            first_line = number
        buffer += line
        index = len(buffer) - len(line)
        while index < len(buffer):
            character = buffer[index]
            if character == "\\":
                index += 1
            elif character in "{[":
                depth += 1
            elif character in "}]":
                depth -= 1
            index += 1
        if depth < 0:
            raise ViewError(f"line {number}: unbalanced braces or brackets")
        if depth == 0 and not continued:
            for command in split_commands(buffer):
                commands.append((first_line, command))
            buffer = ""
    if buffer.strip():
        raise ViewError(f"line {first_line}: command not closed")
    return commands


def split_commands(text):
    """Splits at semicolons outside braces and brackets."""
    parts = []
    depth = 0
    start = 0
    index = 0
    while index < len(text):
        character = text[index]
        if character == "\\":
            index += 1
        elif character in "{[":
            depth += 1
        elif character in "}]":
            depth -= 1
        elif character == ";" and depth == 0:
            parts.append(text[start:index])
            start = index + 1
        index += 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def sdc_objects(word):
    """Objects of a word as (kind, name): [get_ports {a}], [list ...] or a bare name."""
    form, text = word
    if form == "text":
        return [("name", name) for name in text.split()]
    words = tcl_words(text)
    head = words[0][1]
    if head == "list":
        return [item for inner in words[1:] for item in sdc_objects(inner)]
    kinds = {"get_ports": "port", "get_clocks": "clock", "get_pins": "pin", "get_cells": "cell", "get_nets": "net"}
    if head not in kinds:
        raise ViewError(f"object command {head} not understood")
    names = []
    for inner_form, inner_text in words[1:]:
        if inner_text.startswith("-"):
            raise ViewError(f"{head} option {inner_text} not understood")
        names.extend(inner_text.split() if inner_form == "text" else [inner_text])
    return [(kinds[head], name) for name in names]


@dataclass
class SdcCommand:
    line: int
    name: str
    options: dict
    switches: set
    positionals: list


def read_sdc(path):
    commands = []
    for line, text in tcl_commands(Path(path).read_text(encoding="utf-8")):
        words = tcl_words(text)
        name = words[0][1]
        if name in SDC_OTHER:
            continue
        if name not in SDC_OPTIONS:
            raise ViewError(f"line {line}: command {name} not understood")
        valued, switches = SDC_OPTIONS[name]
        command = SdcCommand(line, name, {}, set(), [])
        index = 1
        while index < len(words):
            form, word = words[index]
            if form == "text" and word.startswith("-") and not NUMBER.fullmatch(word):
                if word in valued:
                    command.options[word] = words[index + 1]
                    index += 1
                elif word in switches:
                    command.switches.add(word)
                else:
                    raise ViewError(f"line {line}: {name} option {word} not understood")
            else:
                command.positionals.append(words[index])
            index += 1
        commands.append(command)
    return commands


def object_names(word, kind, known=None):
    names = []
    for object_kind, name in sdc_objects(word):
        if object_kind not in (kind, "name"):
            raise ViewError(f"{object_kind} {name} where a {kind} is expected")
        if known is not None and ("*" in name or "?" in name):
            pattern = re.compile(re.escape(name).replace(r"\*", ".*").replace(r"\?", "."))
            names.extend(port for port in known if pattern.fullmatch(port))
        else:
            names.append(name)
    return names


def sdc_value(command):
    values = [text for form, text in command.positionals if form == "text" and NUMBER.fullmatch(text)]
    if len(values) != 1:
        raise ViewError(f"line {command.line}: {command.name} has no single value")
    return float(values[0])


# ------------------------------------------------------------------
# SPEF and netlist
# ------------------------------------------------------------------

CAPACITANCE_UNITS = {b"FF": 1e-3, b"PF": 1.0, b"NF": 1e3, b"UF": 1e6}


def read_spef(path):
    design = None
    unit = None
    nets = 0
    total = 0.0
    with open(path, "rb") as handle:
        for line in handle:
            if not line.startswith(b"*D"):
                if line.startswith(b"*C_UNIT"):
                    words = line.split()
                    unit = float(words[1]) * CAPACITANCE_UNITS[words[2].upper()]
                continue
            if line.startswith(b"*D_NET"):
                words = line.split()
                if unit is None:
                    raise ViewError("*D_NET before *C_UNIT")
                total += float(words[2]) * unit
                nets += 1
            elif line.startswith(b"*DESIGN "):
                design = line.split(None, 1)[1].strip().strip(b'"').decode()
    if design is None or nets == 0:
        raise ViewError("no *DESIGN or no *D_NET")
    return design, nets, total


VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+|\S")
VERILOG_SKIPPED = {"wire", "reg", "tri", "wand", "wor", "tri0", "tri1", "supply0", "supply1",
                   "assign", "parameter", "localparam", "defparam"}


def verilog_name(token):
    return token[1:] if token.startswith("\\") else token


def port_declaration(tokens, ports):
    """Adds the bits of one input/output/inout declaration to ports."""
    direction = tokens[0]
    index = 1
    while index < len(tokens) and tokens[index] in ("wire", "reg", "logic", "signed"):
        index += 1
    width = None
    if index < len(tokens) and tokens[index] == "[":
        if tokens[index + 2] != ":" or tokens[index + 4] != "]":
            raise ViewError(f"range not understood in the {direction} declaration")
        width = (int(tokens[index + 1]), int(tokens[index + 3]))
        index += 5
    for token in tokens[index:]:
        if token == ",":
            continue
        name = verilog_name(token)
        if width is None:
            ports[name] = direction
        else:
            for bit in bits_of(f"{name}[{width[0]}:{width[1]}]"):
                ports[bit] = direction


def read_netlist(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", Path(path).read_text(encoding="utf-8"), flags=re.S)
    tokens = VERILOG_TOKEN.findall(text)
    modules = {}
    index = 0
    while index < len(tokens):
        if tokens[index] != "module":
            raise ViewError(f"'{tokens[index]}' outside a module")
        name = verilog_name(tokens[index + 1])
        end = tokens.index(";", index)
        header = tokens[index + 2:end]
        ports = {}
        order = []
        if any(token in ("input", "output", "inout") for token in header):
            declaration = []
            for token in header[1:-1] + [","]:
                if token in ("input", "output", "inout") and declaration:
                    port_declaration(declaration, ports)
                    declaration = []
                if token in ("input", "output", "inout") or declaration:
                    declaration.append(token)
            if declaration:
                port_declaration(declaration, ports)
        else:
            order = [verilog_name(token) for token in header if token not in "(),"]
        cells = []
        statement = []
        index = end + 1
        while tokens[index] != "endmodule":
            token = tokens[index]
            index += 1
            if token != ";":
                statement.append(token)
                continue
            if not statement:
                continue
            head = statement[0]
            if head in ("input", "output", "inout"):
                port_declaration(statement, ports)
            elif head not in VERILOG_SKIPPED:
                position = 1
                if statement[position] == "#":
                    depth = 0
                    position += 1
                    while True:
                        depth += {"(": 1, ")": -1}.get(statement[position], 0)
                        position += 1
                        if depth == 0:
                            break
                if len(statement) < position + 2 or statement[position + 1] not in ("(", "["):
                    raise ViewError(f"statement not understood: {' '.join(statement[:4])}")
                cells.append(verilog_name(head))
            statement = []
        if statement:
            raise ViewError(f"module {name} ends inside a statement")
        missing = [port for port in order if port not in ports and not any(
            base_name(bit) == port for bit in ports)]
        if missing:
            raise ViewError(f"module {name}: no direction for {listing(missing)}")
        modules[name] = (ports, cells)
        index += 1
    return modules


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

class Reader:
    """Parsed views by file content, so that unchanged files are read once."""

    parsers = {"def": read_def, "lef": read_lef, "liberty": read_liberty, "sdc": read_sdc,
               "spef": read_spef, "netlist": read_netlist}

    def __init__(self):
        self.parsed = {}

    def read(self, kind, path):
        try:
            status = os.stat(path)
        except OSError as error:
            raise ViewError(f"{Path(path).name} not readable: {error.strerror}")
        key = (kind, os.path.realpath(path), status.st_size, status.st_mtime_ns)
        if key not in self.parsed:
            try:
                self.parsed[key] = (self.parsers[kind](path), None)
            except ViewError as error:
                self.parsed[key] = (None, f"{Path(path).name}: {error}")
            except IndexError:
                self.parsed[key] = (None, f"{Path(path).name} ends inside a statement")
            except Exception as error:
                self.parsed[key] = (None, f"{Path(path).name} not parsed: {type(error).__name__} {error}")
        result, error = self.parsed[key]
        if error:
            raise ViewError(error)
        return result


class Checker:
    def __init__(self, view_dir, def_path, reader):
        self.folder = Path(view_dir)
        self.def_path = def_path
        self.reader = reader
        self.items = []
        self.summary = {}

    def item(self, ok, name, figures):
        self.items.append((bool(ok), name, figures))

    def read(self, kind, file_name):
        return self.reader.read(kind, self.folder / file_name)

    def guarded(self, names, step):
        """Runs one step; a step that can't run fails each of its items."""
        try:
            step()
        except Exception as error:
            reason = str(error) if isinstance(error, ViewError) else f"{type(error).__name__} {error}"
            done = {name for _, name, _ in self.items}
            for name in names:
                if name not in done:
                    self.item(False, name, f"not checked: {reason}")

    def run(self):
        self.floorplan = None
        self.files()
        self.guarded(["def"], self.routed)
        self.guarded(["lef supplies", "lef obstructions", "lef topmetal2", "lef macro", "lef pins",
                      "lef directions", "lef layers", "lef positions", "lef edges"], self.lef)
        self.liberty_pins = {}
        for corner in CORNERS:
            self.guarded([f"liberty {corner} library", f"liberty {corner} clocks", f"liberty {corner} pins"],
                         lambda: self.liberty(corner))
        for name, port, clock, timing_type in ARCS:
            self.guarded([f"arcs {name}"], lambda: self.arc(name, port, clock, timing_type))
        for mode in MODES:
            self.guarded([f"sdc {mode} {rule}" for rule in ("clocks", "uncertainty", "coverage", "minimum",
                                                          "budgets")], lambda: self.sdc(mode))
        self.spef_totals = {}
        for corner in CORNERS:
            self.guarded([f"spef {corner}"], lambda: self.spef(corner))
        self.guarded(["spef nets", "spef order"], self.spef_order)
        self.guarded(["netlist fill", "netlist ports"], self.netlist)
        return self.items

    def routed_pins(self):
        if self.floorplan is None:
            raise ViewError("no DEF to compare with")
        return signal_pins(self.floorplan)

    # Files
    def files(self):
        missing = [name for name in VIEW_FILES if not (self.folder / name).is_file()]
        empty = [name for name in VIEW_FILES if name not in missing and (self.folder / name).stat().st_size == 0]
        problems = ([f"missing {listing(missing)}"] if missing else []) + ([f"empty {listing(empty)}"] if empty else [])
        self.item(not problems, "files", "; ".join(problems) or f"{len(VIEW_FILES)} of {len(VIEW_FILES)} present "
                                                                 "and non-empty")

    def routed(self):
        self.floorplan = self.reader.read("def", self.def_path)
        pins = self.routed_pins()
        edges = {}
        for pin in pins.values():
            edge = edge_of(*pin.centres[0], self.floorplan.width, self.floorplan.height)
            edges[edge] = edges.get(edge, 0) + 1
        self.summary["DEF signal pins"] = len(pins)
        self.item(True, "def", f"die {self.floorplan.width:.2f} x {self.floorplan.height:.2f} um, {len(pins)} signal "
                               "pins (" + ", ".join(f"{edge} {count}" for edge, count in sorted(edges.items())) + ")")

    # LEF
    def lef(self):
        macros = self.read("lef", "fulmar.lef")
        macro = macros.get("fulmar")
        if macro is None:
            raise ViewError(f"no MACRO fulmar among {listing(macros)}")
        supplies = []
        for name, use in SUPPLY_PINS.items():
            pin = macro.pins.get(name)
            if pin is None:
                supplies.append(f"{name} missing")
            elif pin.use != use or not any(shape[0] == SUPPLY_LAYER for shape in pin.shapes):
                supplies.append(f"{name} USE {pin.use or 'missing'} without {SUPPLY_LAYER} shape")
        self.item(not supplies, "lef supplies", "; ".join(supplies) or ", ".join(
            f"{name} USE {use}" for name, use in SUPPLY_PINS.items()) + f", both on {SUPPLY_LAYER}")

        blocked = {shape[0] for shape in macro.obstructions}
        unblocked = [layer for layer in OBSTRUCTION_LAYERS if layer not in blocked]
        self.item(not unblocked, "lef obstructions",
                  f"OBS on {', '.join(layer for layer in OBSTRUCTION_LAYERS if layer in blocked) or 'no layer'}"
                  + (f", none on {', '.join(unblocked)}" if unblocked else ""))

        owners = [name for name, pin in macro.pins.items()
                  if any(shape[0] == FORBIDDEN_LAYER for shape in pin.shapes)]
        if any(shape[0] == FORBIDDEN_LAYER for shape in macro.obstructions):
            owners.append("OBS")
        self.item(not owners, "lef topmetal2",
                  f"shapes on {FORBIDDEN_LAYER}: {listing(owners)}" if owners else f"no shape on {FORBIDDEN_LAYER}")

        routed = self.routed_pins()
        plan = self.floorplan
        size_ok = (macro.width is not None and abs(macro.width - plan.width) < SIZE_TOLERANCE
                   and abs(macro.height - plan.height) < SIZE_TOLERANCE)
        size = f"{macro.width} x {macro.height}" if macro.width is not None else "no SIZE"
        self.item(macro.kind == "BLOCK" and size_ok, "lef macro",
                  f"MACRO fulmar, CLASS {macro.kind or 'missing'}, SIZE {size} um, DIEAREA "
                  f"{plan.width:.2f} x {plan.height:.2f} um")

        pins = {name: pin for name, pin in macro.pins.items() if pin.use not in ("POWER", "GROUND")}
        self.summary["LEF signal pins"] = len(pins)
        extra, absent = set(pins) - set(routed), set(routed) - set(pins)
        self.item(not extra and not absent, "lef pins",
                  f"{len(pins)} signal pins, DEF {len(routed)}"
                  + (f", not in the DEF: {listing(extra)}" if extra else "")
                  + (f", not in the LEF: {listing(absent)}" if absent else ""))

        common = sorted(set(pins) & set(routed))
        directions = [name for name in common if pins[name].direction != routed[name].direction]
        self.item(not directions, "lef directions",
                  f"{len(common) - len(directions)} of {len(common)} equal to the DEF"
                  + (f", differ: {listing(directions)}" if directions else ""))

        layers = [name for name in common if {shape[0] for shape in pins[name].shapes} != set(routed[name].shapes)]
        counts = {}
        for name in common:
            for layer in routed[name].shapes:
                counts[layer] = counts.get(layer, 0) + 1
        self.item(not layers, "lef layers",
                  ", ".join(f"{layer} {count}" for layer, count in sorted(counts.items()))
                  + (f", differ: {listing(layers)}" if layers else ", each equal to the DEF"))

        offsets = {}
        edges = []
        for name in common:
            shapes = pins[name].shapes
            if len(shapes) != 1:
                offsets[name] = float("inf")
                continue
            _, x1, y1, x2, y2 = shapes[0]
            centre = ((x1 + x2) / 2, (y1 + y2) / 2)
            routed_centre = routed[name].centres[0]
            offsets[name] = max(abs(centre[0] - routed_centre[0]), abs(centre[1] - routed_centre[1]))
            if edge_of(*centre, plan.width, plan.height) != edge_of(*routed_centre, plan.width, plan.height):
                edges.append(f"{name} {edge_of(*routed_centre, plan.width, plan.height)} to "
                             f"{edge_of(*centre, plan.width, plan.height)}")
        moved = [name for name, offset in offsets.items() if offset > POSITION_TOLERANCE]
        largest = max((offset for offset in offsets.values() if offset != float("inf")), default=0.0)
        self.item(not moved and common, "lef positions",
                  f"{len(common) - len(moved)} of {len(common)} shape centres within {POSITION_TOLERANCE} um of the "
                  f"DEF, largest offset {largest:.3f} um" + (f", off: {listing(moved)}" if moved else ""))
        self.item(not edges and common, "lef edges",
                  f"{len(common) - len(edges)} of {len(common)} on the DEF's edge"
                  + (f", moved: {listing(edges, 3)}" if edges else ""))

    # Liberty
    def liberty(self, corner):
        library = self.read("liberty", f"fulmar_{corner}.lib")
        cells = library.children("cell")
        names = [cell.names[0] if cell.names else "" for cell in cells]
        timings = 0
        if len(cells) == 1:
            for group in cells[0].groups:
                timings += len(group.children("timing"))
                timings += sum(len(inner.children("timing")) for inner in group.children("pin"))
        self.summary.setdefault("timing arcs", {})[corner] = timings
        library_name = library.names[0] if library.names else ""
        self.item(library_name == f"fulmar_{corner}" and names == ["fulmar"], f"liberty {corner} library",
                  f"library {library_name}, cells {', '.join(names) or 'none'}, {timings} timing arcs")
        if names != ["fulmar"]:
            raise ViewError("no single cell fulmar")

        pins = liberty_pins(library, cells[0])
        self.liberty_pins[corner] = pins
        self.summary.setdefault("Liberty pins", {})[corner] = len(pins)
        clocks = sorted(name for name, pin in pins.items() if pin.clock)
        self.item(clocks == sorted(CLOCK_PORTS), f"liberty {corner} clocks",
                  f"clock pins {', '.join(clocks) or 'none'}")

        routed = self.routed_pins()
        extra, absent = set(pins) - set(routed), set(routed) - set(pins)
        directions = [name for name in set(pins) & set(routed)
                      if pins[name].direction != DEF_DIRECTIONS.get(routed[name].direction)]
        self.item(not (extra or absent or directions), f"liberty {corner} pins",
                  f"{len(pins)} pins, DEF {len(routed)}"
                  + (f", not in the DEF: {listing(extra)}" if extra else "")
                  + (f", missing: {listing(absent)}" if absent else "")
                  + (f", direction differs: {listing(directions)}" if directions else "")
                  + ("" if extra or absent or directions else ", same set and directions"))

    def arc(self, name, port, clock, timing_type):
        values = {}
        compared = {}
        for corner in CORNERS:
            if corner not in self.liberty_pins:
                raise ViewError(f"{corner} view not read")
            values[corner] = arc_value(self.liberty_pins[corner], port, clock, timing_type)
            compared[corner] = values[corner][0]
            if timing_type in WINDOW_PARTNER:
                compared[corner] += arc_value(self.liberty_pins[corner], port, clock,
                                              WINDOW_PARTNER[timing_type])[0]
        arcs = self.summary.setdefault("arcs", {})
        arcs[name] = {corner: value for corner, (value, _) in values.items()}
        entries = sorted({entry for _, entry in values.values()})
        ordered = compared["fast"] < compared["typical"] < compared["slow"]
        sign = "<" if ordered else "/"
        order = f" {sign} ".join(f"{corner} {compared[corner]:.5f}" for corner in ("fast", "typical", "slow"))
        relation = "to" if timing_type in WINDOW_PARTNER else "from"
        figures = f"{port} {timing_type} {relation} {clock}, entry {' / '.join(entries)}: "
        if timing_type in WINDOW_PARTNER:
            arcs[f"{name} plus hold"] = compared
            figures += ("setup " + " ".join(f"{corner} {values[corner][0]:.5f}" for corner in ("fast", "typical",
                                                                                            "slow"))
                        + f" ns, setup plus hold {order} ns")
        else:
            figures += f"{order} ns"
        self.item(ordered, f"arcs {name}", figures + ("" if ordered else ", not fast < typical < slow"))

    # SDC
    def sdc(self, mode):
        commands = self.read("sdc", f"fulmar_{mode}.sdc")
        periods = PERIODS[mode]

        clocks = {}
        for command in commands:
            if command.name in ("create_clock", "create_generated_clock"):
                sources = [name for word in command.positionals for name in object_names(word, "port")]
                name = command.options["-name"][1] if "-name" in command.options else (sources or ["?"])[0]
                period = float(command.options["-period"][1]) if "-period" in command.options else None
                clocks[name] = (period, sources)
        wrong = [name for name in clocks if name not in periods]
        wrong += [f"{name} missing" for name in periods if name not in clocks]
        wrong += [f"{name} {clocks[name][0]} ns on {','.join(clocks[name][1])}" for name in periods
                  if name in clocks and (clocks[name][0] is None or abs(clocks[name][0] - periods[name]) > SDC_TOLERANCE
                                         or clocks[name][1] != [name])]
        self.item(not wrong, f"sdc {mode} clocks",
                  ", ".join(f"{name} {number_text(period)} ns" for name, period in periods.items())
                  + (f", differ: {'; '.join(wrong)}" if wrong else ", as specified"))

        self.uncertainty(mode, commands)

        routed = self.routed_pins()
        delays = {}
        for command in commands:
            if command.name not in ("set_input_delay", "set_output_delay"):
                continue
            value = sdc_value(command)
            ports = [name for word in command.positionals if not NUMBER.fullmatch(word[1])
                     for name in object_names(word, "port", routed)]
            if "-clock" not in command.options:
                raise ViewError(f"line {command.line}: delay without -clock")
            clock = object_names(command.options["-clock"], "clock")
            bounds = {"min", "max"} & {switch[1:] for switch in command.switches} or {"min", "max"}
            for port in ports:
                for bound in bounds:
                    delays.setdefault(port, []).append(
                        (command.name.split("_")[1], bound, clock, value, "-clock_fall" in command.switches))

        constrained = sorted(name for name in routed if name not in CLOCK_PORTS + RESET_PORTS)
        unknown = sorted(set(delays) - set(routed))
        missing = []
        for port in constrained:
            kind = "input" if routed[port].direction == "INPUT" else "output"
            bounds = {bound for entry_kind, bound, *_ in delays.get(port, []) if entry_kind == kind}
            wrong_kind = any(entry[0] != kind for entry in delays.get(port, []))
            if bounds != {"min", "max"} or wrong_kind:
                missing.append(port)
        self.item(not missing and not unknown, f"sdc {mode} coverage",
                  f"{len(constrained) - len(missing)} of {len(constrained)} ports with -min and -max delays"
                  + (f", incomplete: {listing(missing)}" if missing else "")
                  + (f", unknown ports: {listing(unknown)}" if unknown else ""))

        minimums = [port for port in constrained for entry in delays.get(port, [])
                    if entry[1] == "min" and abs(entry[3]) > SDC_TOLERANCE]
        self.item(not minimums, f"sdc {mode} minimum",
                  f"-min not 0 on {listing(set(minimums))}" if minimums else "every -min is 0")

        interface_of = {port: name for name, (_, _, ports) in INTERFACES.items() for port in ports}
        figures = {}
        wrong = []
        for port in constrained:
            interface = interface_of.get(base_name(port))
            if interface is None:
                wrong.append(f"{port} has no budget")
                continue
            clock, budget, _ = INTERFACES[interface]
            if mode == "shift":
                budget = SHIFT_SHARE * periods[clock]
            elif budget is None:
                budget = SCAN_SHARE * periods[clock]
            figures[interface] = (budget, clock)
            for _, bound, clocks_named, value, falling in delays.get(port, []):
                if bound == "max" and (clocks_named != [clock] or falling or abs(value - budget) > SDC_TOLERANCE):
                    wrong.append(f"{port} {number_text(value)} on {','.join(clocks_named)}"
                                 f"{' falling' if falling else ''}, budget {number_text(budget)} on {clock}")
        self.item(not wrong, f"sdc {mode} budgets",
                  ", ".join(f"{name} {number_text(budget)} on {clock}" for name, (budget, clock) in figures.items())
                  + (f"; differ: {listing(wrong, 3)}" if wrong else ""))

    def uncertainty(self, mode, commands):
        found = {}
        for command in commands:
            if command.name != "set_clock_uncertainty":
                continue
            value = sdc_value(command)
            kinds = {"setup", "hold"} & {switch[1:] for switch in command.switches} or {"setup", "hold"}
            ends = {}
            for side in ("from", "to"):
                for edge in ("", "rise_", "fall_"):
                    option = f"-{edge}{side}"
                    if option in command.options:
                        edges = [edge.rstrip("_")] if edge else ["rise", "fall"]
                        ends[side] = (object_names(command.options[option], "clock"), edges)
            if not ends:
                targets = [name for word in command.positionals if not NUMBER.fullmatch(word[1])
                           for name in object_names(word, "clock")]
                for clock in targets:
                    for kind in kinds:
                        found[(clock, kind)] = value
                continue
            if set(ends) != {"from", "to"}:
                raise ViewError(f"line {command.line}: uncertainty with only one end")
            for source in ends["from"][0]:
                for target in ends["to"][0]:
                    for source_edge in ends["from"][1]:
                        for target_edge in ends["to"][1]:
                            for kind in kinds:
                                found[(source, target, source_edge, target_edge, kind)] = value

        setup = SETUP_UNCERTAINTY[mode]
        expected = {}
        for clock in setup:
            expected[(clock, "setup")] = setup[clock]
            expected[(clock, "hold")] = HOLD_UNCERTAINTY
        for source in setup:
            for target in setup:
                if source == target:
                    continue
                for source_edge in ("rise", "fall"):
                    for target_edge in ("rise", "fall"):
                        # Capture clock's uncertainty plus the crossing margin
                        expected[(source, target, source_edge, target_edge, "setup")] = setup[target] + CROSSING_MARGIN
                        expected[(source, target, source_edge, target_edge, "hold")] = (HOLD_UNCERTAINTY
                                                                                        + CROSSING_MARGIN)
        wrong = []
        for key, value in expected.items():
            if key not in found:
                wrong.append(f"{' '.join(key)} missing")
            elif abs(found[key] - value) > SDC_TOLERANCE:
                wrong.append(f"{' '.join(key)} {number_text(found[key])}, expected {number_text(value)}")
        crossing = ", ".join(f"{number_text(setup[clock] + CROSSING_MARGIN)} to {clock}" for clock in setup)
        self.item(not wrong, f"sdc {mode} uncertainty",
                  "setup " + ", ".join(f"{clock} {number_text(setup[clock])}" for clock in setup)
                  + f", between clocks {crossing}; hold {number_text(HOLD_UNCERTAINTY)}, between clocks "
                  + f"{number_text(HOLD_UNCERTAINTY + CROSSING_MARGIN)} ns"
                  + (f"; differ: {listing(wrong, 3)}" if wrong else ""))

    # SPEF
    def spef(self, corner):
        design, nets, total = self.read("spef", f"fulmar_{corner}.spef")
        self.spef_totals[corner] = (nets, total)
        self.summary.setdefault("SPEF nets", {})[corner] = nets
        self.summary.setdefault("SPEF capacitance (pF)", {})[corner] = total
        self.item(design == "fulmar", f"spef {corner}", f"design {design}, {nets} nets, {total:.3f} pF")

    def spef_order(self):
        missing = [corner for corner in CORNERS if corner not in self.spef_totals]
        if missing:
            raise ViewError(f"{', '.join(missing)} not read")
        counts = {corner: self.spef_totals[corner][0] for corner in CORNERS}
        self.item(len(set(counts.values())) == 1, "spef nets",
                  ", ".join(f"{corner} {count}" for corner, count in counts.items()))
        totals = {corner: self.spef_totals[corner][1] for corner in CORNERS}
        ordered = totals["fast"] < totals["typical"] < totals["slow"]
        order = f" {'<' if ordered else '/'} ".join(f"{corner} {totals[corner]:.3f}"
                                                    for corner in ("fast", "typical", "slow"))
        self.item(ordered, "spef order", f"{order} pF" + ("" if ordered else ", not fast < typical < slow"))

    # Netlist
    def netlist(self):
        modules = self.read("netlist", "fulmar.v")
        if "fulmar" not in modules:
            raise ViewError(f"no module fulmar among {listing(modules)}")
        ports, cells = modules["fulmar"]
        self.summary["netlist ports"] = len(ports)
        self.summary["instances"] = len(cells)
        fills = [cell for cell in cells if cell.startswith(FILL_PREFIXES)]
        self.item(not fills, "netlist fill",
                  f"{len(cells)} instances, " + (f"{len(fills)} fill or decap ({listing(set(fills))})"
                                                  if fills else "no fill or decap"))

        routed = self.routed_pins()
        extra, absent = set(ports) - set(routed), set(routed) - set(ports)
        directions = [name for name in set(ports) & set(routed)
                      if ports[name] != DEF_DIRECTIONS.get(routed[name].direction)]
        self.item(not (extra or absent or directions), "netlist ports",
                  f"module fulmar, {len(ports)} port bits, DEF {len(routed)}"
                  + (f", not in the DEF: {listing(extra)}" if extra else "")
                  + (f", missing: {listing(absent)}" if absent else "")
                  + (f", direction differs: {listing(directions)}" if directions else ""))


def write_summary(path, view_dir, checker, verdict):
    summary = checker.summary
    lines = [f"Views of fulmar in {view_dir}", ""]
    lines.append(f"{'':28}" + "".join(f"{corner:>12}" for corner in CORNERS))

    def row(label, values, form):
        cells = "".join(f"{form(values[corner]) if corner in values else 'n/a':>12}" for corner in CORNERS)
        lines.append(f"{label:28}{cells}")

    row("Liberty timing arcs", summary.get("timing arcs", {}), str)
    for name, _, _, timing_type in ARCS:
        row(f"{name} (ns)", summary.get("arcs", {}).get(name, {}), lambda value: f"{value:.4f}")
        if timing_type in WINDOW_PARTNER:
            row(f"{name} plus hold (ns)", summary.get("arcs", {}).get(f"{name} plus hold", {}),
                lambda value: f"{value:.4f}")
    row("SPEF nets", summary.get("SPEF nets", {}), str)
    row("SPEF capacitance (pF)", summary.get("SPEF capacitance (pF)", {}), lambda value: f"{value:.3f}")
    row("Liberty pins", summary.get("Liberty pins", {}), str)
    lines.append("")
    for label in ("DEF signal pins", "LEF signal pins", "netlist ports", "instances"):
        lines.append(f"{label:28}{summary.get(label, 'n/a'):>12}")
    lines += ["", verdict]
    Path(path).write_text("\n".join(lines) + "\n")


def check(view_dir, def_path, reader, quiet=False, summary=None):
    checker = Checker(view_dir, def_path, reader)
    items = checker.run()
    failures = [name for ok, name, _ in items if not ok]
    verdict = "VIEWS PASS" if not failures else f"VIEWS FAIL ({len(failures)} findings)"
    if not quiet:
        for ok, name, figures in items:
            print(f"{'PASS' if ok else 'FAIL'} {name}: {figures}")
        print(verdict)
    if summary:
        write_summary(summary, view_dir, checker, verdict)
    return failures


# ------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------

def liberty_group_span(text, kind, name):
    match = re.search(rf'\b{kind}\s*\(\s*"?{re.escape(name)}"?\s*\)\s*\{{', text)
    if not match:
        raise ViewError(f"no {kind} {name} to remove")
    depth = 0
    for index in range(match.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return match.start(), index + 1
    raise ViewError(f"{kind} {name} is not closed")


def move_lef_pin(text, floorplan):
    """Mirrors the first west pin of the DEF onto the east edge."""
    pins = signal_pins(floorplan)
    west = sorted(name for name, pin in pins.items()
                  if edge_of(*pin.centres[0], floorplan.width, floorplan.height) == "west")
    if not west:
        raise ViewError("no west pin to move")
    name = west[0]
    block = re.search(rf"^\s*PIN {re.escape(name)}\s*$.*?^\s*END {re.escape(name)}\s*$", text, re.M | re.S)
    rect = re.compile(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")
    if not block or not rect.search(block.group()):
        raise ViewError(f"no LEF shape of {name}")

    def mirrored(match):
        x1, y1, x2, y2 = (float(value) for value in match.groups())
        return (f"RECT  {number_text(floorplan.width - x2)} {number_text(y1)} "
                f"{number_text(floorplan.width - x1)} {number_text(y2)} ;")
    moved = rect.sub(mirrored, block.group(), count=1)
    return text[:block.start()] + moved + text[block.end():], f"pin {name} moved from the west to the east edge"


def remove_liberty_pin(text):
    start, end = liberty_group_span(text, "pin", "pix_tlast")
    return text[:start] + text[end:], "pin pix_tlast removed from the slow view"


def rename_library(text, corner):
    renamed, count = re.subn(r'\blibrary\s*\(\s*"?\w+"?\s*\)', f"library (fulmar_{corner})", text, count=1)
    if count != 1:
        raise ViewError("no library group")
    return renamed


def lower_input_budget(text):
    for match in re.finditer(r"^set_input_delay\s+(\S+)\s.*$", text, re.M):
        if " -max " in match.group() and NUMBER.fullmatch(match.group(1)) and float(match.group(1)) == 3.5:
            port = re.search(r"get_ports \{([^}]*)\}\]\s*$", match.group())
            changed = text[:match.start(1)] + "3.0000" + text[match.end(1):]
            return changed, f"-max input delay of {port.group(1) if port else 'a port'} 3.5 to 3.0 ns in func"
    raise ViewError("no -max input delay of 3.5 ns")


def add_fill(text):
    end = text.rfind("endmodule")
    if end < 0:
        raise ViewError("no endmodule")
    return text[:end] + " sg13g2_fill_1 FILLER_0_0 ();\n" + text[end:], "sg13g2_fill_1 instance added"


def add_topmetal2(text):
    match = re.search(r"^(\s*)OBS\s*$", text, re.M)
    if not match:
        raise ViewError("no OBS in the LEF")
    shape = f"\n    LAYER {FORBIDDEN_LAYER} ;\n     RECT  10 10 20 20 ;"
    return text[:match.end()] + shape + text[match.end():], f"{FORBIDDEN_LAYER} rectangle added to OBS"


def self_test(view_dir, def_path, folder):
    view_dir = Path(view_dir).resolve()
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    reader = Reader()
    arc_items = {f"arcs {name}" for name, *_ in ARCS}

    def read_text(name):
        return (view_dir / name).read_text(encoding="utf-8")

    def swapped():
        slow, fast = read_text("fulmar_slow.lib"), read_text("fulmar_fast.lib")
        return ({"fulmar_slow.lib": rename_library(fast, "slow"), "fulmar_fast.lib": rename_library(slow, "fast")},
                "fast and slow Liberty contents swapped, library names kept")

    def single(name, change):
        text, what = change(read_text(name))
        return {name: text}, what

    # Case: damaged files, omitted files, items that must fail
    cases = [
        ("clean", lambda: ({}, "unchanged views"), (), set()),
        ("lef_edge", lambda: single("fulmar.lef", lambda text: move_lef_pin(text, reader.read("def", def_path))),
         (), {"lef positions", "lef edges"}),
        ("liberty_pin", lambda: single("fulmar_slow.lib", remove_liberty_pin), (), {"liberty slow pins"}),
        ("liberty_swap", swapped, (), arc_items),
        ("sdc_budget", lambda: single("fulmar_func.sdc", lower_input_budget), (), {"sdc func budgets"}),
        ("netlist_fill", lambda: single("fulmar.v", add_fill), (), {"netlist fill"}),
        ("spef_missing", lambda: ({}, "fulmar_fast.spef left out"), ("fulmar_fast.spef",),
         {"files", "spef fast", "spef nets", "spef order"}),
        ("lef_topmetal2", lambda: single("fulmar.lef", add_topmetal2), (), {"lef topmetal2"}),
    ]

    passed = True
    for name, plant, omitted, expected in cases:
        case_folder = folder / name
        if case_folder.exists():
            shutil.rmtree(case_folder)
        case_folder.mkdir()
        try:
            damaged, what = plant()
        except (OSError, ViewError) as error:
            print(f"FAIL {name}: fault not planted: {error}")
            passed = False
            continue
        for file_name in VIEW_FILES:
            if file_name in omitted:
                continue
            if file_name in damaged:
                (case_folder / file_name).write_text(damaged[file_name], encoding="utf-8")
            else:
                (case_folder / file_name).symlink_to(view_dir / file_name)
        start = time.monotonic()
        failures = set(check(case_folder, def_path, reader, quiet=True))
        seconds = time.monotonic() - start
        ok = failures == expected
        passed = passed and ok
        if ok:
            outcome = f"failed {listing(failures, 6)}" if failures else "passed"
        else:
            outcome = (f"failed {listing(failures, 6) or 'nothing'}, expected {listing(expected, 6) or 'a pass'}")
        print(f"{'PASS' if ok else 'FAIL'} {name} ({what}): {outcome}, {seconds:.1f} s")
    print("SELF-TEST PASS" if passed else "SELF-TEST FAIL")
    return passed


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="Exits with 1 on any finding. --self-test passes only if clean copies pass and each planted "
               "fault fails exactly the items that it breaks.")
    parser.add_argument("view_dir", help="folder with the eleven view files")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the same layout")
    parser.add_argument("--summary", metavar="FILE", help="write the main figures as a text table")
    parser.add_argument("--self-test", metavar="FOLDER", help="plant faults in copies under FOLDER")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(0 if self_test(args.view_dir, args.def_path, args.self_test) else 1)
    sys.exit(1 if check(args.view_dir, args.def_path, Reader(), summary=args.summary) else 0)


if __name__ == "__main__":
    main()
