#!/usr/bin/env python3
# Cell models from Liberty

import argparse
import gzip
import json
import re
import sys


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


# Read the cells of one Liberty file
# Each cell becomes a dict of pins, state groups and flags. Timing and
# power tables are skipped.
def read_cells(path):
    cells = {}
    depth = 0
    cell = None
    group = None
    group_depth = 0
    header = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    pending = ""
    with open_text(path) as text:
        for line in text:
            if pending:
                line = pending + line
                pending = ""
            if line.rstrip().endswith("\\"):
                pending = line.rstrip()[:-1]
                continue
            match = header.match(line)
            if match:
                kind, arguments = match.group(1), match.group(2).strip().strip('"')
                if depth == 1 and kind == "cell":
                    cell = {"name": arguments, "pins": {}, "states": [], "flags": {}}
                    cells[arguments] = cell
                elif depth == 2 and cell is not None and kind in ("pin", "ff", "latch", "statetable"):
                    group = {"kind": kind, "args": [a.strip().strip('"') for a in arguments.split(",")]}
                    group_depth = depth + 1
                    if kind == "pin":
                        cell["pins"][group["args"][0]] = group
                    else:
                        cell["states"].append(group)
                elif depth == 2 and cell is not None and kind in ("bus", "bundle"):
                    cell["flags"]["bus"] = True
            depth += line.count("{") - line.count("}")
            match = attribute.match(line)
            if match and cell is not None:
                name, value = match.group(1), match.group(2).strip()
                if group is not None and depth == group_depth:
                    group[name] = value
                elif depth == 2:
                    cell["flags"][name] = value
            if group is not None and depth < group_depth:
                group = None
            if depth < 2:
                cell = None
    return cells


# Turn a Liberty expression into a Verilog one
def expression(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]|\s+", text)
    if "".join(tokens) != text:
        raise ValueError(f"unparsed expression: {text}")
    out = []
    previous = None
    for token in tokens:
        if token.isspace():
            continue
        operand_start = token == "(" or token == "!" or re.match(r"\w", token)
        # Juxtaposition is AND
        if operand_start and previous is not None and (previous == ")" or previous == "'" or re.match(r"\w", previous)):
            out.append("&")
        if token == "!":
            out.append("~")
        elif token == "'":
            out.insert(_operand_start(out), "~")
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token == "1":
            out.append("1'b1")
        elif token == "0":
            out.append("1'b0")
        else:
            out.append(token)
        previous = token
    return " ".join(out).replace("~ ", "~")


def _operand_start(out):
    index = len(out) - 1
    if out[index] != ")":
        return index
    level = 0
    while index >= 0:
        if out[index] == ")":
            level += 1
        elif out[index] == "(":
            level -= 1
            if level == 0:
                return index
        index -= 1
    raise ValueError("unbalanced postfix NOT")


def edge_of(clock, wires, name):
    clock = clock.strip()
    if re.fullmatch(r"\w+", clock):
        return f"posedge {clock}"
    if re.fullmatch(r"!\s*\w+", clock):
        return f"negedge {clock[1:].strip()}"
    wires.append(f"  wire {name} = {expression(clock)};")
    return f"posedge {name}"


