#!/usr/bin/env python3
"""How much extra hold the key inputs need flat, and which of their hold buffers that leaves needed."""
import argparse
import csv
import math
import statistics
import sys


def read_rows(path):
    try:
        with open(path, newline="") as handle:
            rows = {row["head"]: row for row in csv.DictReader(handle)}
    except OSError as error:
        sys.exit(f"cannot read {path}: {error.strerror}")
    if not rows:
        sys.exit(f"{path} has no rows")
    return rows


def pairs(items, what):
    found = {}
    for item in items:
        corner, _, path = item.partition("=")
        if not path:
            sys.exit(f"--{what} wants CORNER=CSV, not {item}")
        found[corner] = read_rows(path)
    return found


def without(row):
    return float(row["slack"]) - float(row["buffer_ps"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--groups", required=True, help="chain file of the top's hold buffer report")
    parser.add_argument("--group", required=True, help="the group of the inputs under study")
    parser.add_argument("--extra", type=float, required=True, help="extra hold that the flow's constraints give, ps")
    parser.add_argument("--margin", type=float, action="append", required=True, help="hold margin to count at, ps")
    parser.add_argument("--top", action="append", required=True, metavar="CORNER=CSV",
                        help="routed_hold_paths.tcl output of the top alone")
    parser.add_argument("--flat", action="append", required=True, metavar="CORNER=CSV",
                        help="flat_hold_paths.tcl output of the same chains")
    parser.add_argument("--list", help="also write each chain's end and the buffers it needs at each margin")
    args = parser.parse_args()

    with open(args.groups, newline="") as handle:
        heads = [row["head"] for row in csv.DictReader(handle) if row["group"] == args.group]
    if not heads:
        sys.exit(f"no chain of group {args.group} in {args.groups}")
    top = pairs(args.top, "top")
    flat = pairs(args.flat, "flat")
    if set(top) != set(flat):
        sys.exit("the top and flat files name different corners")
    for corner in top:
        missing = [head for head in heads if head not in top[corner] or head not in flat[corner]]
        if missing:
            sys.exit(f"{len(missing)} chains of {args.group} are missing at {corner}, such as {missing[0]}")
    buffers = sum(int(top[next(iter(top))][head]["count"]) for head in heads)
    print(f"{args.group}: {len(heads)} chains, {buffers} buffers")

    # FLAT AGAINST THE TOP ALONE
    # What the flat arrival asks beyond the top alone, on the same paths. The extra that flat
    # timing needs at a corner is the most of it.
    print()
    print("flat less top alone (ps): slack, launch, capture, data, check, as mean and range")
    need = {}
    for corner in top:
        cells = []
        for part in ["slack", "launch", "capture", "data", "check"]:
            if part == "slack":
                values = [without(top[corner][head]) - without(flat[corner][head]) for head in heads]
            else:
                values = [float(flat[corner][head][part]) - float(top[corner][head][part]) for head in heads]
            cells.append(f"{statistics.fmean(values):6.1f} ({min(values):.1f} to {max(values):.1f})")
            if part == "slack":
                need[corner] = max(values)
        print(f"  {corner}: " + ", ".join(cells))
    print("extra hold that flat timing needs: " + ", ".join(f"{need[corner]:.1f} ps at {corner}" for corner in top))

    # NEEDED WITHOUT THE EXTRA
    # A chain stays needed where its path, with the chain's delay taken out, the flow's extra
    # given back and the flat need charged, keeps less than the margin at some corner. The
    # buffers it then needs are estimated from the chain's mean delay per buffer.
    print()
    print(f"needed without the {args.extra:g} ps, with the flat need charged (chains, and buffers estimated)")
    print(f"{'margin':>7} {'chains':>7} {'buffers':>8}   by the corner that asks the most buffers")
    needs = {head: {} for head in heads}
    for margin in args.margin:
        chains = 0
        estimate = 0
        binding = {}
        for head in heads:
            worst = None
            for corner in top:
                row = top[corner][head]
                deficit = margin - (without(row) + args.extra - need[corner])
                if deficit <= 0:
                    continue
                per_buffer = float(row["buffer_ps"]) / int(row["count"])
                count = min(int(row["count"]), math.ceil(deficit / per_buffer))
                if worst is None or count > worst[1]:
                    worst = (corner, count)
            needs[head][margin] = worst[1] if worst else 0
            if worst:
                chains += 1
                estimate += worst[1]
                binding[worst[0]] = binding.get(worst[0], 0) + 1
        print(f"{margin:>6g}  {chains:>7} {estimate:>8}   " + ", ".join(f"{corner} {count}" for corner, count in sorted(binding.items())))

    if args.list:
        first = top[next(iter(top))]
        with open(args.list, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["head", "end", "buffers"] + [f"needed_at_{margin:g}" for margin in args.margin])
            for head in heads:
                writer.writerow([head, first[head]["end"], first[head]["count"]] + [needs[head][margin] for margin in args.margin])

if __name__ == "__main__":
    main()
