#!/usr/bin/env python3
"""Allowances that the slice's flow constraints need on its hop outputs, from the slice alone and flat."""
import argparse
import math
import re
import sys
from collections import defaultdict

EDGES = ("rise", "fall")
CHECKS = ("hold", "setup")


def fail(text):
    sys.exit(f"HOP ALLOWANCES FAILED: {text}")


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) and abs(value) < 1e6 else None


def read_allowances(path):
    text = open(path).read()
    found = {}
    for check, name in (("hold", "flat_hold_allowance"), ("setup", "flat_setup_allowance")):
        values = re.findall(rf"^\s*set\s+{name}\s+(\S+)\s*$", text, re.M)
        if len(values) != 1 or number(values[0]) is None:
            fail(f"{path} must set {name} once to a number, found {values}")
        found[check] = float(values[0])
    return found


def read_budgets(path):
    budgets = {}
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#") or words[0] == "mode":
            continue
        if len(words) >= 6 and words[2] == "output":
            budgets[(words[0], words[1])] = (float(words[4]), float(words[5]))
    values = set(budgets.values())
    if not values:
        fail(f"{path} gives no output budget")
    if len(values) != 1:
        fail(f"{path} gives the outputs more than one budget: {sorted(budgets.items())}")
    latest, earliest = values.pop()
    return latest, earliest


