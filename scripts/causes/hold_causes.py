#!/usr/bin/env python3
"""Why hold chains that routing leaves spare were inserted: estimate against routed timing."""
import argparse
import csv
import statistics
import sys


def read_rows(path, key):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        sys.exit(f"cannot read {path}: {error.strerror}")
    if not rows:
        sys.exit(f"{path} has no rows")
    return {tuple(row[name] for name in key): row for row in rows}


def number(row, name):
    return float(row[name])


def without(row):
    return number(row, "slack") - number(row, "buffer_ps")


def spread(values):
    if not values:
        return "-"
    mean = statistics.fmean(values)
    deviation = statistics.pstdev(values) if len(values) > 1 else 0.0
    return f"{mean:6.1f} {deviation:5.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--margin", type=float, required=True, help="hold margin of the repair, ps")
    parser.add_argument("--groups", required=True, help="chain file of the hold buffer report, for the groups")
    parser.add_argument("--routed", action="append", required=True, metavar="CORNER=CSV",
                        help="routed_hold_paths.tcl output of one corner; the first names the corner that the "
                             "estimates are set against")
    parser.add_argument("--estimate", action="append", required=True, metavar="LABEL=SCENE=CSV",
                        help="estimate_hold_paths.tcl output and the scene to read; in the order of the split")
    args = parser.parse_args()

    groups = {head: row["group"] for (head,), row in read_rows(args.groups, ["head"]).items()}
    routed = {}
    for item in args.routed:
        corner, _, path = item.partition("=")
        routed[corner] = {head: row for (head,), row in read_rows(path, ["head"]).items()}
    heads = set(groups)
    for corner, rows in routed.items():
        if set(rows) != heads:
            sys.exit(f"the routed {corner} file and the group file list different chains")
    estimates = []
    for item in args.estimate:
        label, scene, path = item.split("=", 2)
        rows = {head: row for (head, row_scene), row in read_rows(path, ["head", "scene"]).items() if row_scene == scene}
        if set(rows) != heads:
            sys.exit(f"{path} has no {scene} row for every chain")
        estimates.append((label, rows))

    # SPARE CHAINS
    # As the hold buffer report counts them: the worst path through the chain keeps the margin
    # at every routed corner with the chain's own delay taken out.
    spare = {head for head in heads if min(without(rows[head]) for rows in routed.values()) >= args.margin}
    corner = next(iter(routed))
    final = routed[corner]
    print(f"{len(spare)} of {len(heads)} chains spare at {args.margin:g} ps, "
          f"{sum(int(final[head]['count']) for head in spare)} of "
          f"{sum(int(final[head]['count']) for head in heads)} buffers; the figures below are at {corner}")

    # WHERE THE ESTIMATE PUT THEM
    first_label, first = estimates[0]
    print()
    print(f"spare chains (and their buffers) by their slack without the chain in the estimate '{first_label}' "
          f"({corner}); chains whose end had a worse path there, and chains with buffers standing there")
    bands = [("under 0", -1e9, 0.0), (f"0 to {args.margin:g}", 0.0, args.margin), (f"{args.margin:g} and more", args.margin, 1e9)]
    width = max(len(group) for group in groups.values())
    print(f"{'group':<{width}} {'spare':>6}" + "".join(f" {label:>12}" for label, _, _ in bands)
          + f" {'end worse':>10} {'standing':>9}")
    by_group = {}
    for head in spare:
        by_group.setdefault(groups[head], []).append(head)
    for group in sorted(by_group) + ["all"]:
        members = sorted(spare) if group == "all" else by_group[group]
        counts = []
        for _, low, high in bands:
            band = [head for head in members if low <= without(first[head]) < high]
            counts.append(f"{len(band)}/{sum(int(final[head]['count']) for head in band)}")
        worse = sum(number(first[head], "worst_slack") < number(first[head], "slack") - 0.05 for head in members)
        standing = sum(int(first[head]["standing"]) > 0 for head in members)
        print(f"{group:<{width}} {len(members):>6}" + "".join(f" {count:>12}" for count in counts)
              + f" {worse:>10} {standing:>9}")

    # SPLIT OF THE DIFFERENCE
    # From each estimate to the next, then from the last to the routed layout, the change of the
    # slack without the chain, with each step split into the clock at launch, the clock at
    # capture, the data path and what the check asks (hold time, pessimism removal, uncertainty).
    # The chains that routing still needs are split the same way, for contrast.
    # The same change for all spare chains, by their band in the first estimate.
    print()
    print(f"spare chains by band in '{first_label}': change from '{first_label}' to routed, mean and deviation (ps)")
    band_parts = ["slack", "launch", "capture", "data", "check"]
    print(f"{'band':<12} {'chains':>6}" + "".join(f" {part:>12}" for part in band_parts))
    for label, low, high in bands:
        members = [head for head in spare if low <= without(first[head]) < high]
        cells = []
        for part in band_parts:
            if part == "slack":
                values = [without(final[head]) - without(first[head]) for head in members]
            else:
                values = [number(final[head], part) - number(first[head], part) for head in members]
            cells.append(spread(values))
        print(f"{label:<12} {len(members):>6}" + "".join(f" {cell:>12}" for cell in cells))

    needed_by_group = {}
    for head in heads - spare:
        needed_by_group.setdefault(groups[head], []).append(head)
    parts = ["slack", "launch", "capture", "data", "check", "crpr", "hold_time"]
    steps = [label for label, _ in estimates] + ["routed"]
    pairs = list(zip(estimates, estimates[1:] + [("routed", final)]))
    for title, sets in (("spare", by_group), ("still needed", needed_by_group)):
        print()
        print(f"{title} chains: slack without the chain, mean and deviation (ps), at each step")
        print(f"{'group':<{width}} {'chains':>6}" + "".join(f" {label[:12]:>12}" for label in steps))
        for group in sorted(sets) + ["all"]:
            members = sorted(head for values in sets.values() for head in values) if group == "all" else sets[group]
            cells = [spread([without(rows[head]) for head in members]) for _, rows in estimates]
            cells.append(spread([without(final[head]) for head in members]))
            print(f"{group:<{width}} {len(members):>6}" + "".join(f" {cell:>12}" for cell in cells))
        for (label_a, rows_a), (label_b, rows_b) in pairs:
            print(f"  change from '{label_a}' to '{label_b}', mean and deviation (ps); slack rises with launch and "
                  "data and falls with capture and check")
            print(f"  {'group':<{width}} {'chains':>6}" + "".join(f" {part:>12}" for part in parts))
            for group in sorted(sets) + ["all"]:
                members = sorted(head for values in sets.values() for head in values) if group == "all" else sets[group]
                cells = []
                for part in parts:
                    if part == "slack":
                        values = [without(rows_b[head]) - without(rows_a[head]) for head in members]
                    else:
                        values = [number(rows_b[head], part) - number(rows_a[head], part) for head in members]
                    cells.append(spread(values))
                print(f"  {group:<{width}} {len(members):>6}" + "".join(f" {cell:>12}" for cell in cells))

if __name__ == "__main__":
    main()
