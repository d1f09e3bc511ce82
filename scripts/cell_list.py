#!/usr/bin/env python3
"""Generate the approved ASAP7 cell list from the installed Liberty and LEF."""

import argparse
import gzip
import itertools
import os
import re
import sys
from pathlib import Path

FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
LIBRARY_GROUPS = ["AO", "OA", "INVBUF", "SIMPLE", "SEQ"]
COMPOUND_PREFIXES = ("AO", "OA", "A2O1A1", "O2A1O1", "MAJ", "FA", "HA")
PHYSICAL_CLASSES = {"SPACER", "WELLTAP"}
NAME_PATTERN = re.compile(r"^(?P<family>.+?)(?:x(?P<drive>p\d+|\d+(?:p\d+)?)(?P<variant>f|DC)?)?_ASAP7_75t_(?P<flavor>R|L|SL)$")
TREE_DRIVES = ["4", "8", "12"]
# by delay per area at the fast corner
HOLD_BUFFERS = ["BUFx4", "BUFx3"]
STATE_EXPRESSIONS = ("clocked_on", "next_state", "clear", "preset", "enable", "data_in")


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def read_liberty(path):
    """{cell: {"outputs": {pin: function}, "state": {attribute: value}, "kind": None, "flop", "latch" or "clock gate"}}."""
    header = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    cells, stack, cell, pin, storage = {}, [], None, None, None
    for line in read_text(path).splitlines():
        opens, closes = line.count("{"), line.count("}")
        opened = header.match(line) if opens else None
        if opened:
            kind, name = opened.groups()
            stack.append(kind)
            if kind == "cell" and len(stack) == 2:
                cell = cells.setdefault(name, {"outputs": {}, "direction": {}, "state": {}, "kind": None})
            elif kind == "pin" and len(stack) == 3:
                pin = name
            elif kind in ("ff", "ff_bank", "latch", "latch_bank") and len(stack) == 3:
                if kind.startswith("ff"):
                    cell["kind"] = "flop"
                elif cell["kind"] is None:
                    cell["kind"] = "latch"
                storage = kind
                cell["state"][kind] = name
            opens -= 1
        stack.extend([""] * opens)
        found = attribute.match(line) if cell is not None and not opened else None
        if found:
            key, value = found[1], found[2].strip()
            if key == "clock_gating_integrated_cell" and len(stack) == 2:
                cell["kind"] = "clock gate"
                cell["state"][key] = value
            elif key in ("direction", "function", "state_function") and len(stack) == 3 and pin:
                cell[key if key == "direction" else "outputs"][pin] = value
            elif storage and len(stack) == 3 and key != "power_down_function":
                cell["state"][f"{storage}.{key}"] = value
        for _ in range(closes):
            stack.pop()
            if len(stack) == 2:
                pin, storage = None, None
            elif len(stack) == 1:
                cell = None
    for data in cells.values():
        data["outputs"] = {pin: function for pin, function in data["outputs"].items() if data["direction"].get(pin) == "output"}
    return cells


def read_lef_macros(path):
    """{macro: class words}."""
    macros, current = {}, None
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            current = words[1]
            macros[current] = set()
        elif current and words[:1] == ["CLASS"]:
            macros[current] = {word for word in words[1:] if word != ";"}
        elif current and words[:2] == ["END", current]:
            current = None
    return macros


