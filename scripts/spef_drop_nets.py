#!/usr/bin/env python3
"""Copy a SPEF without the nets named in a list (one name per line).

The timing ECO reads the routed database's extracted wires over its placement estimates; a net whose
pins the ECO has changed or moved must keep its estimate, so its extracted section is dropped here.
Names are compared with their escapes removed (the database escapes brackets, SPEF also the dots).
Fails when a listed net that the SPEF's name map holds is not dropped, or when the file has no name map.
"""
import argparse
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("nets")
    parser.add_argument("out")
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
    if dropped != len(drop_ids):
        sys.exit(f"spef_drop_nets: {len(drop_ids)} listed nets in the name map, {dropped} dropped")
    print(f"spef_drop_nets: {len(wanted)} nets listed, {len(drop_ids)} in the SPEF, {dropped} dropped")


if __name__ == "__main__":
    main()
