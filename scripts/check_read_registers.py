#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_read_registers.py : cell store read registers at their macros
# ------------------------------------------------------------------
"""Hold the read registers of the cell store macros in a placed DEF to their pins."""

import argparse
import os
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

MACRO_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
MACRO_NAME = "u_cell_window.u_store.g_bank[{}].u_bank.g_512x64.u_macro"
DATA_BITS = 64
REGISTER_MASTERS = ("sg13g2_sdf", "sg13g2_df")
PLACEMENTS = ("PLACED", "FIXED", "FIRM", "COVER")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
FLAT_ORIENTS = ("N", "S", "FN", "FS")

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
SRAM_LEFS = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
CELL_LEF = FLOW_HOME / "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"

PLANT_SHIFT = 300.0
PLANT_MASTER = "sg13g2_buf_1"
PLANT_BUFFER = "planted_buffer"
PLANT_NET = "planted_buffer_out"


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# ------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------

@dataclass
class Master:
    width: float = 0.0
    height: float = 0.0
    origin: tuple = (0.0, 0.0)
    pins: dict = field(default_factory=dict)


def read_lef(path, masters):
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read LEF {path}: {error.strerror}")
    name = master = pin = None
    in_port = False
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            try:
                if keyword == "MACRO":
                    name = words[1]
                    master = masters.setdefault(name, Master())
                elif master is None:
                    continue
                elif keyword == "END":
                    if len(words) == 1:
                        in_port = False
                    elif pin is not None and plain(words[1]) == pin:
                        pin = None
                    elif words[1] == name:
                        master = None
                elif keyword == "SIZE" and pin is None:
                    master.width, master.height = float(words[1]), float(words[3])
                elif keyword == "ORIGIN" and pin is None:
                    master.origin = (float(words[1]), float(words[2]))
                elif keyword == "PIN":
                    pin = plain(words[1])
                    master.pins[pin] = []
                elif keyword == "PORT" and pin is not None:
                    in_port = True
                elif keyword == "RECT" and in_port:
                    # A RECT may carry MASK n ahead of its corners
                    master.pins[pin].append(tuple(float(value) for value in words[-4:]))
            except (IndexError, ValueError):
                raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
    return masters


# ------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------

@dataclass(slots=True)
class Component:
    master: str
    x: int | None
    y: int | None
    orient: str


@dataclass
class Design:
    path: str
    units: int = 0
    components: dict = field(default_factory=dict)
    pin_nets: dict = field(default_factory=dict)


def add_component(design, text, where):
    words = text.split()
    if len(words) < 4 or words[0] != "-":
        raise CheckError(f"{where}: cannot read component '{text}'")
    name, master = plain(words[1]), words[2]
    x = y = None
    orient = ""
    for index, word in enumerate(words[:-1]):
        if word != "+" or words[index + 1] not in PLACEMENTS:
            continue
        try:
            if words[index + 2] != "(" or words[index + 5] != ")" or words[index + 6] not in ORIENTS:
                raise ValueError
            x, y, orient = int(words[index + 3]), int(words[index + 4]), words[index + 6]
        except (IndexError, ValueError):
            raise CheckError(f"{where}: cannot read the placement of component {name}")
    if name in design.components:
        raise CheckError(f"{where}: component {name} appears twice")
    design.components[name] = Component(master, x, y, orient)


def add_net(design, net, tokens, watched, where):
    members = []
    index = 0
    while index < len(tokens):
        close = index + 3
        if tokens[index] != "(" or close >= len(tokens):
            raise CheckError(f"{where}: cannot read the connections of net {plain(net)}")
        if tokens[close] == "+":
            close += 2
        if close >= len(tokens) or tokens[close] != ")":
            raise CheckError(f"{where}: cannot read the connections of net {plain(net)}")
        members.append((plain(tokens[index + 1]), plain(tokens[index + 2])))
        index = close + 1
    for member in members:
        if member[0] not in watched:
            continue
        if member in design.pin_nets:
            raise CheckError(f"{where}: {member[0]} {member[1]} is on two nets")
        design.pin_nets[member] = (plain(net), [other for other in members if other != member])


