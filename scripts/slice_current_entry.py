#!/usr/bin/env python3
"""Show where a drop analysis of the top puts each slice's current on the slice's supply straps."""

import argparse
import collections
import re
import sys

ORIENTATIONS = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}


def read_slices(def_file, master):
    units = None
    slices = {}
    with open(def_file) as layout:
        for line in layout:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = re.match(rf"\s*- (\S+) {master} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;", line)
            if match:
                name, x, y, orient = match.groups()
                slices[name] = (float(x) / units, float(y) / units, ORIENTATIONS[orient])
    if not slices:
        sys.exit(f"no instance of {master} in {def_file}")
    return slices


def read_pins(lef_file, master, net):
    text = open(lef_file).read()
    macro = text[text.index(f"MACRO {master}"):text.index(f"END {master}")]
    width, height = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+)", macro).groups())
    pin = macro[macro.index(f"PIN {net}\n"):macro.index(f"END {net}\n")]
    rects = [tuple(float(value) for value in match)
             for match in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", pin)]
    if not rects:
        sys.exit(f"{master} has no shapes of {net} in {lef_file}")
    return width, height, rects


def place(origin, orient, size, x, y):
    x0, y0 = origin
    width, height = size
    if orient in ("MY", "R180"):
        x = width - x
    if orient in ("MX", "R180"):
        y = height - y
    return round(x0 + x, 4), round(y0 + y, 4)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="folder with NET.current.csv and NET.voltage.csv")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="the slice's abstract")
    parser.add_argument("--slice", default="lpm_slice")
    parser.add_argument("--net", required=True)
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--slice-mw", type=float, required=True)
    parser.add_argument("--sheet", type=float, required=True, help="M5 sheet resistance, ohms a square")
    args = parser.parse_args()

    slices = read_slices(args.def_file, args.slice)
    width, height, rects = read_pins(args.lef, args.slice, args.net)
    strap_width = rects[0][2] - rects[0][0]
    boxes = {}
    for name, (x0, y0, orient) in slices.items():
        low = place((x0, y0), orient, (width, height), 0, 0)
        high = place((x0, y0), orient, (width, height), width, height)
        boxes[name] = (min(low[0], high[0]), min(low[1], high[1]), max(low[0], high[0]), max(low[1], high[1]))

    # CURRENT FILE
    # Only M5 pieces and the M5 to M6 cuts over the slices matter here.
    segments = collections.defaultdict(list)
    stacks = collections.defaultdict(list)
    with open(f"{args.ir}/{args.net}.current.csv") as currents:
        header = next(currents)
        if not header.startswith("Node0 Layer"):
            sys.exit(f"{args.ir}/{args.net}.current.csv: unexpected header {header.strip()}")
        for line in currents:
            if not line.startswith("M5,"):
                continue
            layer0, x0, y0, layer1, x1, y1, amps = line.rstrip().split(",")
            start = (round(float(x0), 4), round(float(y0), 4))
            end = (round(float(x1), 4), round(float(y1), 4))
            if layer1 == "M5":
                segments[start].append((end, float(amps)))
                segments[end].append((start, float(amps)))
            elif layer1 == "M6":
                stacks[start].append(float(amps))

    voltages = {}
    with open(f"{args.ir}/{args.net}.voltage.csv") as file:
        next(file)
        for line in file:
            instance, _, _, x, y, volts = line.rstrip().split(",")
            if instance in slices:
                voltages[instance] = (float(x), float(y), float(volts))

    slice_amps = args.slice_mw / 1000 / args.volts
    print(f"{args.net}: each slice draws {1000 * slice_amps:.2f} mA, {len(rects)} pin shapes of "
          f"{strap_width:.3f} um, M5 at {args.sheet} ohm a square")
    print("slice     voltage at the slice's node  strap midpoints (on a stack)  mA in   mA each"
          "    M5 drop beside them (mV)  stacks  mA through the two middle rows")
    failures = 0
    for name in sorted(slices):
        x0, y0, orient = slices[name]
        box = boxes[name]
        entries = []
        drops = []
        merged = 0
        for rect in rects:
            # The solver merges a midpoint that lies within its node pitch of a via stack into
            # the stack's node, so the nearest node of the strap stands for it.
            middle = place((x0, y0), orient, (width, height), (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
            near = [point for point in segments if point[0] == middle[0] and abs(point[1] - middle[1]) < 1.0]
            if not near:
                continue
            node = min(near, key=lambda point: abs(point[1] - middle[1]))
            merged += node != middle
            pieces = segments[node]
            entries.append(sum(amps for _, amps in pieces) + sum(stacks.get(node, [])))
            for end, amps in pieces:
                length = abs(end[1] - node[1]) + abs(end[0] - node[0])
                drops.append(amps * args.sheet * length / strap_width)
        if not entries:
            print(f"{name}: no M5 node at the middle of any of its {args.net} pin shapes")
            failures += 1
            continue
        inside = {point: sum(amps) for point, amps in stacks.items()
                  if box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]}
        middle_y = (box[1] + box[3]) / 2
        rows = sorted({point[1] for point in inside}, key=lambda y: abs(y - middle_y))[:2]
        near = sum(amps for point, amps in inside.items() if point[1] in rows)
        node = voltages.get(name, (0, 0, float("nan")))
        print(f"{name:10}{node[2]:.6f} at ({node[0]:.3f}, {node[1]:.3f})  {len(entries):2d} of {len(rects)}"
              f" ({merged:2d})                 {1000 * sum(entries):6.2f}  {1000 * min(entries):.2f}-{1000 * max(entries):.2f}"
              f"  {min(drops) * 1000:5.1f} to {max(drops) * 1000:5.1f}                "
              f"{len(inside):5d}  {1000 * near:6.2f} of {1000 * sum(inside.values()):.2f}"
              f" (y {', '.join(f'{y:g}' for y in sorted(rows))})")
    if failures:
        sys.exit(f"{failures} slices have no current at their strap midpoints")


if __name__ == "__main__":
    main()
