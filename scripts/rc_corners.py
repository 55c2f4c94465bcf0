#!/usr/bin/env python3
# ------------------------------------------------------------------
# rc_corners.py : extraction rules of the slow, typical and fast corners
# ------------------------------------------------------------------
"""Write extraction rules for the three timing corners.

The flow extracts with one set of rules, the nominal one. The kit also
ships minimum, nominal and maximum rule sets with the same tables. The
slow corner takes the maximum set's spread and the fast corner the
minimum set's, entry by entry: each coupling, fringe and resistance
value of the nominal rules is multiplied by the kit's maximum (or
minimum) value over the kit's nominal value at the same place. The
typical corner keeps the nominal rules. Written files:
OUT/slow.rules, OUT/typical.rules, OUT/fast.rules and OUT/spread.txt.
"""

import argparse
import os
import shutil
import statistics
import sys

KIT_SETS = {"slow": "max", "fast": "min"}
HEADER_KINDS = ("RESOVER", "OVER", "UNDER", "DIAGUNDER", "OVERUNDER")


class RulesError(Exception):
    pass


def read_rules(path):
    """Lines of a rules file, each table row split into its four numbers."""
    lines = []
    table = None
    rows_left = None
    for number, line in enumerate(open(path).read().split("\n"), 1):
        words = line.split()
        if words[:1] == ["Metal"] and len(words) >= 3 and words[2] in HEADER_KINDS:
            table = " ".join(words[:4])
        if words[:2] == ["DIST", "count"]:
            rows_left = int(words[2])
            lines.append(("text", line, None))
            continue
        if line.startswith("END DIST"):
            if rows_left:
                raise RulesError(f"{path}:{number}: {rows_left} rows missing in '{table}'")
            rows_left = None
            lines.append(("text", line, None))
            continue
        if rows_left is not None:
            try:
                values = [float(word) for word in words]
            except ValueError:
                raise RulesError(f"{path}:{number}: '{line.strip()}' is not a table row")
            if len(values) != 4:
                raise RulesError(f"{path}:{number}: table row of {len(values)} numbers in '{table}'")
            rows_left -= 1
            lines.append(("row", values, table))
            continue
        lines.append(("text", line, None))
    if rows_left:
        raise RulesError(f"{path}: the file ends inside '{table}'")
    return lines


def layout_of(lines):
    """The tables and their row counts, which two rule sets must share."""
    return [(kind, value if kind == "text" and value.startswith(("Metal", "DIST")) else table)
            for kind, value, table in lines if kind == "row" or value.startswith(("Metal", "DIST"))]


def spread(nominal, corner, tables_of):
    """Corner rules: the nominal values times the kit's corner over nominal."""
    base, kit_nominal, kit_corner = nominal, tables_of["nom"], tables_of[corner]
    if not (layout_of(base) == layout_of(kit_nominal) == layout_of(kit_corner)):
        raise RulesError(f"the kit's {corner} and nominal sets and the flow's rules do not have the same tables")
    output = []
    ratios = {}
    for (kind, value, table), (_, kit_value, _), (_, corner_value, _) in zip(base, kit_nominal, kit_corner):
        if kind != "row":
            output.append(value)
            continue
        row = list(value)
        for column, name in ((1, "coupling"), (2, "fringe"), (3, "resistance")):
            if kit_value[column] > 0.0 and corner_value[column] > 0.0:
                factor = corner_value[column] / kit_value[column]
                row[column] = value[column] * factor
                layer = table.split()[1]
                ratios.setdefault((layer, name), []).append(factor)
        output.append(" ".join(f"{number:.6g}" for number in row))
    return "\n".join(output), ratios


def write_corners(nominal_path, kit_dir, out):
    os.makedirs(out, exist_ok=True)
    nominal = read_rules(nominal_path)
    tables_of = {name: read_rules(os.path.join(kit_dir, f"ihp-sg13g2.{name}.magic.rules"))
                 for name in ("nom", "max", "min")}
    summary = [f"nominal rules: {nominal_path}", f"kit rule sets: {kit_dir}", ""]
    shutil.copyfile(nominal_path, os.path.join(out, "typical.rules"))
    summary.append("typical: the nominal rules")
    for corner, kit_set in KIT_SETS.items():
        text, ratios = spread(nominal, kit_set, tables_of)
        with open(os.path.join(out, f"{corner}.rules"), "w") as handle:
            handle.write(text)
        summary.append(f"{corner}: nominal times the kit's {kit_set}/nom, median factor by layer")
        for (layer, name), factors in sorted(ratios.items()):
            summary.append(f"  Metal {layer} {name:<10} {statistics.median(factors):.3f}"
                           f" ({min(factors):.3f} to {max(factors):.3f}, {len(factors)} entries)")
    with open(os.path.join(out, "spread.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print("\n".join(summary))


def self_test(nominal_path, kit_dir, folder):
    """A kit set with a missing row must stop the derivation."""
    shutil.rmtree(folder, ignore_errors=True)
    broken_kit = os.path.join(folder, "kit")
    os.makedirs(broken_kit)
    for name in ("nom", "max", "min"):
        shutil.copyfile(os.path.join(kit_dir, f"ihp-sg13g2.{name}.magic.rules"),
                        os.path.join(broken_kit, f"ihp-sg13g2.{name}.magic.rules"))
    path = os.path.join(broken_kit, "ihp-sg13g2.max.magic.rules")
    lines = open(path).read().split("\n")
    index = next(number for number, line in enumerate(lines) if line.startswith("Metal 3 OVER 0"))
    del lines[index + 2]
    open(path, "w").write("\n".join(lines))
    try:
        write_corners(nominal_path, broken_kit, os.path.join(folder, "out"))
    except RulesError as error:
        print(f"PASS missing_row: derivation fails ({error})")
        print("SELF-TEST PASS")
        return 0
    print("FAIL missing_row: a kit set with a missing row was used")
    print("SELF-TEST FAIL")
    return 1


def main():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/librelane/openrcx")
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("nominal", help="nominal extraction rules")
    parser.add_argument("--kit-dir", default=kit, help="folder of the kit's nom, max and min rule sets")
    parser.add_argument("--out", required=True)
    parser.add_argument("--self-test", metavar="FOLDER", help="plant a fault in a copy of the kit's sets")
    arguments = parser.parse_args()
    try:
        if arguments.self_test:
            return self_test(arguments.nominal, arguments.kit_dir, arguments.self_test)
        write_corners(arguments.nominal, arguments.kit_dir, arguments.out)
    except RulesError as error:
        print(f"rc_corners: error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
