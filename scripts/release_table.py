#!/usr/bin/env python3
"""Print the before-and-after table of two releases from the results of their runs.

Each release is read from one build: the sign-off reports of both levels (report.json), the
final DEFs, the clock depth and hold buffer reports (make clock-depth hold-buffers) and the
flat timing reports (make kamsack_lpm.flat-timing). Any figure that cannot be read stops the
script; nothing is taken as zero.

With --grades, each release also gives the sign-off reports and the flat timing reports of a
second speed grade on the same layouts (--PREFIX-slice-report-2, --PREFIX-top-report-2 and
--PREFIX-flat-2), and the table adds that grade's workload power, slack and hop rows.
"""
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from slvt_share import count as count_cells  # noqa: E402

COPIES = 8
CORNERS = ("ss", "tt", "ff")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


class Missing(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise Missing(f"missing {path}")
    with open(path) as handle:
        return handle.read()


def search(pattern, path, text=None):
    text = read(path) if text is None else text
    match = re.search(pattern, text, re.M)
    if not match:
        raise Missing(f"{path}: no line matches {pattern!r}")
    return match


def figure(report, name):
    figures = report["figures"]
    if name not in figures or figures[name] is None:
        raise Missing(f"{report['_path']}: no figure {name}")
    return float(figures[name])


def load_report(path):
    report = json.loads(read(path))
    report["_path"] = path
    return report


def spare_count(def_file):
    """Spare gates and tie cells of a final layout, by the spare cells' name prefix."""
    spares = ties = 0
    inside = False
    for line in read(def_file).splitlines():
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        match = COMPONENT.match(line) if inside else None
        if match and match.group(1).startswith("spare_"):
            if match.group(2).startswith("TIE"):
                ties += 1
            else:
                spares += 1
    if not inside:
        raise Missing(f"{def_file}: no COMPONENTS section")
    return spares, ties


def clock_cells(path):
    match = search(r"(\d+) sinks, (\d+) buffers, (\d+) clock gates", path)
    return int(match.group(2)), int(match.group(3))


def mean_arrival(path):
    return float(search(r"mean register arrival ([\d.]+) ps", path).group(1))


def flat_slice_arrivals(path):
    """Mean register arrival of each slice copy in the flat clock report."""
    text = read(path)
    means = [float(m.group(1)) for m in re.finditer(r"^u_slice\d+\s+[\d.]+\s+\d+\s+([\d.]+)\s", text, re.M)]
    if len(means) != COPIES:
        raise Missing(f"{path}: {len(means)} slice copies, {COPIES} expected")
    return min(means), max(means)


def hold_buffers(path):
    return int(search(r": (\d+) hold buffers in \d+ chains", path).group(1))


def flat_slack(path, check):
    return float(search(rf"^{check}\s+worst\s+(-?[\d.]+) ps", path).group(1))


def hops_over(path, check=None):
    """Paths over a slice budget, summed over the hops of one check or all: the third field from the right."""
    lines = read(path).splitlines()
    header = next((line for line in lines if line.startswith("hop ")), None)
    if header is None or not header.split()[-5:] == ["over", "fail", "worst", "path", "through"]:
        raise Missing(f"{path}: no header ending in over, fail and the worst path")
    rows = [line.split() for line in lines if line.startswith(("u_slice", "top "))]
    if check is not None:
        rows = [fields for fields in rows if fields[5] == check]
    if not rows:
        raise Missing(f"{path}: no hop rows")
    return sum(int(fields[-3]) for fields in rows)


def grade_figures(slice_report, top_report, flat):
    """The figures that change with the speed grade: power, slack and the hop counts."""
    f = {}
    names = ("power_mw", "clock_power_mw", "sequential_power_mw", "leakage_power_mw")
    slice_power = [figure(slice_report, name) for name in names]
    top_power = [figure(top_report, name) for name in names]
    top_macro = figure(top_report, "macro_power_mw")
    f["power"] = (slice_power, [top_power[0] - top_macro] + top_power[1:],
                  [top_power[0]] + [top_power[index] + COPIES * slice_power[index] for index in (1, 2, 3)])
    f["slice_macro_mw"] = top_macro / COPIES
    f["slack"] = {}
    for level, report in (("slice", slice_report), ("top", top_report)):
        f["slack"][level] = (figure(report, "setup_slack_func_SS_ns") * 1000.0,
                             figure(report, "setup_slack_shift_SS_ns") * 1000.0,
                             figure(report, "hold_slack_func_SS_ns") * 1000.0,
                             figure(report, "hold_slack_func_FF_ns") * 1000.0)
    f["slack"]["flat"] = (flat_slack(os.path.join(flat, "slow_func.txt"), "setup"),
                          flat_slack(os.path.join(flat, "slow_shift.txt"), "setup"),
                          flat_slack(os.path.join(flat, "slow_func.txt"), "hold"),
                          min(flat_slack(os.path.join(flat, f"fast_{mode}.txt"), "hold") for mode in ("func", "shift")))
    f["hops_over"] = (hops_over(os.path.join(flat, "hops_fast_func.txt")),
                      hops_over(os.path.join(flat, "hops_fast_shift.txt")))
    f["hops_over_setup"] = (hops_over(os.path.join(flat, "hops_slow_func.txt"), "setup"),
                            hops_over(os.path.join(flat, "hops_slow_shift.txt"), "setup"))
    return f


def collect(args, grades=False):
    slice_report = load_report(args.slice_report)
    top_report = load_report(args.top_report)
    clocks = args.clocks
    flat = args.flat
    f = {}

    slice_cells, slice_slvt = count_cells(args.slice_def)
    top_cells, top_slvt = count_cells(args.top_def)
    f["cells"] = (slice_cells, top_cells, top_cells + COPIES * slice_cells)
    f["slvt"] = tuple(100.0 * s / c for s, c in (
        (slice_slvt, slice_cells), (top_slvt, top_cells),
        (top_slvt + COPIES * slice_slvt, top_cells + COPIES * slice_cells)))

    slice_hold = hold_buffers(os.path.join(clocks, "hold_ff.txt"))
    top_hold = hold_buffers(os.path.join(clocks, "hold_top_ff.txt"))
    f["hold"] = (slice_hold, top_hold, top_hold + COPIES * slice_hold)

    slice_buffers, slice_gates = clock_cells(os.path.join(clocks, "slice_ss.txt"))
    top_buffers, top_gates = clock_cells(os.path.join(clocks, "top_ss.txt"))
    fabric_buffers, fabric_gates = clock_cells(os.path.join(clocks, "fabric_ss.txt"))
    top_buffers += fabric_buffers
    top_gates += fabric_gates
    f["clock"] = ((slice_buffers, slice_gates), (top_buffers, top_gates),
                  (top_buffers + COPIES * slice_buffers, top_gates + COPIES * slice_gates))

    slice_spares, slice_ties = spare_count(args.slice_def)
    top_spares, top_ties = spare_count(args.top_def)
    f["spares"] = ((slice_spares, slice_ties), (top_spares, top_ties),
                   (top_spares + COPIES * slice_spares, top_ties + COPIES * slice_ties))

    f["utilisation"] = (figure(slice_report, "utilisation_pct"), figure(top_report, "utilisation_pct"))

    f.update(grade_figures(slice_report, top_report, flat))

    f["insertion"] = {}
    for corner in CORNERS:
        f["insertion"][corner] = (
            mean_arrival(os.path.join(clocks, f"slice_{corner}.txt")),
            mean_arrival(os.path.join(clocks, f"top_{corner}.txt")),
            flat_slice_arrivals(os.path.join(clocks, f"flat_{corner}.txt")))

    f["port_skew"] = (figure(slice_report, "port_skew_ns") * 1000.0, figure(top_report, "port_skew_ns") * 1000.0)
    if grades:
        f["grade2"] = grade_figures(load_report(args.slice_report_2), load_report(args.top_report_2), args.flat_2)
    return f


def rows(before, after, grades=None):
    def n(value):
        return f"{value:,}"

    def ps(value):
        return f"{value:+.1f}"

    def pair(value):
        return f"{value[0]:,} and {value[1]:,}"

    out = []
    for index, level in enumerate(("slice", "top", "whole design")):
        out.append(("standard cells, final", level, n(before["cells"][index]), n(after["cells"][index])))
    for index, level in enumerate(("slice", "top", "whole design")):
        out.append(("hold buffers", level, n(before["hold"][index]), n(after["hold"][index])))
    for index, level in enumerate(("slice", "top", "whole design")):
        out.append(("clock buffers and clock gates", level, pair(before["clock"][index]), pair(after["clock"][index])))
    for index, level in enumerate(("slice", "top", "whole design")):
        out.append(("spare cells and their tie cells", level, pair(before["spares"][index]), pair(after["spares"][index])))
    for index, level in enumerate(("slice", "top")):
        out.append(("utilization", level, f"{before['utilisation'][index]:.1f}%", f"{after['utilisation'][index]:.1f}%"))
    def power(values):
        return f"{values[0]:.1f} mW (clock {values[1]:.2f}, sequential {values[2]:.2f}, leakage {values[3]:.2f})"

    def at(grade):
        return f" at {grade}" if grade else ""

    graded = [(grades[0] if grades else None, before, after)]
    if grades:
        graded.append((grades[1], before["grade2"], after["grade2"]))
    for grade, first, second in graded:
        for index, level in enumerate(("slice", "top cells", "whole design")):
            out.append((f"workload power at TT{at(grade)}", level, power(first["power"][index]),
                        power(second["power"][index])))
    for corner in CORNERS:
        def insertion(values, index):
            if index == 2:
                return f"{values[2][0]:.1f} to {values[2][1]:.1f} ps"
            return f"{values[index]:.1f} ps"
        for index, level in ((0, "slice registers, slice alone"), (1, "top's port registers"),
                             (2, "registers of each slice, flat")):
            out.append((f"insertion delay at {corner.upper()}", level,
                        insertion(before["insertion"][corner], index), insertion(after["insertion"][corner], index)))
    labels = ("setup at SS, func", "setup at SS, shift", "hold at SS", "hold at FF")
    for grade, first, second in graded:
        for level in ("slice", "top", "flat"):
            for index, label in enumerate(labels):
                out.append((f"slack{at(grade)}, {label}", level, ps(first["slack"][level][index]) + " ps",
                            ps(second["slack"][level][index]) + " ps"))
    for grade, first, second in graded:
        out.append((f"hop paths short of the output hold budget at FF, read at the early arrival{at(grade)}",
                    "flat (func, shift)", pair(first["hops_over"]), pair(second["hops_over"])))
        out.append((f"hop paths over the output setup budget at SS, read at the late arrival{at(grade)}",
                    "flat (func, shift)", pair(first["hops_over_setup"]), pair(second["hops_over_setup"])))
    for index, level in enumerate(("slice", "top")):
        out.append(("port skew, lookup clock", level, f"{before['port_skew'][index]:.1f} ps",
                    f"{after['port_skew'][index]:.1f} ps"))
    for index, level in enumerate(("slice", "top", "whole design")):
        out.append(("SLVT share", level, f"{before['slvt'][index]:.1f}%", f"{after['slvt'][index]:.1f}%"))
    return out


INPUTS = ("slice-report", "top-report", "slice-def", "top-def", "clocks", "flat")
GRADE_INPUTS = ("slice-report-2", "top-report-2", "flat-2")


def release_arguments(parser, prefix):
    for name in INPUTS:
        parser.add_argument(f"--{prefix}-{name}", required=True)
    for name in GRADE_INPUTS:
        parser.add_argument(f"--{prefix}-{name}")


def pick(args, prefix):
    return argparse.Namespace(**{name.replace("-", "_"): getattr(args, f"{prefix}_{name.replace('-', '_')}")
                                 for name in INPUTS + GRADE_INPUTS})


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    release_arguments(parser, "before")
    release_arguments(parser, "after")
    parser.add_argument("--names", nargs=2, default=("before", "after"))
    parser.add_argument("--format", choices=("md", "rst"), default="md")
    parser.add_argument("--grades", nargs=2, metavar=("FIRST", "SECOND"),
                        help="names of the two speed grades; each release then gives the second grade's inputs")
    args = parser.parse_args()
    if args.grades:
        missing = [f"--{prefix}-{name}" for prefix in ("before", "after") for name in GRADE_INPUTS
                   if getattr(args, f"{prefix}_{name.replace('-', '_')}") is None]
        if missing:
            parser.error("--grades needs " + ", ".join(missing))
    try:
        before = collect(pick(args, "before"), bool(args.grades))
        after = collect(pick(args, "after"), bool(args.grades))
    except (Missing, KeyError, ValueError) as error:
        sys.exit(f"release table: {error}")
    table = rows(before, after, args.grades)
    header = ("figure", "level", args.names[0], args.names[1])
    if args.format == "md":
        print("| " + " | ".join(header) + " |")
        print("|" + "---|" * len(header))
        for row in table:
            print("| " + " | ".join(row) + " |")
    else:
        print(".. list-table::\n   :header-rows: 1\n")
        for row in (header,) + tuple(table):
            print("   * - " + row[0])
            for cell in row[1:]:
                print("     - " + cell)
    print()
    print(f"Each slice is counted into the top's workload power at {before['slice_macro_mw']:.1f} mW "
          f"({args.names[0]}) and {after['slice_macro_mw']:.1f} mW ({args.names[1]})"
          + (f" at {args.grades[0]}, and at {before['grade2']['slice_macro_mw']:.1f} mW and "
             f"{after['grade2']['slice_macro_mw']:.1f} mW at {args.grades[1]}" if args.grades else "") + ".")


if __name__ == "__main__":
    main()
