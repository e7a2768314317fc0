#!/usr/bin/env python3
# Power of a sign-off run by kind of cell

import argparse
import json
import os
import re
import sys
import tomllib

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "macro_power_mw", "leakage_power_mw"]
TOLERANCE = 0.001
COPIES = 16

# Setup repair goes by the names that the repair steps give their cells:
# rebuffer, split, remap and gate_clone from timing repair, and load_slew,
# max_cap, fanout and wire from the slew, capacitance, fanout and long-wire
# repair that runs with it. The cell breakdown uses the same prefixes.
SETUP_REPAIR = ("rebuffer", "split", "remap", "gate_clone", "load_slew", "max_cap", "fanout", "wire")

STANDARD_ROWS = [
    ("clock_tree", "Clock tree buffers (clk*)"),
    ("clock_gate", "Clock gates (ICG)"),
    ("hold", "Hold repair (hold*)"),
    ("setup", "Setup repair"),
    ("register", "Registers"),
    ("LVT", "Other cells, LVT"),
    ("RVT", "Other cells, RVT"),
    ("SLVT", "Other cells, SLVT"),
]
THRESHOLDS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


class Failure(Exception):
    pass


def progress(text):
    print(f"power_breakdown: {text}", flush=True)


def kind_of(name, cell):
    if re.match(r"(FILLER|DECAP|TAPCELL)", cell):
        return "physical"
    if re.match(r"(fakeram|fakeregfile)", cell):
        return "sram"
    if cell.startswith("ICG"):
        return "clock_gate"
    if re.match(r"(DFF|SDF|DHL|DLL)", cell):
        return "register"
    if name.startswith("clk"):
        return "clock_tree"
    if name.startswith("hold"):
        return "hold"
    if name.startswith(SETUP_REPAIR):
        return "setup"
    threshold = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    if threshold:
        return THRESHOLDS[threshold.group(1)]
    return None


def read_instances(path):
    try:
        with open(path, encoding="utf-8") as stream:
            text = stream.read()
    except OSError as error:
        raise Failure(f"{path} not read ({error.strerror})")
    if not text.endswith("\n"):
        raise Failure(f"{path} does not end with a line end, so its last line may be cut")

    lines = text.split("\n")[:-1]
    if not lines or lines[0].split("\t") != COLUMNS:
        raise Failure(f"{path} does not start with the header {' '.join(COLUMNS)}")
    instances = []
    seen = set()
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != len(COLUMNS) or not fields[0] or not fields[1]:
                raise ValueError
            powers = [float(field) for field in fields[2:]]
        except ValueError:
            raise Failure(f"unparsed line {number} of {path}: {line[:80]!r}")
        if fields[0] in seen:
            raise Failure(f"instance {fields[0]} stands twice in {path} (line {number})")
        seen.add(fields[0])
        instances.append((fields[0], fields[1], powers))
    if not instances:
        raise Failure(f"{path} holds no instance")
    return instances


def read_figures(path):
    try:
        with open(path, encoding="utf-8") as stream:
            report = json.load(stream)
    except OSError as error:
        raise Failure(f"{path} not read ({error.strerror})")
    except json.JSONDecodeError as error:
        raise Failure(f"{path} not parsed ({error})")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise Failure(f"{path} has no figures")
    values = {}
    for name in FIGURES:
        value = figures.get(name)
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise Failure(f"{path} has no figure {name}")
        values[name] = float(value)
    return values


def read_stated(path):
    try:
        with open(path, "rb") as stream:
            limits = tomllib.load(stream)
    except OSError as error:
        raise Failure(f"{path} not read ({error.strerror})")
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{path} not parsed ({error})")
    stated = limits.get("power", {}).get("macro_mw")
    if not isinstance(stated, dict) or not stated:
        raise Failure(f"{path} has no [power.macro_mw] table")
    return stated


def agree(left, right):
    return abs(left - right) <= TOLERANCE * abs(right)


def heading(first):
    return f"{first:30} {'Cells':>7} {'Internal':>10} {'Switching':>10} {'Leakage':>9} {'Total':>10} {'Share':>7}"


def row(label, cells, sums, share_of=None):
    internal, switching, leakage, total = (value * 1e3 for value in sums)
    share = f"{100.0 * sums[3] / share_of:6.1f}%" if share_of else ""
    return f"{label:30} {cells:7d} {internal:10.3f} {switching:10.3f} {leakage:9.4f} {total:10.3f} {share:>7}"


