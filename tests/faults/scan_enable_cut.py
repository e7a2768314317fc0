# deliberate test bug: one flop of a clk scan chain loses its scan enable

import os
import re
import sys

NETLIST = "build/final/sru.v"

print(f"scan_enable_cut: reading {NETLIST}")
with open(NETLIST) as text:
    content = text.read()

# Pick the first scan flop of the lookup lanes, which shift on clk
flop = re.search(r"\n\s*SDF\w+\s+(\\u_lookup\.\S+)\s*\(", content)
if not flop:
    sys.exit("scan_enable_cut: no scan flop found under u_lookup")
end = content.index(");", flop.end())
body, count = re.subn(r"\.SE\(\s*[^)]*\)", ".SE(1'b0)", content[flop.end():end])
if count != 1:
    sys.exit(f"scan_enable_cut: {flop.group(1)} has {count} scan enable pins")

# Write a new file, so that a linked build keeps its own netlist
with open(NETLIST + ".new", "w") as out:
    out.write(content[:flop.end()] + body + content[end:])
os.replace(NETLIST + ".new", NETLIST)
print(f"scan_enable_cut: scan enable of {flop.group(1)} tied low")
