#!/usr/bin/env python3
"""Static IR drop map of one supply net, from the sign-off voltage file, as a PNG."""

import argparse
import csv
import struct
import zlib


def color(share):
    # Blue for no drop, through green and yellow, to red at the limit and above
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltage_csv")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage, V")
    parser.add_argument("--limit-pct", type=float, default=2.4, help="drop shown in red, percent")
    parser.add_argument("--ground", action="store_true", help="the net is a ground: drop is the voltage")
    parser.add_argument("--um-per-pixel", type=float, default=1.0)
    args = parser.parse_args()
    points = []
    for row in csv.DictReader(open(args.voltage_csv)):
        volts = float(row["Voltage"])
        drop = volts if args.ground else args.supply - volts
        points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        raise SystemExit("FAIL: no points in " + args.voltage_csv)
    width = int(max(p[0] for p in points) / args.um_per_pixel) + 2
    height = int(max(p[1] for p in points) / args.um_per_pixel) + 2
    worst = [[None] * width for _ in range(height)]
    for x, y, drop in points:
        col, line = int(x / args.um_per_pixel), height - 1 - int(y / args.um_per_pixel)
        if worst[line][col] is None or drop > worst[line][col]:
            worst[line][col] = drop
    limit = args.supply * args.limit_pct / 100
    pixels = [[(0, 0, 0) if d is None else color(d / limit) for d in row] for row in worst]
    write_png(args.png, width, height, pixels)
    peak = max(p[2] for p in points)
    print(f"ir_map: {len(points)} points, worst drop {peak * 1000:.1f} mV ({100 * peak / args.supply:.2f}%), "
          f"red at {args.limit_pct}%")


if __name__ == "__main__":
    main()
