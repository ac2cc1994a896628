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
    parser.add_argument("--also", type=float, action="append",
                        help="another margin to count against, ps (default: the margin plus 10)")
    parser.add_argument("chains", nargs="+", help="chain files of one layout, one for each corner")
    args = parser.parse_args()

    margins = [args.margin] + (args.also or [args.margin + 10])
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
        entry = groups.setdefault(rows[0]["group"], [0] * (2 + 2 * len(margins)))
        buffers = int(rows[0]["buffers"])
        entry[0] += 1
        entry[1] += buffers
        for index, spare in enumerate(margins):
            if without >= spare:
                entry[2 + 2 * index] += 1
                entry[3 + 2 * index] += buffers

    print(f"chains whose worst hold path keeps {', and '.join(f'{margin:g} ps' for margin in margins)}, "
          "at every corner without them")
    labels = ["spare"] + [f"spare{margin - args.margin:+g}" for margin in margins[1:]]
    width = max(17, *(len(group) for group in groups))
    print(f"{'group':<{width}} {'chains':>7} {'buffers':>8}"
          + "".join(f" {label:>{max(7, len(label) + 1)}} {'buffers':>8}" for label in labels))
    rows = [(group, groups[group]) for group in sorted(groups)]
    totals = [sum(column) for column in zip(*(entry for _, entry in rows))]
    for group, entry in rows + [("all", totals)]:
        print(f"{group:<{width}} {entry[0]:>7} {entry[1]:>8}"
              + "".join(f" {entry[2 + 2 * index]:>{max(7, len(label) + 1)}} {entry[3 + 2 * index]:>8}"
                        for index, label in enumerate(labels)))


if __name__ == "__main__":
    main()
