#!/usr/bin/env python3
"""Derive the approved ASAP7 cell list, its bans and the flow's cell lists from Liberty."""

import argparse
import gzip
import itertools
import re
import sys
from pathlib import Path

FRACTIONAL_DRIVES = {"xp33", "xp5", "xp67"}
VT_SUFFIXES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# Flow bans on top of the yield bans. DFFHQx4 has no scan twin, so the scan
# swap could not convert it, and scan flops are inserted by odb after synthesis.
FLOW_BANS = ["DFFHQx4_ASAP7_75t_*", "SDF*"]

# Platform defaults that still apply. The platform also bans ICG*, which is
# dropped because the RTL instantiates ICGx1 and the resizer may upsize it.
PLATFORM_BANS = ["*x1p*_ASAP7*", "*xp*_ASAP7*"]

MAX_INPUTS = 12


class CellListError(Exception):
    pass


# Liberty reading

def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def statements(handle):
    """Lines cut after every brace and semicolon, so one-line groups read alike."""
    for line in handle:
        if line.count("{") + line.count("}") + line.count(";") <= 1:
            yield line
            continue
        for piece in re.split(r"(?<=[{;])|(?=})", line):
            if piece.strip():
                yield piece


# A group's name may hold several quoted words (statetable ("CLK ENA SE", "IQ")).
GROUP = re.compile(r'^\s*(\w+)\s*\(([^{]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def read_liberty(path):
    cells = {}
    stack = []
    cell = None
    pin = None
    with open_text(path) as handle:
        for line in statements(handle):
            group = GROUP.match(line)
            if group:
                kind, name = group.groups()
                name = name.strip().strip('"')
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = {"name": name, "pins": {}, "sequential": False, "area": None, "library": Path(path).name}
                    cells[name] = cell
                elif kind == "pin" and cell is not None and len(stack) == 3:
                    pin = {"direction": None, "function": None}
                    cell["pins"][name] = pin
                elif kind in ("ff", "latch", "statetable") and cell is not None:
                    cell["sequential"] = True
            else:
                attribute = ATTRIBUTE.match(line)
                if attribute and cell is not None:
                    key, value = attribute.groups()
                    depth = len(stack)
                    if key == "area" and depth == 2:
                        cell["area"] = float(value)
                    elif key == "clock_gating_integrated_cell" and depth == 2:
                        cell["sequential"] = True
                    elif pin is not None and depth == 3 and key in ("direction", "function"):
                        pin[key] = value.strip()
            stack_change = line.count("}") - (line.count("{") - (1 if group else 0))
            for _ in range(max(stack_change, 0)):
                closed = stack.pop() if stack else None
                if closed == "pin":
                    pin = None
                elif closed == "cell":
                    cell = None
    # Every cell header in the file must have been read as a cell; a group
    # that the reader miscounts would otherwise drop the cells after it.
    with open_text(path) as handle:
        headers = len(re.findall(r"^\s*cell\s*\(", handle.read(), re.M))
    if headers != len(cells) or stack:
        raise CellListError(f"{path}: {headers} cell headers, {len(cells)} cells read")
    return cells


def read_lef_macros(path):
    macros = {}
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 2 and words[0] == "CLASS":
                macros[name] = " ".join(words[1:]).rstrip(" ;")
                name = None
    return macros


# Boolean functions

TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")


def tokenize(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CellListError(f"cannot read function '{text}' at '{text[position:]}'")
        tokens.append(match.group(1))
        position = match.end()
    return tokens


class Parser:
    def __init__(self, text):
        self.tokens = tokenize(text)
        self.position = 0
        self.text = text

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        tree = self.or_expr()
        if self.peek() is not None:
            raise CellListError(f"cannot read function '{self.text}' at '{self.peek()}'")
        return tree

    def or_expr(self):
        terms = [self.xor_expr()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.xor_expr())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def xor_expr(self):
        terms = [self.and_expr()]
        while self.peek() == "^":
            self.take()
            terms.append(self.and_expr())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def and_expr(self):
        terms = [self.unary()]
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
                terms.append(self.unary())
            elif token is not None and token not in ("+", "|", "^", ")", "'"):
                terms.append(self.unary())
            else:
                break
        return terms[0] if len(terms) == 1 else ("and", terms)

    def unary(self):
        if self.peek() == "!":
            self.take()
            return ("not", [self.unary()])
        tree = self.primary()
        while self.peek() == "'":
            self.take()
            tree = ("not", [tree])
        return tree

    def primary(self):
        token = self.take()
        if token == "(":
            tree = self.or_expr()
            if self.take() != ")":
                raise CellListError(f"unbalanced parentheses in '{self.text}'")
            return tree
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise CellListError(f"cannot read function '{self.text}' at '{token}'")
        return ("var", token)


def variables(tree):
    kind, value = tree
    if kind == "var":
        return {value}
    if kind == "const":
        return set()
    return set().union(*(variables(child) for child in value))


def evaluate(tree, values):
    kind, value = tree
    if kind == "var":
        return values[value]
    if kind == "const":
        return value
    if kind == "not":
        return 1 - evaluate(value[0], values)
    results = [evaluate(child, values) for child in value]
    if kind == "and":
        return int(all(results))
    if kind == "or":
        return int(any(results))
    return sum(results) % 2


def unateness(function, names):
    """+1 or -1 when the function is positive or negative unate in every input, else 0."""
    signs = set()
    for name in names:
        others = [other for other in names if other != name]
        for bits in itertools.product((0, 1), repeat=len(others)):
            values = dict(zip(others, bits))
            low = function({**values, name: 0})
            high = function({**values, name: 1})
            if low != high:
                signs.add(1 if high > low else -1)
    return signs.pop() if len(signs) == 1 else 0


def minimal_sets(names, holds):
    """Minimal subsets of names for which holds() is true (holds is monotone)."""
    found = []
    for size in range(len(names) + 1):
        for subset in itertools.combinations(names, size):
            chosen = frozenset(subset)
            if any(smaller <= chosen for smaller in found):
                continue
            if holds(chosen):
                found.append(chosen)
    return found


def components(names, groups):
    parent = {name: name for name in names}

    def root(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    for group in groups:
        members = sorted(group)
        for member in members[1:]:
            parent[root(member)] = root(members[0])
    split = {}
    for name in names:
        split.setdefault(root(name), []).append(name)
    return sorted(split.values())


def read_once(function, names):
    """AND/OR tree of a positive unate function in which every input appears once, or None."""
    if len(names) == 1:
        return ("var", names[0])

    def with_ones(ones):
        return function({name: int(name in ones) for name in names})

    implicants = minimal_sets(names, lambda ones: with_ones(ones) == 1)
    parts = components(names, implicants)
    if len(parts) > 1:
        children = []
        for part in parts:
            sub = read_once(lambda values, part=part: function({**{n: 0 for n in names}, **values}), part)
            if sub is None:
                return None
            children.append(sub)
        return ("or", children)

    implicates = minimal_sets(names, lambda zeros: with_ones(set(names) - zeros) == 0)
    parts = components(names, implicates)
    if len(parts) > 1:
        children = []
        for part in parts:
            sub = read_once(lambda values, part=part: function({**{n: 1 for n in names}, **values}), part)
            if sub is None:
                return None
            children.append(sub)
        return ("and", children)
    return None


def node_kinds(tree):
    kind, value = tree
    if kind == "var":
        return set()
    return {kind}.union(*(node_kinds(child) for child in value))


def widest_group(tree, is_root=True):
    kind, value = tree
    if kind == "var":
        return 0
    own = 0 if is_root else len(value)
    return max([own] + [widest_group(child, False) for child in value])


def classify_function(text):
    """'and_or' with the widest first-level group, or 'other'."""
    tree = Parser(text).parse()
    names = sorted(variables(tree))
    if not names:
        return "other", 0
    if len(names) > MAX_INPUTS:
        raise CellListError(f"function '{text}' has {len(names)} inputs")

    def function(values):
        return evaluate(tree, values)

    sign = unateness(function, names)
    if sign == 0:
        return "other", 0
    if sign < 0:
        def positive(values):
            return 1 - evaluate(tree, values)
    else:
        positive = function
    structure = read_once(positive, names)
    if structure is None or node_kinds(structure) != {"and", "or"}:
        return "other", 0
    return "and_or", widest_group(structure)


# Cell classes

DRIVE = re.compile(r"x(p\d+|\d+p\d+|\d+)[A-Za-z]*_ASAP7_75t_(R|L|SL)$")
NAME_GROUPS = re.compile(r"^(AOI?|OAI?)(\d+)x")


def vt_of(name):
    match = DRIVE.search(name)
    return VT_SUFFIXES.get(match.group(2)) if match else None


def drive_of(name):
    match = DRIVE.search(name)
    return "x" + match.group(1) if match else None


def classify_cell(cell):
    classes = []
    outputs = {name: pin for name, pin in cell["pins"].items() if pin["direction"] == "output"}
    logic = cell["sequential"] or any(pin["function"] for pin in outputs.values())
    if not outputs:
        return classes, logic, None
    drive = drive_of(cell["name"])
    if logic and drive in FRACTIONAL_DRIVES:
        classes.append("fractional_drive")
    widest = 0
    shape = "other"
    if not cell["sequential"]:
        for name, pin in outputs.items():
            if not pin["function"]:
                raise CellListError(f"{cell['name']}: output {name} has no function")
            kind, width = classify_function(pin["function"])
            if kind == "and_or":
                shape = kind
                widest = max(widest, width)
    if shape == "and_or" and widest >= 3:
        classes.append("three_input_group")

    # The name and the function must agree on the group rule; a cell whose
    # function was misread would otherwise slip through.
    named = NAME_GROUPS.match(cell["name"])
    if named:
        named_ban = "3" in named.group(2)
        if named_ban != ("three_input_group" in classes):
            raise CellListError(
                f"{cell['name']}: function '{next(iter(outputs.values()))['function']}' "
                f"gives {shape} with widest group {widest}, which the name contradicts")
    return classes, logic, outputs


def is_buffer_or_inverter(outputs):
    if not outputs or len(outputs) != 1:
        return False
    function = next(iter(outputs.values()))["function"] or ""
    return re.fullmatch(r"\s*!?\s*\(?\s*[A-Za-z_]\w*\s*\)?\s*'?\s*", function) is not None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        for name, cell in read_liberty(path).items():
            if vt_of(name) is None:
                raise CellListError(f"{path}: {name} has no ASAP7 Vt suffix")
            cells[name] = cell
    if not cells:
        raise CellListError("no cells read")

    approved, banned, clock_tree, unnamed_fractions = [], {}, [], set()
    for name in sorted(cells):
        classes, logic, outputs = classify_cell(cells[name])
        if classes:
            banned[name] = classes
            continue
        approved.append(name)
        drive = drive_of(name)
        if logic and drive and drive.startswith("xp"):
            unnamed_fractions.add(drive)
        if vt_of(name) != "SLVT" and not cells[name]["sequential"] and is_buffer_or_inverter(outputs):
            clock_tree.append(name)

    physical = []
    for path in arguments.lef:
        for name, lef_class in read_lef_macros(path).items():
            if name not in cells and lef_class.startswith("CORE") and lef_class != "CORE":
                physical.append(name)

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "approved.txt").write_text("".join(f"{name}\n" for name in approved + sorted(physical)))
    (out / "banned.txt").write_text("".join(f"{name} {','.join(classes)}\n" for name, classes in banned.items()))
    (out / "cts_buffers.txt").write_text("".join(f"{name}\n" for name in clock_tree))
    dont_use = sorted(banned) + FLOW_BANS + PLATFORM_BANS
    (out / "dont_use.txt").write_text("".join(f"{name}\n" for name in dont_use))

    counts = {}
    for classes in banned.values():
        for reason in classes:
            counts[reason] = counts.get(reason, 0) + 1
    print(f"cells read        {len(cells)}")
    print(f"approved          {len(approved)} logic, {len(physical)} physical")
    for reason in sorted(counts):
        print(f"banned            {counts[reason]} {reason}")
    print(f"clock tree cells  {len(clock_tree)}")
    if unnamed_fractions:
        print(f"note: fractional drives {' '.join(sorted(unnamed_fractions))} are outside the ban and "
              f"stay approved; the platform's *xp* dont_use still keeps them out of the flow")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CellListError as error:
        print(f"cell_list: error: {error}", file=sys.stderr)
        sys.exit(1)
