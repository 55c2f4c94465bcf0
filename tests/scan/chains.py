#!/usr/bin/env python3
# ------------------------------------------------------------------
# chains.py : scan chain lengths and file list
# ------------------------------------------------------------------

import argparse
import os
import re
import sys

CHAINS = 8
BENCH = "tests/scan/fulmar_scan_tb.sv"
SRAM_MACROS = ("256x32", "512x64", "256x64")


def read_report(path):
    lengths = {}
    flops = {}
    for line in open(path):
        words = line.split()
        if len(words) < 4 or words[0] != "chain":
            continue
        chain = int(words[1])
        if words[2] == "length":
            lengths[chain] = int(words[3])
        elif words[2] == "flop":
            flops.setdefault(chain, []).append(words[3])
    missing = [chain for chain in range(CHAINS) if chain not in lengths]
    if missing:
        sys.exit(f"chains.py: {path} gives no length for chain {missing}")
    for chain in range(CHAINS):
        count = len(flops.get(chain, []))
        if count != lengths[chain]:
            sys.exit(f"chains.py: chain {chain} lists {count} flops but its length is {lengths[chain]}")
    return lengths, flops


def kit_models():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        sys.exit("chains.py: PDK_ROOT is not set")
    cells = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
    srams = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    files = [os.path.join(cells, "sg13g2_udp.v"), os.path.join(cells, "sg13g2_stdcell.v"),
             os.path.join(srams, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    files += [os.path.join(srams, f"RM_IHPSG13_1P_{macro}_c2_bm_bist.v") for macro in SRAM_MACROS]
    for path in files:
        if not os.path.isfile(path):
            sys.exit(f"chains.py: no model {path}")
    return files


# Report names escape brackets as in Tcl; the netlist writes the
# instance as an escaped identifier ended by a space.
def netlist_name(report_name):
    name = report_name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def cut_scan_input(netlist, out_path, instance):
    text = open(netlist).read()
    found = re.search(r"\s" + re.escape(instance) + r"\s*\(", text)
    if not found:
        sys.exit(f"chains.py: no instance {instance.strip()} in {netlist}")
    start = found.start()
    end = text.find(";", start)
    cell = text[start:end]
    cut, count = re.subn(r"\.SCD\([^()]*\)", ".SCD()", cell)
    if count != 1:
        sys.exit(f"chains.py: {instance.strip()} has no scan input")
    with open(out_path, "w") as out:
        out.write(text[:start] + cut + text[end:])


def main():
    parser = argparse.ArgumentParser(description="expected scan chain lengths and the simulation file list")
    parser.add_argument("report", help="scan chain report of the layout")
    parser.add_argument("netlist", help="routed netlist")
    parser.add_argument("out_dir", help="folder for lengths.hex and files.f")
    parser.add_argument("--offset", metavar="CHAIN:DELTA",
                        help="change one chain's expected length, for the bench's own test")
    parser.add_argument("--cut", metavar="CHAIN:INDEX",
                        help="netlist copy with the scan input of one flop left open, for the bench's own test")
    args = parser.parse_args()

    lengths, flops = read_report(args.report)
    os.makedirs(args.out_dir, exist_ok=True)
    note = f"// written by tests/scan/chains.py from {args.report}"

    if args.offset:
        chain, delta = (int(word) for word in args.offset.split(":"))
        lengths[chain] += delta
        note += f", chain {chain} length changed by {delta:+d}"

    netlist = args.netlist
    if args.cut:
        chain, index = (int(word) for word in args.cut.split(":"))
        flop = flops[chain][index]
        netlist = os.path.join(args.out_dir, "fulmar_cut.v")
        cut_scan_input(args.netlist, netlist, netlist_name(flop))
        note += f", {args.netlist} with the scan input of chain {chain} flop {index} ({flop}) open"

    # Expected lengths, one chain a line
    with open(os.path.join(args.out_dir, "lengths.hex"), "w") as out:
        out.write(note + "\n")
        for chain in range(CHAINS):
            out.write(f"{lengths[chain]:08x}\n")

    # Sources, cell primitives first
    with open(os.path.join(args.out_dir, "files.f"), "w") as out:
        out.write(note + "\n")
        out.write("+define+FUNCTIONAL\n")
        for path in kit_models() + [netlist, BENCH]:
            out.write(path + "\n")


if __name__ == "__main__":
    main()
