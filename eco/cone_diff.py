#!/usr/bin/env python3
"""Changed register cones between two synthesized netlists"""

import argparse
import ast
import fnmatch
import hashlib
import subprocess
import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import netlist  # noqa: E402

WIDTH = 4096
MASK = (1 << WIDTH) - 1
FUNCTIONS = {}


# Random input words: a quarter of the bits each at one in two, one in two,
# seven in eight and one in eight, so that wide decodes also switch
def random_word(name):
    seed = hashlib.sha256(name.encode()).digest()
    generator = random.Random(seed)
    word = 0
    quarter = WIDTH // 4
    for part, chance in enumerate((0.5, 0.5, 0.875, 0.125)):
        bits = 0
        for index in range(quarter):
            if generator.random() < chance:
                bits |= 1 << index
        word |= bits << (part * quarter)
    return word


def evaluate(expression, values):
    function = FUNCTIONS.get(expression)
    if function is None:
        text = expression.replace("!", "~").replace("1'b1", "MASK").replace("1'b0", "0")
        names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text)) - {"MASK"})
        function = eval(f"lambda {', '.join(names + ['MASK'])}: ({text}) & MASK")
        FUNCTIONS[expression] = (function, names)
        function = FUNCTIONS[expression]
    body, names = function
    return body(*[values[n] for n in names], MASK)



def smt_of(expression, terms):
    """Liberty function as an SMT-LIB term over the given pin terms"""
    text = expression.replace("!", "~").replace("1'b1", "TRUE").replace("1'b0", "FALSE")

    def emit(node):
        if isinstance(node, ast.Expression):
            return emit(node.body)
        if isinstance(node, ast.BinOp):
            operator = {ast.BitAnd: "and", ast.BitOr: "or", ast.BitXor: "xor"}[type(node.op)]
            return f"({operator} {emit(node.left)} {emit(node.right)})"
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
            return f"(not {emit(node.operand)})"
        if isinstance(node, ast.Name):
            if node.id == "TRUE":
                return "true"
            if node.id == "FALSE":
                return "false"
            return terms[node.id]
        raise SystemExit(f"cone_diff: cannot read the function {expression}")

    return emit(ast.parse(text, mode="eval"))


