#!/usr/bin/env python3
"""The slices' clock arrival as the top's balancing step and the slice view predict it, against flat timing."""

import argparse
import pathlib
import re
import sys

CORNERS = ("ss", "tt", "ff")
REPORTS = """reports, from branch_arrival.tcl unless named:
  step             tree stage database, the stage's own estimates, the view's report as written
  final_placement  final database on the same estimates
  grt              global-route database on its routes
  rules            tree stage database, estimates from the extraction rules, insertion at the slew
  routed           final database with its SPEF, insertion at the slew
  routed_view      final database with its SPEF, the view's report as written
  routed_nominal   as routed without derates (ss and ff only)
  trial            trial tree, estimates from the extraction rules, insertion at the slew
  trial_routed     trial tree routed by route_trial.tcl, with its SPEF, insertion at the slew
  scratch_routed   the tree stage database of the build, routed and read the same way
  flat             flat_arrival.tcl on both levels' final netlists and SPEF
  flat_nominal     as flat without derates (ss and ff only)
  trial_flat       flat_arrival.tcl with the routed trial tree as the top
  scratch_flat     flat_arrival.tcl with the build's routed tree stage database as the top
  after_routed     the top rebuilt by the flow from the build's placed top, with its SPEF
  after_flat       flat_arrival.tcl with that top"""
WINDOW = 15.0


class ReportError(Exception):
    pass


def read_branch(path):
    if not path.is_file():
        raise ReportError(f"missing {path}")
    text = path.read_text()
    summary = re.search(r"^summary (.*)$", text, re.M)
    if not summary:
        raise ReportError(f"no summary line in {path}")
    fields = summary.group(1).split()
    values = {}
    for key in ("top", "key", "result", "port", "pins", "slices", "reference_early"):
        if key not in fields:
            raise ReportError(f"no {key} in the summary of {path}")
        values[key] = float(fields[fields.index(key) + 1])
    copies = {}
    for match in re.finditer(r"^(u_slice\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\d+\s+\S+\s+\S+\s+(\S+)$", text, re.M):
        copies[match.group(1)] = {"pin": float(match.group(4)), "slew": float(match.group(5)),
                                  "mean": float(match.group(6))}
    if len(copies) != 8:
        raise ReportError(f"{path} gives {len(copies)} slice copies, not 8")
    values["copies"] = copies
    return values


def read_flat(path):
    if not path.is_file():
        raise ReportError(f"missing {path}")
    text = path.read_text()
    summary = re.search(r"^summary flat (.*)$", text, re.M)
    design = re.search(r"^design mean (\S+) ps, reference \S+ early (\S+)", text, re.M)
    if not summary or not design:
        raise ReportError(f"no summary or design mean in {path}")
    fields = summary.group(1).split()
    values = {key: float(fields[fields.index(key) + 1]) for key in ("top", "key", "result", "port")}
    values["design"] = float(design.group(1))
    values["reference_early"] = float(design.group(2))
    copies = {}
    for match in re.finditer(r"^(u_slice\d+)\s+\d+\s+(\S+)\s+\S+$", text, re.M):
        copies[match.group(1)] = {"mean": float(match.group(2))}
    if len(copies) != 8:
        raise ReportError(f"{path} gives {len(copies)} slice copies, not 8")
    values["copies"] = copies
    return values


def mean(values):
    values = list(values)
    return sum(values) / len(values)


def copy_means(report):
    return [copy["mean"] for copy in report["copies"].values()]


def gaps(port, copies):
    return [port - copy for copy in copies]


