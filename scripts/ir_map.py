#!/usr/bin/env python3
"""Static IR drop map of one supply net, from the sign-off voltage file, as a PNG."""

import argparse
import csv
import struct
import zlib

import bump_sources

# Digits and the few letters of the scale, five rows of three pixels
FONT = {
    "0": ["111", "101", "101", "101", "111"], "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"], "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"], "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"], "7": ["111", "001", "010", "010", "010"],
    "8": ["111", "101", "111", "101", "111"], "9": ["111", "101", "111", "001", "111"],
    ".": ["000", "000", "000", "000", "010"], " ": ["000", "000", "000", "000", "000"],
    "m": ["000", "000", "111", "111", "101"], "V": ["101", "101", "101", "101", "010"],
    "%": ["101", "001", "010", "100", "101"], "D": ["110", "101", "101", "101", "110"],
    "S": ["111", "100", "111", "001", "111"], "x": ["000", "101", "010", "101", "000"],
}


def color(share):
    # Blue for no drop, through green and yellow, to red at the top of the scale
    share = max(0.0, min(1.0, share))
    stops = [(0.0, (40, 60, 200)), (0.33, (40, 180, 90)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (a, ca), (b, cb) in zip(stops, stops[1:]):
        if share <= b:
            t = (share - a) / (b - a)
            return tuple(int(ca[i] + t * (cb[i] - ca[i])) for i in range(3))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for px in row for v in px) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def draw_text(pixels, x, y, text, size, ink=(0, 0, 0)):
    for char in text:
        glyph = FONT[char]
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    for dy in range(size):
                        for dx in range(size):
                            py, px = y + row * size + dy, x + column * size + dx
                            if 0 <= py < len(pixels) and 0 <= px < len(pixels[0]):
                                pixels[py][px] = ink
        x += 4 * size


def draw_box(pixels, x1, y1, x2, y2, ink, thickness=2):
    for py in range(max(0, y1), min(len(pixels), y2 + 1)):
        for px in range(max(0, x1), min(len(pixels[0]), x2 + 1)):
            if py - y1 < thickness or y2 - py < thickness or px - x1 < thickness or x2 - px < thickness:
                pixels[py][px] = ink


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltage_csv")
    parser.add_argument("png")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout, for the die and the bumps")
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage, V")
    parser.add_argument("--max-mv", type=float, default=24.0, help="drop at the top of the colour scale, mV")
    parser.add_argument("--limit-pct", type=float, default=2.4, help="limit marked on the scale, percent")
    parser.add_argument("--ground", action="store_true", help="the net is a ground: drop is the voltage")
    parser.add_argument("--um-per-pixel", type=float, default=0.5)
    args = parser.parse_args()

    # Read the drop at every supply pin
    net = "VSS" if args.ground else "VDD"
    points = []
    for row in csv.DictReader(open(args.voltage_csv)):
        volts = float(row["Voltage"])
        drop = volts if args.ground else args.supply - volts
        points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        raise SystemExit("FAIL: no points in " + args.voltage_csv)
    die, straps = bump_sources.read_def(args.def_file)
    scale = 1.0 / args.um_per_pixel
    width = int((die[2] - die[0]) * scale) + 1
    map_height = int((die[3] - die[1]) * scale) + 1

    # Keep the worst drop of each pixel
    worst = [[None] * width for _ in range(map_height)]
    for x, y, drop in points:
        column = min(width - 1, int((x - die[0]) * scale))
        line = map_height - 1 - min(map_height - 1, int((y - die[1]) * scale))
        if worst[line][column] is None or drop > worst[line][column]:
            worst[line][column] = drop
    top = args.max_mv / 1000
    pixels = [[(0, 0, 0) if d is None else color(d / top) for d in row] for row in worst]

    # Draw the rail's bump pads and mark the worst point with a magenta cross
    half = bump_sources.PAD_UM / 2
    pads = [(bx, by) for rail, bx, by in bump_sources.bumps(die) if rail == net]
    for bx, by in pads:
        draw_box(pixels, int((bx - half - die[0]) * scale), map_height - 1 - int((by + half - die[1]) * scale),
                 int((bx + half - die[0]) * scale), map_height - 1 - int((by - half - die[1]) * scale),
                 (255, 255, 255))
    peak_x, peak_y, peak = max(points, key=lambda p: p[2])
    cx, cy = int((peak_x - die[0]) * scale), map_height - 1 - int((peak_y - die[1]) * scale)
    for d in range(-10, 11):
        for t in (-2, -1, 0, 1, 2):
            for px, py in ((cx + d, cy + t), (cx + t, cy + d)):
                if 0 <= py < map_height and 0 <= px < width:
                    pixels[py][px] = (255, 0, 255)

    # Add the scale bar below the map, in mV, with the limit marked
    bar_height = 80
    for _ in range(bar_height):
        pixels.append([(255, 255, 255)] * width)
    bar_x1, bar_x2 = 20, width - 20
    bar_y1, bar_y2 = map_height + 8, map_height + 24
    for py in range(bar_y1, bar_y2):
        for px in range(bar_x1, bar_x2):
            pixels[py][px] = color((px - bar_x1) / (bar_x2 - bar_x1))
    limit_mv = args.supply * args.limit_pct * 10
    ticks = [0.0, limit_mv, args.max_mv] + [v for v in range(4, int(args.max_mv), 4) if abs(v - limit_mv) > 1.5]
    for value in sorted(set(ticks)):
        px = bar_x1 + int((bar_x2 - bar_x1) * value / args.max_mv)
        ink = (220, 0, 0) if value == limit_mv else (0, 0, 0)
        for py in range(bar_y1 - 4, bar_y2 + 4):
            if px < width:
                pixels[py][min(px, width - 1)] = ink
        label = f"{value:.1f}" if value == limit_mv else f"{value:g}"
        draw_text(pixels, max(0, px - 6), bar_y2 + 8, label, 3, ink)
    draw_text(pixels, bar_x2 - 40, bar_y2 + 8 + 18, "mV", 3)
    draw_text(pixels, 4, bar_y2 + 8 + 18, net, 3)
    write_png(args.png, width, map_height + bar_height, pixels)
    print(f"ir_map: {len(points)} points, worst drop {peak * 1000:.1f} mV ({100 * peak / args.supply:.2f}%) "
          f"at ({peak_x:.1f}, {peak_y:.1f}), scale 0 to {args.max_mv:g} mV, limit {limit_mv:.1f} mV, "
          f"{len(pads)} {net} pads")


if __name__ == "__main__":
    main()
