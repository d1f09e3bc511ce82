"""Runs the kit's KLayout deck on a window of the top's grid and counts the markers by rule.

Usage: python3 scripts/grid_drc.py --gds FILE --top dmu_top --window X0 Y0 X1 Y1 --deck DECK --work DIR

The layout is clipped to the window grown by a margin of 1 um and flattened, and only markers that
lie wholly inside the window count, because the clip itself cuts shapes at its edge.

Fails when the deck does not run, leaves no report, or reports a marker of a grid rule (a width,
spacing or enclosure rule of M5 to M9 and V4 to V8). The rules that want a cut as wide as the metal
above it (V4.M5.AUX.2 to V7.M8.AUX.2) are counted but not failed: the grid uses arrays of small cuts
under its wide straps on purpose, because the ir check gives a cut its resistance whatever its
length.
"""

import argparse
import collections
import os
import re
import sys

import klayout.db as kdb

import drc_deck

GRID_RULE = re.compile(r"^(M[5-9]|V[4-8])\.")
CUT_ARRAYS = {"V4.M5.AUX.2", "V5.M6.AUX.2", "V6.M7.AUX.2", "V7.M8.AUX.2"}


MARGIN = 1.0


def clip(gds, top, window, out):
    layout = kdb.Layout()
    layout.read(gds)
    cell = layout.cell(top)
    if cell is None:
        sys.exit(f"grid drc: no cell {top} in {gds}")
    dbu = layout.dbu
    x0, y0, x1, y1 = window
    box = kdb.Box(*[round(value / dbu) for value in (x0 - MARGIN, y0 - MARGIN, x1 + MARGIN, y1 + MARGIN)])
    clipped = layout.clip(cell.cell_index(), box)
    layout.flatten(clipped, -1, True)
    layout.cell(clipped).name = top + "_window"
    layout.write(out)
    return top + "_window"


def markers(report, window):
    x0, y0, x1, y1 = window
    counts = collections.Counter()
    for rule, _, _, coordinates in drc_deck.read(report)[1]:
        xs, ys = coordinates[0::2], coordinates[1::2]
        if min(xs) >= x0 and max(xs) <= x1 and min(ys) >= y0 and max(ys) <= y1:
            counts[rule] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--window", nargs=4, type=float, required=True)
    parser.add_argument("--deck", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    window_gds = os.path.join(work, "window.gds")
    report = os.path.join(work, "window.lyrdb")
    top = clip(args.gds, args.top, args.window, window_gds)

    # the deck reads the window's top cell as the layout's only top cell
    layout = kdb.Layout()
    layout.read(window_gds)
    for cell in list(layout.top_cells()):
        if cell.name != top:
            cell.prune_cell()
    layout.write(window_gds)

    try:
        drc_deck.run(args.deck, window_gds, top, report, os.path.join(work, "deck.log"))
        counts = markers(report, args.window)
    except drc_deck.DeckError as error:
        sys.exit(f"grid drc: {error}")
    failed = 0
    print(f"grid drc: window {' '.join(f'{value:g}' for value in args.window)} um of {args.gds}")
    for rule, count in sorted(counts.items()):
        if GRID_RULE.match(rule) and rule not in CUT_ARRAYS:
            verdict = "FAIL"
            failed += count
        else:
            verdict = "-"
        print(f"{rule:24s} {count:8d}  {verdict}")
    if not counts:
        print("no markers")
    if failed:
        sys.exit(f"grid drc: {failed} markers of grid rules")
    print("grid drc: no marker of a grid rule")


if __name__ == "__main__":
    main()
