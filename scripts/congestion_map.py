#!/usr/bin/env python3
# ------------------------------------------------------------------
# congestion_map.py : routing demand map from global route guides
# ------------------------------------------------------------------
"""Draw the global route's demand per gcell, over all routing layers, as a
share of their nominal capacity (tracks less the router's adjustment),
with the macros outlined. Writes a PPM, which ImageMagick turns into PNG."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

# Track pitch in um and the share that global routing keeps back
LAYERS = {
    "Metal2": (0.48, 0.4), "Metal3": (0.42, 0.3), "Metal4": (0.48, 0.1),
    "Metal5": (0.42, 0.1), "TopMetal1": (2.28, 0.0),
}
MACRO = re.compile(r"^\s*- (\S+) (RM_IHPSG13_\S+) \+ \w+ \( (-?\d+) (-?\d+) \) (\w+) ;")
SIZES = {"RM_IHPSG13_1P_256x32_c2_bm_bist": None, "RM_IHPSG13_1P_512x64_c2_bm_bist": None,
         "RM_IHPSG13_1P_256x64_c2_bm_bist": None}


class MapError(Exception):
    pass


def read_def(path, lef_folder):
    text = Path(path).read_text()
    grid = {axis: (int(start), int(count), int(step)) for axis, start, count, step in
            re.findall(r"GCELLGRID (X|Y) (-?\d+) DO (\d+) STEP (\d+) ;", text)}
    die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text)
    if len(grid) != 2 or not die or not units:
        raise MapError(f"{path}: no gcell grid, die area or units")
    macros = []
    for line in text.splitlines():
        match = MACRO.match(line)
        if match:
            lef = Path(lef_folder) / f"{match.group(2)}.lef"
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef.read_text())
            if not size:
                raise MapError(f"{lef}: no SIZE")
            x, y = int(match.group(3)), int(match.group(4))
            width, height = (round(float(value) * int(units.group(1))) for value in size.groups())
            macros.append((x, y, x + width, y + height))
    if not macros:
        raise MapError(f"{path}: no macro")
    return grid, (int(die.group(1)), int(die.group(2))), int(units.group(1)), macros


def demand(guide_path, grid):
    (x0, columns, step), (y0, rows, _) = grid["X"], grid["Y"]
    used = [[0.0] * columns for _ in range(rows)]
    for line in open(guide_path):
        words = line.split()
        if len(words) != 5 or words[4] not in LAYERS:
            continue
        left, bottom, right, top = (int(word) for word in words[:4])
        for row in range(max(0, (bottom - y0) // step), min(rows, (top - 1 - y0) // step + 1)):
            for column in range(max(0, (left - x0) // step), min(columns, (right - 1 - x0) // step + 1)):
                used[row][column] += 1.0
    return used


def colour(share):
    share = max(0.0, min(share, 1.0))
    if share < 0.5:
        return (0, int(255 * share * 2), int(255 * (1 - share * 2)))
    return (int(255 * (share - 0.5) * 2), int(255 * (1 - (share - 0.5) * 2)), 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("guides", help="global route guides (write_guides)")
    parser.add_argument("def_path", help="DEF of the same layout, with its gcell grid")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--lefs", required=True, help="folder of the SRAM macros' LEF files")
    parser.add_argument("--scale", type=int, default=3, help="pixels per gcell")
    arguments = parser.parse_args()
    try:
        grid, die, units, macros = read_def(arguments.def_path, arguments.lefs)
        used = demand(arguments.guides, grid)
    except (MapError, OSError) as error:
        print(f"FAIL congestion map: {error}", file=sys.stderr)
        return 1
    step_um = grid["X"][2] / units
    capacity = sum(step_um / pitch * (1 - kept) for pitch, kept in LAYERS.values())
    rows, columns, scale = len(used), len(used[0]), arguments.scale
    pixels = []
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            line.extend([colour(used[row][column] / capacity)] * scale)
        pixels.extend([line] * scale)
    step = grid["X"][2]
    for left, bottom, right, top in macros:
        for row in range(rows * scale):
            for column in range(columns * scale):
                x, y = column * step / scale, (rows * scale - 1 - row) * step / scale
                inside = left <= x <= right and bottom <= y <= top
                edge = min(x - left, right - x, y - bottom, top - y) < step / scale
                if inside and edge:
                    pixels[row][column] = (255, 255, 255)
    ppm = Path(arguments.png).with_suffix(".ppm")
    with open(ppm, "wb") as handle:
        handle.write(f"P6 {columns * scale} {rows * scale} 255\n".encode())
        for line in pixels:
            handle.write(bytes(value for pixel in line for value in pixel))
    subprocess.run(["convert", str(ppm), arguments.png], check=True)
    ppm.unlink()
    shares = sorted(value / capacity for line in used for value in line)
    print(f"congestion map: {columns} x {rows} gcells of {step_um:.1f} um, capacity {capacity:.1f} tracks a gcell, "
          f"demand median {shares[len(shares) // 2]:.0%}, 99th percentile {shares[int(0.99 * len(shares))]:.0%}, "
          f"highest {shares[-1]:.0%}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