class Expression:
    """Liberty boolean function, evaluated bit-parallel over every input row."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][\w\[\]\.]*|[01]|[!'()*&+|^]", text)
        self.names = sorted({token for token in self.tokens if re.match(r"[A-Za-z_]", token)})
        self.position = 0

    def table(self, names):
        rows = 1 << len(names)
        self.full = (1 << rows) - 1
        self.columns = {}
        for index, name in enumerate(names):
            self.columns[name] = sum(1 << row for row in range(rows) if row >> index & 1)
        self.position = 0
        value = self.either()
        if self.position != len(self.tokens):
            raise ValueError(f"cannot parse function near {self.tokens[self.position:]}")
        return value

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def either(self):
        value = self.both()
        while self.peek() in ("+", "|"):
            self.take()
            value |= self.both()
        return value

    def both(self):
        value = self.exclusive()
        while self.peek() in ("*", "&") or (self.peek() is not None and self.peek() not in ("+", "|", ")", "^", "'")):
            if self.peek() in ("*", "&"):
                self.take()
            value &= self.exclusive()
        return value

    def exclusive(self):
        value = self.unary()
        while self.peek() == "^":
            self.take()
            value ^= self.unary()
        return value

    def unary(self):
        token = self.take()
        if token == "!":
            value = self.full & ~self.unary()
        elif token == "(":
            value = self.either()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses")
        elif token in ("0", "1"):
            value = self.full if token == "1" else 0
        elif token in self.columns:
            value = self.columns[token]
        else:
            raise ValueError(f"unexpected token {token!r}")
        while self.peek() == "'":
            self.take()
            value = self.full & ~value
        return value


def prime_implicants(minterms, width):
    """Quine-McCluskey merging; an implicant is (value, free mask)."""
    current = {(term, 0) for term in minterms}
    primes = set()
    while current:
        merged, used = set(), set()
        grouped = {}
        for value, free in current:
            grouped.setdefault(free, []).append(value)
        for free, values in grouped.items():
            present = set(values)
            for value in values:
                for bit in range(width):
                    mask = 1 << bit
                    if free & mask or value & mask:
                        continue
                    partner = value | mask
                    if partner in present:
                        merged.add((value, free | mask))
                        used.add((value, free))
                        used.add((partner, free))
        primes |= current - used
        current = merged
    return primes


def covers(implicant, term):
    value, free = implicant
    return term & ~free == value


def literal_count(implicant, width):
    return width - bin(implicant[1]).count("1")


def minimal_cover(minterms, width):
    """Fewest products, then fewest literals, then the lowest tallest product."""
    if not minterms:
        return []
    primes = sorted(prime_implicants(minterms, width))
    chosen, left = [], set(minterms)
    for term in minterms:
        holders = [prime for prime in primes if covers(prime, term)]
        if len(holders) == 1 and holders[0] not in chosen:
            chosen.append(holders[0])
    for prime in chosen:
        left -= {term for term in left if covers(prime, term)}
    spare = [prime for prime in primes if prime not in chosen and any(covers(prime, term) for term in left)]
    if not left:
        return chosen

    def cost(selection):
        sizes = [literal_count(prime, width) for prime in selection]
        return (len(selection), sum(sizes), max(sizes, default=0))

    best = None
    for count in range(1, len(spare) + 1):
        for selection in itertools.combinations(spare, count):
            if all(any(covers(prime, term) for prime in selection) for term in left):
                if best is None or cost(chosen + list(selection)) < cost(best):
                    best = chosen + list(selection)
        if best is not None:
            return best
    raise ValueError("no cover found")


def stack_height(function):
    expression = Expression(function)
    names = expression.names
    width = len(names)
    truth = expression.table(names)
    full = (1 << (1 << width)) - 1
    height = 0
    for mask in (truth, full & ~truth):
        minterms = [row for row in range(1 << width) if mask >> row & 1]
        cover = minimal_cover(minterms, width)
        height = max([height] + [literal_count(prime, width) for prime in cover])
    return height


def function_key(data):
    """Truth tables of a cell's outputs and storage over its own pin and state names."""
    expressions, fixed = dict(data["outputs"]), []
    for key, value in data["state"].items():
        if key.rpartition(".")[2] in STATE_EXPRESSIONS:
            expressions[key] = value
        else:
            fixed.append((key, value))
    parsed = {key: Expression(text) for key, text in expressions.items()}
    names = sorted({name for expression in parsed.values() for name in expression.names})
    tables = sorted((key, expression.table(names)) for key, expression in parsed.items())
    return data["kind"], tuple(names), tuple(tables), tuple(sorted(fixed))


