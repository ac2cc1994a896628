#!/usr/bin/env python3
"""Hold a block's GDS and abstract to its outline: boundary and OVERLAP polygon are the outline, and nothing lies in the notch."""
import argparse
import re
import sys

import klayout.db as db

LEF_UNIT = 0.001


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


def region(polygons, dbu):
    result = db.Region()
    for polygon in polygons:
        result.insert(polygon.to_itype(dbu))
    return result


def notch_failures(outline, width_share, height_share):
    """The notch is the part of the bounding box outside the outline, one rectangle at the lower right."""
    box = outline.bbox()
    notch = region([db.DPolygon(box)], LEF_UNIT) - region([outline], LEF_UNIT)
    failures = []
    if notch.count() != 1 or not notch.is_box():
        return None, [f"the outline leaves {notch.count()} pieces of its bounding box out, not one rectangle"]
    notch_box = notch.bbox().to_dtype(LEF_UNIT)
    if notch_box.right != box.right or notch_box.bottom != box.bottom:
        failures.append(f"the notch {notch_box} is not at the lower right of {box}")
    for name, share, wanted in (("width", notch_box.width() / box.width(), width_share),
                                ("height", notch_box.height() / box.height(), height_share)):
        if abs(share - wanted) > 0.005:
            failures.append(f"the notch takes {share:.1%} of the {name}, not {wanted:.0%}")
    return notch_box, failures


def gds_failures(path, outline, notch_box, boundary_layer):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        return [f"{path} has {len(tops)} top cells"]
    top = tops[0]
    dbu = layout.dbu
    failures = []

    # BOUNDARY
    layer, datatype = boundary_layer
    index = layout.find_layer(layer, datatype)
    drawn = db.Region(top.shapes(index)) if index is not None else db.Region()
    wanted = region([outline], dbu)
    if drawn.is_empty():
        failures.append(f"GDS: no boundary on {layer}/{datatype} in {top.name}")
    elif not (drawn ^ wanted).is_empty():
        corners = sum(polygon.num_points() for polygon in drawn.merged().each())
        failures.append(f"GDS: the boundary on {layer}/{datatype} has {corners} corners over {drawn.bbox().to_dtype(dbu)}, "
                        f"not the outline's {outline.num_points()}")

    # NOTCH
    # Every layer, through the whole hierarchy, shapes and labels alike. A shape that only
    # touches the notch's edge stays outside it.
    notch = region([db.DPolygon(notch_box)], dbu)
    search = notch_box.to_itype(dbu)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = db.RecursiveShapeIterator(layout, top, index, search, True)
        inside = db.Region(shapes) & notch
        if not inside.is_empty():
            failures.append(f"GDS: shapes on {info.layer}/{info.datatype} in the notch, within {inside.bbox().to_dtype(dbu)}")
        labels = db.RecursiveShapeIterator(layout, top, index, search, True)
        labels.shape_flags = db.Shapes.STexts
        while not labels.at_end():
            text = labels.shape().text.transformed(labels.trans())
            if search.left < text.x < search.right and search.bottom < text.y < search.top:
                failures.append(f"GDS: label {text.string} on {info.layer}/{info.datatype} in the notch")
            labels.next()
    return failures


def read_rects(words, line):
    """Rectangles and polygons of a LEF geometry statement, as polygons in microns."""
    numbers = [word for word in words[1:] if word != ";"]
    if numbers[:1] == ["MASK"]:
        numbers = numbers[2:]
    try:
        values = [float(number) for number in numbers]
    except ValueError:
        return None
    if words[0] == "RECT" and len(values) == 4:
        return db.DPolygon(db.DBox(*values))
    if words[0] == "POLYGON" and len(values) >= 6 and len(values) % 2 == 0:
        return db.DPolygon([db.DPoint(values[i], values[i + 1]) for i in range(0, len(values), 2)])
    return None


def lef_failures(path, macro_name, outline, notch_box):
    failures = []
    notch = region([db.DPolygon(notch_box)], LEF_UNIT)
    macro = None
    section = None
    pin = None
    layer = None
    size = None
    overlap = []
    shapes = 0
    for line in open(path):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "MACRO":
            macro = words[1]
            continue
        if macro != macro_name:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            section, pin = "pin", words[1]
        elif words[0] == "OBS":
            section = "obstruction"
        elif words[0] == "LAYER" and section:
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON") and section:
            shape = read_rects(words, line)
            if shape is None:
                failures.append(f"LEF: cannot read {line.strip()}")
                continue
            shapes += 1
            if section == "obstruction" and layer == "OVERLAP":
                overlap.append(shape)
            elif not (region([shape], LEF_UNIT) & notch).is_empty():
                what = f"pin {pin}" if section == "pin" else "obstruction"
                failures.append(f"LEF: {what} on {layer} in the notch at {shape.bbox()}")
        elif words[0] in ("PATH", "VIA", "WIDTH") and section:
            failures.append(f"LEF: cannot read {line.strip()}")
        elif words[0] == "END" and words[1:2] == [macro_name]:
            macro = None
            section = None
        elif words[0] == "END" and section == "obstruction" and len(words) == 1:
            section = None
        elif words[0] == "END" and section == "pin" and words[1:2] == [pin]:
            section = None
    if size is None:
        return [f"LEF: no macro {macro_name} with a SIZE in {path}"]
    box = outline.bbox()
    if abs(size[0] - box.width()) > LEF_UNIT or abs(size[1] - box.height()) > LEF_UNIT:
        failures.append(f"LEF: SIZE {size[0]} BY {size[1]} is not the outline's bounding box")
    if not shapes:
        failures.append("LEF: no pin or obstruction shapes read")
    drawn = region(overlap, LEF_UNIT)
    if drawn.is_empty():
        failures.append("LEF: no OVERLAP obstruction")
    elif not (drawn ^ region([outline], LEF_UNIT)).is_empty():
        corners = sum(polygon.num_points() for polygon in drawn.merged().each())
        failures.append(f"LEF: the OVERLAP obstruction has {corners} corners over {drawn.bbox().to_dtype(LEF_UNIT)}, "
                        f"not the outline's {outline.num_points()}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--technology", required=True, help="KLayout technology file with the kit's layer map")
    parser.add_argument("--boundary-layer", default="BOUNDARY")
    parser.add_argument("--notch-width", type=float, required=True, help="share of the width")
    parser.add_argument("--notch-height", type=float, required=True, help="share of the height")
    args = parser.parse_args()

    outline = read_outline(args.outline)
    notch_box, failures = notch_failures(outline, args.notch_width, args.notch_height)
    if notch_box is not None:
        boundary_layer = kit_layer(args.technology, args.boundary_layer)
        failures += gds_failures(args.gds, outline, notch_box, boundary_layer)
        failures += lef_failures(args.lef, args.macro, outline, notch_box)

    if failures:
        print(f"NOTCH CHECK FAILED for {args.macro}")
        for failure in failures:
            print(f"  {failure}")
        sys.exit(1)
    print(f"notch check passed for {args.macro}: notch {notch_box}, GDS boundary and LEF OVERLAP are the outline, "
          "and no GDS shape, LEF pin or obstruction lies in the notch")


if __name__ == "__main__":
    main()
