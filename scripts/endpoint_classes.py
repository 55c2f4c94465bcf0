#!/usr/bin/env python3
# ------------------------------------------------------------------
# endpoint_classes.py : setup endpoints near the period, by unit
# ------------------------------------------------------------------
"""Sort the setup endpoints that a flow stage lists (reports/STAGE_near.txt)
into classes by starting unit, kind of start, ending unit and capture
clock, with the count and worst slack of each class."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from worst_paths import NEAR, instance, number, table, unit  # noqa: E402


class ListError(Exception):
    pass


def read_near(path):
    if not path.is_file():
        raise ListError(f"{path}: missing")
    periods, limit, count, endpoints = {}, None, None, []
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "period" and len(words) == 3:
            periods[words[1]] = float(words[2])
        elif words[:2] == ["near", "limit"] and len(words) == 5:
            limit, count = float(words[2]), int(words[4])
        elif NEAR.match(line):
            end, slack, launch, _, capture, _, role, start = NEAR.match(line).groups()
            endpoints.append({"end": end, "slack": float(slack), "launch": launch,
                              "capture": capture, "role": role, "start": start})
        else:
            raise ListError(f"{path}: unparsed line '{line.strip()}'")
    if limit is None or count != len(endpoints):
        raise ListError(f"{path}: the list of endpoints is incomplete")
    if not periods:
        raise ListError(f"{path}: no clock periods")
    return periods, limit, endpoints


def classes(endpoints, below):
    found = {}
    for endpoint in endpoints:
        if endpoint["slack"] >= below:
            continue
        start = instance(endpoint["start"])
        port = "/" not in endpoint["start"]
        kind = "port" if port else "macro" if start.endswith("u_macro") else "register"
        capture = endpoint["capture"] if endpoint["capture"] != "-" else endpoint["role"]
        key = (unit(start, port), kind, unit(endpoint["end"], "/" not in endpoint["end"]), capture)
        entry = found.setdefault(key, {"count": 0, "worst": None, "example": None})
        entry["count"] += 1
        if entry["worst"] is None or endpoint["slack"] < entry["worst"]:
            entry["worst"], entry["example"] = endpoint["slack"], endpoint
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("near", type=Path, help="a stage's near-endpoint list")
    parser.add_argument("--below", type=float, default=0.0, help="slack below which an endpoint counts, ns")
    arguments = parser.parse_args()
    try:
        periods, limit, endpoints = read_near(arguments.near)
        if arguments.below > limit + 0.0005:
            raise ListError(f"{arguments.near}: the list stops at {limit:.3f} ns, short of {arguments.below:.3f} ns")
    except ListError as error:
        print(f"FAIL endpoint classes: {error}", file=sys.stderr)
        return 1
    found = classes(endpoints, arguments.below)
    rows = [[start, kind, end, capture, str(entry["count"]), number(entry["worst"], signed=True),
             re.sub(r"\$.*", "", entry["example"]["end"])]
            for (start, kind, end, capture), entry in sorted(found.items(), key=lambda item: item[1]["worst"])]
    total = sum(entry["count"] for entry in found.values())
    print(f"{arguments.near}: {total} of {len(endpoints)} endpoints listed have setup slack below "
          f"{arguments.below:+.3f} ns, in {len(found)} classes "
          f"({', '.join(f'{name} {value:.3f} ns' for name, value in sorted(periods.items()))})")
    print()
    print("\n".join(table(["Start unit", "Start", "End unit", "Capture", "Endpoints", "Worst", "Worst endpoint"], rows)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
