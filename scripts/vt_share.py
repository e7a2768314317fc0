#!/usr/bin/env python3
# Threshold voltage share of a netlist

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}

# Cells without transistors
PHYSICAL = re.compile(r"^(TAPCELL|FILLER)")


def main():
    parser = argparse.ArgumentParser(description="Count the cells of each threshold voltage in a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--max-slvt", type=float, required=True, help="largest SLVT share, in percent")
    args = parser.parse_args()

    print(f"vt_share: reading {args.netlist}")
    try:
        flat = netlist.read(args.netlist)
    except (OSError, netlist.NetlistError) as error:
        print(f"vt_share: FAIL slvt_pct unknown: netlist not read ({error})")
        return 2

    counts = {flavor: 0 for flavor in FLAVORS.values()}
    physical = 0
    others = {}
    for _, cell, _ in flat.instances:
        match = re.search(r"_ASAP7_75t_(SL|SRAM|L|R)$", cell)
        if match and PHYSICAL.match(cell):
            physical += 1
        elif match:
            counts[FLAVORS[match.group(1)]] += 1
        else:
            others[cell] = others.get(cell, 0) + 1
    total = sum(counts.values())
    print(f"  {total} standard cells, {physical} tap and filler cells left out")
    for cell, count in sorted(others.items()):
        print(f"  {count} x {cell} (not a standard cell, left out)")
    if total == 0:
        print("vt_share: FAIL slvt_pct unknown: no standard cell found")
        return 2
    shares = {flavor: 100.0 * count / total for flavor, count in counts.items()}
    for flavor in ("LVT", "RVT", "SLVT", "SRAM"):
        if counts[flavor] or flavor != "SRAM":
            print(f"  {flavor:5} {counts[flavor]:7d} cells  {shares[flavor]:5.1f}%")

    figure = f"slvt_pct {shares['SLVT']:.1f} (limit {args.max_slvt:g}), lvt_pct {shares['LVT']:.1f}, rvt_pct {shares['RVT']:.1f}"
    if shares["SLVT"] > args.max_slvt:
        print(f"vt_share: FAIL {figure}")
        return 1
    print(f"vt_share: PASS {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
