"""Runs the kit's KLayout deck on the whole GDS of a level and counts the markers by rule.

Usage: python3 scripts/full_drc.py --gds FILE --top dmu_tile --deck DECK --work DIR
         (--baseline FILE | --write-baseline FILE) [--cpus 2]

The layout is read as the flow wrote it, with its hierarchy. A marker that the deck reports inside
a cell counts once for every placement of that cell in the die, so the counts are those of a flat
run. Writes summary.txt and counts.tsv to the work folder.

Fails when the deck does not run, leaves no report, or reports an item that cannot be read, and
when any rule outside the baseline has a marker. The baseline lists the rules that the flow's
stock gcd breaks with the same deck (make drc-baseline).
"""

import argparse
import collections
import os
import sys
import time

import klayout.db as kdb

import drc_deck

ORIENTATIONS = ["r0", "r90", "r180", "r270", "m0", "m45", "m90", "m135"]


def fail(message):
    sys.exit(f"full drc: {message}")


def read_baseline(path):
    if not os.path.exists(path):
        fail(f"no baseline {path} (make drc-baseline)")
    rules = {}
    with open(path) as baseline:
        for number, line in enumerate(baseline, 1):
            if line.startswith("#") or line.strip() == "rule\tmarkers":
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or not fields[1].isdigit():
                fail(f"{path}:{number} cannot be read: {line.rstrip()!r}")
            rules[fields[0]] = int(fields[1])
    return rules


def placements(layout, top, names):
    cells = {}
    for name in names:
        cell = layout.cell(name)
        if cell is None:
            fail(f"the report has markers in {name}, which the GDS does not hold")
        cells[cell.cell_index()] = name

    counts = collections.Counter()
    iterator = kdb.RecursiveInstanceIterator(layout, top)
    iterator.targets = list(cells)
    while not iterator.at_end():
        element = iterator.current_inst_element()
        trans = iterator.trans() * element.specific_cplx_trans()
        orientation = ORIENTATIONS[(4 if trans.is_mirror() else 0) + round(trans.angle / 90) % 4]
        counts[(cells[element.inst().cell_index], orientation)] += 1
        iterator.next()
    return counts


def flat_counts(layout, top, markers):
    names = {cell for _, (cell, _), _, _ in markers if cell != top.name}
    placed = placements(layout, top, names)
    items = collections.Counter()
    counts = collections.Counter()
    for rule, (cell, variant), multiplicity, _ in markers:
        items[rule] += 1
        if cell == top.name:
            counts[rule] += multiplicity
        elif variant == "":
            counts[rule] += multiplicity * sum(count for (name, _), count in placed.items() if name == cell)
        elif variant in ORIENTATIONS:
            counts[rule] += multiplicity * placed[(cell, variant)]
        else:
            fail(f"marker of {rule} in a variant that cannot be read: {cell}:{variant}")
    return items, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--deck", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--cpus", type=int, default=2)
    verdict = parser.add_mutually_exclusive_group(required=True)
    verdict.add_argument("--baseline")
    verdict.add_argument("--write-baseline")
    args = parser.parse_args()

    start = time.monotonic()
    baseline = read_baseline(args.baseline) if args.baseline else {}
    if not os.path.exists(args.gds):
        fail(f"no GDS {args.gds}")
    if not os.path.exists(args.deck):
        fail(f"no deck {args.deck}")
    layout = kdb.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        fail(f"{args.gds} has the top cells {', '.join(tops) or 'none'}, not {args.top} alone")
    top = layout.cell(args.top)

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    report = os.path.join(work, "full.lyrdb")
    log = os.path.join(work, "deck.log")
    for stale in ("counts.tsv", "summary.txt"):
        if os.path.exists(os.path.join(work, stale)):
            os.remove(os.path.join(work, stale))
    deck_start = time.monotonic()
    try:
        drc_deck.run(args.deck, os.path.abspath(args.gds), args.top, report, log, args.cpus)
        deck_seconds = time.monotonic() - deck_start
        report_top, markers = drc_deck.read(report)
    except drc_deck.DeckError as error:
        fail(str(error))
    if report_top != args.top:
        fail(f"the report is of {report_top!r}, not {args.top}")
    items, counts = flat_counts(layout, top, markers)

    failed = {rule: count for rule, count in counts.items() if args.baseline and rule not in baseline}
    rows = []
    for rule in sorted(counts):
        layer = rule.split(".")[0]
        known = str(baseline[rule]) if rule in baseline else "-"
        rows.append((rule, layer, counts[rule], items[rule], known, "FAIL" if rule in failed else "-"))

    with open(os.path.join(work, "counts.tsv"), "w") as table:
        table.write("rule\tlayer\tmarkers\titems\tbaseline\tverdict\n")
        for row in rows:
            table.write("\t".join(str(value) for value in row) + "\n")

    layers = collections.Counter()
    for rule, layer, count, *_ in rows:
        layers[layer] += count
    lines = [f"full drc: {args.gds}, top {args.top}, whole die",
             f"deck {args.deck} ran in {deck_seconds:.0f} s on {args.cpus} cpus",
             f"{'rule':20s} {'layer':6s} {'markers':>8s} {'items':>7s} {'baseline':>9s}"]
    for rule, layer, count, item_count, known, mark in rows:
        lines.append(f"{rule:20s} {layer:6s} {count:8d} {item_count:7d} {known:>9s}  {mark}")
    if not rows:
        lines.append("no markers")
    lines.append("by layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))
    lines.append(f"{sum(counts.values())} markers in {len(counts)} rules, elapsed {time.monotonic() - start:.0f} s")
    if args.write_baseline:
        lines.append(f"baseline written to {args.write_baseline}")
    elif failed:
        lines.append(f"FAIL {sum(failed.values())} markers in {len(failed)} rules outside the baseline")
    else:
        lines.append("PASS no marker outside the baseline")
    summary = "\n".join(lines) + "\n"
    with open(os.path.join(work, "summary.txt"), "w") as out:
        out.write(summary)
    print(summary, end="")

    if args.write_baseline:
        partial = args.write_baseline + ".partial"
        with open(partial, "w") as out:
            out.write(f"# generated by scripts/full_drc.py from {args.gds}, do not edit\n")
            out.write("rule\tmarkers\n")
            for rule in sorted(counts):
                out.write(f"{rule}\t{counts[rule]}\n")
        os.replace(partial, args.write_baseline)
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
