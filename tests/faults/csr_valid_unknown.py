# deliberate test bug: the m_csr_tvalid register loses its reset

import os
import re
import sys

NETLIST = "build/final/sru.v"

print(f"csr_valid_unknown: reading {NETLIST}")
with open(NETLIST) as text:
    content = text.read()

# Feed the register from its own inverted output, so that it keeps the unknown
# state that it starts in
flop = re.search(r"\n\s*\w+\s+(\\u_backend\.u_csr_output\.m_csr_tvalid\S*)\s*\(", content)
if not flop:
    sys.exit("csr_valid_unknown: no register u_backend.u_csr_output.m_csr_tvalid found")
end = content.index(");", flop.end())
body = content[flop.end():end]
output = re.search(r"\.QN\(\s*([^)\s]+)\s*\)", body)
if not output:
    sys.exit(f"csr_valid_unknown: {flop.group(1)} has no QN output")
body, count = re.subn(r"\.D\(\s*[^)]*\)", f".D({output.group(1)})", body)
if count != 1:
    sys.exit(f"csr_valid_unknown: {flop.group(1)} has {count} data pins")

with open(NETLIST + ".new", "w") as out:
    out.write(content[:flop.end()] + body + content[end:])
os.replace(NETLIST + ".new", NETLIST)
print(f"csr_valid_unknown: data input of {flop.group(1)} tied to its own output {output.group(1)}")
