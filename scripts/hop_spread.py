#!/usr/bin/env python3
"""Derate spread at the hop-end registers, from the clock depth reports at SS and FF."""
import argparse
import os
import statistics
import sys

CORNERS = ("ss", "ff")
GROUP_HEADER = "derate spread at the clock pins"
COPY_HEADER = "derate spread at the port registers of each copy"

# Rows of the table: label, report, group in that report
LEVEL_ROWS = (
    ("slice capture registers (in_*), alone", "slice", "capture"),
    ("slice launch registers (out_*), alone", "slice", "launch"),
    ("top registers launching into u_slice0", "top", "launch into u_slice0"),
    ("top registers capturing from u_slice7", "top", "capture from u_slice7"),
)


def section(path, header):
    """Lines of the table under header, up to the next blank line."""
    if not os.path.isfile(path):
        sys.exit(f"missing report {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    starts = [index for index, line in enumerate(lines) if line.startswith(header)]
    if not starts:
        sys.exit(f"{path} has no section '{header}'")
    rows = []
    for line in lines[starts[0] + 2:]:
        if not line.strip():
            break
        rows.append(line)
    if not rows:
        sys.exit(f"{path}: section '{header}' is empty")
    return rows


def group_spread(path, group):
    """Register count, mean, min and max of one group's spread."""
    for line in section(path, GROUP_HEADER):
        label, numbers = line[:28].strip(), line[28:].split()
        if label == group:
            if len(numbers) != 4:
                sys.exit(f"{path}: cannot read '{line}'")
            return int(numbers[0]), *(float(number) for number in numbers[1:])
    sys.exit(f"{path} has no spread for group '{group}'")


def copy_spreads(path):
    """Per copy: (count, mean, min, max) of the capture and of the launch registers."""
    copies = {}
    for line in section(path, COPY_HEADER):
        fields = line.split()
        if len(fields) != 9:
            sys.exit(f"{path}: cannot read '{line}'")
        values = [int(fields[1]), *map(float, fields[2:5]), int(fields[5]), *map(float, fields[6:9])]
        copies[fields[0]] = (tuple(values[:4]), tuple(values[4:]))
    return copies


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder of the clock depth reports")
    args = parser.parse_args()

    # Per row: register count and, for each corner, mean, min and max
    rows = {}
    for label, report, group in LEVEL_ROWS:
        spreads = [group_spread(os.path.join(args.folder, f"{report}_{corner}.txt"), group) for corner in CORNERS]
        rows[label] = [str(spreads[0][0])] + [value for spread in spreads for value in spread[1:]]
    flat = [copy_spreads(os.path.join(args.folder, f"flat_{corner}.txt")) for corner in CORNERS]
    for index, label in enumerate(("slice capture registers, flat", "slice launch registers, flat")):
        values = []
        for copies in flat:
            ends = [pair[index] for pair in copies.values()]
            values += [statistics.mean(end[1] for end in ends), min(end[2] for end in ends),
                       max(end[3] for end in ends)]
        ends = [pair[index] for pair in flat[0].values()]
        rows[label] = [f"{sum(end[0] for end in ends)} in {len(ends)}"] + values

    print("derate spread at the hop-end registers, late minus early clock arrival (ps)")
    width = max(len(label) for label in rows)
    print(f"{'registers':<{width}} {'count':>10}" + "".join(
        f" {corner.upper() + ' ' + column:>8}" for corner in CORNERS for column in ("mean", "min", "max")))
    for label, values in rows.items():
        print(f"{label:<{width}} {values[0]:>10}" + "".join(f" {value:8.1f}" for value in values[1:]))


if __name__ == "__main__":
    main()
