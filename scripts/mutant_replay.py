#!/usr/bin/env python3
# Mutant survivor replay

import argparse
import concurrent.futures
import csv
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from dataclasses import dataclass, field

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import ekf_model as model  # noqa: E402
import gen_cases  # noqa: E402

BENCH = "tests/replay/replay_tb.sv"
SCOPE_PACKAGE = "tests/replay/replay_scope.sv"
BENCH_ROOT = "replay_tb.mutant"
SUFFIX = "_replay"
FLAG = "replay_on"

# Ports that the replay bench drives and compares
INPUTS = {"clk", "rst_n", "scan_en", "scan_in", "sym_valid", "sym_data", "sb_cfg"}
OUTPUTS = {"st_valid", "st_data", "scan_out"}

PRINT_LOCK = threading.Lock()


def say(message):
    with PRINT_LOCK:
        print(f"replay: {message}", flush=True)


class ReplayError(Exception):
    pass


# Change descriptions

PATH = r"[A-Za-z_]\w*(?:\[\d+\])*(?:\.[A-Za-z_]\w*(?:\[\d+\])*)*"
OPERATION = r"(?P<operation>inverted|stuck at [01])"
CELL = r"(?: \(Yosys's \$\w+, pin (?P<pin>\w+), bit \d+ of (?P<width>\d+)\))?"
LOGIC = rf", in the logic of (?P<logic>{PATH})"

FORMS = [
    ("pin", rf"(?P<signal>{PATH}) {OPERATION} at pin (?P<port>\w+) of (?P<instance>{PATH})"),
    ("operand", rf"(?P<signal>{PATH}) {OPERATION} (?:in|as the condition of) '(?P<context>.*)'{LOGIC}{CELL}"),
    ("constant", rf"bit (?P<bit>\d+) of a constant {OPERATION} in '(?P<context>.*)'{LOGIC}{CELL}"),
    ("value", rf"(?:bit (?P<bit>\d+) of )?the value after '(?P<context>.*?)' {OPERATION}"
              rf"(?: in '(?P<outer>.*)')?{LOGIC}{CELL}"),
    ("expression", rf"(?:bit (?P<bit>\d+) of )?'(?P<expression>.*?)' {OPERATION}"
                   rf"(?: in '(?P<context>.*)')?{LOGIC}{CELL}"),
    ("signal", rf"(?P<signal>{PATH}) {OPERATION}{CELL}"),
]


@dataclass
class Change:
    number: int
    verdict: str
    text: str
    form: str = ""
    file: str = ""
    line: int = 0
    operation: str = ""
    signal: str = None
    bit: int = None
    logic: str = None
    context: str = None
    expression: str = None
    port: str = None
    instance: str = None
    width: int = None


def parse_change(number, verdict, text):
    change = Change(number, verdict, text)
    head = re.match(r"(?P<file>[\w./-]+\.s?v):(?P<line>\d+): (?P<rest>.*)$", text)
    if not head:
        raise ReplayError("no file and line in the description")
    change.file = head["file"]
    change.line = int(head["line"])
    rest = head["rest"]
    for form, pattern in FORMS:
        found = re.fullmatch(pattern, rest)
        if not found:
            continue
        groups = found.groupdict()
        change.form = form
        change.operation = {"inverted": "invert", "stuck at 0": "stuck0", "stuck at 1": "stuck1"}[groups["operation"]]
        change.signal = groups.get("signal")
        change.logic = groups.get("logic")
        change.context = groups.get("context")
        change.expression = groups.get("expression")
        change.port = groups.get("port")
        change.instance = groups.get("instance")
        if groups.get("pin") == "Y":
            change.width = int(groups["width"])
        if groups.get("bit") is not None:
            change.bit = int(groups["bit"])
        elif change.signal:
            change.bit = last_index(change.signal)
        return change
    raise ReplayError("description not understood")


def split_path(path):
    return path.split(".") if path else []


def base_name(component):
    return re.match(r"[A-Za-z_]\w*", component).group()


def last_index(path):
    indices = re.findall(r"\[(\d+)\]", split_path(path)[-1])
    if len(indices) > 1:
        raise ReplayError(f"{path} has more than one index")
    return int(indices[0]) if indices else None


# RTL text

