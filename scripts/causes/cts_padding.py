#!/usr/bin/env python3
"""The hold buffers of one repair, by endpoint group: the miss they were put in for, and the routed chains that hold them."""
import argparse
import csv
import statistics
import sys


def read_rows(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        sys.exit(f"cannot read {path}: {error.strerror}")
    if not rows:
        sys.exit(f"{path} has no rows")
    return rows


def summary(values):
    if not values:
        return "-"
    return f"{statistics.fmean(values):6.1f} ({min(values):.1f} to {max(values):.1f})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--margin", type=float, required=True, help="hold margin of the flow at this level, ps")
    parser.add_argument("--also", type=float, action="append", default=[], help="another margin to count spares at, ps")
    parser.add_argument("--before", required=True, help="endpoint slacks before the repair (cts_hold_trial.tcl)")
    parser.add_argument("--after", required=True, help="chains after the repair (cts_hold_trial.tcl)")
    parser.add_argument("--groups", required=True, help="chain file of the hold buffer report on the routed layout")
    parser.add_argument("--routed", action="append", required=True, metavar="CSV",
                        help="routed_hold_paths.tcl output of the routed layout, one for each corner")
    parser.add_argument("--names", help="hold buffers that the flow's own stage added, one name a line, to compare")
    args = parser.parse_args()

    before = {row["end"]: min(float(row["slow"]), float(row["fast"])) for row in read_rows(args.before)}
    added = {}
    for row in read_rows(args.after):
        for name in row["new_members"].split():
            added[name] = row
    if not added:
        sys.exit(f"{args.after} lists no new hold buffer")
    if args.names:
        with open(args.names) as handle:
            flow = {line.split()[0] for line in handle if line.strip()}
        print(f"{len(added)} buffers added here, {len(flow)} by the flow's stage, {len(set(added) & flow)} of them "
              f"by the same name")

    # ROUTED CHAINS
    groups = {row["head"]: row["group"] for row in read_rows(args.groups)}
    corners = [{row["head"]: row for row in read_rows(path)} for path in args.routed]
    owner = {}
    for head, row in corners[0].items():
        for name in row["members"].split():
            owner[name] = head
    lost = [name for name in added if name not in owner]
    print(f"{len(added)} buffers added by the repair, {len(lost)} of them gone from the routed layout")

    # BY GROUP
    # A buffer takes the group of the routed chain that holds it. The miss is the endpoint's
    # worst hold slack at either scene just before the repair, against the margin.
    by_group = {}
    for name, row in added.items():
        if name in owner:
            by_group.setdefault(groups[owner[name]], []).append(name)
    width = max(17, *(len(group) for group in by_group))
    print()
    print(f"endpoints padded and their hold slack before the repair (ps, the worse scene), against {args.margin:g} ps")
    print(f"{'group':<{width}} {'buffers':>7} {'ends':>5} {'under 0':>8} {'under margin':>13}   slack before")
    for group in sorted(by_group):
        ends = {added[name]["end"] for name in by_group[group]}
        slacks = [before.get(end, 100.0) for end in ends]
        print(f"{group:<{width}} {len(by_group[group]):>7} {len(ends):>5} {sum(value < 0 for value in slacks):>8} "
              f"{sum(value < args.margin for value in slacks):>13}   {summary(slacks)}")

    print()
    margins = [args.margin] + args.also
    print("the routed chains that hold these buffers: slack without the chain (ps, the worse corner), and the "
          "chains and buffers that keep each margin without it")
    print(f"{'group':<{width}} {'chains':>6} {'buffers':>7} {'of them here':>12}   {'slack without':<28}"
          + "".join(f" {f'spare at {margin:g}':>13}" for margin in margins))
    for group in sorted(by_group):
        heads = sorted({owner[name] for name in by_group[group]})
        counts = [int(corners[0][head]["count"]) for head in heads]
        worst = {head: min(float(rows[head]["slack"]) - float(rows[head]["buffer_ps"]) for rows in corners) for head in heads}
        spares = []
        for margin in margins:
            spare = [head for head in heads if worst[head] >= margin]
            spares.append(f"{len(spare)}/{sum(int(corners[0][head]['count']) for head in spare)}")
        print(f"{group:<{width}} {len(heads):>6} {sum(counts):>7} {len(by_group[group]):>12}   "
              f"{summary(list(worst.values())):<28}" + "".join(f" {spare:>13}" for spare in spares))


if __name__ == "__main__":
    main()