# Write one cell as a Verilog module
def module_text(cell):
    pins = cell["pins"]
    ports = [p for p, g in pins.items() if g.get("direction") in ("input", "output", "inout")]
    lines = [f"module {cell['name']} ({', '.join(ports)});"]
    for port in ports:
        lines.append(f"  {pins[port]['direction']} {port};")
    body = []
    wires = []

    # Clock gate: latch open while the clock is low, then AND
    if cell["flags"].get("clock_gating_integrated_cell", "").startswith("latch_posedge"):
        clock = next(p for p, g in pins.items() if g.get("clock_gate_clock_pin") == "true")
        enables = [p for p, g in pins.items()
                   if g.get("clock_gate_enable_pin") == "true" or g.get("clock_gate_test_pin") == "true"]
        gated = next(p for p, g in pins.items() if g.get("clock_gate_out_pin") == "true")
        body.append("  reg enable_latch;")
        body.append(f"  always @(*) if (~{clock}) enable_latch = {' | '.join(enables)};")
        body.append(f"  assign {gated} = {clock} & enable_latch;")
    else:
        for state in cell["states"]:
            if state["kind"] == "statetable":
                raise ValueError(f"{cell['name']}: statetable without a known clock gate type")
            variable, complement = state["args"][0], state["args"][1]
            body.append(f"  reg {variable};")
            clear = state.get("clear")
            preset = state.get("preset")
            if state["kind"] == "ff":
                events = [edge_of(state["clocked_on"], wires, "clock_event")]
                steps = []
                if clear:
                    wires.append(f"  wire clear_active = {expression(clear)};")
                    events.append("posedge clear_active")
                    steps.append(f"if (clear_active) {variable} <= 1'b0;")
                if preset:
                    wires.append(f"  wire preset_active = {expression(preset)};")
                    events.append("posedge preset_active")
                    steps.append(("else " if steps else "") + f"if (preset_active) {variable} <= 1'b1;")
                if clear and preset:
                    value = "1'b1" if state.get("clear_preset_var1", "L") == "H" else "1'b0"
                    steps.insert(0, f"if (clear_active & preset_active) {variable} <= {value};")
                    steps[1] = "else " + steps[1]
                steps.append(("else " if steps else "") + f"{variable} <= {expression(state['next_state'])};")
                body.append(f"  always @({' or '.join(events)})")
                body.extend(f"    {step}" for step in steps)
            else:
                condition = expression(state["enable"])
                body.append(f"  always @(*) if ({condition}) {variable} = {expression(state['data_in'])};")
            both = ""
            if clear and preset:
                value = state.get("clear_preset_var2", "L")
                both = f"(clear_active & preset_active) ? 1'b{1 if value == 'H' else 0} : "
            body.append(f"  wire {complement} = {both}~{variable};")
        for port in ports:
            function = pins[port].get("function") or pins[port].get("state_function")
            if pins[port].get("direction") == "output" and function:
                body.append(f"  assign {port} = {expression(function)};")
    lines.extend(wires)
    lines.extend(body)
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# Find the LEF cells that have supply pins only (taps, fillers, decaps)
def supply_only_cells(paths):
    found = []
    for path in paths:
        macro = None
        signal = False
        pin_use = None
        with open_text(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, signal = words[1], False
                elif words[0] == "PIN" and macro:
                    pin_use = "SIGNAL"
                elif words[0] == "USE" and pin_use is not None:
                    pin_use = words[1]
                elif words[0] == "END" and pin_use is not None and len(words) > 1:
                    signal = signal or pin_use not in ("POWER", "GROUND")
                    pin_use = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    if not signal:
                        found.append(macro)
                    macro = None
    return found


# Summarize a cell for the netlist scripts
def cell_summary(cell):
    pins = cell["pins"]
    summary = {
        "inputs": [p for p, g in pins.items() if g.get("direction") == "input"],
        "outputs": {},
        "states": [],
        "clock_gate": cell["flags"].get("clock_gating_integrated_cell", "") != "",
    }
    for port, group in pins.items():
        function = group.get("function") or group.get("state_function")
        if group.get("direction") == "output":
            summary["outputs"][port] = expression(function) if function else None
    for state in cell["states"]:
        if state["kind"] == "statetable":
            continue
        entry = {"kind": state["kind"], "variable": state["args"][0], "complement": state["args"][1]}
        if state["kind"] == "ff":
            entry["clock"] = state["clocked_on"]
            entry["next"] = expression(state["next_state"])
        else:
            entry["enable"] = state["enable"]
            entry["next"] = expression(state["data_in"])
        summary["states"].append(entry)
    return summary


def main():
    parser = argparse.ArgumentParser(description="Write Verilog models of Liberty cells")
    parser.add_argument("--out", required=True)
    parser.add_argument("--json", help="also write a summary of every cell's pins and functions")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files whose supply-only cells get empty models")
    parser.add_argument("--skip", action="append", default=[], help="cell name pattern (regular expression)")
    parser.add_argument("--liberty", nargs="+", required=True)
    args = parser.parse_args()

    written = 0
    skipped = []
    summaries = {}
    with open(args.out, "w") as out:
        out.write("// Cell models from Liberty, zero delay\n\n")
        for path in args.liberty:
            cells = read_cells(path)
            print(f"liberty_models: {path.rsplit('/', 1)[-1]}: {len(cells)} cells")
            for name, cell in sorted(cells.items()):
                if cell["flags"].get("bus") or any(re.fullmatch(p, name) for p in args.skip):
                    skipped.append(name)
                    continue
                out.write(module_text(cell) + "\n")
                summaries[name] = cell_summary(cell)
                written += 1
        # Give the cells without logic an empty model
        empty = [name for name in supply_only_cells(args.lef) if name not in summaries]
        for name in sorted(set(empty)):
            out.write(f"module {name} ();\nendmodule\n\n")
        if args.lef:
            print(f"liberty_models: {len(set(empty))} supply-only cells from LEF")
    if written == 0:
        print("liberty_models: FAIL no cell written")
        return 1
    if args.json:
        with open(args.json, "w") as out:
            json.dump(summaries, out, indent=1, sort_keys=True)
    print(f"liberty_models: {written} models written to {args.out}, {len(skipped)} skipped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
