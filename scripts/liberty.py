# Liberty reader and Boolean functions

import gzip
import itertools
import re
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+|\\\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<symbol>[{}():;,])
  | (?P<word>[^\s{}():;,"]+)
""", re.VERBOSE | re.DOTALL)

# Groups whose contents no kit check reads
SKIPPED = {"internal_power", "leakage_power", "receiver_capacitance", "output_current_rise", "output_current_fall",
           "rise_power", "fall_power", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint"}


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def attribute(self, name, default=None):
        return self.attributes.get(name, default)

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    if text.startswith('"') and text.endswith('"'):
        text = text[1:-1]
    return text.replace("\\\n", " ")


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            yield match.group()


def parse(text):
    stream = tokens(text)
    root = Group("root", [])
    stack = [root]
    pending = []
    skip_depth = 0
    for token in stream:
        if skip_depth:
            if token == "{":
                skip_depth += 1
            elif token == "}":
                skip_depth -= 1
            continue
        if token == "}":
            stack.pop()
            pending = []
        elif token == ";":
            # Complex attribute: name ( values ) ;
            if len(pending) >= 3 and pending[1] == "(":
                values = [unquote(item) for item in pending[2:] if item not in (",", ")")]
                stack[-1].attributes[pending[0]] = values
            pending = []
        elif token == "{":
            name = pending[0]
            arguments = [unquote(item) for item in pending[2:] if item not in (",", ")")]
            pending = []
            if name in SKIPPED:
                skip_depth = 1
                continue
            group = Group(name, arguments)
            stack[-1].groups.append(group)
            stack.append(group)
        elif len(pending) == 2 and pending[1] == ":":
            # Simple attribute: name : value ;
            stack[-1].attributes[pending[0]] = unquote(token)
            pending = []
            # A missing semicolon ends the attribute at the line break, which the kit's files never rely on
        else:
            pending.append(token)
    return root


def open_text(path):
    path = Path(path)
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def read(path):
    root = parse(open_text(path))
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ValueError(f"{path} holds {len(libraries)} libraries")
    return libraries[0]


# Boolean expressions

EXPRESSION = re.compile(r"\s*(?:(?P<name>[A-Za-z_][A-Za-z0-9_\[\]]*)|(?P<constant>[01])|(?P<op>[!'*&+|^()]))")


class Expression:
    """A parsed Liberty function, evaluated on a dictionary of variable values."""

    def __init__(self, text):
        self.text = text
        self.items = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = EXPRESSION.match(text, position)
            if match is None or match.end() == position:
                raise ValueError(f"cannot read function {self.text!r} at {position}")
            position = match.end()
            self.items.append((match.lastgroup, match.group(match.lastgroup)))
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.items):
            raise ValueError(f"cannot read function {self.text!r}")
        self.variables = sorted({value for kind, value in self.items if kind == "name"})

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else (None, None)

    def parse_or(self):
        node = self.parse_xor()
        while self.peek()[1] in ("+", "|"):
            self.position += 1
            node = ("or", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_and()
        while self.peek()[1] == "^":
            self.position += 1
            node = ("xor", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_unary()
        while True:
            kind, value = self.peek()
            if value in ("*", "&"):
                self.position += 1
                node = ("and", node, self.parse_unary())
            elif kind in ("name", "constant") or value in ("!", "("):
                # Adjacent operands are ANDed
                node = ("and", node, self.parse_unary())
            else:
                return node

    def parse_unary(self):
        kind, value = self.peek()
        if value == "!":
            self.position += 1
            node = ("not", self.parse_unary())
        elif value == "(":
            self.position += 1
            node = self.parse_or()
            if self.peek()[1] != ")":
                raise ValueError(f"unbalanced parentheses in {self.text!r}")
            self.position += 1
        elif kind == "name":
            self.position += 1
            node = ("var", value)
        elif kind == "constant":
            self.position += 1
            node = ("const", value == "1")
        else:
            raise ValueError(f"cannot read function {self.text!r}")
        while self.peek()[1] == "'":
            self.position += 1
            node = ("not", node)
        return node

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "var":
            return values[node[1]]
        if kind == "const":
            return node[1]
        if kind == "not":
            return not self.evaluate(values, node[1])
        left = self.evaluate(values, node[1])
        right = self.evaluate(values, node[2])
        if kind == "and":
            return left and right
        if kind == "or":
            return left or right
        return left != right

    def truth_table(self, variables):
        """The function's values over every assignment of the given variables, first variable most significant."""
        rows = []
        for bits in itertools.product((False, True), repeat=len(variables)):
            rows.append(self.evaluate(dict(zip(variables, bits))))
        return tuple(rows)
