#!/usr/bin/env python3
"""Mark the cells of the functional ECO on a layout picture"""

import argparse
import struct
import subprocess
import sys


def png_size(path):
    with open(path, "rb") as stream:
        header = stream.read(24)
    if header[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"mark_patch: {path} is not a PNG file")
    return struct.unpack(">II", header[16:24])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("picture")
    parser.add_argument("points", help="cell centres in um, one 'x y' a line")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The picture is centred on the die with a margin on every side
    width, height = png_size(args.picture)
    scale = (width - 36) / args.die[0]
    margin_x = (width - args.die[0] * scale) / 2
    margin_y = (height - args.die[1] * scale) / 2
    commands = []
    with open(args.points) as stream:
        for line in stream:
            x, y = (float(v) for v in line.split())
            px = margin_x + x * scale
            py = height - margin_y - y * scale
            commands.append(f"circle {px:.0f},{py:.0f} {px + 7:.0f},{py:.0f}")
    if not commands:
        sys.exit("mark_patch: no cell to mark")
    subprocess.run(["convert", args.picture, "-fill", "none", "-stroke", "red", "-strokewidth", "3",
                    "-draw", " ".join(commands), args.out], check=True)
    print(f"mark_patch: {len(commands)} cells marked in {args.out}")


if __name__ == "__main__":
    main()
