# deliberate test bug: every third LVT or RVT cell is swapped for its SLVT twin

import os
import re

NETLIST = "build/final/sru.v"

print(f"slvt_over_limit: reading {NETLIST}")
with open(NETLIST) as text:
    content = text.read()

seen = 0
swapped = 0


def swap(match):
    global seen, swapped
    seen += 1
    if seen % 3:
        return match.group(0)
    swapped += 1
    return match.group(1) + "_ASAP7_75t_SL" + match.group(3)


content = re.sub(r"(\n\s*\w+)_ASAP7_75t_(L|R)(\s)", swap, content)
if swapped == 0:
    raise SystemExit("slvt_over_limit: no LVT or RVT cell found")

with open(NETLIST + ".new", "w") as out:
    out.write(content)
os.replace(NETLIST + ".new", NETLIST)
print(f"slvt_over_limit: {swapped} of {seen} LVT and RVT cells swapped for SLVT")
