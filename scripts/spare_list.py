#!/usr/bin/env python3
"""List the spare cells of a layout, and hold each to its tie-off: inputs on tie nets, outputs open."""
import argparse
import collections
import re
import sys

TIE = re.compile(r"^TIE(HI|LO)")
REGION = re.compile(r"_(r\d+c\d+)_")
FILL = ("FILLER", "DECAP", "TAPCELL")


def read_pins(paths):
    """Signal pin directions of every cell in the LEF files."""
    pins = collections.defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    pins[macro][pin] = words[1]
                elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                    pins[macro].pop(pin, None)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return pins


def read_def(path):
    units = None
    components = {}
    nets = {}
    section = None
    record = ""
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                record += " " + line.strip()
                if record.rstrip().endswith(";"):
                    store(section, record.strip(), units, components, nets)
                    record = ""
    if units is None:
        sys.exit(f"{path}: no UNITS line, not a DEF")
    return components, nets


def store(section, record, units, components, nets):
    if section == "COMPONENTS":
        words = record.split()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", record)
        if place:
            x, y, orient = int(place.group(1)) / units, int(place.group(2)) / units, place.group(3)
        else:
            x = y = orient = None
        components[unescape(words[1])] = (words[2], x, y, orient)
    else:
        # Connections come before the first option, routing points after it.
        head = record.split(" + ", 1)[0]
        name = unescape(head.split()[1])
        nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--used-report", help="an ECO report whose 'spares used:' line names the spares it took")
    args = parser.parse_args()
    pins = read_pins(args.lef)
    components, nets = read_def(args.def_path)

    net_of = {}
    for net, connections in nets.items():
        for connection in connections:
            net_of[connection] = net

    def is_tie_net(net):
        drivers = [inst for inst, pin in nets[net]
                   if inst in components and pins[components[inst][0]].get(pin) == "OUTPUT"]
        return len(drivers) == 1 and TIE.match(components[drivers[0]][0])

    spares = sorted(name for name in components if name.startswith(args.prefix))
    failures = []
    if not spares:
        failures.append(f"no cell named {args.prefix}* in {args.def_path}")

    # Spares taken by an ECO must be wired into the logic, inputs and output
    used = set()
    if args.used_report:
        with open(args.used_report) as report:
            lines = [line.split(":", 1)[1].split() for line in report if line.startswith("spares used:")]
        if len(lines) != 1 or not lines[0]:
            sys.exit(f"{args.used_report}: no single 'spares used:' line naming spares")
        used = set(lines[0])
        for name in sorted(used - set(spares)):
            failures.append(f"{name} is named as used but is not a spare of {args.def_path}")

    rows = []
    for name in spares:
        master, x, y, orient = components[name]
        region = REGION.search(name)
        rows.append((name, master, x, y, orient, region.group(1) if region else "-"))
        if x is None:
            failures.append(f"{name} is not placed")
        if master not in pins:
            failures.append(f"{name}: no LEF for {master}")
            continue
        if TIE.match(master):
            continue
        if name in used:
            for pin, direction in sorted(pins[master].items()):
                net = net_of.get((name, pin))
                if net is None:
                    failures.append(f"{name}/{pin} is used but open")
                elif direction == "INPUT" and is_tie_net(net):
                    failures.append(f"{name}/{pin} is used but still on the tie net {net}")
                elif direction != "INPUT" and len(nets[net]) < 2:
                    failures.append(f"{name}/{pin} is used but drives nothing")
            continue
        for pin, direction in sorted(pins[master].items()):
            net = net_of.get((name, pin))
            if direction == "INPUT":
                if net is None:
                    failures.append(f"{name}/{pin} is open")
                elif not is_tie_net(net):
                    failures.append(f"{name}/{pin} is on {net}, which no tie cell drives")
            elif net is not None and len(nets[net]) > 1:
                loads = [f"{inst}/{load}" for inst, load in nets[net] if (inst, load) != (name, pin)]
                failures.append(f"{name}/{pin} drives {net} ({', '.join(loads[:3])})")

    print(f"{'name':<28} {'cell':<22} {'x (um)':>9} {'y (um)':>9} {'orient':>6}  region  state")
    for name, master, x, y, orient, region in rows:
        place = f"{x:>9.3f} {y:>9.3f} {orient:>6}" if x is not None else f"{'-':>9} {'-':>9} {'-':>6}"
        state = "used" if name in used else "tie" if TIE.match(master) else "free"
        print(f"{name:<28} {master:<22} {place}  {region:<6}  {state}")

    cells = sum(1 for master, *rest in components.values() if master in pins and not master.startswith(FILL))
    by_type = collections.Counter(master for name, master, *rest in rows)
    regions = {region for *rest, region in rows}
    gates = sum(count for master, count in by_type.items() if not TIE.match(master))
    print()
    print(f"{gates} spare cells and {len(rows) - gates} tie cells in {len(regions)} regions, "
          f"among {cells} standard cells without fill and taps ({100.0 * gates / max(cells, 1):.2f}% spare)")
    for master, count in sorted(by_type.items()):
        print(f"  {master:<22} {count:>4}")
    if used:
        print(f"{len(used)} spare cells used: {' '.join(sorted(used))}")

    if failures:
        print("SPARE LIST FAILED")
        for failure in failures[:20]:
            print(f"  {failure}")
        if len(failures) > 20:
            print(f"  and {len(failures) - 20} more")
        sys.exit(1)


if __name__ == "__main__":
    main()
