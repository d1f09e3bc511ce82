#!/usr/bin/env python3
"""Writes a copy of a Liberty file for the flat timing check, in which the clock gates' GCLK pins keep
only their unconditional arc from CLK.

The kit's integrated clock gates (ICG*) carry two falling arcs from CLK to GCLK with when conditions
beside an unconditional arc. With scan_en held high by case analysis in shift mode, OpenSTA then
passes only a falling edge through the gates, and the registers behind them get no rising edge. The
copy drops the two conditional arcs, so that the unconditional one times both edges in every mode.
Nothing else in the file changes. A file that has clock gates but no such arc to drop is an error,
so that a changed library is not read as a fixed one.

Usage: flat_liberty.py INPUT[.gz] OUTPUT
"""
import gzip
import re
import sys


def block_end(text, start):
    """Index just past the brace that closes the group whose '{' is the first at or after start."""
    depth = 0
    index = text.index("{", start)
    while index < len(text):
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ValueError("unbalanced braces after offset %d" % start)


def strip_gclk(cell):
    """The cell's text without the conditional CLK to GCLK arcs, and how many were dropped."""
    match = re.search(r"\bpin\s*\(\s*GCLK\s*\)", cell)
    if not match:
        return cell, 0
    pin_end = block_end(cell, match.start())
    pin = cell[match.start():pin_end]
    kept = []
    dropped = 0
    position = 0
    for timing in re.finditer(r"\btiming\s*\(\s*\)", pin):
        if timing.start() < position:
            continue
        end = block_end(pin, timing.start())
        group = pin[timing.start():end]
        if re.search(r'related_pin\s*:\s*"CLK"', group) and re.search(r"\bwhen\s*:", group):
            kept.append(pin[position:timing.start()])
            dropped += 1
        else:
            kept.append(pin[position:end])
        position = end
    kept.append(pin[position:])
    return cell[:match.start()] + "".join(kept) + cell[pin_end:], dropped


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, target = sys.argv[1], sys.argv[2]
    opener = gzip.open if source.endswith(".gz") else open
    with opener(source, "rt") as handle:
        text = handle.read()
    pieces = []
    position = 0
    gates = 0
    dropped = 0
    for cell in re.finditer(r'\bcell\s*\(\s*"?(ICG\w*)"?\s*\)', text):
        end = block_end(text, cell.start())
        new, count = strip_gclk(text[cell.start():end])
        pieces.append(text[position:cell.start()])
        pieces.append(new)
        position = end
        gates += 1
        dropped += count
    pieces.append(text[position:])
    if gates and not dropped:
        sys.exit("flat_liberty: %s has %d clock gates but no conditional CLK to GCLK arc" % (source, gates))
    with open(target, "w") as handle:
        handle.write("".join(pieces))
    print("flat_liberty: %s: %d clock gates, %d conditional GCLK arcs dropped" % (source, gates, dropped))


if __name__ == "__main__":
    main()
