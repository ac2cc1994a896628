#!/usr/bin/env python3
"""Count the standard cells of one or more DEFs and fail when SLVT cells pass a given share."""
import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def count(def_file):
    cells = 0
    slvt = 0
    inside = False
    with open(def_file) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = COMPONENT.match(line) if inside else None
            if not match:
                continue
            master = match.group(2)
            if not master.endswith(("_R", "_L", "_SL")) or master.startswith(PHYSICAL):
                continue
            cells += 1
            if master.endswith("_SL"):
                slvt += 1
    if cells == 0:
        sys.exit(f"{def_file}: no standard cells found")
    return cells, slvt


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    parser.add_argument("layouts", nargs="+", metavar="DEF[:COPIES]",
                        help="a DEF, with the number of its instances in the design when more than one")
    args = parser.parse_args()

    failed = False
    total_cells = 0
    total_slvt = 0
    for layout in args.layouts:
        name, _, copies = layout.partition(":")
        copies = int(copies) if copies else 1
        cells, slvt = count(name)
        share = 100.0 * slvt / cells
        verdict = "pass" if share <= args.limit else "FAIL"
        failed |= verdict != "pass"
        print(f"{name}: SLVT {slvt} of {cells} cells, {share:.1f}% against {args.limit:.0f}%: {verdict}")
        total_cells += copies * cells
        total_slvt += copies * slvt

    if len(args.layouts) > 1:
        share = 100.0 * total_slvt / total_cells
        verdict = "pass" if share <= args.limit else "FAIL"
        failed |= verdict != "pass"
        print(f"whole design: SLVT {total_slvt} of {total_cells} cells, {share:.1f}% against {args.limit:.0f}%: {verdict}")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
