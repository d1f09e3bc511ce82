#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys

MANIFEST = "manifest.tsv"
COLUMNS = ["file", "run", "commit", "sha256", "made from"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def report(failures, item, problem=None):
    if problem:
        failures.append(item)
        print(f"FAIL {item}: {problem}")
    else:
        print(f"PASS {item}")


# manifest

def write_manifest(args):
    rows = []
    for entry in args.entry:
        parts = entry.split("|")
        if len(parts) != 4:
            sys.exit(f"FAIL entry '{entry}' is not file|run|commit|made from")
        name, run, commit, source = parts
        if not run or not commit:
            sys.exit(f"FAIL {name} has no run or commit")
        path = os.path.join(args.views, name)
        if not os.path.isfile(path):
            sys.exit(f"FAIL {path} is missing")
        rows.append([name, run, commit, sha256(path), source])
    with open(os.path.join(args.views, MANIFEST), "w") as handle:
        for line in args.header:
            handle.write(f"# {line}\n")
        handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    print(f"manifest of {len(rows)} files written to {os.path.join(args.views, MANIFEST)}")


def check_manifest(args):
    path = os.path.join(args.views, MANIFEST)
    if not os.path.isfile(path):
        sys.exit(f"FAIL {path} is missing")
    failures, listed = [], set()
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if not line.startswith("#") and line.strip()]
    if not lines or lines[0].split("\t") != COLUMNS:
        sys.exit(f"FAIL {path} has no header line of {', '.join(COLUMNS)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or not all(fields[:4]):
            report(failures, f"line {number}", f"cannot read '{line}'")
            continue
        name, run, commit, expected, source = fields
        listed.add(name)
        file = os.path.join(args.views, name)
        if not os.path.isfile(file):
            report(failures, name, "listed but missing")
        elif sha256(file) != expected:
            report(failures, name, "checksum differs from the manifest")
        elif args.verbose:
            report(failures, name)
    for folder, _, files in os.walk(args.views):
        for file in files:
            name = os.path.relpath(os.path.join(folder, file), args.views)
            if name != MANIFEST and name not in listed:
                report(failures, name, "not in the manifest")
    if not listed:
        report(failures, "manifest", "lists no file")
    print(f"{'FAIL' if failures else 'PASS'} manifest: {len(listed)} files listed, {len(failures)} problems")
    sys.exit(1 if failures else 0)


# LEF

def read_lef(path):
    macro, size, pins, obstructions = None, None, {}, set()
    pin, layer, in_obs = None, None, False
    with open(path) as handle:
        for raw in handle:
            words = raw.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = pins.setdefault(words[1], {"use": "SIGNAL", "layers": set(), "shapes": 0})
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "OBS":
                in_obs, pin = True, None
            elif words[0] == "LAYER":
                layer = words[1]
                if in_obs:
                    obstructions.add(layer)
                elif pin is not None:
                    pin["layers"].add(layer)
            elif words[0] == "RECT" and pin is not None:
                pin["shapes"] += 1
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] in pins:
                    pin = None
                if words[1] == macro:
                    in_obs = False
    return macro, size, pins, obstructions


