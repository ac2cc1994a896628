#!/usr/bin/env python3
"""Hold a placed slice DEF and its flow settings to the slice floorplan and scan targets."""
import argparse
import re
import sys

SITE_PITCH = 0.432
ROW_PITCH = 2.16
UTILIZATION = (50.0, 56.0)
ASPECT = (1.05, 1.20)
HALO = 2.16
CHAINS = 8
SRAM = "fakeram_256x64"
# Upper row (lane 0) in R0 and MY, lower row (lane 1) in MX and R180, in DEF's names
ORIENTATIONS = {0: {"N", "FN"}, 1: {"FS", "S"}}
PINS_FACE_EAST = {"FN", "S"}


def parse_lef(paths):
    """Sizes of all cells, and the layers that each cell's obstructions cover whole."""
    sizes = {}
    covered = {}
    for path in paths:
        macro = None
        layer = None
        in_obstruction = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    covered[macro] = set()
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "OBS":
                    in_obstruction = True
                elif in_obstruction and words[0] == "LAYER":
                    layer = words[1]
                elif in_obstruction and words[0] == "RECT":
                    box = [float(value) for value in words[1:5]]
                    if box[0] <= 0 and box[1] <= 0 and (box[2], box[3]) >= sizes[macro]:
                        covered[macro].add(layer)
                elif words[0] == "END" and in_obstruction:
                    in_obstruction = False
    return sizes, covered


def parse_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "special_layers": set()}
    section = None
    record = ""
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = [value / design["units"] for value in numbers]
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS"):
                section = words[0]
                record = ""
            elif words[0] == "END":
                section = None
            elif section:
                record += " " + line.strip()
                if record.rstrip().endswith(";"):
                    store(design, section, record.strip())
                    record = ""
    return design


def store(design, section, record):
    units = design["units"]
    if section == "COMPONENTS":
        match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", record)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][unescape(name)] = (master, int(x) / units, int(y) / units, orient)
        else:
            design.setdefault("unplaced", []).append(record.split()[1])
    elif section == "PINS":
        name = record.split()[1]
        layers = sorted(set(re.findall(r"\+ LAYER (\S+)", record)))
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", record)
        if place:
            layer = layers[0] if len(layers) == 1 else "+".join(layers)
            design["pins"][unescape(name)] = (layer, int(place.group(1)) / units, int(place.group(2)) / units)
    elif section == "NETS":
        name = unescape(record.split()[1])
        connections = re.findall(r"\( (\S+) (\S+) \)", record)
        design["nets"][name] = [(unescape(inst), pin) for inst, pin in connections]
    elif section == "BLOCKAGES":
        match = re.search(r"PLACEMENT .*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", record)
        if match:
            design["blockages"].append(tuple(int(value) / units for value in match.groups()))
    elif section == "SPECIALNETS":
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d)", record))


def unescape(name):
    return name.replace("\\", "")


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def buffered_nets(net, loads, net_of, components):
    """A net and every net that repeats it through buffers and pairs of inverters."""
    seen = {(net, 0)}
    frontier = [(net, 0)]
    while frontier:
        current, inverted = frontier.pop()
        for inst, pin in loads.get(current, []):
            master = components.get(inst, ("",))[0]
            if pin == "A" and master.startswith(("BUF", "HB", "INV")):
                following = (net_of.get((inst, "Y")), inverted ^ master.startswith("INV"))
                if following[0] is not None and following not in seen:
                    seen.add(following)
                    frontier.append(following)
    return {current for current, inverted in seen if not inverted}


def find_next(net, loads, net_of, components, enables, depth=0):
    """The scan input or scan output port that a net reaches, through buffers, inverters and
    the AND with scan_en before a scan output, with the count of inverters passed."""
    found = [(inst, pin) for inst, pin in loads.get(net, []) if pin == "SI" or (inst == "PIN" and pin.startswith("scan_out"))]
    if len(found) == 1:
        return found[0], 0
    if found or depth > 6:
        return None, 0
    for inst, pin in loads.get(net, []):
        master = components.get(inst, ("",))[0]
        gated = master.startswith("AND2") and pin in ("A", "B") and \
            net_of.get((inst, "B" if pin == "A" else "A")) in enables
        if (pin == "A" and master.startswith(("BUF", "INV", "HB"))) or gated:
            step, passed = find_next(net_of.get((inst, "Y")), loads, net_of, components, enables, depth + 1)
            if step is not None:
                return step, passed + master.startswith("INV")
    return None, 0


