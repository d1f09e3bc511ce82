"""Runs the kit's KLayout deck over the whole die of a level, one window at a time, and fails on
any rule that the flow's stock gcd does not break as well (make drc-baseline)."""

import argparse
import collections
import math
import os
import signal
import sys
import time

import klayout.db as kdb

import drc_deck

# The deck reaches at most 1 um across the layout (M8.S.8 and M9.S.8, the sizing of M8.W.5 and
# M9.W.5, its own tile border), and the markers that a clip's cut edges make lie within 50 nm of
# them, so a 2 um margin keeps those out of the window proper. ACTIVE.LUP.1 looks 30 um for a
# tap; a clip can only add markers to it, never hide one, so it is left to fail the run.
MARGIN = 2.0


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


class Grid:
    def __init__(self, die, size):
        self.die = die
        self.columns = max(1, math.ceil(die.width() / size - 1e-9))
        self.rows = max(1, math.ceil(die.height() / size - 1e-9))
        self.width = die.width() / self.columns
        self.height = die.height() / self.rows

    def box(self, column, row):
        left = self.die.left + column * self.width
        bottom = self.die.bottom + row * self.height
        return kdb.DBox(left, bottom, left + self.width, bottom + self.height)

    # The outer windows reach out past the die, so that every centre has exactly one owner.
    def owner(self, x, y):
        column = min(max(math.floor((x - self.die.left) / self.width), 0), self.columns - 1)
        row = min(max(math.floor((y - self.die.bottom) / self.height), 0), self.rows - 1)
        return column, row


class Window:
    def __init__(self, grid, column, row, top, work):
        self.column, self.row = column, row
        self.name = f"{top}_w{column}_{row}"
        self.box = grid.box(column, row)
        base = os.path.join(work, "windows", self.name)
        self.gds, self.report, self.log = base + ".gds", base + ".lyrdb", base + ".log"
        self.seconds = None
        self.peak = None
        self.counts = collections.Counter()

    def label(self):
        box = self.box
        return f"{self.name} ({box.left:.2f} {box.bottom:.2f} {box.right:.2f} {box.top:.2f})"


def write_window(layout, top, window):
    clipped = layout.clip(top.cell_index(), window.box.enlarged(MARGIN, MARGIN).to_itype(layout.dbu))
    layout.flatten(clipped, -1, True)
    layout.cell(clipped).name = window.name
    options = kdb.SaveLayoutOptions()
    options.select_cell(clipped)
    layout.write(window.gds, options)
    layout.delete_cell(clipped)


