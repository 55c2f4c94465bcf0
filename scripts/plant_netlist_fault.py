#!/usr/bin/env python3
# ------------------------------------------------------------------
# plant_netlist_fault.py : invert one register's D input
# ------------------------------------------------------------------
"""Write a copy of a flat netlist with an inverter added in front of one
register's D pin, so that an equivalence check of the copy must fail."""

import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
D_PIN = re.compile(r"\.D\(\s*(\\\S+|[\w\[\]]+)\s*\)")


def fail(message):
    print(f"PLANT FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--register", required=True,
                        help="name of the register instance, without its cell suffix")
    args = parser.parse_args()

    text = open(args.netlist).read()

    found = [match for match in STATEMENT.finditer(text)
             if match.group(2).lstrip("\\").startswith(args.register + "$")]
    if len(found) != 1:
        fail(f"{len(found)} register instances named {args.register}")
    match = found[0]
    statement = match.group(0)
    d_pin = D_PIN.search(statement)
    if d_pin is None:
        fail(f"{match.group(2)} has no D pin")

    # New net and inverter ahead of the register
    net = d_pin.group(1).strip()
    inverter = (" wire planted_fault_d;\n"
                f" sg13g2_inv_1 planted_fault_inverter (.A({net} ),\n"
                "    .Y(planted_fault_d));\n")
    changed = statement[:d_pin.start()] + ".D(planted_fault_d)" + statement[d_pin.end():]
    start, end = match.span()
    head = text[:start].rstrip(" ")
    open(args.out, "w").write(head + inverter + changed.lstrip("\n") + text[end:])
    print(f"planted: inverter on D of {match.group(2)}, from net {net}")


if __name__ == "__main__":
    main()
