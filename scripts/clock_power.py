#!/usr/bin/env python3
# ------------------------------------------------------------------
# clock_power.py : the clock tree's share of the workload power
# ------------------------------------------------------------------
"""Sum the power of the cells that drive clock nets, from the sign-off
command's per-instance power table and the routed DEF: tree buffers and
balance buffers on one side, clock gates on the other."""

import argparse
import re
import sys


def clock_drivers(def_path):
    """Instances with an output on a net of USE CLOCK."""
    text = open(def_path).read()
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not section:
        raise SystemExit(f"clock_power: {def_path} has no NETS section")
    drivers = set()
    for net in section.group(1).split(" ;\n"):
        if "+ USE CLOCK" not in net:
            continue
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", net):
            if inst != "PIN" and pin in ("X", "Y", "GCLK", "Q"):
                drivers.add(inst.replace("\\", ""))
    if not drivers:
        raise SystemExit(f"clock_power: {def_path} has no clock net with a driver")
    return drivers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("def_path", help="routed DEF of the same layout")
    args = parser.parse_args()

    drivers = clock_drivers(args.def_path)
    total = tree = gates = 0.0
    found = 0
    with open(args.instances) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise SystemExit(f"clock_power: {args.instances} has no instance, cell and total_w columns")
        column = header.index("total_w")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise SystemExit(f"clock_power: cannot read line {line.strip()!r}")
            power = float(fields[column])
            total += power
            if fields[0] in drivers:
                found += 1
                if "lgcp" in fields[1]:
                    gates += power
                else:
                    tree += power
    if found != len(drivers):
        raise SystemExit(f"clock_power: {len(drivers) - found} clock drivers of the DEF are not in the power table")
    print(f"total {1e3 * total:.2f} mW, clock tree buffers {1e3 * tree:.2f} mW ({100 * tree / total:.1f}%), "
          f"clock gates {1e3 * gates:.2f} mW ({100 * gates / total:.1f}%), {found} clock drivers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
