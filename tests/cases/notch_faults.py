#!/usr/bin/env python3
"""Write copies of the top's hand-off GDS and abstract with one fault each at the notch."""
import argparse
import os
import re
import sys

import klayout.db as db


def kit_layer(technology, name):
    """Layer and datatype of a layer in the KLayout technology's layer map."""
    for found in re.finditer(r"layer_map\(([^)]*)\)", open(technology).read()):
        for entry in re.findall(r"'([^']+)'", found.group(1)):
            entry_name, number = (part.strip() for part in entry.split(":"))
            if entry_name == name:
                return tuple(int(part) for part in number.split("/"))
    sys.exit(f"the layer map of {technology} has no layer {name}")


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
    parser.add_argument("--metal-layer", default="M2")
    parser.add_argument("gds")
    parser.add_argument("lef")
    parser.add_argument("folder")
    args = parser.parse_args()

    outline = read_outline(args.outline)
    box = outline.bbox()
    # A 1 um square in the middle of the lower-right notch, away from every edge
    notch_middle = db.DPoint(box.right - 0.2 * box.width(), box.bottom + 0.225 * box.height())
    square = db.DBox(notch_middle.x - 0.5, notch_middle.y - 0.5, notch_middle.x + 0.5, notch_middle.y + 0.5)

    # GDS
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    metal = layout.layer(*kit_layer(args.technology, args.metal_layer))
    shape = top.shapes(metal).insert(square.to_itype(layout.dbu))
    layout.write(os.path.join(args.folder, "gds_shape.gds"))
    top.shapes(metal).erase(shape)

    boundary = layout.layer(*kit_layer(args.technology, args.boundary_layer))
    top.shapes(boundary).clear()
    top.shapes(boundary).insert(box.to_itype(layout.dbu))
    layout.write(os.path.join(args.folder, "gds_rectangle.gds"))

    # LEF
    lines = open(args.lef).read().splitlines()
    rect = f"RECT  {square.left:.3f} {square.bottom:.3f} {square.right:.3f} {square.top:.3f} ;"

    obstruction = []
    for line in lines:
        obstruction.append(line)
        if line.strip() == "OBS":
            obstruction += ["    LAYER M4 ;", f"     {rect}"]

    pin = []
    placed = False
    for line in lines:
        pin.append(line)
        if not placed and line.strip().startswith("LAYER") and pin[-2].strip() == "PORT":
            pin.append(f"        {rect}")
            placed = True

    rectangle = []
    for line in lines:
        if line.strip().startswith("POLYGON") and rectangle[-1].strip() == "LAYER OVERLAP ;":
            line = f"     RECT  {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} ;"
        rectangle.append(line)

    for name, text in (("lef_obstruction.lef", obstruction), ("lef_pin.lef", pin), ("lef_rectangle.lef", rectangle)):
        if text == lines:
            sys.exit(f"{name}: the fault was not planted")
        with open(os.path.join(args.folder, name), "w") as lef:
            lef.write("\n".join(text) + "\n")


if __name__ == "__main__":
    main()
