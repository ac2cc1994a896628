#!/usr/bin/env python3
"""Report the most nets that global routing sends across any level of each SRAM channel."""
import argparse
import re
import sys

PITCH = {"M3": 0.036, "M5": 0.048}


def read_macros(def_path):
    units = None
    macros = []
    sizes = {"fakeram_256x64": (16.72, 42.0)}
    component = re.compile(r"^\s*-\s+(\S+)\s+(fakeram\S*).*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    with open(def_path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = component.match(line)
            if match:
                width, height = sizes[match.group(2)]
                if match.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x = int(match.group(3)) / units
                y = int(match.group(4)) / units
                macros.append((x, y, x + width, y + height))
    if not macros:
        sys.exit(f"{def_path}: no macros")
    return units, macros


# A channel is the gap between two macros of one row; M3 and M5 are its vertical layers.
def channels(macros, widest):
    found = []
    for left in macros:
        for right in macros:
            gap = right[0] - left[2]
            if left[1] == right[1] and 0 < gap <= widest:
                found.append((left[2], left[1], right[0], left[3]))
    return sorted(found, key=lambda box: (-box[1], box[0]))


def read_guides(guide_path, units):
    guides = {}
    with open(guide_path) as text:
        net = None
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "(":
                continue
            if words[0] == ")":
                net = None
                continue
            if len(words) == 1:
                net = words[0]
                continue
            x1, y1, x2, y2 = (int(value) / units for value in words[:4])
            guides.setdefault(words[4], []).append((net, x1, y1, x2, y2))
    return guides


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--limit", type=float, default=60.0, help="largest share of tracks in percent")
    args = parser.parse_args()
    units, macros = read_macros(args.def_path)
    boxes = channels(macros, 10.0)
    if not boxes:
        sys.exit("no channels between macros")
    guides = read_guides(args.guides, units)
    worst = 0.0
    print("channel x range      y range       M3 nets/tracks   M5 nets/tracks")
    for left, bottom, right, top in boxes:
        line = f"{left:7.2f}-{right:7.2f} {bottom:6.2f}-{top:6.2f}"
        for layer in ("M3", "M5"):
            inside = [(net, y1, y2) for net, x1, y1, x2, y2 in guides.get(layer, [])
                      if x1 < right - 0.05 and x2 > left + 0.05 and net not in ("VDD", "VSS")]
            crossing = 0
            step = 0.5
            cut = bottom + step
            while cut < top:
                crossing = max(crossing, len({net for net, y1, y2 in inside if y1 < cut < y2}))
                cut += step
            tracks = int((right - left) / PITCH[layer])
            share = 100.0 * crossing / tracks
            worst = max(worst, share)
            line += f"   {crossing:4d}/{tracks:3d} {share:5.1f}%"
        print(line)
    verdict = "pass" if worst <= args.limit else "FAIL"
    print(f"fullest channel layer {worst:.1f}% of its tracks against {args.limit:.0f}%: {verdict}")
    if verdict != "pass":
        sys.exit(1)


if __name__ == "__main__":
    main()
