#!/usr/bin/env python3

import argparse
import math
import re
import sys
from collections import Counter
from pathlib import Path


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def count_masters(netlist, known):
    text = Path(netlist).read_text()
    masters = Counter()
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if match.group(1) in known:
            masters[match.group(1)] += 1
    return masters


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*export\s+([A-Z_][A-Z0-9_]*)\s*=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--aspect", type=float, default=4.0)
    parser.add_argument("--site", type=float, nargs=2, default=(0.054, 0.27))
    parser.add_argument("--tap-cell", default="TAPCELL_ASAP7_75t_L")
    parser.add_argument("--tap-distance", type=float, default=25.0)
    parser.add_argument("--margin", type=float, default=1.08)
    parser.add_argument("--keepout-cell", default="hif_sensor")
    parser.add_argument("--write")
    args = parser.parse_args()

    settings = read_settings(args.config)
    args.utilization = float(settings["HIF_UTILIZATION"])
    args.row_halo = float(settings["MACRO_ROWS_HALO_Y"])
    args.keepout = float(settings["HIF_SENSOR_HALO"])
    sizes = read_sizes(args.lef)
    masters = count_masters(args.netlist, sizes)
    site_width, row_height = args.site

    # CELLS AND MACROS
    macro_area = 0.0
    cell_area = 0.0
    cell_count = 0
    print("Macros")
    for name, count in sorted(masters.items()):
        width, height = sizes[name]
        if height > row_height + 1e-6:
            macro_area += count * width * height
            print(f"  {count:3d} x {name:18s} {width:7.3f} x {height:7.3f} um = {count * width * height:9.1f} um2")
        else:
            cell_area += count * width * height
            cell_count += count
    print(f"  macro area                      {macro_area:12.1f} um2")
    print(f"Standard cells: {cell_count} instances, {cell_area:.1f} um2")

    # TAPS
    # Every piece of a row gets an endcap at each end, and each macro cuts the rows that it and
    # its halo span. Taps fall about once every four tap distances along the rest of a row.
    tap_width, tap_height = sizes[args.tap_cell]
    macro_rows = 0
    macro_row_length = 0.0
    for name, count in masters.items():
        width, height = sizes[name]
        if height > row_height + 1e-6:
            halo = args.keepout if name == args.keepout_cell else args.row_halo
            macro_rows += count * math.ceil((height + 2 * halo) / row_height)
            macro_row_length += count * (width + 2 * halo) * (height + 2 * halo) / row_height
    core_area = (cell_area + macro_area) / args.utilization
    for _ in range(5):
        height = snap_up(math.sqrt(core_area / args.aspect), row_height)
        width = snap_up(core_area / height, site_width)
        rows = round(height / row_height)
        row_length = rows * width - macro_row_length
        taps = 2 * (rows + macro_rows) + math.ceil(row_length / (4 * args.tap_distance))
        tap_area = taps * tap_width * tap_height
        core_area = (cell_area + macro_area + tap_area) / args.utilization
    height = snap_up(math.sqrt(core_area / args.aspect), row_height)
    width = snap_up(core_area / height, site_width)
    print(f"Taps and endcaps: about {taps} cells, {tap_area:.1f} um2")

    # OUTLINE
    used = cell_area + macro_area + tap_area
    print(f"Core area at {args.utilization:.0%}: ({cell_area:.1f} + {tap_area:.1f} + {macro_area:.1f}) / {args.utilization}"
          f" = {used / args.utilization:.1f} um2")
    print(f"Core at {args.aspect:g}:1, snapped to {site_width} x {row_height} um sites: {width:.3f} x {height:.3f} um"
          f" ({rows} rows)")
    print(f"Utilization of that core: {used / (width * height):.2%}")
    margin_x = snap_up(args.margin, site_width)
    margin_y = snap_up(args.margin, row_height)
    die = (0.0, 0.0, width + 2 * margin_x, height + 2 * margin_y)
    core = (margin_x, margin_y, margin_x + width, margin_y + height)
    print(f"Die {die[2]:.3f} x {die[3]:.3f} um, core from ({core[0]:.3f}, {core[1]:.3f})")

    if args.write:
        area = lambda box: " ".join(f"{value:.3f}" for value in box)
        Path(args.write).write_text(
            "# Written by flow/outline.py (make outline)\n"
            f"# {Path(args.netlist).name}: {cell_count} cells of {cell_area:.0f} um2, macros {macro_area:.0f} um2,"
            f" utilization {args.utilization:.0%} at {args.aspect:g}:1\n"
            f"export DIE_AREA  = {area(die)}\n"
            f"export CORE_AREA = {area(core)}\n")
        print(f"Wrote {args.write}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
