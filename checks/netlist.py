# Gate-level netlist reader

import os
import re

TOKEN = re.compile(
    r"\\\S+"                               # escaped identifier
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+"  # sized constant
    r"|[A-Za-z_][A-Za-z0-9_$]*"            # identifier
    r"|\d+"
    r"|[()\[\]{},;:.=#]"
)


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def width(self, name):
        if name not in self.ranges:
            return 1
        msb, lsb = self.ranges[name]
        return abs(msb - lsb) + 1

    # Bit names, most significant first
    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def ports(self, direction):
        return [port for port in self.port_order if self.directions.get(port) == direction]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def constant_bits(token):
    size, value = token.split("'")
    value = value.lstrip("sS")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(
            (c * 4) if c in "xXzZ?" else format(int(c, 16), "04b") for c in digits)
    elif base == "o":
        bits = "".join((c * 3) if c in "xXzZ?" else format(int(c, 8), "03b") for c in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits[-width:].rjust(width, "0")
    return [f"1'b{b.lower()}" for b in bits]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"{self.path}: expected '{expected}', found '{token}'")
        self.position += 1
        return token

    def skip_statement(self):
        depth = 0
        while True:
            token = self.take()
            if token in "({[":
                depth += 1
            elif token in ")}]":
                depth -= 1
            elif token == ";" and depth == 0:
                return

    def name(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise NetlistError(f"{self.path}: expected a number, found '{token}'")
        return int(token)

    # Parts of a connection
    def expression(self):
        token = self.peek()
        if token == "{":
            self.take("{")
            parts = []
            while True:
                parts.extend(self.expression())
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return parts
        if "'" in token:
            self.take()
            return [("const", bit) for bit in constant_bits(token)]
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            first = self.number()
            if self.peek() == ":":
                self.take(":")
                second = self.number()
                self.take("]")
                return [("range", name, first, second)]
            self.take("]")
            return [("bit", name, first)]
        return [("name", name)]


def expand(module, parts):
    bits = []
    for part in parts:
        kind = part[0]
        if kind == "const":
            bits.append(part[1])
        elif kind == "bit":
            bits.append(f"{part[1]}[{part[2]}]")
        elif kind == "range":
            _, name, msb, lsb = part
            step = -1 if msb >= lsb else 1
            bits.extend(f"{name}[{index}]" for index in range(msb, lsb + step, step))
        else:
            bits.extend(module.bits(part[1]))
    return bits


def parse(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = strip_comments(handle.read())
    tokens = TOKEN.findall(text)
    parser = Parser(tokens, path)
    modules = {}
    while parser.peek() is not None:
        token = parser.take()
        if token != "module":
            continue
        module = Module(parser.name())
        if parser.peek() == "(":
            parser.take("(")
            while parser.peek() != ")":
                token = parser.take()
                if token not in (",", "input", "output", "inout", "wire", "logic"):
                    module.port_order.append(token[1:] if token.startswith("\\") else token)
            parser.take(")")
        parser.take(";")
        pending = []
        while True:
            token = parser.peek()
            if token is None:
                raise NetlistError(f"{path}: module {module.name} has no endmodule")
            if token == "endmodule":
                parser.take()
                break
            if token in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                kind = parser.take()
                span = None
                if parser.peek() == "wire":
                    parser.take()
                if parser.peek() == "[":
                    parser.take("[")
                    msb = parser.number()
                    parser.take(":")
                    lsb = parser.number()
                    parser.take("]")
                    span = (msb, lsb)
                while True:
                    name = parser.name()
                    if span is not None:
                        module.ranges[name] = span
                    if kind in ("input", "output", "inout"):
                        module.directions[name] = kind
                    if parser.peek() == ",":
                        parser.take(",")
                        continue
                    parser.take(";")
                    break
                continue
            if token == "assign":
                parser.take()
                left = parser.expression()
                parser.take("=")
                right = parser.expression()
                parser.take(";")
                pending.append((left, right))
                continue
            if token in ("timescale", "`"):
                parser.skip_statement()
                continue

            # Read an instance of a cell, macro or partition
            master = parser.name()
            if parser.peek() == "#":
                parser.take("#")
                parser.take("(")
                depth = 1
                while depth:
                    token = parser.take()
                    depth += {"(": 1, ")": -1}.get(token, 0)
            instance = Instance(master, parser.name())
            parser.take("(")
            while parser.peek() != ")":
                if parser.peek() == ",":
                    parser.take(",")
                    continue
                parser.take(".")
                pin = parser.name()
                parser.take("(")
                if parser.peek() == ")":
                    parts = []
                else:
                    parts = parser.expression()
                parser.take(")")
                instance.pins[pin] = parts
            parser.take(")")
            parser.take(";")
            module.instances.append(instance)

        # Expand the connections once every declaration is known
        for instance in module.instances:
            instance.pins = {pin: expand(module, parts) for pin, parts in instance.pins.items()}
        for left, right in pending:
            module.assigns.append((expand(module, left), expand(module, right)))
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module found")
    return modules


def read(paths):
    modules = {}
    for path in paths:
        modules.update(parse(path))
    return modules


# Top module of a level, read with the partitions' netlists after every file is found
def read_top(paths, libraries, top):
    for path in paths + libraries:
        if not os.path.isfile(path):
            raise NetlistError(f"missing file {path}")
    modules = read(paths)
    if top not in modules:
        raise NetlistError(f"no module {top} in the netlists")
    return modules, modules[top]