def drive_value(drive):
    if drive is None:
        return None
    whole, _, fraction = drive.partition("p")
    return float(f"{whole or 0}.{fraction or 0}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    parser.add_argument("--platform", type=Path, default=platform)
    parser.add_argument("--out", type=Path, default=Path("build/cells"))
    parser.add_argument("--tree-flavors", default="L,R", help="flavors searched in order for clock-tree buffers")
    parser.add_argument("--hold-flavors", default="R,L", help="flavors searched in order for the hold buffer")
    options = parser.parse_args()

    # liberty and lef of each flavor
    cells, lef_classes = {}, {}
    for suffix, flavor in FLAVORS.items():
        for group in LIBRARY_GROUPS:
            paths = sorted((options.platform / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{flavor}_SS_nldm_*.lib*"))
            if len(paths) != 1:
                sys.exit(f"cell_list: expected one SS Liberty file for {group} {flavor}, found {len(paths)}")
            for name, data in read_liberty(paths[0]).items():
                cells[name] = data
        lefs = sorted((options.platform / "lef").glob(f"asap7sc7p5t_28_{suffix}_1x_*.lef"))
        if len(lefs) != 1:
            sys.exit(f"cell_list: expected one cell LEF for {flavor}, found {len(lefs)}")
        lef_classes.update(read_lef_macros(lefs[0]))
    physical = {name for name, classes in lef_classes.items() if name not in cells and classes & PHYSICAL_CLASSES}
    if not cells:
        sys.exit("cell_list: no cells read")

    # families by flavor
    parsed, families = {}, {}
    for name in sorted(cells):
        match = NAME_PATTERN.match(name)
        if not match:
            sys.exit(f"cell_list: cannot split {name} into family and drive")
        parsed[name] = match
        families.setdefault((match["flavor"], match["family"]), []).append(name)

    reasons = {name: [] for name in cells}

    # weakest drive of each family
    for (flavor, family), members in families.items():
        drives = {drive_value(parsed[name]["drive"]) for name in members}
        if len(drives) > 1 and None not in drives:
            weakest = min(drives)
            for name in members:
                if drive_value(parsed[name]["drive"]) == weakest:
                    reasons[name].append(f"weakest drive of family {family}")

    # weakest drive of each function
    # Cells of one function can carry different family names (BUF and HB, INV and CKINVDC), so the
    # Liberty functions are compared as truth tables as well.
    functions = {}
    for name, data in cells.items():
        if data["outputs"]:
            functions.setdefault((parsed[name]["flavor"], function_key(data)), []).append(name)
    for members in functions.values():
        drives = {drive_value(parsed[name]["drive"]) for name in members}
        if len(drives) > 1 and None not in drives:
            weakest = min(drives)
            label = "/".join(sorted({parsed[name]["family"] for name in members}))
            for name in members:
                if drive_value(parsed[name]["drive"]) == weakest:
                    reasons[name].append(f"weakest drive of function {label}")

    # stack height of compound gates
    # height: longest product in the minimal SOP of the function or of its complement, whichever is taller (pull-up and pull-down stacks)
    heights = {}
    for name in cells:
        if parsed[name]["family"].startswith(COMPOUND_PREFIXES):
            functions = cells[name]["outputs"].values()
            if not functions:
                sys.exit(f"cell_list: compound cell {name} has no output function")
            heights[name] = max(stack_height(function) for function in functions)
            if heights[name] >= 3:
                reasons[name].append(f"stack height {heights[name]}")

    # slvt sequential cells
    for name, data in cells.items():
        if parsed[name]["flavor"] == "SL" and data["kind"]:
            reasons[name].append(f"SLVT {data['kind']}")

    approved = sorted([name for name, why in reasons.items() if not why] + list(physical))
    removed = sorted(name for name, why in reasons.items() if why)

    # clock-tree buffers
    tree = []
    for flavor in options.tree_flavors.split(","):
        wanted = [f"BUFx{drive}_ASAP7_75t_{flavor}" for drive in TREE_DRIVES]
        if all(name in approved for name in wanted):
            tree = wanted
            break
    if not tree:
        sys.exit("cell_list: no flavor offers approved BUFx4, BUFx8 and BUFx12")

    # hold buffer
    hold = None
    for flavor, stem in itertools.product(options.hold_flavors.split(","), HOLD_BUFFERS):
        if f"{stem}_ASAP7_75t_{flavor}" in approved:
            hold = f"{stem}_ASAP7_75t_{flavor}"
            break
    if hold is None:
        sys.exit("cell_list: no approved delay cell for hold repair")

    # outputs
    out = options.out
    out.mkdir(parents=True, exist_ok=True)
    (out / "approved.txt").write_text("".join(f"{name}\n" for name in approved))
    (out / "physical.txt").write_text("".join(f"{name}\n" for name in sorted(physical)))
    width = max(map(len, removed), default=0)
    (out / "removed.txt").write_text("".join(f"{name:<{width}}  {', '.join(reasons[name])}\n" for name in removed))
    (out / "dont_use.txt").write_text("".join(f"{name}\n" for name in removed))
    (out / "cts_buffers.txt").write_text("".join(f"{name}\n" for name in tree))
    (out / "hold_buffer.txt").write_text(f"{hold}\n")
    (out / "cells.mk").write_text(
        f"CELL_DONT_USE := {' '.join(removed)}\n"
        f"CELL_CTS_BUFFERS := {' '.join(tree)}\n"
        f"CELL_HOLD_BUFFER := {hold}\n")
    (out / "cells.tcl").write_text(
        f"set cell_dont_use {{{' '.join(removed)}}}\n"
        f"set cell_cts_buffers {{{' '.join(tree)}}}\n"
        f"set cell_hold_buffer {hold}\n")

    # summary by flavor
    lines = [f"{'flavor':<6} {'cells':>6} {'approved':>9} {'removed':>8} {'weakest':>8} {'stack':>6} {'seq':>4} {'physical':>9}"]
    for suffix, flavor in FLAVORS.items():
        own = [name for name in cells if parsed[name]["flavor"] == suffix]
        spare = [name for name in physical if name.endswith(f"_ASAP7_75t_{suffix}")]
        counted = {kind: sum(any(reason.startswith(kind) for reason in reasons[name]) for name in own)
                   for kind in ("weakest", "stack", "SLVT")}
        lines.append(f"{flavor:<6} {len(own) + len(spare):>6} {sum(not reasons[name] for name in own) + len(spare):>9} "
                     f"{sum(bool(reasons[name]) for name in own):>8} {counted['weakest']:>8} {counted['stack']:>6} "
                     f"{counted['SLVT']:>4} {len(spare):>9}")
    lines.append(f"total  {len(cells) + len(physical):>6} {len(approved):>9} {len(removed):>8}")
    lines.append(f"clock-tree buffers: {' '.join(tree)}")
    lines.append(f"hold buffer: {hold}")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
