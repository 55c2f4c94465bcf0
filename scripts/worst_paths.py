#!/usr/bin/env python3
# ------------------------------------------------------------------
# worst_paths.py : tables of the worst setup and hold paths
# ------------------------------------------------------------------

import argparse
import math
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CHECKS = (("setup", "slow", "max"), ("hold", "fast", "min"))
TABLE_ROWS = 5

# Top-level instances and the units of the specification, section 6
UNITS = {
    "u_control": "control",
    "u_feature_path": "feature path",
    "u_cell_window": "cell window",
    "u_cascade": "cascade",
}

PARTS = {
    ("u_control", "u_axi_lite"): "AXI4-Lite slave",
    ("u_control", "u_registers"): "registers",
    ("u_control", "u_core_control"): "level control",
    ("u_control", "u_cfg_reset_sync"): "reset synchronizers",
    ("u_control", "u_core_reset_sync"): "reset synchronizers",
    ("u_control", "u_core_reset_view"): "reset synchronizers",
    ("u_control", "u_control_reset_view"): "reset synchronizers",
    ("u_feature_path", "u_clock_gate"): "clock gate",
    ("u_feature_path", "u_pixel_input"): "input skid buffer",
    ("u_feature_path", "u_geometry"): "level geometry",
    ("u_feature_path", "u_scaler_horizontal"): "scaler",
    ("u_feature_path", "u_scaler_vertical"): "scaler",
    ("u_feature_path", "u_sequencer"): "scaler",
    ("u_feature_path", "u_line_store"): "line store",
    ("u_feature_path", "u_gradient"): "gradient",
    ("u_feature_path", "u_channel_sums"): "channel unit",
    ("u_cell_window", "u_sum"): "channel sums",
    ("u_cell_window", "u_store"): "cell store",
    ("u_cell_window", "u_control"): "window control",
    ("u_cell_window", "u_loader"): "column staging",
    ("u_cell_window", "u_array"): "window array",
    ("u_cell_window", "g_port"): "select ports",
    ("u_cascade", "u_weight_store"): "weight store",
    ("u_cascade", "g_stump"): "stump units",
    ("u_cascade", "u_early_sum"): "early cascade",
    ("u_cascade", "u_mac_gate"): "clock gate",
    ("u_cascade", "g_mac"): "MAC units",
    ("u_cascade", "u_late_score"): "late cascade",
    ("u_cascade", "u_control"): "cascade control",
    ("u_cascade", "u_detection_output"): "detection output",
    ("u_cascade", "u_perf_counters"): "performance counters",
}

# Lines of a path that carry no pin
STEPS = {
    "clock source latency", "clock uncertainty", "clock reconvergence pessimism",
    "input external delay", "output external delay", "max_delay", "min_delay",
    "library setup time", "library hold time", "library recovery time",
    "library removal time", "clock gating setup time", "clock gating hold time",
    "inter-clock uncertainty",
    "time borrowed from endpoint", "time given to startpoint",
    "data check setup time", "data check hold time",
    "data arrival time", "data required time",
}

HEADER = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type): (.*)$")
CLOCK_EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
PIN = re.compile(r"^([\^v]) (\S+) \((.+)\)$")
SLACK = re.compile(r"^slack \((MET|VIOLATED)\)$")
BORROW = re.compile(r"^(Time Borrowing Information|-+|[a-zA-Z_ ]+ +-?\d+\.\d+)$")
SUMMARY = re.compile(r"^(wns|tns|worst slack) (max|min) (-?[\d.]+)$")
NEAR = re.compile(r"^near (\S+) (-?[\d.]+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$")
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")


class ReportError(Exception):
    pass


# ------------------------------------------------------------------
# Report reading
# ------------------------------------------------------------------

def split_line(line):
    """Leading numbers of a path line and its description."""
    words = line.split()
    numbers = []
    while words and NUMBER.match(words[0]):
        numbers.append(float(words.pop(0)))
    return numbers, " ".join(words)


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def unit(name, port=False):
    if port:
        return "port"
    if "." not in name:
        return "top level"
    top, part = name.split(".")[:2]
    part = part.split("[")[0]
    if top not in UNITS:
        return f"top level ({top})"
    return PARTS.get((top, part), f"{UNITS[top]} ({part})")