KEYWORDS = {
    "always", "always_comb", "always_ff", "always_latch", "assert", "assign", "begin", "bit", "case", "else", "end",
    "endcase", "for", "function", "genvar", "if", "initial", "input", "int", "integer", "localparam", "logic",
    "module", "output", "parameter", "priority", "return", "task", "typedef", "unique", "wire", "while", "reg",
}
CONSTRUCT = re.compile(r"^\s*(always_ff|always_comb|always_latch|always|assign|initial)\b")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s*(?:#\s*\(|\s([A-Za-z_]\w*)\s*\()")
CONTROL = re.compile(r"^\s*(?:end\s+)?(?:else\s+)?(?:unique\s+|priority\s+)?(?:if|case|for|while)\b"
                     r"|^\s*(?:end\s+)?else\b")
ASSIGNMENT = re.compile(r"^\s*(?:assign\s+)?(?P<name>[A-Za-z_]\w*)(?P<select>(?:\s*\[[^\]]*\])*)\s*(?P<op><=|=)(?!=)")


def code(text):
    return text.split("//", 1)[0]


def indent(text):
    return len(text) - len(text.lstrip())


@dataclass
class Construct:
    kind: str
    start: int
    end: int
    instance: str = None


@dataclass
class Block:
    label: str
    genvar: str


class Source:
    def __init__(self, path):
        self.path = path
        with open(os.path.join(ROOT, path)) as handle:
            self.lines = handle.read().split("\n")
        self.module = None
        self.header_end = None
        for index, text in enumerate(self.lines):
            found = re.match(r"^\s*module\s+([A-Za-z_]\w*)", code(text))
            if found and self.module is None:
                self.module = found.group(1)
            if self.module and re.match(r"^\s*\);\s*$", code(text)):
                self.header_end = index
                break
        if self.header_end is None:
            raise ReplayError(f"{path}: no module header found")

    def ports(self):
        header = " ".join(code(text) for text in self.lines[:self.header_end + 1])
        return re.findall(r"\b(input|output|inout)\b[^,;()]*?\b([A-Za-z_]\w*)\s*(?=[,)])", header)

    def construct_at(self, index):
        for start in range(index, self.header_end, -1):
            text = code(self.lines[start])
            kind = None
            instance = None
            found = CONSTRUCT.match(text)
            if found:
                kind = found.group(1)
            else:
                found = INSTANCE.match(text)
                if found and found.group(1) not in KEYWORDS:
                    kind = "instance"
                    instance = found.group(2) or self.instance_name(start)
            if kind is None:
                continue
            end = self.construct_end(start, kind)
            if end < index:
                return None
            return Construct(kind, start, end, instance)
        return None

    def instance_name(self, start):
        for index in range(start, len(self.lines)):
            found = re.match(r"^\s*\)\s*([A-Za-z_]\w*)\s*\(", code(self.lines[index]))
            if found:
                return found.group(1)
        raise ReplayError(f"{self.path}:{start + 1}: no instance name after the parameters")

    def construct_end(self, start, kind):
        if kind == "instance":
            for index in range(start, len(self.lines)):
                if re.search(r"\)\s*;\s*$", code(self.lines[index])):
                    return index
        elif kind == "assign" or not re.search(r"\bbegin\b", code(self.lines[start])):
            for index in range(start, len(self.lines)):
                if code(self.lines[index]).rstrip().endswith(";"):
                    return index
        else:
            depth = 0
            for index in range(start, len(self.lines)):
                for token in re.findall(r"\b(begin|end)\b", code(self.lines[index])):
                    depth += 1 if token == "begin" else -1
                if depth == 0:
                    return index
        raise ReplayError(f"{self.path}:{start + 1}: no end found")

    def enclosing_blocks(self, index):
        stack = []
        for line in range(self.header_end + 1, index):
            text = code(self.lines[line])
            for token in re.finditer(r"\b(begin|end)\b(?:\s*:\s*([A-Za-z_]\w*))?", text):
                if token.group(1) == "end":
                    if stack:
                        stack.pop()
                    continue
                genvar = re.search(r"\bfor\s*\(\s*genvar\s+([A-Za-z_]\w*)", text[:token.start()])
                stack.append(Block(token.group(2), genvar.group(1) if genvar else None))
        return [block for block in stack if block.label]


def text_pattern(text):
    pieces = [re.escape(piece) for piece in text.strip().split()]
    body = r"\s*".join(pieces)
    if re.match(r"[\w$]", text.strip()[0]):
        body = r"(?<![\w$.'])" + body
    if re.match(r"[\w$]", text.strip()[-1]):
        body += r"(?![\w$])"
    return re.compile(body)


def token_pattern(name):
    return re.compile(rf"(?<![\w$.']){re.escape(name)}(?![\w$])")


def right_side(text):
    """Start and end of an assignment's right-hand side, or None."""
    found = ASSIGNMENT.match(code(text))
    if not found:
        return None
    start = found.end()
    end = code(text).rstrip().rstrip(";").rstrip()
    while start < len(end) and end[start] == " ":
        start += 1
    return start, len(end)


def whole_right_side(text, line):
    side = right_side(text)
    if side is None:
        raise ReplayError(f"line {line + 1} is not an assignment")
    if not code(text).rstrip().endswith(";"):
        raise ReplayError(f"the assignment at line {line + 1} continues on the next line")
    return side


def matching_paren(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise ReplayError("unbalanced parentheses")


# Applying a change

@dataclass
class Edit:
    source: Source
    replace: dict = field(default_factory=dict)
    before: dict = field(default_factory=dict)
    after: dict = field(default_factory=dict)
    candidates: list = field(default_factory=list)
    conditional: bool = False
    site: str = ""

    def text(self, index):
        return self.replace.get(index, self.source.lines[index])

    def lines(self):
        result = []
        for index, text in enumerate(self.source.lines):
            result.extend(self.before.get(index, []))
            result.append(self.replace.get(index, text))
            result.extend(self.after.get(index, []))
        return result


def mutate(expression, operation, bit, enable, signal=False):
    zero = f"type({expression})'(0)"
    if bit is None:
        mask = f"~{zero}"
    elif signal:
        mask = f"(type({expression})'(1) << ({bit} - $low({expression})))"
    else:
        mask = f"(type({expression})'(1) << {bit})"
    term = f"(({enable}) ? {mask} : {zero})"
    if operation == "invert":
        return f"(({expression}) ^ {term})"
    if operation == "stuck1":
        return f"(({expression}) | {term})"
    return f"(({expression}) & ~{term})"


def bit_guard(expression, bit, signal):
    low = f" - $low({expression})" if signal else ""
    return (f"initial if ({bit}{low} >= $bits({expression})) "
            f"$fatal(1, \"replay: bit {bit} is outside {expression}\");")


class Applier:
    def __init__(self, change, sources):
        self.change = change
        if change.file not in sources:
            raise ReplayError(f"{change.file} is not among the design's RTL files")
        self.source = sources[change.file]
        self.index = change.line - 1
        if not self.source.header_end < self.index < len(self.source.lines):
            raise ReplayError(f"line {change.line} is outside the module body of {change.file}")
        self.construct = self.source.construct_at(self.index)
        if self.construct is None:
            raise ReplayError(f"{change.file}:{change.line} lies in no always block, assignment or instance")
        self.blocks = self.source.enclosing_blocks(self.construct.start)
        self.edit = Edit(self.source)
        self.enable = FLAG
        self.declarations = []

    # Scope of the change

    def reduce(self, path, strip_instance):
        parts = split_path(path)[:-1]
        if strip_instance and self.construct.kind == "instance" and parts \
                and base_name(parts[-1]) == self.construct.instance:
            parts.pop()
        labels = {block.label: block for block in self.blocks}
        conditions = []
        while parts and base_name(parts[-1]) in labels:
            block = labels[base_name(parts[-1])]
            index = re.findall(r"\[(\d+)\]", parts[-1])
            if index:
                if block.genvar is None:
                    raise ReplayError(f"block {block.label} is indexed but not a generate loop")
                conditions.append(f"{block.genvar} == {index[-1]}")
            parts.pop()
        return ".".join(parts), conditions

    def set_scope(self):
        change = self.change
        if change.form == "pin":
            primary = self.reduce(change.instance, strip_instance=False)
        elif change.logic:
            primary = self.reduce(change.logic, strip_instance=True)
        else:
            primary = self.reduce(change.signal, strip_instance=True)
        scope, conditions = primary
        candidates = [scope]
        for path in (change.logic, change.signal, change.instance):
            if path:
                parts = split_path(path)
                candidates.extend(".".join(parts[:count]) for count in range(len(parts) - 1, -1, -1))
        self.edit.candidates = list(dict.fromkeys(candidates))
        self.edit.conditional = bool(conditions)
        if conditions:
            self.enable = " && ".join([FLAG] + [f"({condition})" for condition in conditions])

    # Edits

    def declare(self, lines):
        self.declarations.extend(lines)

    def wrap(self, index, start, end, bit, signal=False, guard=False, width=None):
        text = self.edit.text(index)
        expression = text[start:end].strip()
        if width:
            expression = f"{width}'({expression})"
            guard = False
            signal = False
        if guard and bit is not None:
            self.declare([bit_guard(expression, bit, signal)])
        self.edit.replace[index] = text[:start] + mutate(expression, self.change.operation, bit, self.enable,
                                                         signal) + text[end:]
        self.edit.site = f"{self.source.path}:{index + 1}"
        return index

    def wrap_token(self, index, start, end, bit):
        text = self.edit.text(index)
        name = text[start:end]
        rest = text[end:].lstrip()
        if bit is not None:
            self.declare([bit_guard(name, bit, True)])
        if rest.startswith("["):
            shadow = f"{name}__replay"
            self.declare([f"type({name}) {shadow};",
                          f"assign {shadow} = {mutate(name, self.change.operation, bit, self.enable, True)};"])
            self.edit.replace[index] = text[:start] + shadow + text[end:]
            self.edit.site = f"{self.source.path}:{index + 1}"
            return index
        return self.wrap(index, start, end, bit, signal=True)

    def finish(self, site):
        construct = self.construct
        lines = self.source.lines
        margin = " " * indent(lines[construct.start])
        self.split_if_needed(site)
        if self.declarations:
            self.edit.before.setdefault(construct.start, [])
            self.edit.before[construct.start] = ([margin + "// Replay change"] + [margin + text for text in
                                                 self.declarations] + [""] + self.edit.before[construct.start])
        header = self.source.header_end
        self.edit.after[header] = ["", "  bit " + FLAG + ";",
                                   "  initial " + FLAG + " = replay_scope::active($sformatf(\"%m\"));"]
        return self.edit

    # A change in a condition of a sequential block that also assigns other registers is moved into a copy of the
    # block that keeps only the named register's assignments, so that only its logic sees the change.
    def split_if_needed(self, site):
        change = self.change
        construct = self.construct
        if not change.logic or site is None or construct.kind == "instance" or construct.kind == "assign":
            return
        if not CONTROL.match(code(self.edit.text(site))):
            return
        target = base_name(split_path(change.logic)[-1])
        assigned = set()
        blocking = False
        for index in range(construct.start, construct.end + 1):
            found = ASSIGNMENT.match(code(self.source.lines[index]))
            if found:
                assigned.add(found["name"])
                blocking |= found["op"] == "="
        if assigned <= {target}:
            return
        if target not in assigned:
            raise ReplayError(f"{target} is not assigned in the block at line {construct.start + 1}")
        if construct.kind not in ("always_ff", "always") or blocking:
            raise ReplayError(f"the condition at line {site + 1} also drives other signals of a combinational block")
        copy = ["", " " * indent(self.source.lines[construct.start]) + f"// Replay copy for {target}"]
        for index in range(construct.start, construct.end + 1):
            text = self.edit.text(index)
            original = self.source.lines[index]
            found = ASSIGNMENT.match(code(original))
            if found and found["name"] != target:
                copy.append(" " * indent(original) + ";")
            else:
                copy.append(text)
            if found and found["name"] == target:
                self.edit.replace[index] = " " * indent(original) + ";"
            elif index in self.edit.replace:
                self.edit.replace[index] = original
        self.edit.after[construct.end] = copy + self.edit.after.get(construct.end, [])

    # Search

    def context_site(self):
        pattern = text_pattern(self.change.context)
        construct = self.construct
        order = [self.index] + list(range(self.index + 1, construct.end + 1)) + \
            list(range(construct.start, self.index))
        for index in order:
            found = list(pattern.finditer(code(self.source.lines[index])))
            if len(found) > 1:
                raise ReplayError(f"'{self.change.context}' appears {len(found)} times on line {index + 1}")
            if found:
                return index, found[0].span()
        raise ReplayError(f"'{self.change.context}' not found in the block at line {construct.start + 1}")

    def branch(self, index):
        lines = self.source.lines
        level = indent(lines[index])
        result = []
        for line in range(index + 1, self.construct.end + 1):
            if code(lines[line]).strip() and indent(lines[line]) <= level:
                break
            result.append(line)
        return result

    def governing(self, index):
        lines = self.source.lines
        level = indent(lines[index])
        for line in range(index - 1, self.construct.start - 1, -1):
            text = code(lines[line])
            if text.strip() and indent(lines[line]) < level:
                level = indent(lines[line])
                if CONTROL.match(text):
                    yield line

    def logic_lines(self, lines):
        target = base_name(split_path(self.change.logic)[-1]) if self.change.logic else None
        for index in lines:
            found = ASSIGNMENT.match(code(self.source.lines[index]))
            if found and found["name"] == target:
                yield index

    def single(self, pattern, index, start=0, end=None, what=""):
        text = code(self.source.lines[index])
        end = len(text) if end is None else end
        found = [match for match in pattern.finditer(text) if match.start() >= start and match.end() <= end]
        if len(found) > 1:
            raise ReplayError(f"{what} appears {len(found)} times at line {index + 1}")
        return found[0].span() if found else None

    # Forms

    def apply(self):
        self.set_scope()
        site = getattr(self, "apply_" + self.change.form)()
        return self.finish(site)

    def apply_pin(self):
        change = self.change
        construct = self.construct
        if construct.kind != "instance" or construct.instance != base_name(split_path(change.instance)[-1]):
            raise ReplayError(f"line {change.line} is not the instance {change.instance}")
        return self.connection(change.port, change.bit, base_name(split_path(change.signal)[-1]))

    def connection(self, port, bit, name):
        pattern = re.compile(rf"\.{re.escape(port)}\s*\(")
        for index in range(self.construct.start, self.construct.end + 1):
            text = code(self.source.lines[index])
            found = pattern.search(text)
            if not found:
                continue
            close = matching_paren(text, found.end() - 1)
            start, end = found.end(), close
            expression = text[start:end].strip()
            if bit is not None and expression != name:
                self.declare([f"initial if ($bits({expression}) != 1) "
                              f"$fatal(1, \"replay: pin {port} is wider than one bit\");"])
                bit = None
            return self.wrap(index, start, end, bit, signal=re.fullmatch(r"[A-Za-z_]\w*", expression) is not None,
                             guard=True)
        raise ReplayError(f"no connection .{port} in the instance at line {self.construct.start + 1}")

    def apply_operand(self):
        change = self.change
        name = base_name(split_path(change.signal)[-1])
        pattern = token_pattern(name)
        index, (start, end) = self.context_site()
        side = right_side(self.source.lines[index])
        if side and side[0] > start:
            start = side[0]
        span = self.single(pattern, index, start, end, name)
        if span:
            return self.wrap_token(index, *span, change.bit)
        for line in self.logic_lines(self.branch(index)):
            side = right_side(self.source.lines[line])
            span = self.single(pattern, line, side[0], side[1], name)
            if span:
                return self.wrap_token(line, *span, change.bit)
        for line in self.governing(index):
            span = self.single(pattern, line, 0, None, name)
            if span:
                return self.wrap_token(line, *span, change.bit)
        raise ReplayError(f"{name} not found in '{change.context}' or the logic of {change.logic}")

    def apply_expression(self):
        change = self.change
        pattern = text_pattern(change.expression)
        item_level = self.construct.kind in ("assign", "instance")
        if change.context:
            index, (start, end) = self.context_site()
        else:
            index, start, end = self.index, 0, None
        span = self.single(pattern, index, start, end, f"'{change.expression}'")
        if span and ASSIGNMENT.match(change.expression):
            return self.wrap(index, *whole_right_side(self.source.lines[index], index), change.bit,
                             width=change.width)
        if span:
            return self.wrap(index, *span, change.bit, guard=item_level, width=change.width)
        lines = self.branch(index) if change.context else []
        lines += [line for line in range(self.construct.start, self.construct.end + 1) if line not in lines]
        for line in self.logic_lines(lines):
            span = self.single(pattern, line, 0, None, f"'{change.expression}'")
            if span:
                return self.wrap(line, *span, change.bit, guard=item_level, width=change.width)
        raise ReplayError(f"'{change.expression}' not found at line {change.line} or in the logic of {change.logic}")

    def apply_value(self):
        index, _ = self.context_site()
        if right_side(self.source.lines[index]):
            line = index
        else:
            line = next(self.logic_lines(self.branch(index)), None)
            if line is None:
                raise ReplayError(f"no assignment of {self.change.logic} after '{self.change.context}'")
        start, end = whole_right_side(self.source.lines[line], line)
        return self.wrap(line, start, end, self.change.bit, width=self.change.width)

    def apply_constant(self):
        index, (start, end) = self.context_site()
        text = code(self.source.lines[index])
        literal = re.compile(r"(?<![\w$'.])(?:\d+)?'s?[bodhBODH][0-9a-fA-F_xzXZ]+|(?<![\w$'.])\d+(?![\w$'.])")
        found = [match for match in literal.finditer(text) if match.start() >= start and match.end() <= end]
        if len(found) != 1:
            raise ReplayError(f"'{self.change.context}' holds {len(found)} constants, not one")
        return self.wrap(index, *found[0].span(), self.change.bit)

    def apply_signal(self):
        change = self.change
        construct = self.construct
        name = base_name(split_path(change.signal)[-1])
        if construct.kind == "instance":
            return self.connection(name, change.bit, name)
        if construct.kind == "assign":
            return self.assigned_signal(name)
        if construct.kind in ("always_ff", "always", "always_latch", "always_comb"):
            return self.stored_signal(name)
        raise ReplayError(f"cannot change a signal driven by an {construct.kind} block")

    def assigned_signal(self, name):
        change = self.change
        index = self.construct.start
        text = code(self.source.lines[index])
        found = re.match(r"^\s*assign\s+([A-Za-z_]\w*)\s*(\[[^\]]*\])?\s*=(?!=)", text)
        if not found or found.group(1) != name:
            raise ReplayError(f"line {index + 1} does not assign {name}")
        start, end = whole_right_side(self.source.lines[index], index)
        select = found.group(2)
        bit = change.bit
        target = f"{name}{select or ''}"
        expression = f"type({target})'({text[start:end].strip()})"
        enable = self.enable
        if bit is not None and select:
            inner = select[1:-1]
            part = re.fullmatch(r"(.+?)\s*\+:\s*(.+)", inner)
            span = re.fullmatch(r"(.+?)\s*:\s*(.+)", inner)
            if part:
                low, width = part.group(1), part.group(2)
                enable += f" && ({bit} >= ({low})) && ({bit} < ({low}) + ({width}))"
                offset = f"({bit} - ({low}))"
            elif span:
                low = span.group(2)
                enable += f" && ({bit} >= ({low})) && ({bit} <= ({span.group(1)}))"
                offset = f"({bit} - ({low}))"
            else:
                enable += f" && (({inner}) == {bit})"
                offset = None
            bit = offset
        elif bit is not None:
            self.declare([bit_guard(name, bit, True)])
            bit = f"({bit} - $low({name}))"
        line = self.source.lines[index]
        self.edit.replace[index] = line[:start] + mutate(expression, change.operation, bit, enable) + line[end:]
        self.edit.site = f"{self.source.path}:{index + 1}"
        return None

    def stored_signal(self, name):
        construct = self.construct
        lines = self.source.lines
        store = f"{name}__replay"
        combinational = construct.kind == "always_comb"
        token = token_pattern(name)
        written = False
        for index in range(self.source.header_end + 1, len(lines)):
            found = ASSIGNMENT.match(code(lines[index]))
            inside = construct.start <= index <= construct.end
            if found and found["name"] == name:
                if not inside:
                    raise ReplayError(f"{name} is also assigned at line {index + 1}")
                written = True
            if inside and (combinational or (found and found["name"] == name)):
                text = self.edit.text(index)
                if combinational:
                    self.edit.replace[index] = token.sub(store, code(text)) + text[len(code(text)):]
                else:
                    self.edit.replace[index] = token.sub(store, text, count=1)
        if not written:
            raise ReplayError(f"{name} is not assigned in the block at line {construct.start + 1}")
        if self.change.bit is not None:
            self.declare([bit_guard(name, self.change.bit, True)])
        self.declare([f"type({name}) {store};",
                      f"assign {name} = {mutate(store, self.change.operation, self.change.bit, self.enable, True)};"])
        self.edit.site = f"{self.source.path}:{construct.start + 1}"
        return None


# Design and copies

class Design:
    def __init__(self, path, models, cells):
        with open(os.path.join(ROOT, path)) as handle:
            description = json.load(handle)
        self.path = path
        self.name = description["top"]
        bench = description.get("bench") or {}
        bench_top = bench.get("top")
        self.bench = bench_top
        files = list(description["files"])
        bench_files = []
        for name in bench.get("files", []):
            if not os.path.exists(os.path.join(ROOT, name)):
                raise ReplayError(f"{path}: bench file {name} not found")
            with open(os.path.join(ROOT, name)) as handle:
                text = handle.read()
            if bench_top and re.search(rf"^\s*module\s+{re.escape(bench_top)}\b", text, re.M):
                bench_files.append(name)
            else:
                files.append(name)
        for name in files:
            if not os.path.exists(os.path.join(ROOT, name)):
                raise ReplayError(f"{path}: file {name} not found")
        self.files = files
        self.sources = {name: Source(name) for name in files}
        self.modules = {source.module: source for source in self.sources.values()}
        self.models = models
        self.cells = cells

        # Top under comparison: the design's top, or for a block tested where it stands, the module the bench
        # places as dut
        instance = bench.get("instance")
        placed = self.placed_module(bench, bench_files)
        self.top = placed if instance else self.name
        if placed and placed != self.top:
            raise ReplayError(f"the bench places {placed} as dut, but the design's top is {self.top}")
        if self.top not in self.modules:
            raise ReplayError(f"module {self.top} is not among the design's files")

        # Copies of a block tested where it stands: all instances of it in the bench's top
        self.block = None
        if instance:
            parts = split_path(instance)
            if parts[0] != "dut":
                raise ReplayError(f"bench instance {instance} is not under dut")
            self.block = re.compile(r"\[\d+\]".join(re.escape(piece) for piece in
                                                     re.split(r"\[\d+\]", ".".join(parts[1:]))))

        # Ports that the bench drives and compares
        ports = self.modules[self.top].ports()
        inputs = {name for direction, name in ports if direction == "input"}
        outputs = {name for direction, name in ports if direction == "output"}
        if inputs != INPUTS or outputs != OUTPUTS:
            raise ReplayError(f"{self.top} has inputs {sorted(inputs)} and outputs {sorted(outputs)}; "
                              f"the replay bench drives {sorted(INPUTS)} and compares {sorted(OUTPUTS)}")

        self.cases = []
        data = bench.get("data") or []
        for argument in bench.get("plusargs", []):
            found = re.fullmatch(r"\+test=(\w+(?:,\w+)*)", argument.strip())
            if not found:
                raise ReplayError(f"bench run '{argument}' names no case")
            for case in found.group(1).split(","):
                paths = [os.path.join(folder, case + ".stim") for folder in data]
                paths = [name for name in paths if os.path.exists(os.path.join(ROOT, name))]
                if not paths:
                    raise ReplayError(f"no stimulus for {case} of {argument} in {data}")
                self.cases.append((case, paths[0]))

    def placed_module(self, bench, bench_files):
        defines = bench.get("defines") or {}
        if isinstance(defines, list):
            defines = dict(entry.split("=", 1) if "=" in entry else (entry, "") for entry in defines)
        for name in bench_files:
            with open(os.path.join(ROOT, name)) as handle:
                text = handle.read()
            found = re.search(r"^\s*(`?[A-Za-z_]\w*)\s*(#\s*\([^;]*?\))?\s*dut\s*\(", text, re.M)
            if not found:
                continue
            if found.group(2):
                raise ReplayError(f"{name} overrides parameters of dut, which the replay bench does not")
            module = found.group(1)
            if module.startswith("`"):
                macro = module[1:]
                default = re.search(rf"^\s*`define\s+{re.escape(macro)}\s+([A-Za-z_]\w*)", text, re.M)
                module = defines.get(macro) or (default.group(1) if default else None)
                if not module:
                    raise ReplayError(f"{name} places `{macro} as dut, and nothing defines it")
            return module
        return None

    def write_copy(self, folder, edit):
        names = set(self.modules)
        declaration = re.compile(r"^(\s*module\s+)([A-Za-z_]\w*)")
        instance = re.compile(r"^(\s*)([A-Za-z_]\w*)(?=\s*#|\s+[A-Za-z_]\w*\s*\()")
        written = []
        for name, source in self.sources.items():
            lines = edit.lines() if edit and edit.source is source else source.lines
            renamed = []
            for text in lines:
                text = declaration.sub(lambda m: m.group(1) + m.group(2) + SUFFIX
                                       if m.group(2) in names else m.group(0), text)
                text = instance.sub(lambda m: m.group(1) + m.group(2) + SUFFIX
                                    if m.group(2) in names else m.group(0), text)
                renamed.append(text)
            path = os.path.join(folder, "rtl", name)
            os.makedirs(os.path.dirname(path), exist_ok=True)
            with open(path, "w") as handle:
                handle.write("\n".join(renamed))
            written.append(path)
        return written


# Stress stimuli

REGISTERS = [model.REG_BLOCK_LEN, model.REG_LANE_EN, model.REG_ALPHA, model.REG_PROC_NOISE,
             model.REG_DET_FLOOR, model.REG_P_CLAMP]
READ_ADDRESSES = ([model.REG_BLOCK_LEN, model.REG_LANE_EN, model.REG_ALPHA, 0x03, model.REG_PROC_NOISE,
                   model.REG_DET_FLOOR, model.REG_P_CLAMP, 0x07, model.REG_STATUS, model.REG_BLOCK_COUNT,
                   model.REG_DROP_COUNT, model.REG_HOLD_COUNT, model.REG_CLAMP_COUNT, 0x15, 0xFF]
                  + [model.REG_LANE_BLOCKS + lane for lane in range(8)]
                  + [model.REG_LANE_DROPS + lane for lane in range(8)])


class Stress:
    def __init__(self, seed, length):
        self.rng = np.random.default_rng(seed)
        self.length = length
        self.cycles = []
        self.sources = [
            gen_cases.ChannelSource(seed, noise=1.5, segments=[((1, 2, 0.5), 60.0, length)]),
            gen_cases.ChannelSource(seed + 100, noise=6.0,
                                    start=gen_cases.channel.stokes_rotation((0, 1, 1), 1.2),
                                    segments=[((1, -1, 0.3), 8.0, length)]),
            gen_cases.FullScaleSource(seed),
            gen_cases.ForwardingSource(seed),
            gen_cases.SparseSource(seed, 0.05, 3),
            gen_cases.ZeroSource(),
            lambda cycle: int.from_bytes(self.rng.bytes(32), "little"),
        ]
        self.source_weights = np.array([0.3, 0.15, 0.15, 0.15, 0.1, 0.05, 0.1])
        over_rate = seed % 2 == 0
        self.rate_weights = np.array([0.45, 0.4, 0.15]) if over_rate else np.array([0.8, 0.05, 0.15])

    def packet(self, opcode, address, value=0):
        filler = int.from_bytes(self.rng.bytes(26), "little") << 48
        return (opcode & 0xFF) | ((address & 0xFF) << 8) | ((value & 0xFFFF_FFFF) << 16) | filler

    def register_value(self, address):
        rng = self.rng
        if address == model.REG_BLOCK_LEN:
            return int(rng.choice([64, 48, 32, 16, 8, 1, int(rng.integers(0, 128))]))
        if address == model.REG_LANE_EN:
            return int(rng.choice([0xFF, 0x00, 0x01, 0x80, int(rng.integers(0, 256))]))
        if address == model.REG_ALPHA:
            return int(rng.integers(0, 16))
        if address == model.REG_PROC_NOISE:
            return int(rng.integers(0, 1 << 32))
        if address == model.REG_DET_FLOOR:
            return int(rng.choice([int(rng.integers(96, 128)), int(rng.integers(0, 128)), 16]))
        if address == model.REG_P_CLAMP:
            return int(rng.choice([int(rng.integers(0, 5)), int(rng.integers(0, 256)), 8]))
        return int(rng.integers(0, 1 << 32))

    def write(self, address=None):
        if address is None:
            address = int(self.rng.choice(REGISTERS + [0x03, 0x07, model.REG_BLOCK_COUNT]))
        self.cycles.append((1, 1, 1, self.packet(model.OP_WRITE, address, self.register_value(address))))

    def read(self):
        self.cycles.append((1, 1, 1, self.packet(model.OP_READ, int(self.rng.choice(READ_ADDRESSES)))))

    def source(self):
        return self.sources[int(self.rng.choice(len(self.sources), p=self.source_weights / self.source_weights.sum()))]

    def reset(self):
        source = self.source()
        length = int(self.rng.integers(8, 21))
        for index in range(length):
            if index == length // 2:
                self.cycles.append((0, 1, 1, self.packet(model.OP_WRITE, model.REG_BLOCK_LEN, 3)))
            else:
                self.cycles.append((0, int(index % 3 != 2), 0, source(len(self.cycles))))

    def traffic(self, count):
        source = self.source()
        rate = int(self.rng.choice(3, p=self.rate_weights))
        for index in range(count):
            if rate == 0 and index % 2 == 0 and index > 0:
                self.cycles.append((1, 0, 0, 0))
            elif rate == 2:
                while self.rng.random() < 0.3:
                    self.cycles.append((1, 0, int(self.rng.random() < 0.1), 0))
            if self.rng.random() < 0.01:
                if self.rng.random() < 0.5:
                    self.write()
                else:
                    self.read()
            self.cycles.append((1, 1, 0, source(len(self.cycles))))

    def generate(self):
        rng = self.rng
        self.reset()
        self.cycles.extend([(1, 0, 0, 0)] * 90)
        for address in rng.permutation(REGISTERS):
            self.write(int(address))
        while len(self.cycles) < self.length:
            episode = rng.choice(["traffic", "reset", "write", "read", "idle", "enables", "stray"],
                                 p=[0.45, 0.08, 0.12, 0.12, 0.1, 0.08, 0.05])
            if episode == "traffic":
                self.traffic(int(rng.integers(16, 400)))
            elif episode == "reset":
                self.traffic(int(rng.integers(1, 100)))
                self.reset()
                if rng.random() < 0.5:
                    self.cycles.extend([(1, 0, 0, 0)] * 90)
            elif episode == "write":
                self.write()
            elif episode == "read":
                for _ in range(int(rng.integers(1, 6))):
                    self.read()
            elif episode == "idle":
                self.cycles.extend([(1, 0, 0, 0)] * int(rng.integers(1, 200)))
            elif episode == "enables":
                self.write(model.REG_LANE_EN)
                self.traffic(int(rng.integers(32, 200)))
                self.write(model.REG_LANE_EN)
            else:
                self.cycles.append((1, 0, 1, self.packet(model.OP_WRITE, model.REG_BLOCK_LEN, 5)))
        self.cycles = self.cycles[:self.length]
        self.cycles.extend([(1, 0, 0, 0)] * 200)
        self.cycles.append((1, 0, 0, 0, 1))
        return self.cycles


def write_stress(folder, count, length, seed):
    paths = []
    os.makedirs(folder, exist_ok=True)
    for number in range(1, count + 1):
        name = f"stress_{number}"
        path = os.path.join(folder, name + ".stim")
        cycles = Stress(seed * 1000 + number, length).generate()
        with open(path, "w") as handle:
            handle.write(f"// generated by scripts/mutant_replay.py, seed {seed * 1000 + number}\n")
            handle.write(f"// {name}: {len(cycles)} cycles\n")
            for entry in cycles:
                handle.write(gen_cases.stim_line(entry) + "\n")
        paths.append((name, os.path.relpath(path, ROOT)))
        say(f"wrote {name}, {len(cycles)} cycles")
    return paths


# Build and run

@dataclass
class Result:
    stimulus: str
    start: int
    cycles: int = 0
    differ: int = None
    words: tuple = (0, 0)
    ports: list = field(default_factory=list)
    active: list = field(default_factory=list)
    error: str = None


@dataclass
class Subject:
    label: str
    change: Change = None
    edit: Edit = None
    role: str = "survivor"
    folder: str = ""
    chosen: list = field(default_factory=list)
    results: list = field(default_factory=list)
    error: str = None


def build(design, subject, verilator, timeout):
    folder = subject.folder
    if os.path.exists(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    copies = design.write_copy(folder, subject.edit)
    command = [verilator, "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-initial", "unique", "--x-assign", "unique", "-j", "1",
               f"-DREPLAY_TOP={design.top}", f"-DREPLAY_COPY={design.top}{SUFFIX}",
               "--top-module", "replay_tb", "-o", "replay", "-Mdir", os.path.join(folder, "obj"),
               os.path.join(ROOT, SCOPE_PACKAGE)]
    command += [os.path.join(ROOT, name) for name in design.models]
    command += [os.path.join(ROOT, name) for name in design.files]
    command += copies + [os.path.join(ROOT, BENCH)]
    for name in design.cells:
        command += ["-v", name]
    with open(os.path.join(folder, "build.log.cmd"), "w") as handle:
        handle.write(" ".join(command) + "\n")
    with open(os.path.join(folder, "build.log"), "w") as handle:
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise ReplayError(f"build timed out after {timeout} s")
    if status != 0:
        with open(os.path.join(folder, "build.log")) as handle:
            errors = [line.strip() for line in handle if line.startswith("%Error")]
        raise ReplayError(f"build failed: {errors[0] if errors else 'see ' + folder + '/build.log'}")


def simulate(subject, arguments, log, timeout):
    command = [os.path.join(subject.folder, "obj", "replay")] + arguments
    with open(log + ".cmd", "w") as handle:
        handle.write(f"cd {ROOT} && " + " ".join(command) + "\n")
    try:
        finished = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, f"timed out after {timeout} s"
    with open(log, "w") as handle:
        handle.write(finished.stdout + finished.stderr)
    return finished, None


def probe(subject, timeout):
    finished, error = simulate(subject, ["+replay_probe"], os.path.join(subject.folder, "probe.log"), timeout)
    if error or "REPLAY PROBE" not in finished.stdout:
        raise ReplayError(f"probe run failed: {error or 'no REPLAY PROBE line'}")
    return re.findall(r"^replay: instance (\S+)$", finished.stdout, re.M)


def choose(design, subject, instances):
    """Instances that carry the change: the description's scope where it names one, else the only instance."""
    prefix = BENCH_ROOT + "."
    relative = {}
    for name in instances:
        if name == BENCH_ROOT:
            relative[name] = ""
        elif name.startswith(prefix):
            relative[name] = name[len(prefix):]
    groups = {}
    for name, path in relative.items():
        if design.block is None:
            groups.setdefault("", []).append((name, path))
            continue
        found = design.block.match(path)
        if found and (found.end() == len(path) or path[found.end()] == "."):
            groups.setdefault(found.group(), []).append((name, path[found.end() + 1:]))
    if not groups:
        raise ReplayError(f"no instance of {subject.edit.source.module} in the copy")

    # Try the description's own scopes first
    for rank, candidate in enumerate(subject.edit.candidates):
        chosen = [name for group in groups.values() for name, path in group if path == candidate]
        if chosen:
            if rank > 0 and subject.edit.conditional:
                raise ReplayError(f"scope {subject.edit.candidates[0]} not found, and the change is inside a "
                                  f"generate loop")
            return chosen
    if all(len(group) == 1 for group in groups.values()) and not subject.edit.conditional:
        return [group[0][0] for group in groups.values()]
    raise ReplayError(f"none of {len(instances)} instances of {subject.edit.source.module} matches the description")


def replay(design, subject, stimuli, starts, verilator, timeout):
    try:
        say(f"{subject.label}: building in {os.path.relpath(subject.folder, ROOT)}")
        started = time.time()
        build(design, subject, verilator, timeout)
        say(f"{subject.label}: built in {time.time() - started:.0f} s")
        arguments = []
        if subject.edit:
            subject.chosen = choose(design, subject, probe(subject, timeout))
            names = [name[len(BENCH_ROOT) + 1:] or design.top for name in subject.chosen]
            say(f"{subject.label}: change in {', '.join(names)}")
            arguments = ["+replay_scope=" + ",".join(subject.chosen)]
    except ReplayError as error:
        subject.error = str(error)
        say(f"{subject.label}: ERROR {error}")
        return subject

    for name, path in stimuli:
        for start in starts:
            result = Result(name, start)
            log = os.path.join(subject.folder, f"{name}.start{start}.log")
            finished, error = simulate(subject, arguments + [f"+stimulus={path}", f"+verilator+rand+reset+{start}",
                                                             "+verilator+seed+1"], log, timeout)
            if error:
                result.error = error
            else:
                output = finished.stdout
                result.active = re.findall(r"^replay: change active in (\S+)$", output, re.M)
                same = re.search(r"^REPLAY SAME (\d+) cycles, (\d+) state words, (\d+) read-back words$", output, re.M)
                differ = re.findall(r"^REPLAY DIFFER cycle (\d+) (\w+) ", output, re.M)
                if differ:
                    result.differ = int(differ[0][0])
                    result.ports = [port for _, port in differ]
                    result.cycles = result.differ
                elif same:
                    result.cycles = int(same.group(1))
                    result.words = (int(same.group(2)), int(same.group(3)))
                else:
                    result.error = f"no REPLAY line (exit {finished.returncode}), see {log}"
                if not result.error and len(result.active) != len(subject.chosen):
                    result.error = f"change active in {len(result.active)} instances, not {len(subject.chosen)}"
            subject.results.append(result)
            if result.error:
                outcome = f"ERROR {result.error}"
            elif result.differ is not None:
                outcome = f"differs at cycle {result.differ} ({', '.join(result.ports)})"
            else:
                outcome = (f"same for {result.cycles} cycles, {result.words[0]} state and {result.words[1]} "
                           f"read-back words")
            say(f"{subject.label}: {name} from start {start}: {outcome}")

    # Keep the executable alone, which the runs' .cmd files repeat
    objects = os.path.join(subject.folder, "obj")
    for name in os.listdir(objects):
        if name != "replay":
            path = os.path.join(objects, name)
            shutil.rmtree(path) if os.path.isdir(path) else os.remove(path)
    return subject


# Report

def summary(subject):
    runs = subject.results
    if subject.error:
        return False, f"{subject.label}: could not run: {subject.error}"
    errors = [result for result in runs if result.error]
    if errors:
        return False, f"{subject.label}: {len(errors)} of {len(runs)} runs failed, first {errors[0].stimulus}: " \
                      f"{errors[0].error}"
    differing = [result for result in runs if result.differ is not None]
    cycles = sum(result.cycles for result in runs)
    if differing:
        first = differing[0]
        text = (f"outputs differ in {len(differing)} of {len(runs)} runs, first at cycle {first.differ} of "
                f"{first.stimulus} from start {first.start} ({', '.join(first.ports)})")
    else:
        text = f"no output differs in {len(runs)} runs, {cycles:,} cycles"
    if subject.role == "control":
        return bool(differing), f"{subject.label}: {text}" + (", as a caught mutant must" if differing else
                                                               ", but a caught mutant must differ")
    return not differing, f"{subject.label}: {text}"


def caught_here(row):
    """Caught by a run of the design's own bench; the run of another bench is named after its top."""
    return row["verdict"] == "caught" and not re.match(r"[A-Za-z_]\w*\.", row.get("run") or "")


def select(rows, request, design):
    """Rows named by number, or by one of the words survivors, caught, auto (the first caught one that applies)
    and none."""
    chosen = []
    for value in request:
        if value == "none":
            continue
        if value == "survivors":
            chosen += [row for row in rows if row["verdict"] == "survived"]
        elif value == "caught":
            chosen += [row for row in rows if caught_here(row)]
        elif value == "auto":
            for row in rows:
                if not caught_here(row):
                    continue
                try:
                    Applier(parse_change(int(row["number"]), row["verdict"], row["change"]), design.sources).apply()
                except ReplayError:
                    continue
                chosen.append(row)
                break
            else:
                raise ReplayError("no caught mutant can be applied as a control")
        elif value.isdigit():
            found = [row for row in rows if int(row["number"]) == int(value)]
            if not found:
                raise ReplayError(f"mutant {value} is not in the list")
            chosen += found
        else:
            raise ReplayError(f"'{value}' is not a mutant number or one of survivors, caught, auto, none")
    return chosen


def main():
    parser = argparse.ArgumentParser(description="Replay mutants against the original RTL, cycle by cycle.")
    parser.add_argument("mutants_csv", help="the mutants check's mutants.csv")
    parser.add_argument("design", help="design description (json)")
    parser.add_argument("--out", required=True, help="work folder under build/")
    parser.add_argument("--mutants", nargs="+", default=["survivors"],
                        help="numbers that must not change an output, or 'survivors' (default)")
    parser.add_argument("--controls", nargs="+", default=["auto"],
                        help="caught mutants that must change an output: numbers, 'caught' for all, 'auto' (default) "
                             "for the first caught one that applies, or 'none'")
    parser.add_argument("--stress", type=int, default=8, help="number of stress stimuli")
    parser.add_argument("--cycles", type=int, default=36000, help="cycles of each stress stimulus")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--starts", default="0,1", help="start states: 0 all zeros, 1 all ones")
    parser.add_argument("--model", action="append", default=[], help="macro model compiled with the RTL")
    parser.add_argument("-v", dest="cells", action="append", default=[], help="cell library")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one build or run")
    parser.add_argument("--verilator", default="verilator")
    args = parser.parse_args()

    try:
        started = time.time()
        folder = os.path.abspath(args.out)
        os.makedirs(folder, exist_ok=True)
        design = Design(args.design, args.model, args.cells)
        for name in args.cells + args.model:
            if not os.path.exists(os.path.join(ROOT, name)):
                raise ReplayError(f"{name} not found")
        if not os.path.exists(os.path.join(ROOT, args.mutants_csv)):
            raise ReplayError(f"{args.mutants_csv} not found")
        with open(os.path.join(ROOT, args.mutants_csv)) as handle:
            rows = list(csv.DictReader(handle))
        if not rows or not {"number", "verdict", "change"} <= set(rows[0]):
            raise ReplayError(f"{args.mutants_csv} has no number, verdict and change columns")
        say(f"{design.path}: top {design.top}, {len(design.files)} RTL files"
            + (f", changes apply to every copy of {design.name}" if design.block else ""))

        # Stimuli
        stimuli = list(design.cases)
        stimuli += write_stress(os.path.join(folder, "stimuli"), args.stress, args.cycles, args.seed)
        starts = [int(value) for value in args.starts.split(",")]
        say(f"{len(stimuli)} stimuli ({len(design.cases)} cases, {args.stress} stress), starts {starts}")

        # Changes
        subjects = [Subject("baseline", role="baseline")]
        failures = []
        for row in select(rows, args.mutants, design):
            subjects.append(Subject(f"survivor {row['number']}" if row["verdict"] == "survived"
                                    else f"mutant {row['number']} ({row['verdict']})",
                                    Change(int(row["number"]), row["verdict"], row["change"])))
        for row in select(rows, args.controls, design):
            if not caught_here(row):
                raise ReplayError(f"control {row['number']} is not caught by a run of {design.bench}: "
                                  f"{row['verdict']} {row.get('run') or ''}")
            subjects.append(Subject(f"control {row['number']}", Change(int(row["number"]), row["verdict"],
                                                                       row["change"]), role="control"))
        for subject in subjects:
            subject.folder = os.path.join(folder, subject.label.split(" (")[0].replace(" ", "_"))
            if subject.change is None:
                continue
            say(f"{subject.label}: {subject.change.text}")
            try:
                subject.change = parse_change(subject.change.number, subject.change.verdict, subject.change.text)
                subject.edit = Applier(subject.change, design.sources).apply()
                say(f"{subject.label}: applied at {subject.edit.site}")
            except ReplayError as error:
                subject.error = f"change not applied: {error}"
                say(f"{subject.label}: ERROR {subject.error}")

        # Simulations
        runnable = [subject for subject in subjects if not subject.error]
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            list(pool.map(lambda subject: replay(design, subject, stimuli, starts, args.verilator, args.timeout),
                          runnable))

        # Verdict
        for subject in subjects:
            if subject.role == "baseline" and not subject.error and not subject.results:
                subject.error = "no runs"
            passed, line = summary(subject)
            if subject.change and subject.change.form:
                line += f" [{subject.change.file}:{subject.change.line}, {subject.change.form}]"
            say(line)
            if not passed:
                failures.append(subject.label)
        replayed = [subject for subject in subjects if subject.role == "survivor"]
        controls = [subject for subject in subjects if subject.role == "control"]
        minutes = (time.time() - started) / 60
        if failures:
            print(f"REPLAY FAIL: {', '.join(failures)} ({minutes:.1f} min)", flush=True)
            return 1
        print(f"REPLAY PASS: no output changes with {len(replayed)} mutants, the unchanged copy matches, and "
              f"every caught control differs ({len(controls)}) ({minutes:.1f} min)", flush=True)
        return 0
    except ReplayError as error:
        print(f"REPLAY FAIL: {error}", flush=True)
        return 1


if __name__ == "__main__":
    sys.exit(main())
