#!/usr/bin/env python3
"""Clock tree leaves before and after the trunk rebuild: cells, fanout, load and the smallest cell that meets a slew aim."""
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


def is_leaf(row):
    return row["kind"] == "buffer" and int(row["buffers"]) == 0 and int(row["gates"]) == 0


def load(row):
    return float(row["pin_ff"]) + float(row["wire_ff"])


def span(values, digits=1):
    return f"{min(values):.{digits}f}-{max(values):.{digits}f} ({statistics.fmean(values):.{digits}f})"


def tree_summary(label, rows):
    buffers = [row for row in rows if row["kind"] == "buffer"]
    gates = [row for row in rows if row["kind"] == "gate"]
    leaves = [row for row in buffers if is_leaf(row)]
    print(f"{label}: {len(buffers)} buffers, {len(gates)} clock gates, {len(leaves)} leaf buffers")
    print(f"  {'leaf cell':<24} {'count':>5}  {'fanout':<16} {'load fF':<20} {'slew ps':<20}")
    by_master = {}
    for row in leaves:
        by_master.setdefault(row["master"], []).append(row)
    for master, group in sorted(by_master.items(), key=lambda item: -len(item[1])):
        print(f"  {master:<24} {len(group):>5}  {span([int(row['fanout']) for row in group], 0):<16} "
              f"{span([load(row) for row in group]):<20} {span([float(row['slew_ps']) for row in group]):<20}")
    inner = {}
    for row in buffers:
        if not is_leaf(row):
            inner[row["master"]] = inner.get(row["master"], 0) + 1
    print("  other buffers: " + ", ".join(f"{count} {master}" for master, count in sorted(inner.items(), key=lambda item: -item[1])))
    kinds = {}
    for row in gates:
        kinds[row["master"]] = kinds.get(row["master"], 0) + 1
    print("  clock gates: " + ", ".join(f"{count} {master}" for master, count in sorted(kinds.items(), key=lambda item: -item[1])))
    fanout_bins = [(1, 8), (9, 16), (17, 24), (25, 32), (33, 64)]
    load_bins = [(0, 5), (5, 10), (10, 15), (15, 20), (20, 25), (25, 30), (30, 100)]
    print("  leaves by fanout: " + ", ".join(f"{low}-{high}: {sum(low <= int(row['fanout']) <= high for row in leaves)}"
                                           for low, high in fanout_bins))
    print("  leaves by load (fF): " + ", ".join(f"{low}-{high}: {sum(low <= load(row) < high for row in leaves)}"
                                              for low, high in load_bins))
    return {row["name"]: row for row in rows}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--first", required=True, help="tree after the first pass (clock_leaves.tcl)")
    parser.add_argument("--rebuilt", required=True, help="tree after the trunk rebuild (clock_leaves.tcl)")
    parser.add_argument("--sweep", help="leaf slews by cell (clock_leaves.tcl)")
    parser.add_argument("--aim", type=float, action="append", default=[], help="slew aim at the registers, ps")
    args = parser.parse_args()

    first = tree_summary("first pass", read_rows(args.first))
    rebuilt = tree_summary("after the trunk rebuild", read_rows(args.rebuilt))

    # STANDING LEAVES
    # Leaves of the first pass that the rebuild kept by name, and the cells they ended with.
    changes = {}
    for name, row in rebuilt.items():
        if name in first and is_leaf(row) and is_leaf(first[name]):
            key = (first[name]["master"], row["master"])
            changes[key] = changes.get(key, 0) + 1
    print()
    print(f"leaves standing from the first pass: {sum(changes.values())}")
    for (before, after), count in sorted(changes.items(), key=lambda item: -item[1]):
        print(f"  {count:>4}  {before} -> {after}")

    if args.sweep:
        rows = read_rows(args.sweep)
        areas = rows[0]
        if areas["name"] != "area_um2":
            sys.exit(f"{args.sweep} has no area row")
        sizes = [key for key in areas if key not in ("name", "master", "fanout")]
        leaves = rows[1:]
        own_area = sum(float(areas[row["master"]]) for row in leaves if row["master"] in areas)
        print()
        print(f"{len(leaves)} leaves of the rebuilt tree, {own_area:.1f} um2 in the cells they have "
              "(of those swept)")
        for aim in args.aim:
            for flavour in sorted({size.rsplit('_', 1)[1] for size in sizes}):
                picks = {}
                area = 0.0
                for row in leaves:
                    pick = next((size for size in sizes if size.endswith("_" + flavour) and float(row[size]) <= aim), None)
                    picks[pick] = picks.get(pick, 0) + 1
                    area += float(areas[pick]) if pick else float(areas[row["master"]]) if row["master"] in areas else 0.0
                print(f"  smallest {flavour} cell with a slew of {aim:g} ps or less at the loads ({area:.1f} um2): "
                      + ", ".join(f"{count} {pick or 'none'}" for pick, count in sorted(picks.items(), key=lambda item: -item[1])))


if __name__ == "__main__":
    main()
