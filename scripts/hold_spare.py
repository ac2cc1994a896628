#!/usr/bin/env python3
"""Hold buffer chains that the final layout no longer needs at any corner."""
import argparse
import csv
import sys


def read_chains(path):
    with open(path, newline="") as handle:
        return {row["head"]: row for row in csv.DictReader(handle)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--margin", type=float, required=True, help="hold margin of the repair, ps")
    parser.add_argument("chains", nargs="+", help="chain files of one layout, one for each corner")
    args = parser.parse_args()

    corners = [read_chains(path) for path in args.chains]
    heads = set(corners[0])
    if not heads or any(set(corner) != heads for corner in corners[1:]):
        sys.exit("the chain files do not list the same chains")

    # A chain is spare where its worst path keeps the margin at every corner with the chain's
    # own delay taken out. Removing it also unloads its driver, which this leaves out.
    groups = {}
    for head in heads:
        rows = [corner[head] for corner in corners]
        without = min(float(row["slack_ps"]) - float(row["buffer_ps"]) for row in rows)
        entry = groups.setdefault(rows[0]["group"], [0, 0, 0, 0, 0, 0])
        buffers = int(rows[0]["buffers"])
        entry[0] += 1
        entry[1] += buffers
        for column, spare in ((2, args.margin), (4, args.margin + 10)):
            if without >= spare:
                entry[column] += 1
                entry[column + 1] += buffers

    print(f"chains whose worst hold path keeps {args.margin:g} ps, and {args.margin + 10:g} ps, at every corner without them")
    print(f"{'group':<17} {'chains':>7} {'buffers':>8} {'spare':>7} {'buffers':>8} {'spare+10':>9} {'buffers':>8}")
    totals = [0] * 6
    for group in sorted(groups):
        entry = groups[group]
        totals = [total + value for total, value in zip(totals, entry)]
        print(f"{group:<17} {entry[0]:>7} {entry[1]:>8} {entry[2]:>7} {entry[3]:>8} {entry[4]:>9} {entry[5]:>8}")
    print(f"{'all':<17} {totals[0]:>7} {totals[1]:>8} {totals[2]:>7} {totals[3]:>8} {totals[4]:>9} {totals[5]:>8}")


if __name__ == "__main__":
    main()