def count_window(window, grid, places):
    report_top, markers = drc_deck.read(window.report)
    if report_top != window.name:
        raise drc_deck.DeckError(f"the report of {window.name} is of {report_top!r}")
    for rule, (cell, _), multiplicity, coordinates in markers:
        if cell != window.name:
            raise drc_deck.DeckError(f"marker of {rule} in {cell}, which a flat window does not hold")
        xs, ys = coordinates[0::2], coordinates[1::2]
        x, y = (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
        if grid.owner(x, y) == (window.column, window.row):
            window.counts[rule] += multiplicity
            places.append((rule, window.name, x, y))


def run_windows(args, layout, top, grid, windows, cpus, places):
    pending = list(windows)
    running = {}
    idle = list(cpus)
    finished = 0
    memory = round(args.memory * 2**30)

    # a failed window ends the run, and the windows still running go with it
    try:
        while pending or running:
            while pending and idle:
                window = pending.pop(0)
                cpu = idle.pop()
                write_window(layout, top, window)
                try:
                    process = drc_deck.start(args.deck, window.gds, window.name, window.report, window.log,
                                             {cpu}, memory)
                except drc_deck.DeckError as error:
                    fail(f"{window.label()}: {error}")
                running[process.pid] = (window, process, cpu, time.monotonic())

            time.sleep(1)

            for pid, (window, process, cpu, started) in list(running.items()):
                # wait4 rather than Popen.poll, for the window's own peak memory
                done, status, usage = os.wait4(pid, os.WNOHANG)
                if not done:
                    if time.monotonic() - started > args.timeout:
                        fail(f"{window.label()} ran past {args.timeout} s, see {window.log}")
                    continue
                process.returncode = os.waitstatus_to_exitcode(status)
                del running[pid]
                idle.append(cpu)
                window.seconds = time.monotonic() - started
                window.peak = usage.ru_maxrss / 1024
                try:
                    drc_deck.finish(process.returncode, window.report, window.log)
                    count_window(window, grid, places)
                except drc_deck.DeckError as error:
                    fail(f"{window.label()}: {error}")
                os.remove(window.gds)
                finished += 1
                print(f"full drc: {window.label()} {window.seconds:.0f} s, {window.peak:.0f} MB, "
                      f"{sum(window.counts.values())} markers ({finished} of {len(windows)})", flush=True)
    except BaseException:
        for pid, (_, process, _, _) in running.items():
            process.kill()
            os.waitpid(pid, 0)
            process.returncode = -9
        raise


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--deck", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--cpus", type=int, default=2, help="windows at a time, one CPU each")
    parser.add_argument("--window", type=float, default=20.0, help="largest window side in um")
    parser.add_argument("--memory", type=float, default=2.25, help="address space of a window's deck in GB")
    parser.add_argument("--timeout", type=float, default=1800.0, help="seconds allowed to one window")
    verdict = parser.add_mutually_exclusive_group(required=True)
    verdict.add_argument("--baseline")
    verdict.add_argument("--write-baseline")
    args = parser.parse_args()

    # make's kill ends the windows too
    signal.signal(signal.SIGTERM, lambda *_: fail("stopped"))

    start = time.monotonic()
    baseline = read_baseline(args.baseline) if args.baseline else {}
    if not os.path.exists(args.gds):
        fail(f"no GDS {args.gds}")
    if not os.path.exists(args.deck):
        fail(f"no deck {args.deck}")
    if args.cpus < 1:
        fail(f"--cpus {args.cpus} runs no window")
    if args.window <= MARGIN:
        fail(f"a window of {args.window:g} um is no wider than its {MARGIN:g} um margin")

    cpus = sorted(os.sched_getaffinity(0))[-args.cpus:]
    if len(cpus) < args.cpus:
        fail(f"{args.cpus} CPUs asked for, {len(cpus)} allowed")
    os.sched_setaffinity(0, cpus)

    layout = kdb.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        fail(f"{args.gds} has the top cells {', '.join(tops) or 'none'}, not {args.top} alone")
    top = layout.cell(args.top)
    die = top.dbbox()
    if die.empty():
        fail(f"{args.top} in {args.gds} is empty")

    work = os.path.abspath(args.work)
    os.makedirs(os.path.join(work, "windows"), exist_ok=True)
    for stale in ("counts.tsv", "summary.txt", "windows.tsv", "outside.tsv"):
        if os.path.exists(os.path.join(work, stale)):
            os.remove(os.path.join(work, stale))

    grid = Grid(die, args.window)
    windows = [Window(grid, column, row, args.top, work)
               for row in range(grid.rows) for column in range(grid.columns)]
    print(f"full drc: {args.gds}, {len(windows)} windows of {grid.width:.2f} x {grid.height:.2f} um "
          f"with a {MARGIN:g} um margin, at most {len(cpus)} at a time", flush=True)
    places = []
    run_windows(args, layout, top, grid, windows, cpus, places)

    counts = collections.Counter()
    spread = collections.Counter()
    for window in windows:
        counts.update(window.counts)
        spread.update(window.counts.keys())
    failed = {rule: count for rule, count in counts.items() if args.baseline and rule not in baseline}

    rows = []
    for rule in sorted(counts):
        layer = rule.split(".")[0]
        known = str(baseline[rule]) if rule in baseline else "-"
        rows.append((rule, layer, counts[rule], spread[rule], known, "FAIL" if rule in failed else "-"))

    with open(os.path.join(work, "counts.tsv"), "w") as table:
        table.write("rule\tlayer\tmarkers\twindows\tbaseline\tverdict\n")
        for row in rows:
            table.write("\t".join(str(value) for value in row) + "\n")

    with open(os.path.join(work, "windows.tsv"), "w") as table:
        table.write("window\tx0\ty0\tx1\ty1\tseconds\tpeak_mb\tmarkers\n")
        for window in windows:
            box = window.box
            table.write(f"{window.name}\t{box.left:.3f}\t{box.bottom:.3f}\t{box.right:.3f}\t{box.top:.3f}\t"
                        f"{window.seconds:.0f}\t{window.peak:.0f}\t{sum(window.counts.values())}\n")

    with open(os.path.join(work, "outside.tsv"), "w") as table:
        table.write("rule\twindow\tx\ty\n")
        for rule, name, x, y in sorted(places):
            if rule in failed:
                table.write(f"{rule}\t{name}\t{x:.3f}\t{y:.3f}\n")

    # summary
    seconds = [window.seconds for window in windows]
    layers = collections.Counter()
    for rule, layer, count, *_ in rows:
        layers[layer] += count
    lines = [f"full drc: {args.gds}, top {args.top}, die {die.width():.2f} x {die.height():.2f} um",
             f"{len(windows)} windows ({grid.columns} x {grid.rows}) of {grid.width:.2f} x {grid.height:.2f} um, "
             f"margin {MARGIN:g} um, at most {len(cpus)} at a time on one CPU each",
             f"window time {min(seconds):.0f} to {max(seconds):.0f} s, {sum(seconds):.0f} s in all; "
             f"peak memory {max(window.peak for window in windows):.0f} MB",
             f"{'rule':20s} {'layer':6s} {'markers':>8s} {'windows':>8s} {'baseline':>9s}"]
    for rule, layer, count, window_count, known, mark in rows:
        lines.append(f"{rule:20s} {layer:6s} {count:8d} {window_count:8d} {known:>9s}  {mark}")
    if not rows:
        lines.append("no markers")
    lines.append("by layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))
    for rule in sorted(failed):
        first = [f"({x:.3f}, {y:.3f})" for name, x, y in
                 sorted((name, x, y) for marker, name, x, y in places if marker == rule)[:3]]
        lines.append(f"{rule} at {', '.join(first)}")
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