def netlist_ports(path, module):
    text = open(path).read()
    start = re.search(rf"^module\s+\\?{re.escape(module)}\s*\(", text, re.M)
    if not start:
        raise ValueError(f"no module {module} in {path}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = set()
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        for name in (word.strip().lstrip("\\") for word in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            else:
                ports.add(name)
    return ports


def check_lef(args):
    failures = []
    macro, size, pins, obstructions = read_lef(args.lef)
    report(failures, f"{args.level} LEF macro", None if macro == args.level else f"names {macro}")
    ports = netlist_ports(args.netlist, args.level)
    signals = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    missing, extra = sorted(ports - signals), sorted(signals - ports)
    problem = "; ".join(part for part in [f"no PIN for {len(missing)} ports ({', '.join(missing[:4])})" if missing else "",
                                          f"{len(extra)} PINs that are no port ({', '.join(extra[:4])})" if extra else ""] if part)
    report(failures, f"{args.level} LEF signal pins ({len(signals)})", problem or None)
    empty = sorted(name for name, pin in pins.items() if not pin["shapes"])
    report(failures, f"{args.level} LEF pin shapes", f"{len(empty)} pins without a shape ({', '.join(empty[:4])})" if empty else None)
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(net)
        if pin is None or pin["use"] != use:
            report(failures, f"{args.level} LEF supply pin {net}", f"no PIN {net} with USE {use}")
        elif pin["layers"] != {args.supply_layer}:
            report(failures, f"{args.level} LEF supply pin {net}", f"on {', '.join(sorted(pin['layers']))}, not on {args.supply_layer} alone")
        else:
            report(failures, f"{args.level} LEF supply pin {net} on {args.supply_layer} ({pin['shapes']} shapes)")
    layers = [f"M{index}" for index in range(1, args.route_top + 1)]
    open_layers = [layer for layer in layers if layer not in obstructions]
    report(failures, f"{args.level} LEF obstructions on M1 to M{args.route_top}",
           f"none on {', '.join(open_layers)}" if open_layers else None)
    if args.gds:
        import klayout.db as db
        layout = db.Layout()
        layout.read(args.gds)
        box = layout.cell(args.level).dbbox() if layout.cell(args.level) else None
        drawn = (round(box.width(), 3), round(box.height(), 3)) if box else None
        report(failures, f"{args.level} LEF size {size[0]} x {size[1]} um",
               None if drawn == size else f"the GDS cell measures {drawn}")
    sys.exit(1 if failures else 0)


# GDS

def cell_digest(cell):
    layout = cell.layout()
    lines = [f"{inst.cell.name} {inst.cplx_trans} {inst.a} {inst.b} {inst.na} {inst.nb}" for inst in cell.each_inst()]
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        lines += [f"{info.layer}/{info.datatype} {shape}" for shape in cell.shapes(index).each()]
    return hashlib.sha256("\n".join(sorted(lines)).encode()).hexdigest(), len(lines)


def check_gds(args):
    import klayout.db as db
    failures = []
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    report(failures, f"{args.level} GDS top cell", None if tops == [args.level] else f"top cells {tops}")
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name not in ("",))
    unexpected = [name for name in empty if name not in args.empty]
    report(failures, f"{args.level} GDS cells without layout: {', '.join(empty) or 'none'}",
           f"{', '.join(unexpected)} not expected empty" if unexpected else None)
    if args.tile_gds:
        top = layout.cell(args.level)
        tile = layout.cell(args.tile)
        count = sum(inst.size() for inst in top.each_inst() if inst.cell.name == args.tile) if top else 0
        report(failures, f"{args.level} GDS holds {count} {args.tile}", None if count == args.tiles else f"expected {args.tiles}")
        if tile is None or tile.is_empty():
            report(failures, f"{args.level} GDS {args.tile} layout", "the cell is missing or empty")
        else:
            reference = db.Layout()
            reference.read(args.tile_gds)
            inside, items = cell_digest(tile)
            delivered, _ = cell_digest(reference.cell(args.tile))
            report(failures, f"{args.level} GDS {args.tile} ({items} shapes and instances) equals {args.tile_gds}",
                   None if inside == delivered else f"differs: digest {inside[:12]} in the top, {delivered[:12]} in the tile's GDS")
    sys.exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    manifest = commands.add_parser("manifest")
    manifest.add_argument("--views", required=True)
    manifest.add_argument("--header", action="append", default=[])
    manifest.add_argument("--entry", action="append", default=[], help="file|run|commit|made from")
    manifest.set_defaults(run=write_manifest)

    check = commands.add_parser("check")
    check.add_argument("--views", required=True)
    check.add_argument("--verbose", action="store_true")
    check.set_defaults(run=check_manifest)

    lef = commands.add_parser("lef")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--level", required=True)
    lef.add_argument("--netlist", required=True)
    lef.add_argument("--supply-layer", required=True)
    lef.add_argument("--route-top", type=int, required=True)
    lef.add_argument("--gds")
    lef.set_defaults(run=check_lef)

    gds = commands.add_parser("gds")
    gds.add_argument("--gds", required=True)
    gds.add_argument("--level", required=True)
    gds.add_argument("--empty", action="append", default=[], help="a cell that may have no layout")
    gds.add_argument("--tile", default="dmu_tile")
    gds.add_argument("--tiles", type=int, default=8)
    gds.add_argument("--tile-gds")
    gds.set_defaults(run=check_gds)

    args = parser.parse_args()
    for name in ("lef", "gds", "netlist", "tile_gds"):
        path = getattr(args, name, None)
        if path and not os.path.isfile(path):
            sys.exit(f"FAIL {path} is missing")
    try:
        args.run(args)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL {error}")


if __name__ == "__main__":
    main()
