#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_eco.py : banned cells and macro placement after the ECO
# ------------------------------------------------------------------

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


class CheckError(Exception):
    pass


def block_masters(lef_pattern):
    masters = set()
    for path in glob.glob(lef_pattern):
        current = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                current = words[1]
            elif len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK" and current:
                masters.add(current)
    if not masters:
        raise CheckError(f"no block macros in {lef_pattern}")
    return masters


def read_components(def_path):
    """Master and placement of every component of a DEF."""
    components = {}
    inside = False
    statement = ""
    with open(def_path) as handle:
        for line in handle:
            stripped = line.strip()
            if not inside:
                if stripped.startswith("COMPONENTS "):
                    inside = True
                continue
            if stripped.startswith("END COMPONENTS"):
                break
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            match = COMPONENT.match(statement.strip())
            statement = ""
            if not match:
                raise CheckError(f"{def_path}: unreadable component '{stripped}'")
            name, master, rest = match.groups()
            placed = PLACEMENT.search(rest)
            components[name] = (master, placed.groups() if placed else None)
    if not components:
        raise CheckError(f"{def_path}: no COMPONENTS section")
    return components


def banned_counts(components, banned):
    counts = {master: 0 for master in banned}
    for master, _ in components.values():
        if master in counts:
            counts[master] += 1
    return counts


def check(arguments):
    banned = [line.strip() for line in open(arguments.banned) if line.strip()]
    if not banned:
        raise CheckError(f"{arguments.banned}: empty list of banned cells")
    macros = block_masters(arguments.macro_lefs)
    start = read_components(arguments.start)
    eco = read_components(arguments.eco)
    failures = []

    before = banned_counts(start, banned)
    after = banned_counts(eco, banned)
    print(f"{'master':<24} {'start':>7} {'eco':>7}")
    for master in banned:
        print(f"{master:<24} {before[master]:7d} {after[master]:7d}")
    print(f"{'total':<24} {sum(before.values()):7d} {sum(after.values()):7d}")
    for master in banned:
        if after[master]:
            failures.append(f"{after[master]} banned {master} instances")

    if arguments.banned_only:
        for failure in failures:
            print(f"CHECK ECO FAIL {failure}")
        if not failures:
            print("CHECK ECO PASS no banned instance")
        return 1 if failures else 0

    start_macros = {name: entry for name, entry in start.items() if entry[0] in macros}
    eco_macros = {name: entry for name, entry in eco.items() if entry[0] in macros}
    if not start_macros:
        failures.append("the start layout holds no macro")
    for name, (master, placement) in sorted(start_macros.items()):
        if name not in eco_macros:
            failures.append(f"macro {name} missing")
        elif eco_macros[name] != (master, placement):
            failures.append(f"macro {name} moved: {placement} to {eco_macros[name][1]}")
    for name in sorted(set(eco_macros) - set(start_macros)):
        failures.append(f"macro {name} added")
    print(f"macros: {len(start_macros)} in the start layout, {len(eco_macros)} after the ECO")

    for failure in failures:
        print(f"CHECK ECO FAIL {failure}")
    if not failures:
        print("CHECK ECO PASS no banned instance, every macro in place")
    return 1 if failures else 0


# ------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------

def plant(kind, def_path, target):
    """Copy of a DEF with one banned instance or one moved macro."""
    macros = block_masters(ARGUMENTS.macro_lefs)
    done = False
    inside = False
    with open(def_path) as source, open(target + ".new", "w") as sink:
        for line in source:
            if line.strip().startswith("COMPONENTS "):
                inside = True
            elif line.strip().startswith("END COMPONENTS"):
                inside = False
            if inside and not done:
                words = line.split()
                if kind == "banned" and len(words) > 2 and words[0] == "-" and words[2] == "sg13g2_buf_2":
                    line = line.replace(" sg13g2_buf_2 ", " sg13g2_buf_1 ", 1)
                    done = True
                elif kind == "macro" and len(words) > 2 and words[0] == "-" and words[2] in macros:
                    match = PLACEMENT.search(line)
                    moved = f"+ {match.group(1)} ( {int(match.group(2)) + 480} {match.group(3)} ) {match.group(4)}"
                    line = line[:match.start()] + moved + line[match.end():]
                    done = True
            sink.write(line)
    if not done:
        raise CheckError(f"nothing to plant a {kind} fault on in {def_path}")
    os.replace(target + ".new", target)
    print(f"planted a {kind} fault in {target}")


def self_test(arguments):
    work = arguments.self_test
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    failures = 0
    cases = (("banned", "banned sg13g2_buf_1"),) if arguments.banned_only else \
        (("banned", "banned sg13g2_buf_1"), ("macro", "moved"))
    for kind, expected in cases:
        broken = os.path.join(work, f"{kind}.def")
        plant(kind, arguments.eco, broken)
        result = subprocess.run([sys.executable, os.path.abspath(__file__), "--banned", arguments.banned,
                                 "--macro-lefs", arguments.macro_lefs, "--start", arguments.start,
                                 "--eco", broken] + (["--banned-only"] if arguments.banned_only else []),
                                capture_output=True, text=True)
        verdicts = [line for line in result.stdout.splitlines() if line.startswith("CHECK ECO")]
        if result.returncode != 0 and any(expected in line for line in verdicts):
            print(f"PASS {kind} case fails: {verdicts[0]}")
        else:
            print(f"FAIL {kind} case: exit {result.returncode}, {verdicts}")
            failures += 1
        os.remove(broken)
    print("SELF-TEST " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def main():
    global ARGUMENTS
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    parser = argparse.ArgumentParser(description="Banned cells and macro placement of a layout on the updated kit")
    parser.add_argument("--banned", default="build/eco/kit/banned_cells.txt")
    parser.add_argument("--macro-lefs", default=f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef")
    parser.add_argument("--start", default="build/flow/6_final.def")
    parser.add_argument("--eco", default="build/eco/7_eco.def")
    parser.add_argument("--plant", choices=("banned", "macro"), help="damage the ECO DEF in place")
    parser.add_argument("--banned-only", action="store_true",
                        help="count banned instances alone, for a new layout whose macros may move")
    parser.add_argument("--self-test", metavar="DIR")
    ARGUMENTS = parser.parse_args()
    try:
        if ARGUMENTS.plant:
            plant(ARGUMENTS.plant, ARGUMENTS.eco, ARGUMENTS.eco)
            return 0
        if ARGUMENTS.self_test:
            return self_test(ARGUMENTS)
        return check(ARGUMENTS)
    except (CheckError, OSError) as error:
        print(f"CHECK ECO FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
