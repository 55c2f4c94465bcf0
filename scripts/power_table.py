#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_table.py : power by part and by unit from sign-off
# ------------------------------------------------------------------

import argparse
import collections
import re
import sys

CELL_LINE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\(")
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")

CLOCK_PINS = {"CLK", "GATE_N", "A_CLK"}
GATE_CELLS = ("sg13g2_slgcp", "sg13g2_lgcp")
TREE_CELLS = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")


def clean(name):
    return name.strip().lstrip("\\").strip()


# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

def read_netlist(path):
    cells = {}
    text = open(path).read()
    for statement in text.split(";"):
        statement = statement.strip()
        match = CELL_LINE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        cell, name = match.group(1), clean(match.group(2))
        pins = {pin: clean(net) for pin, net in PIN.findall(statement)}
        cells[name] = (cell, pins)
    if not cells:
        sys.exit(f"power_table: no cells read from {path}")
    return cells


def clock_network(cells, roots):
    """Cells reached from the clock ports through buffers, inverters and
    gates; for each sink, whether a clock gate lies on its path."""
    loads = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("CLK", "A", "GATE_N", "A_CLK"):
                loads[net].append((name, pin))

    tree, gates, sinks = set(), set(), {}
    pending = [(root, False) for root in roots]
    seen = set()
    while pending:
        net, gated = pending.pop()
        if (net, gated) in seen:
            continue
        seen.add((net, gated))
        for name, pin in loads.get(net, []):
            cell, pins = cells[name]
            if cell.startswith(GATE_CELLS) and pin == "CLK":
                gates.add(name)
                pending.append((pins.get("GCLK"), True))
            elif cell.startswith(TREE_CELLS) and pin == "A":
                tree.add(name)
                output = pins.get("X", pins.get("Y"))
                pending.append((output, gated))
            elif pin in CLOCK_PINS:
                sinks[name] = sinks.get(name, False) or gated
    return tree, gates, sinks


# ------------------------------------------------------------------
# Parts and units
# ------------------------------------------------------------------

def unit_of(name):
    parts = name.split(".")
    if len(parts) < 2:
        return None
    unit = ".".join(parts[:2]) if len(parts) > 2 else parts[0]
    return re.sub(r"\[\d+\]", "[*]", unit)


def part_of(name, cell, tree, gates, sinks, spare_prefix):
    if name.startswith(spare_prefix):
        return "spare flops" if name in sinks else "spares"
    if cell.startswith("RM_"):
        return "SRAM macros"
    if name in gates:
        return "clock gates"
    if name in tree:
        size = re.sub(r"^sg13g2_", "", cell)
        return f"clock tree {size}"
    if name in sinks:
        if cell.startswith("sg13g2_dl"):
            return "latches"
        return "flops, gated" if sinks[name] else "flops, every cycle"
    return "logic and other"


def main():
    parser = argparse.ArgumentParser(description="Power by part and unit from sign-off's table by instance")
    parser.add_argument("instances", help="sign-off's power table by instance (power/instances.tsv)")
    parser.add_argument("netlist", help="the judged netlist")
    parser.add_argument("--label", default="", help="name of the layout, for the heading")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--out", help="write the table here as well")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    tree, gates, sinks = clock_network(cells, ["clk", "clk_cfg"])
    if not sinks:
        sys.exit("power_table: no clock sinks found from clk and clk_cfg")

    by_part = collections.defaultdict(lambda: [0, 0.0])
    by_unit = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    total = 0.0
    rows = 0
    with open(args.instances) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"power_table: unexpected heading in {args.instances}: {header}")
        column = header.index("total_w")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"power_table: unparsed line in {args.instances}: {line.strip()}")
            name, cell, watts = fields[0], fields[1], float(fields[column])
            rows += 1
            if name not in cells and not cell.startswith(("sg13g2_fill", "sg13g2_decap")):
                sys.exit(f"power_table: {name} is in the power table but not in {args.netlist}")
            part = part_of(name, cell, tree, gates, sinks, args.spare_prefix)
            by_part[part][0] += 1
            by_part[part][1] += watts
            total += watts
            unit = unit_of(name)
            if unit and part in ("flops, every cycle", "flops, gated", "latches", "clock gates"):
                entry = by_unit[unit]
                entry[0 if part != "flops, gated" else 1] += 1
                entry[2 if part != "clock gates" else 3] += watts
    if rows == 0:
        sys.exit(f"power_table: {args.instances} lists no instance")

    lines = [f"Power by part{' of ' + args.label if args.label else ''}: {total * 1e3:.3f} mW, {rows} instances", ""]
    lines.append(f"{'part':28s} {'cells':>8s} {'mW':>9s} {'share':>7s} {'uW each':>9s}")
    order = ["flops, every cycle", "flops, gated", "latches", "clock gates"]
    order += sorted(part for part in by_part if part.startswith("clock tree"))
    order += ["SRAM macros", "spare flops", "spares", "logic and other"]
    for part in order:
        if part not in by_part:
            continue
        count, watts = by_part[part]
        lines.append(f"{part:28s} {count:8d} {watts * 1e3:9.3f} {100 * watts / total:6.1f}% {watts * 1e6 / count:9.2f}")
    tree_count = sum(count for part, (count, _) in by_part.items() if part.startswith("clock tree"))
    tree_watts = sum(watts for part, (_, watts) in by_part.items() if part.startswith("clock tree"))
    lines.append(f"{'clock tree, all buffers':28s} {tree_count:8d} {tree_watts * 1e3:9.3f} {100 * tree_watts / total:6.1f}%")
    lines.append("")
    lines.append("Registers, latches and clock gates by unit")
    lines.append("")
    lines.append(f"{'unit':44s} {'ungated':>8s} {'gated':>7s} {'mW':>8s} {'gates mW':>9s}")
    for unit, (ungated, gated, watts, gate_watts) in sorted(by_unit.items(), key=lambda item: -item[1][2]):
        lines.append(f"{unit:44s} {ungated:8d} {gated:7d} {watts * 1e3:8.3f} {gate_watts * 1e3:9.3f}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        open(args.out, "w").write(text)


if __name__ == "__main__":
    main()