def breakdown(args):
    instances_path = os.path.join(args.run, "power", "instances.tsv")
    report_path = os.path.join(args.run, "report.json")

    # Read the run and the stated SRAM figures
    progress(f"reading {instances_path}")
    instances = read_instances(instances_path)
    progress(f"reading {report_path}")
    figures = read_figures(report_path)
    progress(f"reading {args.limits}")
    stated = read_stated(args.limits)

    # Sort every instance into one kind
    progress(f"sorting {len(instances)} instances")
    zero = [0.0] * 4
    counts = {}
    sums = {}
    clock_cells = {}
    sram_masters = {}
    for name, cell, powers in instances:
        kind = kind_of(name, cell)
        if kind is None:
            raise Failure(f"instance {name} of cell {cell} fits no kind")
        counts[kind] = counts.get(kind, 0) + 1
        sums[kind] = [a + b for a, b in zip(sums.get(kind, zero), powers)]
        if kind == "clock_tree":
            entry = clock_cells.setdefault(cell, [0, zero])
            entry[0] += 1
            entry[1] = [a + b for a, b in zip(entry[1], powers)]
        if kind == "sram":
            sram_masters[cell] = sram_masters.get(cell, 0) + 1

    # Add the stated full-rate figure of every SRAM
    if not sram_masters:
        raise Failure(f"{instances_path} holds no SRAM instance")
    stated_mw = 0.0
    for master, count in sram_masters.items():
        if not isinstance(stated.get(master), (int, float)):
            raise Failure(f"{args.limits} states no full-rate figure for {master}")
        stated_mw += count * stated[master]

    # Keep physical cells out of the sums only while they carry no power
    physical = sums.get("physical", zero)
    if any(physical):
        raise Failure(f"physical cells carry {physical[3] * 1e3:.6f} mW")

    # Total the standard cells and check the run's figures
    standard = [sum(sums.get(kind, zero)[column] for kind, _ in STANDARD_ROWS) for column in range(4)]
    standard_cells = sum(counts.get(kind, 0) for kind, _ in STANDARD_ROWS)
    standard_mw = standard[3] * 1e3
    sram = sums["sram"]
    sram_mw = sram[3] * 1e3
    leakage_mw = sum(powers[2] for _, _, powers in instances) * 1e3
    total_mw = standard_mw + sram_mw + stated_mw
    checks = [
        ("power", total_mw, "power_mw", figures["power_mw"], 3),
        ("leakage", leakage_mw, "leakage_power_mw", figures["leakage_power_mw"], 4),
        ("macros", sram_mw + stated_mw, "macro_power_mw", figures["macro_power_mw"], 3),
    ]
    reported_standard_mw = figures["power_mw"] - figures["macro_power_mw"]
    per_copy_mw = reported_standard_mw + stated_mw

    # Lay out the tables
    lines = [
        f"Generated by make power-breakdown from {args.name}.",
        "Power-virus window at the typical corner, in mW. Share is of the standard-cell power.",
        "",
        heading("Kind"),
    ]
    for kind, label in STANDARD_ROWS:
        lines.append(row(label, counts.get(kind, 0), sums.get(kind, zero), standard[3]))
    lines.append(row("Standard cells", standard_cells, standard, standard[3]))
    lines.append(f"{'Physical cells (count only)':30} {counts.get('physical', 0):7d}")
    lines.append(row("SRAMs, Liberty part", counts["sram"], sram))
    lines.append(f"{'SRAMs, stated full-rate part':30} {counts['sram']:7d} {'':10} {'':10} {'':9} {stated_mw:10.3f}")
    lines.append(f"{'Total':30} {'':7} {'':10} {'':10} {'':9} {total_mw:10.3f}")
    lines += [
        "",
        "Clock tree buffers are the instances named clk*. Setup repair holds the instances named",
        ", ".join(f"{prefix}*" for prefix in SETUP_REPAIR[:-1]) + f" and {SETUP_REPAIR[-1]}*.",
        "Registers are the DFF, SDF, DHL and DLL cells. Other cells hold the synthesized logic, the",
        "port and scan-enable buffers and the tie cells. Physical cells are fill, decap and tap cells.",
        "The stated part is the specification's full-rate figure of each SRAM. The run's power_mw",
        "counts both SRAM parts, and the per-copy figure below takes the stated part alone.",
        "",
        heading("Clock tree buffers by cell"),
    ]
    for cell, (count, cell_sums) in sorted(clock_cells.items(), key=lambda item: -item[1][1][3]):
        lines.append(row(cell, count, cell_sums, standard[3]))
    lines += ["", f"{'Sum':8} {'Rows, mW':>10}   {'Run figure':18} {'Run, mW':>10}"]
    for label, ours, figure, theirs, digits in checks:
        lines.append(f"{label:8} {ours:10.{digits}f}   {figure:18} {theirs:10.{digits}f}")
    lines += [
        "",
        f"Standard-cell power    {reported_standard_mw:9.3f} mW (power_mw less macro_power_mw)",
        f"Standard-cell leakage  {standard[2] * 1e3:9.4f} mW",
        f"Per copy               {per_copy_mw:9.3f} mW (standard cells and the stated SRAM figures alone)",
        f"Sixteen copies         {COPIES * per_copy_mw:9.3f} mW",
    ]

    # Fail on a sum that disagrees with the run
    progress("checking sums")
    for label, ours, figure, theirs, digits in checks:
        if not agree(ours, theirs):
            raise Failure(f"{label} sum {ours:.{digits}f} mW differs from {figure} {theirs:.{digits}f} mW by more than 0.1%")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Break the power of a sign-off run down by kind of cell")
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--limits", required=True, help="limits file with [power.macro_mw]")
    parser.add_argument("--name", help="how the first line names the run (default: its folder)")
    parser.add_argument("--out", help="file that also takes the table")
    args = parser.parse_args()
    args.name = args.name or args.run

    try:
        lines = breakdown(args)
    except Failure as failure:
        print(f"power_breakdown: FAIL {failure}")
        return 1

    # Print the table, then write it where asked
    text = "".join(line.rstrip() + "\n" for line in lines)
    print(text, end="")
    if args.out:
        partial = args.out + ".partial"
        with open(partial, "w", encoding="utf-8") as stream:
            stream.write(text)
        os.replace(partial, args.out)
        progress(f"wrote {args.out}")
    progress("PASS sums within 0.1% of the run's figures")
    return 0


if __name__ == "__main__":
    sys.exit(main())
