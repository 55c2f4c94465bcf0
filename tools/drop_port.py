#!/usr/bin/env python3
# ------------------------------------------------------------------
# drop_port.py : turn an output port of a netlist into a wire
# ------------------------------------------------------------------
"""Copy a flat netlist with one output port turned into a wire."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: drop_port.py PORT IN.v OUT.v")
    port, source, target = sys.argv[1:4]
    text = open(source).read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"drop_port: {port} is not a port of {source}")
    kept = ", ".join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(rf"\boutput(\s+\[[^\]]*\])?\s+{re.escape(port)}\s*;", rf"wire\1 {port};", text)
    if count != 1:
        sys.exit(f"drop_port: no single output declaration of {port} in {source}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
