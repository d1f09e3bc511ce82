"""Running the kit's KLayout deck and reading its .lyrdb report, for grid_drc.py and full_drc.py."""

import os
import re
import resource
import subprocess
import xml.etree.ElementTree as ElementTree

GEOMETRY = re.compile(r"^(polygon|edge-pair|edge|box|path): \(([-0-9.,;/|() ]+)\)$")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?")


class DeckError(Exception):
    pass


def start(deck, gds, top, report, log, cpus, memory=None):
    """Starts the deck on the given CPUs, its address space capped at memory bytes if given, and
    returns the process."""
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", os.path.abspath(deck), "-rd", f"in_gds={gds}",
               "-rd", f"report_file={report}", "-rd", f"top_cell={top}"]

    # The deck sets threads(8) itself and reads no thread count, so it is held to its CPUs by
    # affinity instead.
    def limit():
        os.sched_setaffinity(0, cpus)
        if memory:
            resource.setrlimit(resource.RLIMIT_AS, (memory, memory))

    # glibc gives each of the deck's threads an arena of its own, which the cap counts in full;
    # two arenas keep the address space near the resident size at the same speed and markers
    environment = dict(os.environ, MALLOC_ARENA_MAX="2")
    try:
        with open(log, "w") as out:
            return subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT, env=environment,
                                    preexec_fn=limit)
    except OSError as error:
        raise DeckError(f"the deck could not be started: {error}") from error


def finish(returncode, report, log):
    if returncode != 0:
        raise DeckError(f"the deck stopped with exit {returncode}, see {log}")
    if not os.path.exists(report):
        raise DeckError(f"the deck left no report, see {log}")


def run(deck, gds, top, report, log, cpus=2):
    allowed = sorted(os.sched_getaffinity(0))[-cpus:]
    process = start(deck, gds, top, report, log, allowed)
    finish(process.wait(), report, log)


def read(report):
    """Returns the report's top cell and its markers as (rule, (cell, variant), multiplicity,
    coordinates), the coordinates in um of the cell."""
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        raise DeckError(f"{report} is not a readable report: {error}") from error
    if root.tag != "report-database" or root.find("categories") is None:
        raise DeckError(f"{report} is not a report database")

    # The deck names one output "  ", and its description starts with the rule's name. Where the
    # deck leaves out the comma between name and description, Ruby runs the two together
    # ("V1.AUX.1V1.AUX.1 : V1 must be ..."), so the rule is the first half of the part before " : ".
    rules = {}
    for category in root.find("categories").findall("category"):
        name = (category.findtext("name") or "").strip("'")
        rule = name.split(" : ")[0].strip() or (category.findtext("description") or "?").split()[0]
        half = len(rule) // 2
        rules[name] = rule[:half] if rule[:half] * 2 == rule else rule

    # a marker inside a cell stands for every placement of that cell in the orientation the
    # variant names
    cells = {}
    for cell in root.findall("cells/cell"):
        name = cell.findtext("name") or ""
        variant = cell.findtext("variant") or ""
        cells[f"{name}:{variant}" if variant else name] = (name, variant)

    markers = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        if category not in rules:
            raise DeckError(f"marker of an unknown category {category!r}")
        rule = rules[category]
        values = [value.text or "" for value in item.iter("value")]
        coordinates = []
        for text in values:
            match = GEOMETRY.match(text.strip())
            if not match:
                raise DeckError(f"marker of {rule} that cannot be read: {text!r}")
            coordinates += [float(number) for number in NUMBER.findall(match.group(2))]
        if not coordinates or len(coordinates) % 2:
            raise DeckError(f"marker of {rule} without a place: {values!r}")
        multiplicity = item.findtext("multiplicity") or "1"
        if not multiplicity.isdigit():
            raise DeckError(f"marker of {rule} with multiplicity {multiplicity!r}")
        cell = item.findtext("cell") or ""
        if cell not in cells:
            raise DeckError(f"marker of {rule} in a cell the report does not list: {cell!r}")
        markers.append((rule, cells[cell], int(multiplicity), coordinates))
    return root.findtext("top-cell") or "", markers