def rows(path, columns):
    found = []
    for number_of_line, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != columns:
            fail(f"{path}:{number_of_line}: cannot read '{line.strip()}'")
        found.append(words)
    if not found:
        fail(f"{path} holds no hop output")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--budgets", required=True)
    parser.add_argument("--alone", nargs=2, required=True, metavar=("FAST", "SLOW"))
    parser.add_argument("--flat", nargs="+", required=True)
    parser.add_argument("--hold-allowance", type=float)
    parser.add_argument("--setup-allowance", type=float)
    parser.add_argument("--tolerance", type=float, default=0.5)
    parser.add_argument("--table", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    in_file = read_allowances(arguments.constraints)
    allowance = dict(in_file)
    if arguments.hold_allowance is not None:
        allowance["hold"] = arguments.hold_allowance
    if arguments.setup_allowance is not None:
        allowance["setup"] = arguments.setup_allowance
    latest, earliest = read_budgets(arguments.budgets)

    # SLICE ALONE
    # Distance of each edge from the mean, and the allowance that the constraints applied,
    # read back from the required time, which must be the one the file gives.
    alone = {}
    alone_mean = {}
    for check, corner, path in (("hold", "fast", arguments.alone[0]), ("setup", "slow", arguments.alone[1])):
        for words in rows(path, 13):
            if words[0] != corner or words[1] != "flow":
                fail(f"{path} holds {words[0]} in {words[1]} mode, not {corner} in the flow's mode")
            pin = words[3]
            mean = float(words[4])
            alone_mean[check] = mean
            for index, edge in enumerate(EDGES):
                side = 0 if check == "hold" else 2
                arrival = number(words[5 + side + index])
                required = number(words[9 + side + index])
                if arrival is None or required is None:
                    fail(f"{path}: {pin} has no {check} arrival on its {edge}")
                if check == "hold":
                    applied = required - mean - earliest
                else:
                    applied = mean + latest - required
                if abs(applied - in_file[check]) > 0.01:
                    fail(f"{path}: {pin} {edge} was held with a {check} allowance of {applied:.2f} ps, "
                         f"the constraints give {in_file[check]:g} ps")
                alone[(check, pin, edge)] = arrival - mean
    pins = sorted({key[1] for key in alone})

    # FLAT
    # The worst of the modes for each copy, pin and edge, taking an edge only where flat timing
    # has both its arrival and its slack, as its margins do.
    flat = {}
    flat_mean = defaultdict(dict)
    copies = set()
    listed = defaultdict(set)
    for path in arguments.flat:
        for words in rows(path, 13):
            corner, mode, copy, pin = words[:4]
            if corner not in ("fast", "slow"):
                fail(f"{path}: unknown corner {corner}")
            check = "hold" if corner == "fast" else "setup"
            mean = float(words[4])
            flat_mean[(corner, mode)][copy] = mean
            copies.add(copy)
            listed[(corner, mode, copy)].add(pin)
            for index, edge in enumerate(EDGES):
                side = 0 if check == "hold" else 2
                arrival = number(words[5 + side + index])
                slack = number(words[9 + side + index])
                if arrival is None or slack is None:
                    continue
                distance = arrival - mean
                key = (check, copy, pin, edge)
                if key not in flat or (distance < flat[key][0] if check == "hold" else distance > flat[key][0]):
                    flat[key] = (distance, mode)

    # Every copy lists every output in every run, and every output is timed flat somewhere.
    runs = {(corner, mode) for corner, mode, copy in listed}
    for corner in ("fast", "slow"):
        if not any(run[0] == corner for run in runs):
            fail(f"no flat run at the {corner} corner")
    for corner, mode in sorted(runs):
        for copy in sorted(copies):
            missing = set(pins) - listed[(corner, mode, copy)]
            extra = listed[(corner, mode, copy)] - set(pins)
            if missing or extra:
                fail(f"{corner} {mode}: {copy} lists {len(missing)} outputs fewer and {len(extra)} more than the slice alone")
    for check in CHECKS:
        timed = {key[2] for key in flat if key[0] == check}
        untimed = sorted(set(pins) - timed)
        if untimed:
            fail(f"{len(untimed)} outputs have no flat {check} reading in any copy, first {untimed[0]}")

    # NEEDS
    needs = {check: [] for check in CHECKS}
    for (check, copy, pin, edge), (distance, mode) in flat.items():
        alone_distance = alone[(check, pin, edge)]
        need = alone_distance - distance if check == "hold" else distance - alone_distance
        needs[check].append((need, pin, copy, edge, mode, alone_distance, distance))
    for check in CHECKS:
        needs[check].sort(key=lambda row: (-row[0], row[1], row[2], row[3]))

    with open(arguments.table, "w") as table:
        table.write("# Each copy's hop outputs, the worse edge of each, in ps. Hold reads the FF arrival and setup the SS "
                    "arrival, each less its mean clock arrival, on the slice alone and flat. Need is alone less flat "
                    "for hold and flat less alone for setup.\n")
        table.write(f"{'check':<6} {'pin':<22} {'instance':<9} {'edge':<5} {'mode':<6} {'alone':>8} {'flat':>8} {'need':>7}\n")
        for check in CHECKS:
            worst = {}
            for row in needs[check]:
                worst.setdefault((row[1], row[2]), row)
            for row in sorted(worst.values(), key=lambda row: (-row[0], row[1], row[2])):
                need, pin, copy, edge, mode, alone_distance, distance = row
                table.write(f"{check:<6} {pin:<22} {copy:<9} {edge:<5} {mode:<6} {alone_distance:8.2f} {distance:8.2f} {need:7.2f}\n")

    report = open(arguments.report, "w")

    def say(text=""):
        print(text)
        report.write(text + "\n")

    say(f"slice alone: mean clock arrival {alone_mean['hold']:.2f} ps at FF, {alone_mean['setup']:.2f} ps at SS, "
        f"{len(pins)} hop outputs")
    for corner, mode in sorted(runs):
        say(f"flat {corner} {mode}: " + ", ".join(f"{copy} {flat_mean[(corner, mode)][copy]:.2f}" for copy in sorted(copies)))
    say(f"output budgets: {earliest:g} ps hold, {latest:g} ps setup, from the mean clock arrival")
    say("")
    failures = []
    for check, name in (("hold", "A"), ("setup", "S")):
        need, pin, copy, edge, mode, alone_distance, distance = needs[check][0]
        near = {(row[1], row[2]) for row in needs[check] if row[0] >= need - 2}
        near_pins = sorted({pin for pin, copy in near})
        near_copies = sorted({copy for pin, copy in near})
        source = "the constraints" if allowance[check] == in_file[check] else f"the command line (constraints {in_file[check]:g} ps)"
        say(f"{check}: {name}_needed {need:.2f} ps at {copy}/{pin} ({edge}, {mode}; alone {alone_distance:.2f}, "
            f"flat {distance:.2f}), allowance {allowance[check]:g} ps from {source}")
        say(f"  within 2 ps of the worst: {len(near_pins)} pins, {len(near)} pins of copies, in {' '.join(near_copies)}")
        by_copy = {}
        for row in needs[check]:
            by_copy.setdefault(row[2], row)
        say("  worst of each copy: " + ", ".join(f"{c} {by_copy[c][0]:.2f} ({by_copy[c][1]})" for c in sorted(by_copy)))
        shown = []
        for row in needs[check]:
            if (row[1], row[2]) in shown:
                continue
            shown.append((row[1], row[2]))
            say(f"    {row[0]:7.2f}  {row[2]}/{row[1]} {row[3]} {row[4]}")
            if len(shown) == 5:
                break
        # What the slice alone would have to repair with the allowance set to the need
        shortfalls = defaultdict(lambda: -math.inf)
        for (alone_check, alone_pin, alone_edge), value in alone.items():
            if alone_check != check:
                continue
            shortfall = earliest + need - value if check == "hold" else value - (latest - need)
            shortfalls[alone_pin] = max(shortfalls[alone_pin], shortfall)
        short = [value for value in shortfalls.values() if value > 0]
        say(f"  with the allowance at {need:.2f} ps, {len(short)} of {len(pins)} outputs alone miss the flow's {check} "
            f"requirement" + (f", by up to {max(short):.2f} ps" if short else ""))
        if need > allowance[check] + arguments.tolerance:
            failures.append(f"{check} needs {need:.2f} ps at {copy}/{pin}, over the allowance of {allowance[check]:g} ps "
                            f"by more than {arguments.tolerance:g} ps")
    report.close()
    if failures:
        fail("; ".join(failures))
    print("hop allowances met")


if __name__ == "__main__":
    main()
