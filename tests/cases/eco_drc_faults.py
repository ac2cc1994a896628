#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db

M3, V2, V3 = (30, 0), (25, 0), (35, 0)
# M3.S.1 asks for 18 nm between edges longer than 36 nm. The deck drops a gap that touches an
# edge of 36 nm or less, so a rectangle of the minimum width (18 nm) would pass unseen.
WIDTH_UM, LENGTH_UM, GAP_UM = 0.040, 0.2, 0.010
SPACING_UM = 0.018  # a marker reaches this far past the rectangle at its corners
CLEARANCE_UM = 0.06
RULE = "M3.S.1"


def top_shapes(layout, top, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return {}
    return {str(shape.polygon): shape.polygon for shape in top.shapes(index).each() if shape.polygon}


def flat(layout, top, layer, box):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec_touching(index, box))


def plant(base_gds, eco_gds):
    """An M3 rectangle beside an M3 wire that only the ECO has, GAP_UM away and within the wire's
    length, where no other M3 shape and no V2 or V3 cut lies within CLEARANCE_UM, so that only the
    spacing rule can fire."""
    base, eco = db.Layout(), db.Layout()
    base.read(base_gds)
    eco.read(eco_gds)
    base_top, eco_top = base.top_cell(), eco.top_cell()
    dbu = eco.dbu
    width, length, gap = (round(value / dbu) for value in (WIDTH_UM, LENGTH_UM, GAP_UM))
    clearance = round(CLEARANCE_UM / dbu)
    old = top_shapes(base, base_top, M3)
    wires = sorted((polygon.bbox() for key, polygon in top_shapes(eco, eco_top, M3).items() if key not in old),
                   key=lambda box: (box.left, box.bottom))
    for wire in wires:
        if wire.height() < length + 2 * clearance or wire.width() > 4 * width:
            continue
        for bottom in range(wire.bottom + clearance, wire.top - clearance - length, length // 2):
            for left in (wire.right + gap, wire.left - gap - width):
                box = db.Box(left, bottom, left + width, bottom + length)
                zone = box.enlarged(clearance)
                metal = flat(eco, eco_top, M3, zone).merged()
                cuts = flat(eco, eco_top, V2, zone) + flat(eco, eco_top, V3, zone)
                neighbours = metal.interacting(db.Region(zone))
                if neighbours.count() == 1 and neighbours.bbox().contains(wire.center()) and cuts.is_empty():
                    eco_top.shapes(eco.layer(*M3)).insert(box)
                    return eco, box.to_dtype(dbu)
    sys.exit(f"no ECO wire on M3 in {eco_gds} has room for the planted rectangle")


def write(args):
    os.makedirs(args.folder, exist_ok=True)
    layout, box = plant(args.base_gds, args.eco_gds)
    layout.write(os.path.join(args.folder, "m3_space.gds"))
    with open(os.path.join(args.folder, "faults.txt"), "w") as handle:
        handle.write(f"m3_space\t{RULE}\t{box.left:.4f} {box.bottom:.4f} {box.right:.4f} {box.top:.4f}\n")
    print(f"m3_space: M3 rectangle ({box.left:.4f} {box.bottom:.4f})-({box.right:.4f} {box.top:.4f}), "
          f"{GAP_UM * 1000:g} nm from an ECO wire")


def expect(args):
    """The report must refuse the fault and name its rule, with every new marker of that rule at the
    rectangle. Other rules that the report names are the ECO's own and are listed."""
    fault, rule, corners = open(args.faults).readline().rstrip("\n").split("\t")
    left, bottom, right, top = (float(value) for value in corners.split())
    lines = open(args.report).read().splitlines()
    if "ECO DRC FAILED" not in lines:
        sys.exit(f"{fault}: the check did not refuse it")
    failure = lines[lines.index("ECO DRC FAILED") + 1:]
    named = {}
    for line in failure:
        found = re.match(r"^  (\S+): (\d+) marker\(s\) of the ECO clip", line)
        if found:
            named[found.group(1)] = int(found.group(2))
    if rule not in named:
        sys.exit(f"{fault}: the check did not name {rule}: " + " | ".join(failure[:3]))
    reach = SPACING_UM + 0.001
    markers = [found.group(1) for found in (re.match(rf"^    {re.escape(rule)} in tile \d+: (.*)$", line)
                                            for line in failure) if found]
    if len(markers) != named[rule]:
        sys.exit(f"{fault}: the report counts {named[rule]} {rule} markers and lists {len(markers)}")
    for marker in markers:
        numbers = [float(value) for value in re.findall(r"-?\d+\.\d+", marker)]
        xs, ys = numbers[0::2], numbers[1::2]
        if not xs or min(xs) < left - reach or max(xs) > right + reach or min(ys) < bottom - reach or max(ys) > top + reach:
            sys.exit(f"{fault}: a {rule} marker lies away from the planted rectangle: {marker}")
    print(f"refused {fault}: {rule}, {named[rule]} new marker(s) at the rectangle: {markers[0]}")
    others = sorted(name for name in named if name != rule)
    if others:
        print("  also named: " + ", ".join(f"{name} ({named[name]})" for name in others))


def main():
    parser = argparse.ArgumentParser(description="Plant a DRC fault in a copy of an ECO layout, or judge the report on it.")
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("--base-gds", required=True)
    writer.add_argument("--eco-gds", required=True)
    writer.add_argument("folder")
    judge = commands.add_parser("expect")
    judge.add_argument("report")
    judge.add_argument("faults")
    args = parser.parse_args()
    write(args) if args.command == "write" else expect(args)


if __name__ == "__main__":
    main()
