#!/usr/bin/env python3
"""Picture of the placed cells and the global router's overflow, as a PNG."""

import argparse
import glob
import os
import re

from ir_map import write_png


def read_sizes(lef_glob):
    sizes = {}
    for path in glob.glob(lef_glob):
        name = None
        with open(path) as stream:
            for line in stream:
                found = re.match(r"MACRO (\S+)", line)
                if found:
                    name = found.group(1)
                found = re.match(r"\s+SIZE ([\d.]+) BY ([\d.]+)", line)
                if found and name:
                    sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def read_def(path):
    scale = 1000.0
    die = None
    components = []
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / scale, numbers[3] / scale)
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = re.match(r"\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \) (\S+)", line)
                if found:
                    name, master, x, y, orient = found.groups()
                    components.append((name, master, int(x) / scale, int(y) / scale, orient))
    return die, components


def read_overflow(path):
    # The router writes no report when no edge overflows
    boxes = []
    usage = []
    if not os.path.exists(path):
        print(f"congestion_map: no report {path}, so no overflow")
        return boxes
    with open(path) as stream:
        for line in stream:
            found = re.search(r"capacity:(\d+) usage:(\d+)", line)
            if found:
                usage.append(int(found.group(2)) - int(found.group(1)))
            found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if found:
                boxes.append(tuple(float(value) for value in found.groups()))
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--congestion", required=True, help="global router's congestion report")
    parser.add_argument("--lef", action="append", required=True, help="glob of LEF files with cell and macro sizes")
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per micron")
    parser.add_argument("--bin", type=float, default=2.0, help="density bin in microns")
    args = parser.parse_args()

    # Read the cells and the overflow
    sizes = {}
    for pattern in args.lef:
        sizes.update(read_sizes(pattern))
    (die_width, die_height), components = read_def(args.def_file)
    boxes = read_overflow(args.congestion)
    print(f"congestion_map: {len(components)} cells, {len(boxes)} overflowing gcell edges")

    # Sum the cell area in bins; macros are drawn whole
    columns = int(die_width / args.bin) + 1
    rows = int(die_height / args.bin) + 1
    area = [[0.0] * columns for _ in range(rows)]
    macros = []
    for name, master, x, y, orient in components:
        if master not in sizes or master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if width > 10 or height > 10:
            macros.append((x, y, x + width, y + height))
            continue
        column = min(columns - 1, int((x + width / 2) / args.bin))
        row = min(rows - 1, int((y + height / 2) / args.bin))
        area[row][column] += width * height

    # Shade density from white to blue, macros grey, overflow red
    width_px = int(die_width * args.scale)
    height_px = int(die_height * args.scale)
    pixels = [[(255, 255, 255)] * width_px for _ in range(height_px)]
    for row_px in range(height_px):
        y = (height_px - 1 - row_px) / args.scale
        for column_px in range(width_px):
            x = column_px / args.scale
            share = min(1.0, area[int(y / args.bin)][int(x / args.bin)] / (args.bin * args.bin))
            level = int(255 - 200 * share)
            pixels[row_px][column_px] = (level, level, 255)
    for x1, y1, x2, y2 in macros:
        for row_px in range(max(0, height_px - int(y2 * args.scale)), min(height_px, height_px - int(y1 * args.scale))):
            for column_px in range(max(0, int(x1 * args.scale)), min(width_px, int(x2 * args.scale))):
                pixels[row_px][column_px] = (150, 150, 150)
    marker = 1.5
    for x1, y1, x2, y2 in boxes:
        cx = (x1 + x2) / 2
        cy = (y1 + y2) / 2
        for row_px in range(max(0, height_px - int((cy + marker) * args.scale)), min(height_px, height_px - int((cy - marker) * args.scale))):
            for column_px in range(max(0, int((cx - marker) * args.scale)), min(width_px, int((cx + marker) * args.scale))):
                pixels[row_px][column_px] = (220, 20, 20)
    write_png(args.out, width_px, height_px, pixels)
    print(f"congestion_map: wrote {args.out} ({width_px} x {height_px})")


if __name__ == "__main__":
    main()
