# Structural Verilog netlist reader

import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{}:;,.=\#])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def tokens_of(text):
    position = 0
    out = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"unexpected text: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            kind, value = "name", value[1:]
        out.append((kind, value))
    return out


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


# Parse every module of a file
def parse(text):
    tokens = tokens_of(text)
    modules = {}
    index = 0

    def peek():
        return tokens[index][1] if index < len(tokens) else None

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise NetlistError("unexpected end of file")
        value = tokens[index][1]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r} near token {index}")
        index += 1
        return value

    def skip_balanced(opening, closing):
        level = 0
        while True:
            value = take()
            if value == opening:
                level += 1
            elif value == closing:
                level -= 1
                if level == 0:
                    return

    def expression():
        parts = []
        level = 0
        while True:
            value = peek()
            if level == 0 and value in (",", ")", ";", "="):
                return parts
            if value in ("(", "{", "["):
                level += 1
            elif value in (")", "}", "]"):
                level -= 1
            parts.append(take())

    while index < len(tokens):
        if take() != "module":
            continue
        module = Module(take())
        modules[module.name] = module
        if peek() == "#":
            take()
            skip_balanced("(", ")")
        if peek() == "(":
            take("(")
            header_direction = None
            header_range = None
            while peek() != ")":
                value = take()
                if value in ("input", "output", "inout"):
                    header_direction = value
                    header_range = None
                    continue
                if value in ("wire", "reg", ","):
                    continue
                if value == "[":
                    msb = int(take())
                    take(":")
                    lsb = int(take())
                    take("]")
                    header_range = (msb, lsb)
                    continue
                module.ports.append(value)
                if header_direction:
                    module.directions[value] = header_direction
                if header_range:
                    module.ranges[value] = header_range
            take(")")
        take(";")
        while peek() != "endmodule":
            keyword = take()
            if keyword in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                declared_range = None
                if peek() == "[":
                    take("[")
                    msb = int(take())
                    take(":")
                    lsb = int(take())
                    take("]")
                    declared_range = (msb, lsb)
                while True:
                    name = take()
                    if declared_range:
                        module.ranges[name] = declared_range
                    if keyword in ("input", "output", "inout"):
                        module.directions[name] = keyword
                    if peek() == "=":
                        take("=")
                        module.assigns.append(([name], expression()))
                    if take() == ";":
                        break
            elif keyword == "assign":
                while True:
                    left = expression()
                    take("=")
                    module.assigns.append((left, expression()))
                    if take() == ";":
                        break
            elif keyword in ("specify", "initial", "always", "function", "task"):
                raise NetlistError(f"{module.name}: behavioural code ({keyword}) in a netlist")
            else:
                cell = keyword
                if peek() == "#":
                    take()
                    skip_balanced("(", ")")
                name = take()
                take("(")
                connections = {}
                position = 0
                while peek() != ")":
                    if peek() == ".":
                        take(".")
                        pin = take()
                        take("(")
                        connections[pin] = expression()
                        take(")")
                    else:
                        connections[position] = expression()
                        position += 1
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append((cell, name, connections))
        take("endmodule")
    return modules


def bits_of(module, parts):
    """Bits of an expression, most significant first, as (name, index) or ('const', value)."""
    bits = []
    index = 0

    def element():
        nonlocal index
        value = parts[index]
        if value == "{":
            index += 1
            if index + 1 < len(parts) and re.fullmatch(r"\d+", parts[index]) and parts[index + 1] == "{":
                count = int(parts[index])
                index += 1
                inner = element()
                index += 1
                return inner * count
            group = []
            while parts[index] != "}":
                group.extend(element())
                if parts[index] == ",":
                    index += 1
            index += 1
            return group
        if "'" in value or re.fullmatch(r"\d+", value):
            index += 1
            return constant_bits(value)
        name = value
        index += 1
        if index < len(parts) and parts[index] == "[":
            msb = int(parts[index + 1])
            if parts[index + 2] == ":":
                lsb = int(parts[index + 3])
                index += 5
            else:
                lsb = msb
                index += 3
            step = -1 if msb >= lsb else 1
            return [(name, i) for i in range(msb, lsb + step, step)]
        if name in module.ranges:
            msb, lsb = module.ranges[name]
            step = -1 if msb >= lsb else 1
            return [(name, i) for i in range(msb, lsb + step, step)]
        return [(name, None)]

    while index < len(parts):
        bits.extend(element())
        if index < len(parts) and parts[index] == ",":
            index += 1
    return bits


