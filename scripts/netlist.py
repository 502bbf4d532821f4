# Structural netlist reader

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.#=])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "other":
            raise ValueError(f"unexpected character {match.group()!r} at offset {match.start()}")
        yield kind, match.group()


def constant_bits(text):
    size, _, value = text.partition("'")
    value = value.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:].replace("_", "")
    width = int(size) if size else 32
    if any(digit in "xXzZ?" for digit in digits):
        return ["1'bx"] * width
    number = int(digits, base)
    return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(width))]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position][1] if self.position < len(self.items) else None

    def take(self, expected=None):
        kind, value = self.items[self.position]
        if expected is not None and value != expected:
            raise ValueError(f"expected {expected!r}, found {value!r} (token {self.position})")
        self.position += 1
        return value

    def identifier(self):
        kind, value = self.items[self.position]
        if kind not in ("name", "escaped"):
            raise ValueError(f"expected a name, found {value!r} (token {self.position})")
        self.position += 1
        return value[1:] if kind == "escaped" else value

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.identifier())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                module.ports.append(self.identifier())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in DECLARATIONS:
                self.declaration(module)
            elif word == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            elif word in ("reg", "parameter", "localparam"):
                self.skip_statement()
            else:
                module.instances.append(self.instance(module))

    def declaration(self, module):
        kind = self.take()
        if self.peek() in ("wire", "reg", "logic"):
            self.take()
        bits = None
        if self.peek() == "[":
            bits = self.range()
        while True:
            name = self.identifier()
            if bits is not None:
                module.ranges[name] = bits
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if self.take() == ";":
                return

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        kind, value = self.items[self.position]
        if kind == "constant":
            self.position += 1
            return constant_bits(value)
        name = self.identifier()
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            return bus_bits(name, (high, low))
        if name in module.ranges and kind == "name":
            return bus_bits(name, module.ranges[name])
        return [name]

    def instance(self, module):
        master = self.identifier()
        if self.peek() == "#":
            depth = 0
            self.take("#")
            while True:
                value = self.take()
                depth += value == "("
                depth -= value == ")"
                if depth == 0:
                    break
        instance = Instance(master, self.identifier())
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            instance.pins[pin] = bits
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        return instance


def bus_bits(name, bits):
    high, low = bits
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read(path):
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"endmodule\s*$", text):
        raise ValueError(f"{path} does not end with endmodule, so it is incomplete")
    return Parser(text).modules()


def port_bits(module, port):
    if port in module.ranges:
        return bus_bits(port, module.ranges[port])
    return [port]
