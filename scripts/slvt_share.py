#!/usr/bin/env python3
"""Fail when SLVT cells are more than a given share of the standard cells in a DEF."""
import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    parser.add_argument("def_file")
    args = parser.parse_args()
    cells = 0
    slvt = 0
    inside = False
    with open(args.def_file) as layout:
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
        sys.exit(f"{args.def_file}: no standard cells found")
    share = 100.0 * slvt / cells
    verdict = "pass" if share <= args.limit else "FAIL"
    print(f"SLVT {slvt} of {cells} cells, {share:.1f}% against {args.limit:.0f}%: {verdict}")
    if verdict != "pass":
        sys.exit(1)


if __name__ == "__main__":
    main()
