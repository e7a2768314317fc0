#!/usr/bin/env python3
# Input hold against the mean clock arrival

import argparse
import os
import re
import sys


class LibertyError(Exception):
    pass


def say(text):
    print(f"[input-hold] {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


# Split Liberty text into words, strings and punctuation
TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens(text):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"line {line}: cannot read {text[position:position + 20]!r}")
        word = match.group()
        if not word.isspace() and not word.startswith(("/*", "//", "\\")):
            yield word, line
        line += word.count("\n")
        position = match.end()


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


# Build the group tree
def parse(text):
    stream = list(tokens(text))
    index = 0
    root = Group("file", [])
    stack = [root]

    def take():
        nonlocal index
        if index >= len(stream):
            raise LibertyError(f"file ends inside group {stack[-1].kind}")
        index += 1
        return stream[index - 1]

    while index < len(stream):
        word, line = take()
        if word == "}":
            if len(stack) == 1:
                raise LibertyError(f"line {line}: '}}' without a group")
            stack.pop()
            continue
        if word in "{}();:,":
            raise LibertyError(f"line {line}: unexpected '{word}'")
        mark, line = take()
        if mark == ":":
            value, value_line = take()
            # A simple attribute may end at the end of its line without ';'
            if index < len(stream) and stream[index][0] == ";":
                take()
            elif index < len(stream) and stream[index][1] == value_line:
                raise LibertyError(f"line {value_line}: attribute {word} does not end in ';'")
            stack[-1].attributes[word] = unquote(value)
        elif mark == "(":
            arguments = []
            while True:
                item, line = take()
                if item == ")":
                    break
                if item != ",":
                    arguments.append(unquote(item))
            end, line = take()
            if end == "{":
                group = Group(word, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
            elif end == ";":
                stack[-1].attributes[word] = arguments
            else:
                raise LibertyError(f"line {line}: {word}(...) is followed by '{end}'")
        else:
            raise LibertyError(f"line {line}: {word} is followed by '{mark}'")
    if len(stack) != 1:
        raise LibertyError(f"file ends inside group {stack[-1].kind}")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise LibertyError(f"{len(libraries)} library groups, not one")
    return libraries[0]


def numbers(arguments):
    values = []
    for argument in arguments:
        for item in argument.replace(",", " ").split():
            try:
                values.append(float(item))
            except ValueError:
                raise LibertyError(f"value {item!r} is not a number")
    return values


# Latest hold_rising constraint of each input pin, by related clock
def hold_arcs(library):
    cells = library.find("cell")
    if len(cells) != 1:
        raise LibertyError(f"{len(cells)} cells, not one")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(group.find("pin"))
    clocks = {pin.arguments[0] for pin in pins if pin.attributes.get("clock") == "true"}
    arcs = {}
    unheld = []
    for pin in pins:
        name = pin.arguments[0]
        if pin.attributes.get("direction") != "input" or name in clocks:
            continue
        found = False
        for timing in pin.find("timing"):
            if timing.attributes.get("timing_type") != "hold_rising":
                continue
            clock = timing.attributes.get("related_pin")
            values = []
            for constraint in timing.groups:
                if constraint.kind in ("rise_constraint", "fall_constraint"):
                    values += numbers(constraint.attributes.get("values", []))
            if not clock or not values:
                raise LibertyError(f"hold arc of {name} has no related pin or no values")
            key = (name, clock)
            arcs[key] = max(arcs.get(key, values[0]), max(values))
            found = True
        if not found:
            unheld.append(name)
    if not arcs:
        raise LibertyError("no hold_rising arc on any input")
    return arcs, unheld


# Mean clock arrivals from the head of the functional constraints
def clock_means(path):
    means = {}
    with open(path) as stream:
        for line in stream:
            if not line.startswith("#"):
                break
            match = re.match(r"#\s+(\S+): .*\(mean of all registers (-?[0-9.]+)\)", line)
            if match:
                means[match.group(1)] = float(match.group(2))
    if not means:
        fail(f"{path} names no mean clock arrival in its head")
    return means


def group_name(port):
    return re.sub(r"\[\d+\]$", "", port)


parser = argparse.ArgumentParser()
parser.add_argument("--liberty", nargs="+", required=True, help="timing model of each corner")
parser.add_argument("--constraints", nargs="+", required=True,
                    help="functional constraints of each corner, in the same order")
args = parser.parse_args()
if len(args.liberty) != len(args.constraints):
    fail("give one constraints file for each timing model")

# Read each corner
corners = []
for liberty, constraints in zip(args.liberty, args.constraints):
    for path in (liberty, constraints):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    say(f"reading {liberty}")
    try:
        with open(liberty) as stream:
            library = parse(stream.read())
        arcs, unheld = hold_arcs(library)
    except (LibertyError, UnicodeDecodeError) as error:
        fail(f"{liberty}: {error}")
    corner = library.arguments[0].split("_")[-1]
    means = clock_means(constraints)
    with open(constraints) as stream:
        title = stream.readline()
    if f"{corner} corner" not in title:
        fail(f"{constraints} is not the {corner} corner's: {title.strip()}")
    for (port, clock) in arcs:
        if clock not in means:
            fail(f"{constraints} gives no mean arrival of {clock}, which {port} is held against")
    say(f"{corner}: {len(arcs)} hold arcs, mean arrival "
        + ", ".join(f"{clock} {means[clock]:.1f} ps" for clock in sorted(means)))
    corners.append((corner, arcs, unheld, means))

# Worst bit of each port group and corner
rows = {}
for corner, arcs, unheld, means in corners:
    for (port, clock), hold in arcs.items():
        beyond = hold - means[clock]
        row = rows.setdefault((group_name(port), clock), {"bits": set()})
        row["bits"].add(port)
        if corner not in row or beyond > row[corner][1]:
            row[corner] = (hold, beyond, port)

names = [corner for corner, *_ in corners]
print()
header = f"{'ports':<16}{'bits':>5}  {'clock':<6}"
for corner in names:
    header += f"{corner + ' arc':>11}{'beyond mean':>13}  {'worst bit':<18}"
print(header.rstrip())


def worst_beyond(row):
    return max(row[corner][1] for corner in names if corner in row)


for (group, clock), row in sorted(rows.items(), key=lambda item: -worst_beyond(item[1])):
    line = f"{group:<16}{len(row['bits']):>5}  {clock:<6}"
    for corner in names:
        if corner in row:
            hold, beyond, port = row[corner]
            line += f"{hold:>11.1f}{beyond:>+13.1f}  {port:<18}"
        else:
            line += f"{'-':>11}{'-':>13}  {'no arc':<18}"
    print(line.rstrip())
print()
for corner, arcs, unheld, means in corners:
    if unheld:
        groups = sorted({group_name(port) for port in unheld})
        say(f"{corner}: no hold arc on {len(unheld)} inputs ({', '.join(groups)})")

# Summary
worst = []
late = 0
for corner in names:
    hold, beyond, port = max((row[corner] for row in rows.values() if corner in row), key=lambda item: item[1])
    worst.append(f"{corner} {beyond:+.1f} ps at {port}")
    late += sum(1 for row in rows.values() if corner in row and row[corner][1] > 0)
verdict = "no input group needs hold past the mean arrival" if late == 0 else \
    f"{late} group and corner pairs need hold past the mean arrival"
say(f"worst hold beyond the mean clock arrival: {', '.join(worst)}; {verdict}")
