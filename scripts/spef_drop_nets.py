#!/usr/bin/env python3
"""Copy a SPEF without the nets named in a list (one name per line).

The timing ECO reads the routed database's extracted wires over its placement estimates; a net whose
pins the ECO has changed or moved must keep its estimate, so its extracted section is dropped here.
Names are compared with their escapes removed (the database escapes brackets, SPEF also the dots).
Fails when a listed net that the SPEF's name map holds is not dropped, or when the file has no name map.

With --insert ESTIMATE, the listed nets' sections of a second SPEF (the placement estimates that
estimate_parasitics -placement -spef_file writes) are appended in their place, with that file's
name-map indices written out as names. read_spef drops every parasitic it does not read, estimates
included, so a listed net left out of the file would be timed with no wire at all (a probe on
top-route-7: a 54 um net read 10.32 fF of wire on its estimate and 0.00 fF after read_spef of the
filtered file). Their capacitance and resistance values are scaled to the first file's units.
Fails on a unit it does not know, or when a listed net is missing from the estimate.
"""
import argparse
import re
import sys

UNITS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
INDEX = re.compile(r"\*(\d+)")
SCALE = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def unit_value(units, key):
    """The unit of a *C_UNIT or *R_UNIT line in farads or ohms."""
    number, name = units[key]
    if name.upper() not in SCALE:
        sys.exit(f"spef_drop_nets: unknown unit {key} {number} {name}")
    return float(number) * SCALE[name.upper()]


def scaled(line, factor):
    """A *CAP or *RES line or a *D_NET line with its last field multiplied by factor."""
    fields = line.split()
    fields[-1] = f"{float(fields[-1]) * factor:.6g}"
    return " ".join(fields) + "\n"


def read_sections(path, wanted):
    """Units, and the sections of the wanted nets with name-map indices replaced by names."""
    names = {}
    units = {}
    sections = {}
    in_map = False
    current = None
    with open(path) as src:
        for line in src:
            if line.startswith(UNITS):
                units[line.split()[0]] = line.split()[1:]
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                parts = line.split()
                if len(parts) == 2 and parts[0][1:].isdigit():
                    names[parts[0][1:]] = parts[1]
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                token = line.split()[1]
                name = names.get(token[1:], token) if INDEX.fullmatch(token) else token
                current = plain(name) if plain(name) in wanted else None
                if current is not None:
                    sections[current] = []
            if current is not None:
                sections[current].append(INDEX.sub(lambda m: names.get(m.group(1), m.group(0)), line))
                if line.startswith("*END"):
                    current = None
    return units, sections


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("nets")
    parser.add_argument("out")
    parser.add_argument("--insert", metavar="ESTIMATE")
    args = parser.parse_args()
    with open(args.nets) as handle:
        wanted = {plain(line.strip()) for line in handle if line.strip()}
    drop_ids = set()
    in_map = False
    saw_map = False
    in_drop = False
    dropped = 0
    with open(args.spef) as src, open(args.out, "w") as dst:
        for line in src:
            if line.startswith("*NAME_MAP"):
                in_map = True
                saw_map = True
            elif in_map and line.startswith("*") and not line.startswith("*NAME_MAP"):
                parts = line.split()
                if len(parts) == 2 and parts[0][1:].isdigit():
                    if plain(parts[1]) in wanted:
                        drop_ids.add(parts[0])
                elif not line.strip() == "":
                    in_map = False
            if line.startswith("*D_NET"):
                name = line.split()[1]
                if name in drop_ids or plain(name) in wanted:
                    in_drop = True
                    dropped += 1
            if not in_drop:
                dst.write(line)
            if in_drop and line.startswith("*END"):
                in_drop = False
    if not saw_map:
        sys.exit(f"spef_drop_nets: {args.spef} has no name map")
    if args.insert:
        units, sections = read_sections(args.insert, wanted)
        own_units, _ = read_sections(args.spef, set())
        cap = unit_value(units, "*C_UNIT") / unit_value(own_units, "*C_UNIT")
        res = unit_value(units, "*R_UNIT") / unit_value(own_units, "*R_UNIT")
        missing = sorted(wanted - set(sections))
        if missing:
            sys.exit(f"spef_drop_nets: {len(missing)} listed nets not in {args.insert}, the first {missing[0]}")
        with open(args.out, "a") as dst:
            for name in sorted(sections):
                dst.write("\n")
                part = None
                for line in sections[name]:
                    if line.startswith("*D_NET"):
                        line = scaled(line, cap)
                    elif line.startswith(("*CAP", "*RES", "*CONN", "*END")):
                        part = line.split()[0]
                    elif part == "*CAP" and line.strip():
                        line = scaled(line, cap)
                    elif part == "*RES" and line.strip():
                        line = scaled(line, res)
                    dst.write(line)
        print(f"spef_drop_nets: {len(sections)} nets inserted from {args.insert}")
    if dropped != len(drop_ids):
        sys.exit(f"spef_drop_nets: {len(drop_ids)} listed nets in the name map, {dropped} dropped")
    print(f"spef_drop_nets: {len(wanted)} nets listed, {len(drop_ids)} in the SPEF, {dropped} dropped")


if __name__ == "__main__":
    main()
