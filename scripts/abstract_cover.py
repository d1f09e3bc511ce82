"""Checks that a block's abstract hides every wire of the block from the level above.

Usage: python3 scripts/abstract_cover.py --lef FILE --gds FILE --cell NAME [--layer M1=19/0 ...]

The level above routes against the abstract (LEF): it may put its own metal wherever a layer has
neither an obstruction nor a pin shape. So every shape of the block's own metal on a layer that the
abstract obstructs must lie under an obstruction of that layer or under one of the abstract's pin
shapes on it (a signal pin or a supply strap). Metal outside both is a place where a wire of the
level above can short to the block or break its spacing.

Fails when the LEF or GDS cannot be read, when the cell or a listed layer is missing, or when any
metal lies outside the obstructions and pins; prints the first locations found.
"""

import argparse
import sys

import klayout.db as kdb

# metal layers of the kit's GDS, drawn datatype
LAYERS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0)}


def read_lef(path):
    """Returns {layer: [rects]} for the obstructions and for the pin shapes, in microns."""
    obstructions, pins = {}, {}
    section, layer = None, None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "PIN":
                section = pins
            elif words[0] == "OBS":
                section = obstructions
            elif words[0] == "LAYER" and section is not None:
                layer = words[1]
            elif words[0] == "RECT" and section is not None:
                if layer is None:
                    raise ValueError(f"{path}: RECT before LAYER: {line.strip()}")
                values = [float(word) for word in words[1:5]]
                section.setdefault(layer, []).append(values)
            elif words[0] == "END" and len(words) > 1 and section is obstructions:
                section, layer = None, None
    return obstructions, pins


def region(rects, dbu):
    result = kdb.Region()
    for x0, y0, x1, y1 in rects:
        result.insert(kdb.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu)))
    result.merge()
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cell", required=True)
    args = parser.parse_args()

    try:
        obstructions, pins = read_lef(args.lef)
        layout = kdb.Layout()
        layout.read(args.gds)
    except (OSError, ValueError, RuntimeError) as error:
        sys.exit(f"FAIL abstract cover: {error}")
    cell = layout.cell(args.cell)
    if cell is None:
        sys.exit(f"FAIL abstract cover: no cell {args.cell} in {args.gds}")
    dbu = layout.dbu
    checked = [name for name in LAYERS if name in obstructions]
    if not checked:
        sys.exit(f"FAIL abstract cover: {args.lef} obstructs none of {', '.join(LAYERS)}")

    failed = False
    for name in checked:
        number, datatype = LAYERS[name]
        index = layout.find_layer(number, datatype)
        if index is None:
            print(f"FAIL {name}: no layer {number}/{datatype} in {args.gds}")
            failed = True
            continue
        metal = kdb.Region(cell.begin_shapes_rec(index))
        metal.merge()
        outside = metal - region(obstructions[name], dbu) - region(pins.get(name, []), dbu)
        count = outside.count()
        if count:
            failed = True
            places = ", ".join(f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f})"
                               for box in list(outside.each())[:4] for box in [box.bbox()])
            print(f"FAIL {name}: {count} pieces of {args.cell} metal lie outside the abstract's obstructions and pins, "
                  f"{outside.area() * dbu * dbu:.4f} um2; first at {places}")
        else:
            print(f"PASS {name}: {metal.count()} merged shapes of {args.cell} metal lie under obstructions or pins")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