def worst(values):
    return max(values, key=abs)


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=REPORTS,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("reports", type=pathlib.Path, help="folder of the reports, NAME_CORNER.txt")
    args = parser.parse_args()

    def branch(name, corner):
        return read_branch(args.reports / f"{name}_{corner}.txt")

    try:
        data = {}
        for corner in CORNERS:
            data[corner] = {name: branch(name, corner) for name in
                            ("step", "final_placement", "grt", "rules", "routed", "routed_view", "trial",
                             "trial_routed", "scratch_routed", "after_routed")}
            for name in ("flat", "trial_flat", "scratch_flat", "after_flat"):
                data[corner][name] = read_flat(args.reports / f"{name}_{corner}.txt")
        for corner in ("ss", "ff"):
            data[corner]["routed_nominal"] = branch("routed_nominal", corner)
            data[corner]["flat_nominal"] = read_flat(args.reports / f"flat_nominal_{corner}.txt")
    except ReportError as error:
        print(f"BRANCH CAUSES FAILED: {error}")
        return 1

    # The slew-aware reading of the routed top must give back each flat copy, or the causes
    # below do not add up.
    failures = []
    for corner in CORNERS:
        for name, copy in data[corner]["routed"]["copies"].items():
            flat = data[corner]["flat"]["copies"][name]["mean"]
            if abs(copy["mean"] - flat) > 0.5:
                failures.append(f"{name} at {corner}: {copy['mean']:.1f} ps against {flat:.1f} ps flat")

    print("BEFORE: slice registers and the top's port registers, predicted and flat (ps)")
    print(f"{'corner':<7} {'step slices':>12} {'step ports':>11} {'view slices':>12} {'flat slices':>12} "
          f"{'flat range':>14} {'flat ports':>11} {'worst gap':>10}")
    for corner in CORNERS:
        step = data[corner]["step"]
        view = data[corner]["routed_view"]
        flat = data[corner]["flat"]
        flat_copies = copy_means(flat)
        print(f"{corner:<7} {mean(copy_means(step)):>12.1f} {step['port']:>11.1f} {mean(copy_means(view)):>12.1f} "
              f"{mean(flat_copies):>12.1f} {min(flat_copies):>6.1f} to {max(flat_copies):>5.1f} {flat['port']:>11.1f} "
              f"{worst(gaps(flat['port'], flat_copies)):>+10.1f}")

    print()
    print("CAUSES: slice copies' mean (slices), the top's port registers (ports) and their difference (lead), ps")
    print(f"{'corner':<7} {'cause':<44} {'slices':>8} {'ports':>8} {'lead':>8}")
    for corner in CORNERS:
        step = data[corner]["step"]
        rows = []

        def row(label, before, after):
            slices = mean(copy_means(after)) - mean(copy_means(before))
            ports = after["port"] - before["port"]
            rows.append((label, slices, ports, ports - slices))

        row("tree to final layout, same estimates", step, data[corner]["final_placement"])
        view_at_routed = dict(data[corner]["routed_view"])
        row("estimates to routed SPEF (top)", data[corner]["final_placement"], view_at_routed)
        row("view report at 0 ps slew to the pin's slew", view_at_routed, data[corner]["routed"])
        row("routed reading to flat", data[corner]["routed"], data[corner]["flat"])
        for label, slices, ports, lead in rows:
            print(f"{corner:<7} {label:<44} {slices:>+8.1f} {ports:>+8.1f} {lead:>+8.1f}")
        total_slices = mean(copy_means(data[corner]["flat"])) - mean(copy_means(step))
        total_ports = data[corner]["flat"]["port"] - step["port"]
        print(f"{corner:<7} {'all':<44} {total_slices:>+8.1f} {total_ports:>+8.1f} {total_ports - total_slices:>+8.1f}")
        if corner in ("ss", "ff"):
            nominal = data[corner]["routed_nominal"]
            routed = data[corner]["routed"]
            slices = mean(copy_means(routed)) - mean(copy_means(nominal))
            ports = routed["port"] - nominal["port"]
            print(f"{corner:<7} {'of it, derates (mean of early and late)':<44} {slices:>+8.1f} {ports:>+8.1f} "
                  f"{ports - slices:>+8.1f}")
        estimates = {"grt": "global routes", "rules": "extraction rules"}
        for name, label in estimates.items():
            other = data[corner][name]
            routed = data[corner]["routed"]
            print(f"{corner:<7} {'routed less estimate from ' + label:<44} "
                  f"{mean(copy_means(routed)) - mean(copy_means(other)):>+8.1f} {routed['port'] - other['port']:>+8.1f} "
                  f"{(routed['port'] - other['port']) - (mean(copy_means(routed)) - mean(copy_means(other))):>+8.1f}")
        top_set = data[corner]["flat"]["top"] - data[corner]["flat"]["port"]
        print(f"{corner:<7} {'all top registers less port registers, flat':<44} {'':>8} {top_set:>+8.1f}")

    print()
    print("AFTER: the trial tree, read on the estimates that the balance reads (ports less the allowance")
    print("there), then routed in a trial and read flat, and the build's own tree routed the same way")
    print("against its flat reading, whose difference is taken as what the flow adds to a trial (ps)")
    print(f"{'corner':<7} {'reading':<34} {'ports':>8} {'range of slices':>17} {'gaps':>17} {'worst':>7}")
    need = {}
    for corner in CORNERS:
        trial = data[corner]["trial"]
        rows = [("trial, estimates, ports as read", trial["port"], copy_means(trial)),
                ("trial, routed, flat", data[corner]["trial_flat"]["port"], copy_means(data[corner]["trial_flat"])),
                ("build's tree, routed, flat", data[corner]["scratch_flat"]["port"],
                 copy_means(data[corner]["scratch_flat"])),
                ("build, flat", data[corner]["flat"]["port"], copy_means(data[corner]["flat"]))]
        for label, port, copies in rows:
            corner_gaps = gaps(port, copies)
            print(f"{corner:<7} {label:<34} {port:>8.1f} {min(copies):>7.1f} to {max(copies):>5.1f} "
                  f"{min(corner_gaps):>+7.1f} to {max(corner_gaps):>+5.1f} {abs(worst(corner_gaps)):>7.1f}")
        after = data[corner]["after_flat"]
        after_gaps = gaps(after["port"], copy_means(after))
        print(f"{corner:<7} {'flow from the placed top, flat':<34} {after['port']:>8.1f} "
              f"{min(copy_means(after)):>7.1f} to {max(copy_means(after)):>5.1f} "
              f"{min(after_gaps):>+7.1f} to {max(after_gaps):>+5.1f} {abs(worst(after_gaps)):>7.1f}")
        if abs(worst(after_gaps)) > WINDOW:
            failures.append(f"the top rebuilt by the flow has a gap of {worst(after_gaps):+.1f} ps at {corner}")
        offset = ((data[corner]["flat"]["port"] - mean(copy_means(data[corner]["flat"])))
                  - (data[corner]["scratch_flat"]["port"] - mean(copy_means(data[corner]["scratch_flat"]))))
        trial_flat = data[corner]["trial_flat"]
        corner_gaps = [gap + offset for gap in gaps(trial_flat["port"], copy_means(trial_flat))]
        print(f"{corner:<7} {'trial, routed, flat, with the flow':<34} {'':>8} {'':>17} "
              f"{min(corner_gaps):>+7.1f} to {max(corner_gaps):>+5.1f} {abs(worst(corner_gaps)):>7.1f}")
        if max(abs(gap) for gap in corner_gaps + gaps(trial_flat["port"], copy_means(trial_flat))) > WINDOW:
            print(f"{corner:<7} a gap over {WINDOW:.0f} ps")
        need[corner] = [data[corner][top]["reference_early"] - data[corner][flat]["reference_early"]
                        for top, flat in (("routed", "flat"), ("scratch_routed", "scratch_flat"),
                                          ("trial_routed", "trial_flat"), ("after_routed", "after_flat"))]

    print()
    print("KEY INPUT HOLD: what flat timing needs beyond the top alone, the top's reference register's")
    print("early arrival less the flat one's (ps)")
    print(f"{'corner':<7} {'build':>8} {'build routed again':>19} {'trial routed':>13} {'flow':>8}")
    for corner in CORNERS:
        build, scratch, trial, after = need[corner]
        print(f"{corner:<7} {build:>+8.1f} {scratch:>+19.1f} {trial:>+13.1f} {after:>+8.1f}")
    print(f"worst corner: trial {max(values[2] for values in need.values()):+.1f} ps, "
          f"flow {max(values[3] for values in need.values()):+.1f} ps")

    if failures:
        print("BRANCH CAUSES FAILED: the routed reading misses flat timing: " + "; ".join(failures))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