def register(name):
    """A register's name as the RTL gives it, without the synthesis suffix."""
    return name.split("$")[0]


def parse_path(lines, where):
    head = {}
    index = 0
    while index < len(lines) and not lines[index].startswith("Fanout"):
        line = lines[index].rstrip()
        match = HEADER.match(line)
        if match:
            head[match.group(1)] = match.group(2)
        elif line.strip() and not line.strip().startswith("("):
            raise ReportError(f"{where}: unparsed header line '{line.strip()}'")
        index += 1
    for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
        if key not in head:
            raise ReportError(f"{where}: path without '{key}'")
    start = head["Startpoint"].split(" (")[0]
    end = head["Endpoint"].split(" (")[0]

    index += 2
    sections = [[], []]
    section = 0
    summary = {}
    slack = None
    for position, line in enumerate(lines[index:], index):
        text = line.strip()
        if not text:
            continue
        if set(text) == {"-"}:
            section = 2
            continue
        numbers, description = split_line(text)
        if description[:2] in ("^ ", "v ") and description[2:] in STEPS:
            description = description[2:]
        if section == 2:
            match = SLACK.match(description)
            if match:
                slack = numbers[-1] if numbers else None
                for rest in lines[position + 1:]:
                    if rest.strip() and not BORROW.match(rest.strip()):
                        raise ReportError(f"{where}: unparsed line '{rest.strip()}'")
                break
            if description in ("data required time", "data arrival time") and numbers:
                summary[description] = numbers[-1]
                continue
            raise ReportError(f"{where}: unparsed line '{text}'")
        pin = PIN.match(description)
        clock = CLOCK_EDGE.match(description)
        if pin:
            if len(numbers) not in (3, 5):
                raise ReportError(f"{where}: unparsed pin line '{text}'")
            sections[section].append(("pin", numbers, pin.group(2), pin.group(3)))
        elif clock:
            sections[section].append(("clock", numbers, clock.group(1), clock.group(2)))
        elif description in STEPS:
            if not numbers:
                raise ReportError(f"{where}: line without a time '{text}'")
            sections[section].append(("step", numbers, description, None))
            if description == "data arrival time":
                section = 1
            elif description == "data required time" and section == 1:
                section = 2
        else:
            raise ReportError(f"{where}: unparsed line '{text}'")
    if slack is None:
        raise ReportError(f"{where}: path to {end} has no slack line")
    for key in ("data required time", "data arrival time"):
        if key not in summary:
            raise ReportError(f"{where}: path to {end} has no '{key}'")

    path = {
        "start": start, "end": end, "group": head["Path Group"], "type": head["Path Type"],
        "start_port": "(input port" in head["Startpoint"], "end_port": "(output port" in head["Endpoint"],
        "slack": slack, "arrival": -summary["data arrival time"], "required": summary["data required time"],
    }
    measure(path, sections, where)
    return path


