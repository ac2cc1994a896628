#!/usr/bin/env python3
"""List the spare cells of a layout, and hold each to its tie-off: inputs on tie nets, outputs open."""
import argparse
import collections
import itertools
import os
import re
import sys

TIE = re.compile(r"^TIE(HI|LO)")
REGION = re.compile(r"_(r\d+c\d+|lane\d+[a-z])_")
FILL = ("FILLER", "DECAP", "TAPCELL")
SYNTH_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
SPLIT_LIMIT = 12


def read_pins(paths):
    """Signal pin directions and the size of every cell in the LEF files."""
    pins = collections.defaultdict(dict)
    sizes = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro and not pin:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    pins[macro][pin] = words[1]
                elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                    pins[macro].pop(pin, None)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return pins, sizes


def read_def(path):
    units = design = None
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
            elif words[0] == "DESIGN" and section is None:
                design = words[1]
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
    return design, components, nets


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


def read_config(path):
    """The exported settings of a level's config.mk, continuation lines joined."""
    settings = {}
    with open(path) as config:
        text = config.read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = " ".join(match.group(2).split())
    return settings


def kind_of(master):
    return master.split("x")[0].lower()


def centre(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def port_registers(settings, components):
    """Each lane's port registers, found by their RTL names, and the names not found."""
    by_name = {SYNTH_SUFFIX.sub("", name): name for name in components}
    lanes, missing = [], []
    for lane in range(int(settings["SPARE_PORT_LANES"])):
        found = []
        for pattern in settings["SPARE_PORT_REGISTERS"].split():
            register = pattern.replace("{lane}", str(lane))
            if register in by_name:
                found.append((register, by_name[register]))
            else:
                missing.append(register)
        lanes.append(found)
    return lanes, missing


def allot(places, spares, reach, count):
    """Split the spares of one kind between the lanes, so that each register has count in reach.

    places[lane] lists the centres of that lane's registers. A spare in reach of one lane alone
    is that lane's. Those in reach of several are tried in every split, and the split short by
    least wins, with the fewest spares away from their nearest lane on a tie. Past the
    SPLIT_LIMIT nearest, a contested spare goes to its nearest lane, so that the search stays
    small. Returns the spares of each lane.
    """
    lanes = range(len(places))
    owners, contested = {}, []
    for name, place in spares:
        near = [lane for lane in lanes if any(distance(place, register) <= reach for register in places[lane])]
        if len(near) == 1:
            owners[name] = near[0]
        elif near:
            nearest = min(near, key=lambda lane: min(distance(place, register) for register in places[lane]))
            contested.append((name, place, near, nearest))
    contested.sort(key=lambda entry: min(distance(entry[1], register) for register in places[entry[3]]))
    for name, place, near, nearest in contested[SPLIT_LIMIT:]:
        owners[name] = nearest
    contested = contested[:SPLIT_LIMIT]
    where = dict(spares)

    best = None
    for split in itertools.product(*[near for name, place, near, nearest in contested]):
        trial = dict(owners)
        trial.update((entry[0], lane) for entry, lane in zip(contested, split))
        short = 0
        for lane in lanes:
            mine = [where[name] for name, owner in trial.items() if owner == lane]
            for register in places[lane]:
                short += max(0, count - sum(1 for place in mine if distance(place, register) <= reach))
        moved = sum(1 for entry, lane in zip(contested, split) if lane != entry[3])
        if best is None or (short, moved) < best[0]:
            best = ((short, moved), trial)
    return [sorted(name for name, owner in best[1].items() if owner == lane) for lane in lanes]


def check_ports(settings, components, sizes, free, reach, need):
    """Report the free spares in reach of each port register, and the registers short of the need."""
    lanes, missing = port_registers(settings, components)
    failures = [f"port register {register} is not in the layout" for register in missing]
    places = [[centre(components[name], sizes) for register, name in lane] for lane in lanes]

    counted = [dict() for lane in lanes]
    by_kind = {}
    for kind, count in need.items():
        by_kind[kind] = [(name, centre(components[name], sizes)) for name in free
                         if kind_of(components[name][0]) == kind]
        for lane, names in enumerate(allot(places, by_kind[kind], reach, count)):
            counted[lane][kind] = [(name, centre(components[name], sizes)) for name in names]

    print()
    print(f"Free spares within {reach:g} um of each port register (Manhattan, between cell centres), "
          f"each spare counted for one lane only; need {' '.join(f'{kind}:{count}' for kind, count in need.items())}")
    print("nearest: the nearest free spare of the kind, whichever lane it counts for")
    print(f"{'port register':<44} {'lane':>4} {'x (um)':>9} {'y (um)':>9} " +
          " ".join(f"{kind:>6} {'nearest':>8}" for kind in need))
    for lane, registers in enumerate(lanes):
        for (register, name), place in zip(registers, places[lane]):
            columns = []
            for kind, count in need.items():
                within = [name for name, spare in counted[lane][kind] if distance(place, spare) <= reach]
                nearest = min((distance(place, spare) for name, spare in by_kind[kind]), default=None)
                columns.append(f"{len(within):>6} " + (f"{nearest:>8.1f}" if nearest is not None else f"{'-':>8}"))
                if len(within) < count:
                    failures.append(f"{register} (lane {lane}) has {len(within)} free {kind} within {reach:g} um, "
                                    f"needs {count}")
            print(f"{register:<44} {lane:>4} {place[0]:>9.3f} {place[1]:>9.3f} " + " ".join(columns))
    for lane in range(len(lanes)):
        names = [name for kind in need for name, place in counted[lane][kind]
                 if any(distance(place, register) <= reach for register in places[lane])]
        groups = sorted({REGION.search(name).group(1) for name in names if REGION.search(name)})
        print(f"  lane {lane} counts {len(names)} spares, of the groups {' '.join(groups)}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--used-report", help="an ECO report whose 'spares used:' line names the spares it took")
    parser.add_argument("--flow-dir", help="the folder of the levels' config.mk, whose SPARE_PORT_REGISTERS "
                        "name the port registers that must have spares in reach")
    parser.add_argument("--reach", type=float, default=30.0, help="um")
    parser.add_argument("--need", nargs="+", default=["inv:2", "nand2:1", "nor2:1"], help="KIND:COUNT")
    args = parser.parse_args()
    pins, sizes = read_pins(args.lef)
    design, components, nets = read_def(args.def_path)
    settings = {}
    if args.flow_dir:
        config = os.path.join(args.flow_dir, str(design), "config.mk")
        if not os.path.exists(config):
            sys.exit(f"{args.def_path}: design {design} has no {config}")
        settings = read_config(config)
    need = {kind: int(count) for kind, count in (entry.split(":") for entry in args.need)}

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
    print(f"{gates} spare cells and {len(rows) - gates} tie cells in {len(regions)} groups, "
          f"among {cells} standard cells without fill and taps ({100.0 * gates / max(cells, 1):.2f}% spare)")
    for master, count in sorted(by_type.items()):
        print(f"  {master:<22} {count:>4}")
    if used:
        print(f"{len(used)} spare cells used: {' '.join(sorted(used))}")

    # Port registers
    # A spare that a failure above names is not counted as free.
    if "SPARE_PORT_REGISTERS" in settings:
        faulty = {re.split(r"[/: ]", failure, maxsplit=1)[0] for failure in failures}
        free = [name for name, master, x, *rest in rows
                if name not in used and name not in faulty and x is not None and not TIE.match(master)]
        failures += check_ports(settings, components, sizes, free, args.reach, need)
    elif args.flow_dir:
        failures.append(f"the config.mk of {design} names no SPARE_PORT_REGISTERS")

    if failures:
        print("SPARE LIST FAILED")
        for failure in failures[:20]:
            print(f"  {failure}")
        if len(failures) > 20:
            print(f"  and {len(failures) - 20} more")
        sys.exit(1)


if __name__ == "__main__":
    main()
