#!/usr/bin/env python3
# ------------------------------------------------------------------
# compare_lef.py : two abstracts equal up to the order of their pins
# ------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

PIN = re.compile(r"^  PIN (\S+)\n.*?^  END \1\n", re.S | re.M)
ANTENNA = re.compile(r"^\s*ANTENNA\w+ .*;\n", re.M)


def parts(path, geometry=False):
    text = Path(path).read_text()
    if geometry:
        text = ANTENNA.sub("", text)
    pins = {match.group(1): match.group(0) for match in PIN.finditer(text)}
    if not pins:
        raise ValueError(f"{path}: no PIN block")
    return pins, PIN.sub("", text)


def compare(first, second, geometry=False):
    """Differences between two abstracts, as lines; none if equal. With
    geometry, the antenna figures, which follow the block's own wiring,
    are left out."""
    pins_a, rest_a = parts(first, geometry)
    pins_b, rest_b = parts(second, geometry)
    found = []
    for name in sorted(set(pins_a) ^ set(pins_b)):
        found.append(f"pin {name} is in one abstract only")
    for name in sorted(set(pins_a) & set(pins_b)):
        if pins_a[name] != pins_b[name]:
            found.append(f"pin {name} differs")
    if rest_a != rest_b:
        found.append("the macro's other statements differ")
    return found, len(pins_a)


def antenna_changes(first, second):
    """Pins whose antenna figures differ, and the largest gate-area ratio
    of either abstract."""
    pins_a, _ = parts(first)
    pins_b, _ = parts(second)
    changed = [name for name in sorted(set(pins_a) & set(pins_b))
               if ANTENNA.findall(pins_a[name]) != ANTENNA.findall(pins_b[name])]
    ratios = []
    for path in (first, second):
        values = [float(value) for value in re.findall(r"ANTENNAMAXAREACAR ([\d.]+)", Path(path).read_text())]
        ratios.append(max(values, default=0.0))
    return changed, ratios


def self_test(first, second, folder, geometry=False):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    text = Path(first).read_text()
    match = re.search(r"(^  PIN (?!VDD|VSS)\S+\n.*?RECT\s+)([-0-9.]+)", text, re.S | re.M)
    moved = folder / "moved_pin.lef"
    moved.write_text(text[:match.start(2)] + f"{float(match.group(2)) + 0.48:.2f}" + text[match.end(2):])
    found, _ = compare(moved, second, geometry)
    if found:
        print(f"PASS moved pin case fails: {found[0]}")
        return True
    print("FAIL moved pin case is not caught")
    return False


def main():
    parser = argparse.ArgumentParser(description="two abstracts equal up to the order of their pins")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--self-test", metavar="FOLDER", help="plant a moved pin in a copy of the first")
    parser.add_argument("--geometry", action="store_true",
                        help="compare all but the antenna figures, and list the pins whose figures differ")
    args = parser.parse_args()
    try:
        if args.self_test:
            return 0 if self_test(args.first, args.second, args.self_test, args.geometry) else 1
        found, count = compare(args.first, args.second, args.geometry)
        if args.geometry:
            changed, ratios = antenna_changes(args.first, args.second)
            print(f"note: antenna figures differ on {len(changed)} of {count} pins; largest gate-area ratio "
                  f"{ratios[0]:.2f} in the first, {ratios[1]:.2f} in the second")
    except (OSError, ValueError, AttributeError) as error:
        print(f"LEF FAIL {error}")
        return 1
    for line in found:
        print(f"FAIL {line}")
    what = "equal but for antenna figures, up to their order" if args.geometry else "equal up to their order"
    print(f"LEF PASS {count} pins, {what}" if not found else f"LEF FAIL {len(found)} differences")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