class Design:
    def __init__(self, path, cells, macros):
        print(f"cone_diff: reading {path}", flush=True)
        self.flat = netlist.read(path)
        self.cells = cells
        self.macros = macros
        self.driver = {}
        self.loads = {}
        self.instances = {}
        self.inputs = {}
        for name, cell, pins in self.flat.instances:
            self.instances[name] = (cell, pins)
            outputs = self.outputs_of(cell)
            for pin, keys in pins.items():
                for position, key in enumerate(keys):
                    net = self.flat.find(key)
                    bit = pin if len(keys) == 1 else f"{pin}[{len(keys) - 1 - position}]"
                    if pin in outputs:
                        self.driver[net] = (name, bit)
                    else:
                        self.loads.setdefault(net, []).append((name, bit))
        for bit, direction in self.flat.ports.items():
            net = self.flat.find(bit)
            if direction == "input":
                self.driver[net] = ("port", netlist.bit_name(bit))
            self.inputs[netlist.bit_name(bit)] = (net, direction)
        self.signatures = {}

    def outputs_of(self, cell):
        if cell in self.cells:
            return set(self.cells[cell]["outputs"])
        if cell in self.macros:
            return self.macros[cell]
        raise SystemExit(f"cone_diff: no model of cell {cell}")

    def is_leaf(self, cell):
        if cell in self.macros:
            return True
        info = self.cells[cell]
        return bool(info["states"]) or info["clock_gate"]

    def is_buffer(self, cell, pin):
        info = self.cells.get(cell)
        return info is not None and len(info["inputs"]) == 1 and info["outputs"][pin] == info["inputs"][0]

    def net_of(self, name, bit):
        cell, pins = self.instances[name]
        pin, _, index = bit.partition("[")
        keys = pins.get(pin)
        if not keys:
            return None
        position = len(keys) - 1 - int(index[:-1]) if index else 0
        return self.flat.find(keys[position])

    # Signature of a net by random simulation: registers, clock gates,
    # macros and ports are inputs named as in both designs, so equal
    # functions of them give equal signatures
    def signature(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            if current[0] == "const":
                self.signatures[current] = MASK if current[1] == 1 else 0
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.signatures[current] = 0
                stack.pop()
                continue
            name, pin = driver
            if name == "port":
                self.signatures[current] = random_word(f"port:{pin}")
                stack.pop()
                continue
            cell, pins = self.instances[name]
            if self.is_leaf(cell):
                self.signatures[current] = random_word(f"leaf:{name}:{pin}")
                stack.pop()
                continue
            info = self.cells[cell]
            input_nets = [self.flat.find(pins[p][0]) if p in pins else ("const", 0) for p in info["inputs"]]
            missing = [n for n in input_nets if n not in self.signatures]
            if missing:
                stack.extend(missing)
                continue
            values = {p: self.signatures[n] for p, n in zip(info["inputs"], input_nets)}
            self.signatures[current] = evaluate(info["outputs"][pin], values)
            stack.pop()
        return self.signatures[net]

    # SMT definitions of every net in the cones of the given nets
    def smt(self, prefix, nets, leaf_names, lines, defined):
        stack = list(nets)
        while stack:
            current = stack[-1]
            if current in defined:
                stack.pop()
                continue
            name = f"{prefix}{len(defined)}"
            if current[0] == "const":
                defined[current] = "true" if current[1] == 1 else "false"
                stack.pop()
                continue
            driver = self.driver.get(current)
            leaf = None
            if driver is None:
                leaf = f"undriven:{prefix}:{current}"
            elif driver[0] == "port":
                leaf = f"port:{driver[1]}"
            else:
                cell, pins = self.instances[driver[0]]
                if self.is_leaf(cell):
                    leaf = f"leaf:{driver[0]}:{driver[1]}"
            if leaf is not None:
                if leaf not in leaf_names:
                    leaf_names[leaf] = f"v{len(leaf_names)}"
                    lines.append(f"(declare-const {leaf_names[leaf]} Bool)")
                defined[current] = leaf_names[leaf]
                stack.pop()
                continue
            cell, pins = self.instances[driver[0]]
            info = self.cells[cell]
            input_nets = [self.flat.find(pins[p][0]) if p in pins else ("const", 0) for p in info["inputs"]]
            missing = [n for n in input_nets if n not in defined]
            if missing:
                stack.extend(missing)
                continue
            terms = {p: defined[n] for p, n in zip(info["inputs"], input_nets)}
            lines.append(f"(define-fun {name} () Bool {smt_of(info['outputs'][driver[1]], terms)})")
            defined[current] = name
            stack.pop()

    def driver_net(self, name, pin):
        if name == "port":
            return self.inputs[pin][0]
        return self.net_of(name, pin)

    def end_net(self, end):
        name, pin = end
        if name == "port":
            return self.inputs[pin][0]
        return self.net_of(name, pin)

    def endpoints(self):
        found = {}
        for name, (cell, pins) in self.instances.items():
            if not self.is_leaf(cell):
                continue
            outputs = self.outputs_of(cell)
            for pin, keys in pins.items():
                if pin in outputs:
                    continue
                for position, key in enumerate(keys):
                    bit = pin if len(keys) == 1 else f"{pin}[{len(keys) - 1 - position}]"
                    found[(name, bit)] = self.signature(self.flat.find(key))
        for port, (net, direction) in self.inputs.items():
            if direction == "output":
                found[("port", port)] = self.signature(net)
        return found


def macro_outputs(paths):
    outputs = {}
    for path in paths:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    outputs[macro] = set()
                elif len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT" and macro:
                    outputs[macro].add(pin.split("[")[0])
    return outputs


def prove_equal(start, new, pairs, work):
    """For each (start net, new net) pair, True when z3 proves them equal"""
    lines = ["(set-option :produce-models false)"]
    leaf_names = {}
    start_defined = {}
    new_defined = {}
    start.smt("a", [a for a, _ in pairs], leaf_names, lines, start_defined)
    new.smt("b", [b for _, b in pairs], leaf_names, lines, new_defined)
    for a, b in pairs:
        lines.append(f"(push 1)(assert (not (= {start_defined[a]} {new_defined[b]})))(check-sat)(pop 1)")
    path = os.path.join(work, "cones.smt2")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"cone_diff: proving {len(pairs)} pairs of cones with z3", flush=True)
    result = subprocess.run(["z3", "-smt2", path], capture_output=True, text=True)
    answers = result.stdout.split()
    if len(answers) != len(pairs) or any(a not in ("sat", "unsat") for a in answers):
        raise SystemExit(f"cone_diff: z3 gave {len(answers)} answers for {len(pairs)} queries: "
                         f"{result.stdout[:200]} {result.stderr[:200]}")
    return [answer == "unsat" for answer in answers]