def measure(path, sections, where):
    """Stages, cell and wire delay of the data path, both clock latencies."""
    launch, capture = sections
    edge = next((numbers[-1] for kind, numbers, _, _ in launch if kind == "clock"), None)

    # The data path starts at the startpoint's clock pin, or at the input
    # delay of a port; what comes before is the launching clock's tree
    first = None
    for position, (kind, numbers, name, cell) in enumerate(launch):
        if kind == "step" and name == "input external delay":
            first = position
            break
        if kind == "pin" and instance(name) == path["start"]:
            first = position + 1
            break
    if first is None:
        raise ReportError(f"{where}: path from {path['start']} does not reach its startpoint")
    tree = [entry for entry in launch[:first] if entry[0] == "pin"]
    path["launch_latency"] = tree[-1][1][-1] - edge if tree and edge is not None else None
    origin = tree[-1][1][-1] if tree else 0.0

    stages = 0
    cell_delay = wire_delay = external = 0.0
    last = None
    pins = 0
    for kind, numbers, name, cell in launch[first:]:
        if kind == "pin":
            pins += 1
            if len(numbers) == 5:
                cell_delay += numbers[3]
                if cell not in ("in", "out"):
                    stages += 1
            else:
                wire_delay += numbers[1]
            last = (name, cell, numbers[-1])
        elif name == "input external delay":
            external += numbers[-2]
    if last is None or instance(last[0]) != path["end"] and last[0] != path["end"]:
        raise ReportError(f"{where}: path to {path['end']} does not reach its endpoint")
    if abs(last[2] - path["arrival"]) > 0.0015:
        raise ReportError(f"{where}: path to {path['end']} arrives at {last[2]}, not {path['arrival']}")
    if abs(origin + external + cell_delay + wire_delay - path["arrival"]) > 0.002 + 0.0006 * pins:
        raise ReportError(f"{where}: path to {path['end']} has delays that do not add up to its arrival")
    sign = 1 if path["type"] == "max" else -1
    if abs(sign * (path["required"] - path["arrival"]) - path["slack"]) > 0.0015:
        raise ReportError(f"{where}: path to {path['end']} has a slack that does not match its times")

    capture_edge = next((numbers[-1] for kind, numbers, _, _ in capture if kind == "clock"), None)
    capture_tree = []
    for entry in capture:
        if entry[0] == "pin":
            capture_tree.append(entry)
        elif entry[0] == "step" and entry[2] != "clock source latency":
            break
    path["capture_latency"] = (capture_tree[-1][1][-1] - capture_edge
                               if capture_tree and capture_edge is not None else None)

    macro = []
    if launch[first - 1][0] == "pin" and instance(launch[first - 1][2]) == path["start"] \
            and launch[first - 1][3].startswith("RM_"):
        macro.append("start")
    if last[1].startswith("RM_"):
        macro.append("end")
    path.update(stages=stages, cell=cell_delay, wire=wire_delay, external=external, macro=macro)
    path["skew"] = (path["capture_latency"] - path["launch_latency"]
                    if path["capture_latency"] is not None and path["launch_latency"] is not None else None)


def read_report(file, path_delay):
    where = str(file)
    if not file.is_file():
        raise ReportError(f"{where}: missing")
    lines = file.read_text().splitlines()
    if not lines:
        raise ReportError(f"{where}: empty")

    starts = [number for number, line in enumerate(lines) if line.startswith("Startpoint: ")]
    tail = next((number for number, line in enumerate(lines) if SUMMARY.match(line)), None)
    if tail is None:
        raise ReportError(f"{where}: no wns, tns or worst slack line, the report is cut short")
    if not starts:
        raise ReportError(f"{where}: no path")
    paths = []
    for number, first in enumerate(starts):
        last = starts[number + 1] if number + 1 < len(starts) else tail
        paths.append(parse_path(lines[first:last], f"{where}:{first + 1}"))

    figures = {}
    near = {"periods": {}, "limit": None, "count": None, "endpoints": []}
    for line in lines[tail:]:
        match = SUMMARY.match(line)
        if match:
            if match.group(2) != path_delay:
                raise ReportError(f"{where}: {line} in a {path_delay} report")
            figures[match.group(1)] = float(match.group(3))
            continue
        words = line.split()
        if words[:1] == ["period"] and len(words) == 3:
            near["periods"][words[1]] = float(words[2])
        elif words[:2] == ["near", "limit"] and len(words) == 5:
            near["limit"], near["count"] = float(words[2]), int(words[4])
        elif NEAR.match(line):
            endpoint, slack, launch, launch_edge, capture, capture_edge, role, start = NEAR.match(line).groups()
            near["endpoints"].append({
                "end": endpoint, "slack": float(slack), "launch": launch, "launch_edge": launch_edge,
                "capture": capture, "capture_edge": capture_edge, "role": role, "start": start,
            })
        elif line.strip():
            raise ReportError(f"{where}: unparsed line '{line.strip()}'")

    for key in ("wns", "tns", "worst slack"):
        if key not in figures:
            raise ReportError(f"{where}: no '{key}' line")
    worst = min(path["slack"] for path in paths)
    if abs(worst - figures["worst slack"]) > 0.0015:
        raise ReportError(f"{where}: worst slack {figures['worst slack']:.3f} is not among the paths "
                          f"(worst listed {worst:.3f}); a path is missing")
    if path_delay == "max":
        if near["limit"] is None or near["count"] != len(near["endpoints"]):
            raise ReportError(f"{where}: the list of endpoints near the period is incomplete")
        if not near["periods"]:
            raise ReportError(f"{where}: no clock periods")
    return paths, figures, near


