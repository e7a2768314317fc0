# deliberate test bug: the first hash bank is turned back to north

import os
import re

DEF = "build/flow/detail_place.def"

print(f"hash_bank_turned: reading {DEF}")
with open(DEF) as text:
    content = text.read()

# Components are placed as "- NAME CELL + FIXED ( X Y ) ORIENT ;"
pattern = r"(\n\s*-\s+(\S+)\s+fakeram_256x64\s+\+\s+(?:FIXED|PLACED)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)(\w+)(\s*;)"
bank = re.search(pattern, content)
if not bank:
    raise SystemExit("hash_bank_turned: no placed fakeram_256x64 found")
if bank.group(3) == "N":
    raise SystemExit(f"hash_bank_turned: {bank.group(2)} already faces north")

with open(DEF + ".new", "w") as out:
    out.write(content[:bank.start()] + bank.group(1) + "N" + bank.group(4) + content[bank.end():])
os.replace(DEF + ".new", DEF)
print(f"hash_bank_turned: {bank.group(2)} turned from {bank.group(3)} to N")