def constant_bits(text):
    if "'" not in text:
        return [("const", int(b)) for b in format(int(text), "032b")]
    width, _, rest = text.partition("'")
    base = rest[0].lower() if rest[0].lower() != "s" else rest[1].lower()
    digits = rest[1:] if rest[0].lower() != "s" else rest[2:]
    digits = digits.replace("_", "")
    width = int(width) if width else 32
    radix = {"b": 2, "o": 8, "d": 10, "h": 16}[base]
    if any(c in "xXzZ?" for c in digits):
        return [("const", "x")] * width
    value = int(digits, radix)
    return [("const", (value >> i) & 1) for i in range(width - 1, -1, -1)]


class Flat:
    """A flattened design: leaf instances, their pin nets and the top ports."""

    def __init__(self):
        self.parent = {}
        self.instances = []
        self.ports = {}

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(key, key) != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a == b:
            return
        # Keep constants and top-level names as the representative
        if a[0] == "const" or (b[0] != "const" and len(a[0]) <= len(b[0])):
            self.parent[b] = a
        else:
            self.parent[a] = b


def port_bits(module, name):
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return [(name, i) for i in range(msb, lsb + step, step)]
    return [(name, None)]


def flatten(modules, top=None):
    if top is None:
        used = {cell for m in modules.values() for cell, _, _ in m.instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise NetlistError(f"cannot tell the top module among {tops}")
        top = tops[0]
    flat = Flat()

    def key(prefix, bit):
        if bit[0] == "const":
            return bit
        return (prefix + bit[0], bit[1])

    def walk(module, prefix):
        for left, right in module.assigns:
            left_bits = bits_of(module, left)
            right_bits = bits_of(module, right)
            right_bits = right_bits[-len(left_bits):] if len(right_bits) >= len(left_bits) else \
                [("const", 0)] * (len(left_bits) - len(right_bits)) + right_bits
            for a, b in zip(left_bits, right_bits):
                flat.union(key(prefix, a), key(prefix, b))
        for cell, name, connections in module.instances:
            path = prefix + name
            if cell in modules:
                child = modules[cell]
                child_prefix = path + "/"
                for pin, parts in connections.items():
                    formal = child.ports[pin] if isinstance(pin, int) else pin
                    formal_bits = port_bits(child, formal)
                    actual_bits = bits_of(module, parts)
                    if len(actual_bits) < len(formal_bits):
                        actual_bits = [None] * (len(formal_bits) - len(actual_bits)) + actual_bits
                    for f, a in zip(formal_bits, actual_bits[-len(formal_bits):]):
                        if a is not None:
                            flat.union(key(child_prefix, f), key(prefix, a))
                walk(child, child_prefix)
            else:
                pins = {pin: [key(prefix, b) for b in bits_of(module, parts)]
                        for pin, parts in connections.items()}
                flat.instances.append((path, cell, pins))

    top_module = modules[top]
    for name in top_module.ports:
        for bit in port_bits(top_module, name):
            flat.ports[bit] = top_module.directions.get(name, "inout")
    walk(top_module, "")
    flat.top = top
    return flat


def read(path, top=None):
    with open(path, errors="replace") as text:
        return flatten(parse(text.read()), top)


def bit_name(bit):
    return bit[0] if bit[1] is None else f"{bit[0]}[{bit[1]}]"
