#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_sram_clocks.py : SRAM wrapper clocks share one gating
# ------------------------------------------------------------------

"""Each SRAM wrapper's macro clock pin, input latches and input
registers must be clocked through the same clock gates (or none), so
that the latches never stand open while their macro is clocked."""

import argparse
import re
import sys
from pathlib import Path

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\(")
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
MACRO = re.compile(r"^RM_IHPSG13_")
GATE = re.compile(r"^sg13g2_(s)?lgcp_")
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
INPUT_REGISTERS = ("men_q", "wen_q", "ren_q", "addr_q", "din_q", "mask_q")


class ClockError(Exception):
    pass


def clean(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(text):
    cells, drivers = {}, {}
    for statement in text.split(";"):
        match = CELL.match(statement.strip())
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        cell, name = match.group(1), clean(match.group(2))
        pins = {pin: clean(net) for pin, net in PIN.findall(statement)}
        cells[name] = (cell, pins)
        for pin in ("X", "Y", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = name
    if not cells:
        raise ClockError("no cells in the netlist")
    return cells, drivers


def gating(net, cells, drivers, roots):
    """Clock gates between a clock pin's net and a clock port, nearest
    first; an error where the path meets anything else."""
    gates = []
    for _ in range(200):
        if net in roots:
            return tuple(gates)
        driver = drivers.get(net)
        if driver is None:
            raise ClockError(f"net {net} has no driver and is no clock port")
        cell, pins = cells[driver]
        if GATE.match(cell):
            gates.append(driver)
            net = pins.get("CLK")
        elif REPEATER.match(cell):
            net = pins.get("A")
        else:
            raise ClockError(f"net {net} is driven by {driver} ({cell}), which is no buffer or clock gate")
    raise ClockError(f"net {net} does not reach a clock port")


def check(text, roots):
    cells, drivers = read_netlist(text)
    findings, wrappers = [], 0
    for name, (cell, pins) in sorted(cells.items()):
        if not MACRO.match(cell):
            continue
        wrappers += 1
        wrapper = name.rsplit(".", 2)[0]
        try:
            reference = gating(pins["A_CLK"], cells, drivers, roots)
        except (ClockError, KeyError) as error:
            findings.append(f"{name}/A_CLK: {error}")
            continue
        members = 0
        for other, (other_cell, other_pins) in cells.items():
            if not other.startswith(wrapper + "."):
                continue
            if ".g_latch[" in other:
                pin = "GATE_N"
            elif re.split(r"[\[$]", other[len(wrapper) + 1:])[0] in INPUT_REGISTERS:
                pin = "CLK"
            else:
                continue
            members += 1
            try:
                found = gating(other_pins.get(pin), cells, drivers, roots)
            except ClockError as error:
                findings.append(f"{other}/{pin}: {error}")
                continue
            if found != reference:
                findings.append(f"{other}/{pin} is clocked through {list(found) or 'no gate'}, "
                                f"its macro {name} through {list(reference) or 'no gate'}")
        if members == 0:
            findings.append(f"{name}: no input latch or register of its wrapper {wrapper} found")
    if wrappers == 0:
        findings.append("no SRAM macro found")
    return wrappers, findings


def plant_other_net(text):
    """A copy with one wrapper's first latch moved onto the output of a
    clock gate, or onto a new net where the design has no gate."""
    latches = re.finditer(r"^\s*sg13g2_dllrq_\w+\s+(\\\S+ |\S+)\s*\((.*?)\);", text, re.M | re.S)
    latch = next((found for found in latches if ".g_latch[" in found.group(1)), None)
    if latch is None:
        raise ClockError("no wrapper latch to plant the fault on")
    gate = re.search(r"\.GCLK\(\s*(\\\S+ |[^()\s]+)\s*\)", text)
    target = gate.group(1).strip() if gate else "planted_clock"
    body = re.sub(r"\.GATE_N\(\s*(\\\S+ |[^()\s]+)\s*\)", f".GATE_N({target})", latch.group(2), count=1)
    return text[:latch.start(2)] + body + text[latch.end(2):], clean(latch.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="synthesized or routed netlists")
    parser.add_argument("--clocks", default="clk,clk_cfg", help="clock ports")
    parser.add_argument("--self-test", metavar="FOLDER", help="plant a latch on another clock net in a copy")
    args = parser.parse_args()
    roots = set(args.clocks.split(","))
    failed = False
    for path in args.netlists:
        try:
            text = Path(path).read_text()
            wrappers, findings = check(text, roots)
        except (OSError, ClockError) as error:
            print(f"FAIL {path}: {error}")
            failed = True
            continue
        if args.self_test:
            if findings:
                print(f"FAIL clean case {path}: {findings[0]}")
                failed = True
                continue
            folder = Path(args.self_test)
            folder.mkdir(parents=True, exist_ok=True)
            try:
                planted, latch = plant_other_net(text)
            except ClockError as error:
                print(f"FAIL planted case {path}: {error}")
                failed = True
                continue
            copy = folder / (Path(path).stem + "_latch_apart.v")
            copy.write_text(planted)
            _, caught = check(planted, roots)
            caught = [finding for finding in caught if finding.startswith(latch)]
            if caught:
                print(f"PASS planted case fails: {caught[0]}")
            else:
                print(f"FAIL planted case is not caught: {latch} on another clock net")
                failed = True
            continue
        for finding in findings:
            print(f"FAIL {finding}")
        if findings:
            failed = True
        else:
            print(f"PASS {path}: {wrappers} SRAM macros, each with its latches and input registers "
                  f"on the same clock gating")
    if args.self_test:
        print("SELF-TEST FAIL" if failed else "SELF-TEST PASS")
    else:
        print("SRAM CLOCKS FAIL" if failed else "SRAM CLOCKS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
