#!/usr/bin/env python3
"""Draw a block's outline as its boundary in the GDS, on the kit's boundary and die area layers."""
import argparse
import re
import sys

import klayout.db as db


def kit_layers(technology):
    """Layer names and numbers of the KLayout technology's layer map."""
    text = open(technology).read()
    layers = {}
    for found in re.finditer(r"layer_map\(([^)]*)\)", text):
        for entry in re.findall(r"'([^']+)'", found.group(1)):
            name, number = (part.strip() for part in entry.split(":"))
            layer, datatype = number.split("/")
            layers[name] = (int(layer), int(datatype))
    return layers


def read_outline(path):
    points = []
    with open(path) as outline:
        for line in outline:
            if line.strip():
                x, y = line.split()
                points.append(db.DPoint(float(x), float(y)))
    return db.DPolygon(points)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--technology", required=True, help="KLayout technology file with the kit's layer map")
    parser.add_argument("--boundary-layer", default="BOUNDARY")
    parser.add_argument("--die-layer", default="DIEAREA")
    parser.add_argument("--merged", action="append", default=[], metavar="CELL:COUNT",
                        help="a block that must be instantiated COUNT times in the top cell and hold shapes")
    parser.add_argument("gds")
    parser.add_argument("output")
    args = parser.parse_args()

    layers = kit_layers(args.technology)
    for name in (args.boundary_layer, args.die_layer):
        if name not in layers:
            sys.exit(f"the layer map of {args.technology} has no layer {name}")
    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{args.gds} has {len(tops)} top cells")
    top = tops[0]
    outline = read_outline(args.outline)

    # MERGED BLOCKS
    for entry in args.merged:
        name, count = entry.split(":")
        cell = layout.cell(name)
        placed = sum(1 for instance in top.each_inst() if instance.cell.name == name) if cell else 0
        if placed != int(count):
            sys.exit(f"{name} is placed {placed} times in {top.name}, not {count}")
        if cell.bbox().empty():
            sys.exit(f"{name} holds no shapes: its GDS was not merged")

    # MARKERS
    # The DEF reader writes placement blockages on layers that the kit does not name. They
    # are no mask data, and the notch's blockage would lie in the neighbour's area, so they
    # leave the top cell.
    named = set(layers.values())
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = top.shapes(index)
        if (info.layer, info.datatype) not in named and shapes.size():
            print(f"{top.name}: {shapes.size()} shapes on {info.layer}/{info.datatype} removed, a layer the kit does not name")
            shapes.clear()

    # BOUNDARY
    for name in (args.boundary_layer, args.die_layer):
        layer, datatype = layers[name]
        index = layout.layer(layer, datatype)
        top.shapes(index).clear()
        top.shapes(index).insert(outline.to_itype(layout.dbu))
        print(f"{top.name}: outline of {outline.num_points()} corners drawn on {name} ({layer}/{datatype})")

    layout.write(args.output)


if __name__ == "__main__":
    main()
