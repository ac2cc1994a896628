#!/usr/bin/env python3
"""Which endpoints a hold repair pads, by their slack before it, against what routing needs."""
import argparse
import csv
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--margin", type=float, required=True, help="hold margin of the repair, ps")
    parser.add_argument("--before", required=True, help="endpoint slacks before the repair (repair_target.tcl)")
    parser.add_argument("--trial", action="append", required=True, metavar="LABEL=CSV",
                        help="new chains of one repair (repair_target.tcl)")
    parser.add_argument("--routed", action="append", required=True, metavar="CSV",
                        help="routed_hold_paths.tcl output, one for each corner")
    args = parser.parse_args()

    before = {}
    for row in read_rows(args.before):
        before[row["end"]] = min(float(value) for key, value in row.items() if key != "end")
    bands = [(-1e9, 0.0), (0.0, args.margin), (args.margin, 10.0), (10.0, 15.0), (15.0, 20.0), (20.0, 25.0),
             (25.0, 30.0), (30.0, 1e9)]
    names = ["<0" if low < -1e8 else f"{low:g}+" if high > 1e8 else f"{low:g}-{high:g}" for low, high in bands]
    print(f"endpoints by their worst hold slack before the repair (ps, the worse scene), {len(before)} in all "
          "up to 100 ps")
    print(f"{'':<14}" + "".join(f" {name:>7}" for name in names))
    print(f"{'endpoints':<14}" + "".join(f" {sum(low <= value < high for value in before.values()):>7}"
                                       for low, high in bands))

    # ROUTED NEED
    # An endpoint needs its chain where the worst path through the chain keeps less than the
    # margin at some routed corner with the chain's delay taken out.
    routed = {}
    for path in args.routed:
        for row in read_rows(path):
            value = float(row["slack"]) - float(row["buffer_ps"])
            routed[row["end"]] = min(value, routed.get(row["end"], value))
    needed = {end for end, value in routed.items() if value < args.margin}

    for item in args.trial:
        label, _, path = item.partition("=")
        padded = {}
        covered = set()
        for row in read_rows(path):
            covered.add(row["end"])
            if int(row["new"]):
                padded[row["end"]] = padded.get(row["end"], 0) + int(row["new"])
        print(f"{label + ' ends':<14}" + "".join(f" {sum(low <= before.get(end, 100.0) < high for end in padded):>7}"
                                                for low, high in bands)
              + f"   {sum(padded.values())} buffers on {len(padded)} endpoints")
        missing = sorted(routed[end] for end in needed if end not in covered)
        below = sum(value < 0 for value in missing)
        worst = f", worst {missing[0]:.1f} ps" if missing else ""
        print(f"{'':<14} {len(missing)} of the {len(needed)} endpoints that the routed layout needs padded have "
              f"no chain here; {below} of them keep under 0 ps routed without their chain{worst}")

if __name__ == "__main__":
    main()