# ------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------

def number(value, digits=3, signed=False):
    if value is None:
        return "-"
    return f"{value:+.{digits}f}" if signed else f"{value:.{digits}f}"


def table(columns, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(columns, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(columns, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def path_table(paths):
    ranked = sorted(enumerate(paths), key=lambda item: (item[1]["slack"], item[0]))[:TABLE_ROWS]
    rows = []
    for _, path in ranked:
        rows.append([
            number(path["slack"], signed=True), register(path["start"]), register(path["end"]),
            unit(path["start"], path["start_port"]), unit(path["end"], path["end_port"]),
            path["group"], str(path["stages"]),
            number(path["cell"]), number(path["wire"]), "/".join(path["macro"]) or "-",
            number(path["skew"], signed=True),
        ])
    columns = ["Slack", "Startpoint", "Endpoint", "Start unit", "End unit", "Group",
               "Stages", "Cell", "Wire", "Macro", "Skew"]
    return table(columns, rows)


def relation(near, periods):
    """Setup relation of a path: from its launching edge to the next capturing edge."""
    if near["launch"] == "-" or near["capture"] == "-":
        return periods["clk"]
    launch_period = round(periods[near["launch"]] * 1000)
    capture_period = round(periods[near["capture"]] * 1000)
    launch_offset = 0 if near["launch_edge"] == "rise" else launch_period // 2
    capture_offset = 0 if near["capture_edge"] == "rise" else capture_period // 2
    gaps = []
    for cycle in range(math.lcm(launch_period, capture_period) // launch_period):
        launch_time = launch_offset + cycle * launch_period
        capture_time = capture_offset + ((launch_time - capture_offset) // capture_period + 1) * capture_period
        gaps.append(capture_time - launch_time)
    return min(gaps) / 1000


def shorter_period(near, share):
    """Endpoints whose setup slack is below the share of their path's setup relation."""
    periods = near["periods"]
    failing = []
    for endpoint in near["endpoints"]:
        loss = share * relation(endpoint, periods)
        if endpoint["slack"] < loss:
            failing.append((endpoint, loss))
    classes = {}
    for endpoint, loss in failing:
        start = instance(endpoint["start"])
        port = "/" not in endpoint["start"]
        kind = "port" if port else "macro" if start.endswith("u_macro") else "register"
        key = (unit(start, port), kind, unit(endpoint["end"], "/" not in endpoint["end"]))
        entry = classes.setdefault(key, {"count": 0, "worst": None, "loss": loss})
        entry["count"] += 1
        if entry["worst"] is None or endpoint["slack"] < entry["worst"]:
            entry["worst"] = endpoint["slack"]
    rows = [[start, kind, end, str(entry["count"]), number(entry["worst"], signed=True),
             number(entry["worst"] - entry["loss"], signed=True)]
            for (start, kind, end), entry in sorted(classes.items(), key=lambda item: -item[1]["count"])]
    lines = table(["Start unit", "Start", "End unit", "Endpoints", "Slack", "Slack after"], rows)
    return failing, lines


def leaf_line(file, release):
    """The worst path into the stump units' leaf registers, with its data delay."""
    where = str(file)
    if not file.is_file():
        raise ReportError(f"{where}: missing")
    lines = file.read_text().splitlines()
    starts = [number for number, line in enumerate(lines) if line.startswith("Startpoint: ")]
    if len(starts) != 1:
        raise ReportError(f"{where}: {len(starts)} paths, expected one")
    path = parse_path(lines[starts[0]:], f"{where}:{starts[0] + 1}")
    if ".u_stump.leaf" not in path["end"]:
        raise ReportError(f"{where}: the path ends at {path['end']}, not at a leaf register")
    return [f"{release} worst path into a stump unit's leaf register: {number(path['slack'], signed=True)} ns "
            f"from {register(path['start'])} ({unit(path['start'], path['start_port'])}) to "
            f"{register(path['end'])}, data delay {number(path['cell'] + path['wire'])} ns "
            f"(cell {number(path['cell'])}, wire {number(path['wire'])}), {path['stages']} stages, "
            f"skew {number(path['skew'], signed=True)} ns"]


def gate_line(file, release, check, corner):
    """The worst enable path into a clock gate, checked at the gate."""
    where = str(file)
    if not file.is_file():
        raise ReportError(f"{where}: missing")
    lines = file.read_text().splitlines()
    starts = [number for number, line in enumerate(lines) if line.startswith("Startpoint: ")]
    if not starts:
        raise ReportError(f"{where}: no path")
    ends = starts[1:] + [len(lines)]
    paths = [parse_path(lines[start:end], f"{where}:{start + 1}") for start, end in zip(starts, ends)]
    path = min(paths, key=lambda found: found["slack"])
    return [f"{release} worst {check} into a clock gate's enable ({corner}): {number(path['slack'], signed=True)} ns "
            f"from {register(path['start'])} ({unit(path['start'], path['start_port'])}) to "
            f"{path['end']}, data delay {number(path['cell'] + path['wire'])} ns, {path['stages']} stages, "
            f"skew {number(path['skew'], signed=True)} ns"]


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Tables of the worst paths of one release")
    parser.add_argument("reports", type=Path, help="folder of MODE_CORNER.rpt reports")
    parser.add_argument("--release", default="", help="release name for the titles")
    parser.add_argument("--out", type=Path, help="summary file (default REPORTS/summary.txt)")
    parser.add_argument("--shorter", type=float, default=0.10, help="period cut, as a share")
    arguments = parser.parse_args()

    out = []
    try:
        for mode in MODES:
            for check, corner, path_delay in CHECKS:
                paths, figures, near = read_report(arguments.reports / f"{mode}_{corner}.rpt", path_delay)
                worst = figures["worst slack"]
                out.append(f"{arguments.release} {mode} {check} ({corner}): worst slack {worst:+.3f} ns, "
                           f"{len(paths)} paths in {len({path['group'] for path in paths})} groups")
                out.append("")
                out.extend(path_table(paths))
                out.append("")
                if path_delay == "max" and mode == "func":
                    out.extend(leaf_line(arguments.reports / f"{mode}_{corner}_leaf.rpt", arguments.release))
                    out.append("")
                if mode == "func":
                    out.extend(gate_line(arguments.reports / f"{mode}_{corner}_gates.rpt", arguments.release,
                                         check, corner))
                    out.append("")
                if path_delay == "max":
                    periods = near["periods"]
                    limits = ", ".join(f"{arguments.shorter * value:.3f} ns on {name}"
                                       for name, value in sorted(periods.items()))
                    if arguments.shorter * max(periods.values()) > near["limit"] + 0.0006:
                        raise ReportError(f"{mode}: the endpoints listed stop at {near['limit']:.3f} ns, "
                                          f"short of the cut asked for")
                    failing, lines = shorter_period(near, arguments.shorter)
                    out.append(f"{arguments.release} {mode} at a {arguments.shorter:.0%} shorter period: "
                               f"{len(failing)} of {len(near['endpoints'])} endpoints listed fail, "
                               f"with slack below {arguments.shorter:.0%} of their setup relation "
                               f"({limits} for a whole period)")
                    out.append("")
                    if failing:
                        out.extend(lines)
                        out.append("")
    except ReportError as error:
        print(f"FAIL worst paths: {error}", file=sys.stderr)
        return 1

    text = "\n".join(out) + "\n"
    target = arguments.out or arguments.reports / "summary.txt"
    target.write_text(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