def braced(text):
    if any(c in text for c in "{}\\"):
        raise SystemExit(f"cone_diff: cannot quote {text!r} for Tcl")
    return "{" + text + "}"


def tcl_reference(reference):
    kind = reference[0]
    if kind == "existing":
        return "{existing {" + " ".join("{" + braced(n) + " " + braced(p) + "}" for n, p in reference[1]) + "}}"
    if kind == "new":
        return "{new " + braced(reference[1]) + " " + braced(reference[2]) + "}"
    return "{const " + str(reference[1]) + "}"


def write_tcl(plan, path):
    with open(path, "w") as stream:
        stream.write("# Patch plan written by eco/cone_diff.py\n")
        for name, cell in sorted(plan["cells"].items()):
            pins = " ".join(braced(p) + " " + tcl_reference(r) for p, r in sorted(cell["pins"].items()))
            stream.write(f"eco_gate {braced(name)} {cell['master']} {{{pins}}}\n")
        for register in plan["registers"]:
            siblings = " ".join(braced(n) for n in register["siblings"])
            clock = register["clock"] or "none"
            stream.write(f"eco_register {braced(register['instance'])} {register['master']} {{{siblings}}} "
                         f"{braced(clock)}\n")
        for end in plan["ends"]:
            stream.write(f"eco_end {braced(end['instance'])} {braced(end['pin'])} "
                         f"{tcl_reference(end['net'])} {int(end['new_register'])}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="netlist synthesized from the frozen RTL")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--cells", required=True, help="cell summary from the Liberty")
    parser.add_argument("--macro-lefs", nargs="*", default=[])
    parser.add_argument("--out", required=True, help="patch plan (JSON)")
    parser.add_argument("--tcl", help="the same plan as Tcl commands")
    parser.add_argument("--inserted-pins", nargs="*", default=["SE", "SI"],
                        help="register pins that only the layout has")
    parser.add_argument("--inserted-ports", nargs="*", default=["scan_out*"],
                        help="output ports that only the layout drives")
    args = parser.parse_args()

    with open(args.cells) as stream:
        cells = json.load(stream)
    macros = macro_outputs(args.macro_lefs)
    start = Design(args.start, cells, macros)
    new = Design(args.new, cells, macros)

    # Compare every register input and output port
    # Scan is added in the layout, so its pins and ports are left out
    def kept(end):
        name, pin = end
        if name == "port":
            return not any(fnmatch.fnmatchcase(pin, pattern) for pattern in args.inserted_ports)
        return pin not in args.inserted_pins

    start_ends = {end: value for end, value in start.endpoints().items() if kept(end)}
    new_ends = {end: value for end, value in new.endpoints().items() if kept(end)}
    changed = {end for end, signature in new_ends.items() if start_ends.get(end) != signature}
    alike = sorted(end for end in new_ends if end not in changed)
    pairs = [(start.end_net(end), new.end_net(end)) for end in alike]
    proved = prove_equal(start, new, pairs, os.path.dirname(os.path.abspath(args.out)))
    unproved = [end for end, equal in zip(alike, proved) if not equal]
    print(f"cone_diff: {len(alike)} ends simulate alike, {len(unproved)} of them differ by proof", flush=True)
    changed = sorted(changed | set(unproved))
    removed = sorted(end for end in start_ends if end not in new_ends)
    new_leaves = sorted(name for name, (cell, _) in new.instances.items()
                        if new.is_leaf(cell) and name not in start.instances)
    print(f"cone_diff: {len(new_ends)} ends, {len(changed)} changed, {len(removed)} removed, "
          f"{len(new_leaves)} new registers or gates", flush=True)
    removed_leaves = sorted(name for name, (cell, _) in start.instances.items()
                            if start.is_leaf(cell) and name not in new.instances)
    if removed_leaves:
        print(f"cone_diff: registers of the start that the new netlist lacks: {removed_leaves}")

    # Anchors: where a signal of the new netlist already exists in the start
    # A signal with nearly all ones or all zeros is taken as new, since
    # random words do not tell such functions apart.
    anchors = {}
    for net, (name, pin) in start.driver.items():
        signature = start.signature(net)
        ones = bin(signature).count("1")
        if ones < 64 or ones > WIDTH - 64:
            continue
        anchors.setdefault(signature, []).append([name, pin])

    # Walk the changed cones back to existing signals
    # Every signal taken from the start is proved equal by z3; one that is
    # not is built anew and the walk repeats.
    refused = set()
    refused_pairs = set()
    for attempt in range(10):
        new_cells = {}
        references = {}
        used = {}

        def reference(net):
            if net in references:
                return references[net]
            if net[0] == "const":
                references[net] = ["const", net[1]]
                return references[net]
            driver = new.driver.get(net)
            if driver is None:
                raise SystemExit(f"cone_diff: undriven net {net} in the new netlist")
            name, pin = driver
            signature = new.signature(net)
            cell = info = pins = None
            tie = False
            if name != "port":
                cell, pins = new.instances[name]
                info = cells.get(cell)
                tie = info is not None and not info["inputs"]
                if name in new_leaves:
                    references[net] = ["new", name, pin]
                    return references[net]
            if name == "port":
                references[net] = ["existing", [["port", pin]]]
                return references[net]
            if new.is_leaf(cell):
                # A register's output may also exist as buffered copies, which
                # are offered beside it so that the nearest one can be taken
                copies = [c for c in anchors.get(signature, []) if c != [name, pin]
                          and (net, tuple(c)) not in refused_pairs][:63]
                references[net] = ["existing", [[name, pin]] + copies]
                for candidate in copies:
                    used[(net, tuple(candidate))] = start.driver_net(*candidate)
                return references[net]
            if not tie and signature in anchors and net not in refused:
                candidates = [c for c in anchors[signature] if (net, tuple(c)) not in refused_pairs][:64]
                if candidates:
                    references[net] = ["existing", candidates]
                    for candidate in candidates:
                        used[(net, tuple(candidate))] = start.driver_net(*candidate)
                    return references[net]
            if new.is_buffer(cell, pin):
                references[net] = reference(new.flat.find(pins[info["inputs"][0]][0]))
                return references[net]
            references[net] = ["new", name, pin]
            new_cells[name] = None
            new_cells[name] = {
                "master": cell,
                "pins": {p: reference(new.flat.find(pins[p][0])) for p in info["inputs"] if p in pins},
            }
            return references[net]

        ends = []
        for name, pin in changed:
            net = new.end_net((name, pin))
            ends.append({"instance": name, "pin": pin, "net": reference(net),
                         "new_register": name in new_leaves})
        keys = list(used)
        pairs = [(used[key], key[0]) for key in keys]
        proved = prove_equal(start, new, pairs, os.path.dirname(os.path.abspath(args.out)))
        failed = [key for key, equal in zip(keys, proved) if not equal]
        print(f"cone_diff: walk {attempt + 1}: {len(new_cells)} new gates, {len(pairs)} signals taken "
              f"from the start, {len(failed)} of them not equal", flush=True)
        if not failed:
            break
        refused_pairs.update(failed)
    else:
        raise SystemExit("cone_diff: the walk did not settle")

    registers = []
    for name in new_leaves:
        cell, pins = new.instances[name]
        clock_net = None
        for pin in ("CLK",):
            if pin in pins:
                clock_net = new.flat.find(pins[pin][0])
        clock = None
        if clock_net is not None:
            driver = new.driver.get(clock_net)
            clock = f"port:{driver[1]}" if driver and driver[0] == "port" else f"gate:{driver[0] if driver else ''}"
        siblings = []
        if clock_net is not None:
            siblings = sorted(n for n, p in new.loads.get(clock_net, [])
                              if p == "CLK" and n not in new_leaves)
        registers.append({"instance": name, "master": cell, "clock": clock, "siblings": siblings,
                          "outputs": sorted(new.outputs_of(cell))})

    plan = {"ends": ends, "cells": new_cells, "registers": registers, "removed": removed}
    with open(args.out, "w") as stream:
        json.dump(plan, stream, indent=1, sort_keys=True)
    if args.tcl:
        write_tcl(plan, args.tcl)
    print(f"cone_diff: {len(new_cells)} new gates, {len(registers)} new registers, "
          f"{len(ends)} ends to reconnect, plan in {args.out}")
    for end in ends:
        print(f"cone_diff: end {end['instance']}/{end['pin']}")
    if removed:
        raise SystemExit(f"cone_diff: ends of the start missing from the new netlist: {removed[:10]}")


if __name__ == "__main__":
    main()
