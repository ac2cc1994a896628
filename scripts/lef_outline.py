#!/usr/bin/env python3
"""Give a block's abstract the outline of its layout: obstructions cut back to it and the outline as an OVERLAP polygon."""
import argparse
import sys


def read_outline(path):
    points = []
    with open(path) as outline:
        for line in outline:
            if line.strip():
                x, y = line.split()
                points.append((round(float(x) * 1000), round(float(y) * 1000)))
    return points


def notch_of(points):
    """The bounding box and the one corner rectangle that the outline leaves out of it, if any."""
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    box = (xs[0], ys[0], xs[-1], ys[-1])
    if len(points) == 4 and len(xs) == 2 and len(ys) == 2:
        return box, None
    if len(points) != 6 or len(xs) != 3 or len(ys) != 3:
        sys.exit(f"the outline has {len(points)} corners and is neither a rectangle nor one with a corner cut away")
    corner = [point for point in [(xs[0], ys[0]), (xs[2], ys[0]), (xs[2], ys[2]), (xs[0], ys[2])] if point not in points]
    if len(corner) != 1:
        sys.exit("the outline is not a rectangle with one corner cut away")
    inner = (xs[1], ys[1])
    x1, x2 = sorted((corner[0][0], inner[0]))
    y1, y2 = sorted((corner[0][1], inner[1]))
    return box, (x1, y1, x2, y2)


def subtract(rect, hole):
    """Pieces of rect outside hole, as bands above and below it and parts beside it."""
    left, bottom, right, top = rect
    hole_left, hole_bottom, hole_right, hole_top = hole
    if hole_left >= right or hole_right <= left or hole_bottom >= top or hole_top <= bottom:
        return [rect]
    pieces = []
    if hole_top < top:
        pieces.append((left, hole_top, right, top))
    if hole_bottom > bottom:
        pieces.append((left, bottom, right, hole_bottom))
    band_bottom, band_top = max(bottom, hole_bottom), min(top, hole_top)
    if hole_left > left:
        pieces.append((left, band_bottom, hole_left, band_top))
    if hole_right < right:
        pieces.append((hole_right, band_bottom, right, band_top))
    return pieces


def microns(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("abstract")
    parser.add_argument("output")
    args = parser.parse_args()

    points = read_outline(args.outline)
    box, notch = notch_of(points)
    lines = open(args.abstract).read().splitlines()

    # SIZE
    macro = None
    size_found = False
    for line in lines:
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif macro == args.macro and words[:1] == ["SIZE"]:
            width, height = round(float(words[1]) * 1000), round(float(words[3]) * 1000)
            if (width, height) != (box[2] - box[0], box[3] - box[1]) or box[:2] != (0, 0):
                sys.exit(f"SIZE {words[1]} BY {words[3]} differs from the outline's bounding box")
            size_found = True
    if not size_found:
        sys.exit(f"no SIZE of {args.macro} in {args.abstract}")

    # OBSTRUCTIONS
    # Every rectangle of the obstructions loses its part in the notch. Other shapes in the
    # obstructions are refused, so that none passes through uncut.
    output = []
    macro = None
    in_obstruction = False
    cut = 0
    for line in lines:
        words = line.replace(";", " ; ").split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        if macro == args.macro and words == ["OBS"]:
            in_obstruction = True
        elif in_obstruction and words == ["END"]:
            in_obstruction = False
            output.append("    LAYER OVERLAP ;")
            coordinates = " ".join(f"{microns(x)} {microns(y)}" for x, y in points)
            output.append(f"     POLYGON {coordinates} ;")
        elif in_obstruction and words[:1] == ["RECT"]:
            numbers = [word for word in words[1:] if word != ";"]
            if len(numbers) != 4:
                sys.exit(f"cannot read the obstruction line: {line.strip()}")
            rect = tuple(round(float(number) * 1000) for number in numbers)
            rect = (min(rect[0], rect[2]), min(rect[1], rect[3]), max(rect[0], rect[2]), max(rect[1], rect[3]))
            pieces = subtract(rect, notch) if notch else [rect]
            cut += pieces != [rect]
            indent = line[:len(line) - len(line.lstrip())]
            for piece in pieces:
                output.append(f"{indent}RECT  {' '.join(microns(value) for value in piece)} ;")
            continue
        elif in_obstruction and words[:1] not in (["LAYER"], []):
            sys.exit(f"cannot cut the obstruction line: {line.strip()}")
        output.append(line)
    if not any(line.strip().startswith("LAYER OVERLAP") for line in output):
        sys.exit(f"{args.macro} has no obstructions to carry the outline")

    with open(args.output, "w") as lef:
        lef.write("\n".join(output) + "\n")
    print(f"{args.macro}: {len(points)}-corner outline, {cut} obstruction rectangles cut at the notch")


if __name__ == "__main__":
    main()
