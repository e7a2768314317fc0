# Macro LEF with room for pin access

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("--clearance", type=float, required=True)
args = parser.parse_args()

with open(args.source) as stream:
    lines = stream.read().split("\n")

# Find the signal pin shapes by layer
rect = re.compile(r"^(\s*RECT\s+)(\S+)(\s+)(\S+)(\s+)(\S+)(\s+)(\S+)(\s*;.*)$")
size = None
use = None
layer = None
in_obs = False
signal_pins = {}
for line in lines:
    words = line.split()
    if not words:
        continue
    if words[0] == "SIZE":
        size = (float(words[1]), float(words[3]))
    elif words[0] == "PIN":
        use = None
    elif words[0] == "USE":
        use = words[1]
    elif words[0] == "LAYER":
        layer = words[1]
    elif words[0] == "OBS":
        in_obs = True
    elif words[0] == "RECT" and use == "SIGNAL" and not in_obs:
        x1, y1, x2, y2 = (float(word) for word in words[1:5])
        signal_pins.setdefault(layer, []).append((x1, y1, x2, y2))

if size is None or not signal_pins:
    sys.exit(f"macro_lef: {args.source} has no SIZE or no signal pins")

# Check that every pin lies on the west edge of the unturned macro
bands = {}
for pin_layer, shapes in signal_pins.items():
    if any(x1 != 0.0 for x1, _, _, _ in shapes):
        sys.exit(f"macro_lef: {args.source} has {pin_layer} pins off its west edge")
    depth = max(x2 for _, _, x2, _ in shapes)
    bands[pin_layer] = round(depth + args.clearance, 3)
    print(f"macro_lef: {args.source} {pin_layer} {len(shapes)} pins, "
          f"band {bands[pin_layer]:.3f} um", flush=True)

# Start the obstruction and the supply straps of each pin layer past the band
use = None
layer = None
in_obs = False
trimmed = 0
output = []
for line in lines:
    words = line.split()
    if words:
        if words[0] == "PIN":
            use = None
        elif words[0] == "USE":
            use = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "OBS":
            in_obs = True
    match = rect.match(line)
    if match and layer in bands and (in_obs or use in ("POWER", "GROUND")):
        x1, x2 = float(match.group(2)), float(match.group(6))
        band = bands[layer]
        if x1 < band < x2:
            parts = list(match.groups())
            parts[1] = f"{band:.3f}"
            line = "".join(parts)
            trimmed += 1
    output.append(line)

with open(args.output, "w") as stream:
    stream.write("\n".join(output))
print(f"macro_lef: {args.output} {trimmed} shapes trimmed", flush=True)
