#!/usr/bin/env python3
"""Count the cells of a gate netlist by kind and threshold flavour."""
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def kind(cell):
    if cell.startswith("fakeram"):
        return "macro"
    if cell.startswith(("DFF", "SDF")):
        return "flop"
    if cell.startswith("ICG"):
        return "clock gate"
    if cell.startswith(("BUF", "INV", "HB")):
        return "buffer or inverter"
    if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "physical"
    if cell.startswith("TIE"):
        return "tie"
    return "logic"


def flavour(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)] if match else "none"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    args = parser.parse_args()
    kinds = collections.Counter()
    flavours = collections.Counter()
    with open(args.netlist) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            cell = match.group(1)
            kinds[kind(cell)] += 1
            if kind(cell) not in ("macro", "physical"):
                flavours[flavour(cell)] += 1
    if not kinds:
        sys.exit(f"{args.netlist}: no cell instances found")
    cells = sum(count for name, count in kinds.items() if name not in ("macro", "physical"))
    print(f"cells {cells}")
    for name in sorted(kinds):
        print(f"{name} {kinds[name]}")
    for name in sorted(flavours):
        print(f"{name} {flavours[name]} ({100.0 * flavours[name] / cells:.1f}%)")


if __name__ == "__main__":
    main()