def read_def(path, watched):
    """Components and the nets of the watched instances, in one pass."""
    design = Design(str(path))
    declared = {}
    counted = {"COMPONENTS": 0, "NETS": 0}
    section = None
    statement = []
    net = None
    header = []
    routing = False
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read DEF {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            where = f"{path}:{number}"

            # Outside the two sections
            if section is None:
                words = line.split()
                if not words:
                    continue
                try:
                    if words[0] == "UNITS" and words[1] == "DISTANCE":
                        design.units = int(words[3])
                    elif words[0] in counted:
                        section = words[0]
                        declared[section] = int(words[1])
                except (IndexError, ValueError):
                    raise CheckError(f"{where}: cannot read '{line.strip()}'")
                continue

            stripped = line.strip()
            if not stripped:
                continue
            if stripped.startswith("END ") and stripped.split()[1] == section:
                if statement or net is not None or routing:
                    raise CheckError(f"{where}: {section} ends inside a statement")
                if counted[section] != declared[section]:
                    raise CheckError(f"{path}: {section} declares {declared[section]} entries, "
                                     f"{counted[section]} were read")
                section = None
                continue

            # Components
            if section == "COMPONENTS":
                statement.append(stripped)
                if stripped.endswith(";"):
                    add_component(design, " ".join(statement), where)
                    counted[section] += 1
                    statement = []
                continue

            # Nets: connections, then routing up to the semicolon
            if routing:
                routing = not stripped.endswith(";")
                continue
            words = stripped.split()
            if net is None:
                if len(words) < 2 or words[0] != "-":
                    raise CheckError(f"{where}: cannot read net statement '{stripped[:80]}'")
                net = words[1]
                words = words[2:]
                header = []
                counted[section] += 1
            end = None
            for index, word in enumerate(words):
                if word == ";" or (word == "+" and words[index + 1:index + 2] != ["SYNTHESIZED"]):
                    end = index
                    break
            header.extend(words if end is None else words[:end])
            if end is not None:
                add_net(design, net, header, watched, where)
                net = None
                routing = not stripped.endswith(";")

    if section is not None:
        raise CheckError(f"{path}: the file ends inside {section}")
    for name in counted:
        if name not in declared:
            raise CheckError(f"{path}: no {name} section")
    if design.units <= 0:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS statement")
    return design


# ------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------

def load_masters(design):
    """Cell masters from the cell LEF, block masters from the SRAM LEFs."""
    cells = read_lef(CELL_LEF, {})
    blocks = {}
    for master in {component.master for component in design.components.values()}:
        if master in cells or master in blocks:
            continue
        path = SRAM_LEFS / f"{master}.lef"
        if not path.exists():
            raise CheckError(f"master {master} is neither in {CELL_LEF} nor in {SRAM_LEFS}")
        read_lef(path, blocks)
        if master not in blocks:
            raise CheckError(f"{path} does not define {master}")
    for masters in (cells, blocks):
        for name, master in masters.items():
            if master.width <= 0 or master.height <= 0:
                raise CheckError(f"master {name} has no SIZE in its LEF")
    return cells, blocks


def box_of(component, master, unit):
    width, height = master.width, master.height
    if component.orient not in FLAT_ORIENTS:
        width, height = height, width
    x, y = component.x / unit, component.y / unit
    return (x, y, x + width, y + height)


def pin_centre(component, master, pin, unit):
    rects = master.pins.get(pin)
    if not rects:
        raise CheckError(f"{MACRO_MASTER} has no pin {pin} with a RECT in {SRAM_LEFS}")
    x = (min(rect[0] for rect in rects) + max(rect[2] for rect in rects)) / 2 + master.origin[0]
    y = (min(rect[1] for rect in rects) + max(rect[3] for rect in rects)) / 2 + master.origin[1]
    if component.orient in ("S", "FN"):
        x = master.width - x
    if component.orient in ("S", "FS"):
        y = master.height - y
    return component.x / unit + x, component.y / unit + y


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# ------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------

@dataclass
class Bit:
    bank: int
    bit: int
    net: str = ""
    register: str = ""
    distance: float | None = None
    findings: list = field(default_factory=list)


def channel(name, macro_box, side, macro_boxes):
    """Lower and upper edge of the channel on one side of a macro."""
    facing = [box for other, box in macro_boxes
              if other != name and box[0] < macro_box[2] and macro_box[0] < box[2]]
    if side == "south":
        below = [box[3] for box in facing if box[3] <= macro_box[1]]
        return max(below, default=float("-inf")), macro_box[1]
    above = [box[1] for box in facing if box[1] >= macro_box[3]]
    return macro_box[3], min(above, default=float("inf"))


def inspect_bank(design, cells, blocks, bank, limit):
    unit = design.units
    name = MACRO_NAME.format(bank)
    label = f"bank {bank}"
    macro = design.components.get(name)
    if macro is None:
        return None, [f"{label}: macro {name} is not in the DEF"]
    if macro.master != MACRO_MASTER:
        return None, [f"{label}: {name} is a {macro.master}, expected {MACRO_MASTER}"]
    if macro.x is None:
        return None, [f"{label}: macro {name} is not placed"]
    if macro.orient not in FLAT_ORIENTS:
        return None, [f"{label}: macro {name} is in orientation {macro.orient}, only N, S, FN and FS are handled"]
    master = blocks[MACRO_MASTER]
    macro_box = box_of(macro, master, unit)
    macro_boxes = [(other, box_of(component, blocks[component.master], unit))
                   for other, component in design.components.items()
                   if component.master in blocks and component.x is not None]

    bits = []
    for index in range(DATA_BITS):
        pin = f"A_DOUT[{index}]"
        bit = Bit(bank, index)
        bits.append(bit)
        pin_x, pin_y = pin_centre(macro, master, pin, unit)
        side = "south" if pin_y - macro_box[1] < macro_box[3] - pin_y else "north"
        where = f"{label} {pin}"

        # One register D pin on the net
        entry = design.pin_nets.get((name, pin))
        if entry is None:
            bit.findings.append(f"{where}: the pin is on no net")
            continue
        bit.net, others = entry
        if len(others) != 1:
            listed = ", ".join(f"{instance} {other_pin}" for instance, other_pin in others[:3])
            bit.findings.append(f"{where}: net {bit.net} has {len(others)} other connections ({listed}), "
                                f"expected exactly one register D pin")
            continue
        instance, other_pin = others[0]
        if instance == "PIN":
            bit.findings.append(f"{where}: net {bit.net} goes to the port {other_pin}, not to a register")
            continue
        component = design.components.get(instance)
        if component is None:
            raise CheckError(f"{design.path}: net {bit.net} connects {instance}, which is not a component")
        if other_pin != "D" or not component.master.startswith(REGISTER_MASTERS):
            bit.findings.append(f"{where}: net {bit.net} drives {instance} {other_pin} ({component.master}) "
                                f"instead of a register D pin")
            continue
        bit.register = instance

        # Distance from the pin
        if component.x is None:
            bit.findings.append(f"{where}: register {instance} is not placed")
            continue
        if component.master not in cells:
            raise CheckError(f"register master {component.master} is not in {CELL_LEF}")
        register_box = box_of(component, cells[component.master], unit)
        centre_x = (register_box[0] + register_box[2]) / 2
        centre_y = (register_box[1] + register_box[3]) / 2
        bit.distance = abs(centre_x - pin_x) + abs(centre_y - pin_y)
        if bit.distance > limit:
            bit.findings.append(f"{where}: register {instance} is displaced {bit.distance:.1f} um "
                                f"from the pin, the limit is {limit:.1f} um")

        # Channel on the pin side
        low, high = channel(name, macro_box, side, macro_boxes)
        if not low < centre_y < high:
            if side == "south":
                span = f"below {high:.2f} um" if low == float("-inf") else f"{low:.2f} to {high:.2f} um"
            else:
                span = f"above {low:.2f} um" if high == float("inf") else f"{low:.2f} to {high:.2f} um"
            bit.findings.append(f"{where}: register {instance} at y {centre_y:.2f} um is outside the channel "
                                f"{side} of the macro ({span})")
        for other, box in macro_boxes:
            if overlap(register_box, box):
                bit.findings.append(f"{where}: register {instance} overlaps macro {other}")

    found = [bit for bit in bits if bit.distance is not None]
    summary = {"name": name, "registers": sum(1 for bit in bits if bit.register), "worst": None, "mean": None}
    if found:
        worst = max(found, key=lambda bit: bit.distance)
        summary["worst"] = (worst.distance, f"A_DOUT[{worst.bit}]")
        summary["mean"] = sum(bit.distance for bit in found) / len(found)
    return summary, bits


def check(def_path, banks, limit):
    """Summaries, findings and per-bit records; CheckError when an input is unreadable."""
    watched = {MACRO_NAME.format(bank) for bank in banks}
    design = read_def(def_path, watched)
    cells, blocks = load_masters(design)
    summaries, findings, records = [], [], []
    for bank in banks:
        summary, bits = inspect_bank(design, cells, blocks, bank, limit)
        if summary is None:
            findings.extend(bits)
            continue
        summaries.append(summary)
        records.extend(bits)
        findings.extend(finding for bit in bits for finding in bit.findings)
    return design, summaries, findings, records


def report(def_path, banks, limit):
    try:
        _, summaries, findings, records = check(def_path, banks, limit)
    except CheckError as error:
        print(f"READ REGISTERS FAIL {error}")
        return False
    print(f"{'macro':<58} {'registers':>9} {'worst um':>9}  {'bit':<11} {'mean um':>8}")
    for summary in summaries:
        worst, bit = summary["worst"] or (None, "-")
        worst_text = f"{worst:9.1f}" if worst is not None else f"{'-':>9}"
        mean_text = f"{summary['mean']:8.1f}" if summary["mean"] is not None else f"{'-':>8}"
        print(f"{summary['name']:<58} {summary['registers']:>6}/{DATA_BITS} {worst_text}  {bit:<11} {mean_text}")
    for finding in findings:
        print(f"READ REGISTERS FAIL {finding}")
    if findings:
        count = f"{len(findings)} finding" + ("s" if len(findings) != 1 else "")
        print(f"READ REGISTERS FAIL {count} on banks {','.join(map(str, banks))}")
        return False
    worst = max(record.distance for record in records)
    print(f"READ REGISTERS PASS {len(records)} registers, each alone on its A_DOUT net, "
          f"worst {worst:.1f} um (limit {limit:.1f} um)")
    return True


# ------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------

def name_pattern(name):
    return "".join("\\\\?" + re.escape(char) if char in "[]" else re.escape(char) for char in name)


def write_copy(source, target, component=None, edit=None, net=None, connection=None,
               new_components=(), new_nets=(), stop_at=None):
    """Copy a DEF, editing one component statement, one net connection, adding
    statements at the end of the two sections, or cutting it before a section."""
    section = None
    statement = []
    in_net = False
    done = {"component": component is None, "net": net is None}
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            stripped = line.strip()
            words = stripped.split()
            if section is None:
                if words and words[0] in ("COMPONENTS", "NETS"):
                    if words[0] == stop_at:
                        writer.write("END DESIGN\n")
                        return
                    section = words[0]
                    extra = len(new_components if section == "COMPONENTS" else new_nets)
                    if extra:
                        line = f"{section} {int(words[1]) + extra} ;\n"
                writer.write(line)
                continue
            if words[:2] == ["END", section]:
                for added in new_components if section == "COMPONENTS" else new_nets:
                    writer.write(f"    {added}\n")
                section = None
                writer.write(line)
                continue
            if section == "COMPONENTS":
                statement.append(line)
                if not stripped.endswith(";"):
                    continue
                text = " ".join(part.strip() for part in statement)
                if not done["component"] and plain(text.split()[1]) == component:
                    writer.write(f"    {edit(text)}\n")
                    done["component"] = True
                else:
                    writer.writelines(statement)
                statement = []
                continue
            if not in_net and stripped.startswith("- ") and len(words) > 1 and plain(words[1]) == net:
                in_net = True
            if in_net and not done["net"]:
                line, count = re.subn(connection[0], connection[1], line, count=1)
                done["net"] = count == 1
            if in_net and stripped.endswith(";"):
                in_net = False
            writer.write(line)
    missing = [what for what, flag in done.items() if not flag]
    if missing:
        raise CheckError(f"could not plant the fault in {target}: no {' or '.join(missing)} edited")


def plant_displaced(source, target, design, register):
    unit = design.units
    shift = round(PLANT_SHIFT * unit)
    if design.components[register].y - shift < 0:
        shift = -shift
    placement = re.compile(r"(\+\s*(?:" + "|".join(PLACEMENTS) + r")\s*\(\s*-?\d+\s+)(-?\d+)")
    write_copy(source, target, component=register,
               edit=lambda text: placement.sub(lambda match: match.group(1) + str(int(match.group(2)) - shift),
                                               text, count=1))


def plant_buffer(source, target, design, net, register):
    for name in (PLANT_BUFFER, PLANT_NET):
        if name in design.components:
            raise CheckError(f"{name} already exists in {source}, no buffer can be planted")
    place = design.components[register]
    write_copy(source, target, net=net,
               connection=(r"\(\s*" + name_pattern(register) + r"\s+D\s*\)", f"( {PLANT_BUFFER} A )"),
               new_components=[f"- {PLANT_BUFFER} {PLANT_MASTER} + PLACED ( {place.x} {place.y} ) N ;"],
               new_nets=[f"- {PLANT_NET} ( {PLANT_BUFFER} X ) ( {escaped(register)} D ) + USE SIGNAL ;"])


def attempt(def_path, banks, limit):
    try:
        return check(def_path, banks, limit)[2]
    except CheckError as error:
        return [str(error)]


def self_test(def_path, banks, limit, folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    passed = True

    # Clean layout
    try:
        design, _, clean, records = check(def_path, banks, limit)
    except CheckError as error:
        print(f"FAIL clean case: READ REGISTERS FAIL {error}")
        print("SELF-TEST FAIL")
        return False
    if clean:
        print(f"FAIL clean case: READ REGISTERS FAIL {clean[0]} ({len(clean)} findings)")
        passed = False
    else:
        print(f"PASS clean case passes: {len(records)} registers")

    # Planted faults go on a bit of the first bank that is wired straight to its register,
    # and a case passes only on a new finding about that bit, so a layout that already fails
    # cannot hide a missed fault.
    wired = [record for record in records if record.bank == banks[0] and record.distance is not None]
    wired.sort(key=lambda record: bool(record.findings))
    if not wired:
        print(f"FAIL planted cases: no register of bank {banks[0]} is wired straight to its pin")
        print("SELF-TEST FAIL")
        return False
    target = wired[0]
    pin = f"bank {target.bank} A_DOUT[{target.bit}]"

    cases = [
        ("displaced", folder / "displaced.def",
         lambda path: plant_displaced(def_path, path, design, target.register),
         lambda text: text.startswith(pin) and "displaced" in text),
        ("buffer", folder / "buffer.def",
         lambda path: plant_buffer(def_path, path, design, target.net, target.register),
         lambda text: text.startswith(pin) and PLANT_BUFFER in text),
        ("truncated", folder / "truncated.def",
         lambda path: write_copy(def_path, path, stop_at="NETS"),
         lambda text: "no NETS section" in text),
    ]
    for case, path, plant, expected in cases:
        try:
            plant(path)
        except (CheckError, OSError) as error:
            print(f"FAIL {case} case: {error}")
            passed = False
            continue
        new = [text for text in attempt(path, banks, limit) if text not in clean]
        caught = [text for text in new if expected(text)]
        if caught:
            print(f"PASS {case} case fails: READ REGISTERS FAIL {caught[0]}")
        else:
            print(f"FAIL {case} case is not caught: {new[:1] or 'no new finding'}")
            passed = False

    print("SELF-TEST PASS" if passed else "SELF-TEST FAIL")
    return passed


# ------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------

def bank_list(text):
    try:
        banks = [int(word) for word in text.split(",")]
    except ValueError:
        raise argparse.ArgumentTypeError(f"'{text}' is not a comma-separated list of bank numbers")
    if not banks or min(banks) < 0:
        raise argparse.ArgumentTypeError(f"'{text}' is not a list of bank numbers")
    return list(dict.fromkeys(banks))


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="Exits with 1 on any finding or unreadable input. --self-test passes only if the "
               "clean DEF passes and each planted fault is caught.")
    parser.add_argument("def_path", help="placed DEF, before clock tree synthesis")
    parser.add_argument("--banks", type=bank_list, default=[0, 1], help="cell store banks (default 0,1)")
    parser.add_argument("--max-um", type=float, default=60.0,
                        help="largest distance from A_DOUT pin to register centre (default 60.0)")
    parser.add_argument("--self-test", metavar="DIR", help="plant faults in copies of the DEF under DIR")
    args = parser.parse_args()
    if args.max_um <= 0:
        parser.error("--max-um must be positive")
    if args.self_test:
        return 0 if self_test(args.def_path, args.banks, args.max_um, args.self_test) else 1
    return 0 if report(args.def_path, args.banks, args.max_um) else 1


if __name__ == "__main__":
    sys.exit(main())