def multiple(value, step):
    return abs(value / step - round(value / step)) < 1e-6


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()
    design = parse_def(args.def_path)
    settings = read_config(args.config)
    sizes, covered = parse_lef(args.lef)
    failures = []
    notes = []

    def check(condition, message):
        if not condition:
            failures.append(message)

    # OUTLINE
    left, bottom, right, top = design["die"]
    width = right - left
    height = top - bottom
    check(settings.get("DIE_AREA", "").split() == settings.get("CORE_AREA", "").split(),
          "the core is not the die")
    check([float(value) for value in settings["DIE_AREA"].split()] == design["die"],
          "the DEF outline differs from DIE_AREA")
    check(multiple(width, SITE_PITCH), f"width {width} is not a multiple of {SITE_PITCH} um")
    check(multiple(height, ROW_PITCH), f"height {height} is not a multiple of {ROW_PITCH} um")
    check(ASPECT[0] <= height / width <= ASPECT[1], f"height over width {height / width:.3f} is outside {ASPECT}")
    notes.append(f"outline {width:.3f} x {height:.3f} um, height over width {height / width:.3f}")
    check(not design.get("unplaced"), f"unplaced components: {design.get('unplaced', [])[:5]}")

    # UTILIZATION
    # As sign-off counts it: cells, taps and macros over the core, fill and decap aside.
    area = 0.0
    for name, (master, x, y, orient) in design["components"].items():
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master not in sizes:
            failures.append(f"no LEF size for {master}")
            continue
        area += sizes[master][0] * sizes[master][1]
    utilization = 100.0 * area / (width * height)
    check(UTILIZATION[0] <= utilization <= UTILIZATION[1],
          f"utilization {utilization:.1f}% is outside {UTILIZATION}")
    notes.append(f"utilization {utilization:.1f}%")

    # SRAM ROWS
    srams = {}
    for name, (master, x, y, orient) in design["components"].items():
        if master == SRAM:
            match = re.match(r"levels\[(\d)\]\.u_level\.lanes\[(\d)\]\.banks\[(\d)\]", name)
            if not match:
                failures.append(f"SRAM {name} does not name its level, lane and bank")
                continue
            srams[tuple(int(value) for value in match.groups())] = (x, y, orient)
    check(len(srams) == 16, f"{len(srams)} SRAMs placed, not 16")
    sram_width, sram_height = sizes[SRAM]
    rows = {lane: {y for (level, row, bank), (x, y, orient) in srams.items() if row == lane} for lane in (0, 1)}
    check(all(len(values) == 1 for values in rows.values()), "an SRAM row is not level")
    row_y = {lane: min(values) for lane, values in rows.items() if values}
    if len(row_y) == 2:
        check(row_y[0] > row_y[1] + sram_height, "lane 0 is not above lane 1")
        check(row_y[1] >= 10.0 and top - (row_y[0] + sram_height) >= 10.0,
              "the SRAM rows are not set in from the north and south edges")
    channels = []
    for level in range(4):
        for lane in (0, 1):
            pair = [srams.get((level, lane, bank)) for bank in (0, 1)]
            if None in pair:
                failures.append(f"level {level} lane {lane} lacks a bank")
                continue
            for bank, (x, y, orient) in enumerate(pair):
                check(orient in ORIENTATIONS[lane], f"level {level} lane {lane} bank {bank} is {orient}")
            (x0, y0, orient0), (x1, y1, orient1) = pair
            check(orient0 in PINS_FACE_EAST and orient1 not in PINS_FACE_EAST and x1 > x0 + sram_width,
                  f"the banks of level {level} lane {lane} do not face their pins into one channel")
            channels.append((x0 + sram_width, y0, x1, y0 + sram_height))
        if level:
            check(srams[(level, 0, 0)][0] > srams[(level - 1, 0, 0)][0], f"level {level} is not east of level {level - 1}")

    # KEEP-OUTS
    # M1 to M4 are closed over each SRAM by its own obstructions.
    check({"M1", "M2", "M3", "M4"} <= covered.get(SRAM, set()), f"{SRAM} does not block M1 to M4 over its area")
    # Every channel is under a placement blockage and holds no cell, and no cell sits in the
    # halo above or below an SRAM row.
    for channel in channels:
        check(any(box[0] <= channel[0] + 1e-6 and box[2] >= channel[2] - 1e-6 and box[1] <= channel[1] + 1e-6
                  and box[3] >= channel[3] - 1e-6 for box in design["blockages"]),
              f"no placement blockage covers the channel at x {channel[0]:.2f}, y {channel[1]:.2f}")
    intruders = 0
    for name, (master, x, y, orient) in design["components"].items():
        if master == SRAM or master not in sizes:
            continue
        cell_right = x + sizes[master][0]
        cell_top = y + sizes[master][1]
        for lane, base in row_y.items():
            if cell_top > base - HALO + 1e-6 and y < base + sram_height + HALO - 1e-6:
                inside = any(cell_right > sx + 1e-6 and x < sx + sram_width - 1e-6
                             for (level, row, bank), (sx, sy, orient) in srams.items() if row == lane)
                in_channel = any(cell_right > box[0] + 1e-6 and x < box[2] - 1e-6 for box in channels)
                if inside or in_channel:
                    intruders += 1
    check(intruders == 0, f"{intruders} cells lie in a channel or an SRAM halo")

    # PINS
    blocked = [(base, base + sram_height) for base in row_y.values()]
    middle = (row_y.get(1, 0) + sram_height + row_y.get(0, 0)) / 2
    for name, (layer, x, y) in design["pins"].items():
        if name in ("VDD", "VSS"):
            check(layer == "M5", f"supply pin {name} is on {layer}")
            continue
        if name.startswith(("in_", "scan_in")):
            partner = "out_" + name[3:] if name.startswith("in_") else "scan_out" + name[7:]
            check(layer == "M4" and x < 1.0, f"{name} is not on M4 at the west edge")
            check(partner in design["pins"] and abs(design["pins"][partner][2] - y) < 1e-6,
                  f"{partner} is not level with {name}")
        elif name.startswith(("out_", "scan_out")):
            check(layer == "M4" and x > width - 1.0, f"{name} is not on M4 at the east edge")
        elif name in ("lookup_clk", "scan_en"):
            check(layer == "M5" and y > height - 1.0 and abs(x - width / 2) < 5.0,
                  f"{name} is not on M5 at the centre of the north edge")
            continue
        else:
            failures.append(f"unexpected port {name}")
            continue
        check(not any(low - 0.1 < y < high + 0.1 for low, high in blocked), f"{name} lies beside an SRAM row")
        check(y > middle, f"{name} is below the middle of the middle band")
    inputs = sorted(y for name, (layer, x, y) in design["pins"].items() if name.startswith(("in_", "scan_in")))
    check(all(b - a >= 0.048 - 1e-6 for a, b in zip(inputs, inputs[1:])), "two hop pins share a track")

    # ROUTING LAYERS
    check(settings.get("MIN_ROUTING_LAYER") == "M2", "MIN_ROUTING_LAYER is not M2")
    check(settings.get("MAX_ROUTING_LAYER") == "M5", "MAX_ROUTING_LAYER is not M5")
    check(design["special_layers"] <= {"M1", "M2", "M3", "M4", "M5"},
          f"supply wires on {sorted(design['special_layers'])}")

    # SCAN CHAINS
    # Each chain runs from scan_in[k] through SI and QN to scan_out[k] and does not invert.
    # Spare flip-flops stay off the chains, with every input tied.
    flops = {name for name, (master, x, y, orient) in design["components"].items()
             if master.startswith("SDFH") and not name.startswith("spare_")}
    plain = [name for name, (master, x, y, orient) in design["components"].items() if master.startswith("DFF")]
    check(not plain, f"flip-flops without scan: {plain[:5]}")
    loads = {}
    driver = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if pin in ("QN", "Y"):
                driver[net] = (inst, pin)
            loads.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
    enables = buffered_nets(net_of.get(("PIN", "scan_en")), loads, net_of, design["components"])
    chained = set()
    lengths = []
    for chain in range(CHAINS):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        inversions = 0
        ended = False
        while net is not None and length <= len(flops):
            # Repair may have put buffers or inverters between a QN and the next scan input.
            step, passed = find_next(net, loads, net_of, design["components"], enables)
            if step is None:
                break
            inst, pin = step
            inversions += passed
            if pin == "SI":
                if inst in chained:
                    failures.append(f"chain {chain}: {inst} is on a chain twice")
                    break
                chained.add(inst)
                length += 1
                inversions += 1
                net = net_of.get((inst, "QN"))
                continue
            ended = inst == "PIN" and pin == f"scan_out[{chain}]"
            break
        check(ended, f"chain {chain} does not reach scan_out[{chain}]")
        check(inversions % 2 == 0, f"chain {chain} inverts")
        lengths.append(length)
    check(chained == flops, f"{len(flops - chained)} scan flip-flops are on no chain")
    if lengths:
        check(max(lengths) - min(lengths) <= 1, f"chain lengths {lengths} are not balanced")
    notes.append(f"chains {lengths}")

    for note in notes:
        print(note)
    if failures:
        print("FLOORPLAN CHECK FAILED")
        for failure in failures:
            print(f"  {failure}")
        sys.exit(1)
    print("floorplan check passed")


if __name__ == "__main__":
    main()
