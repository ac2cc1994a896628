#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db

SIMPLE = re.compile(r"^[A-Za-z0-9_]+$")
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL|TIE)")
WIRE = re.compile(r"^(\s*)NEW (M\d) \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)\s*$")
VIA12 = re.compile(r"^\s*NEW M1 \( (\d+) (\d+) \) VIA12\s*;?\s*$")


def kit_layers(technology):
    text = open(technology).read()
    lefdef = re.search(r"<lefdef>(.*?)</lefdef>", text, re.S).group(1)
    layers = {}
    for entry in re.findall(r"'([^']+)'", re.search(r"layer_map\(([^)]*)\)", lefdef).group(1)):
        name, number = (part.strip() for part in entry.split(":"))
        layers[name] = tuple(int(part) for part in number.split("/"))
    return layers


def wire_widths(tech_lef):
    widths = {}
    layer = None
    for line in open(tech_lef):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["WIDTH"] and layer and layer not in widths:
            widths[layer] = float(words[1])
        elif words[:1] == ["END"] and words[1:] == [layer]:
            layer = None
    return widths


class Layout:
    """The DEF as lines and the GDS as a KLayout layout, with the indices the edits need."""

    def __init__(self, def_path, gds_path, technology, tech_lef):
        self.lines = open(def_path).read().splitlines()
        self.units = int(next(line.split()[3] for line in self.lines if line.startswith("UNITS")))
        row = next(line for line in self.lines if line.startswith("ROW "))
        self.site = int(row.split("STEP")[1].split()[0])
        self.gds = db.Layout()
        self.gds.read(gds_path)
        self.top = self.gds.top_cell()
        self.scale = round(1.0 / (self.units * self.gds.dbu))
        if abs(self.scale * self.units * self.gds.dbu - 1.0) > 1e-9:
            sys.exit("DEF units and GDS database unit have no integer ratio")
        self.layers = kit_layers(technology)
        self.widths = wire_widths(tech_lef)
        self.boundary = self.gds.find_layer(*self.layers["BOUNDARY"])
        self.section = {}
        for index, line in enumerate(self.lines):
            words = line.split()
            if words[:1] in (["COMPONENTS"], ["NETS"]):
                self.section[words[0]] = index
            elif words[:1] == ["END"] and words[1:] in (["COMPONENTS"], ["NETS"]):
                self.section["END " + words[1]] = index

    def components(self):
        for index in range(self.section["COMPONENTS"] + 1, self.section["END COMPONENTS"]):
            found = re.match(r"^\s*- (\S+) (\S+) .*\+ PLACED \( (-?\d+) (-?\d+) \) (\S+) ;", self.lines[index])
            if found:
                yield index, found.group(1), found.group(2), int(found.group(3)), int(found.group(4))

    def nets(self):
        """Line ranges of the signal nets, with their name."""
        start = None
        for index in range(self.section["NETS"] + 1, self.section["END NETS"]):
            line = self.lines[index]
            if line.lstrip().startswith("- "):
                start = index
            if line.rstrip().endswith(";") and start is not None:
                yield self.lines[start].split()[1], start, index
                start = None

    def instance(self, master, x, y):
        """The top cell's instance whose placed outline starts at a DEF location."""
        corner = db.Point(x * self.scale, y * self.scale)
        for instance in self.top.each_inst():
            if instance.cell.name != master:
                continue
            outline = instance.cell.bbox_per_layer(self.boundary).transformed(instance.cplx_trans)
            if outline.p1 == corner:
                return instance
        sys.exit(f"no instance of {master} at ({x}, {y}) in the GDS")

    def write(self, folder, name, lines):
        with open(os.path.join(folder, f"{name}.def"), "w") as out:
            out.write("\n".join(lines) + "\n")
        self.gds.write(os.path.join(folder, f"{name}.gds"))

    def path(self, layer, points, net):
        """A DEF wire as the GDS writer draws it: a path with half-width extensions."""
        width = round(self.widths[layer] / self.gds.dbu)
        shape = db.Path([db.Point(x * self.scale, y * self.scale) for x, y in points], width, width // 2, width // 2)
        index = self.gds.layer(*self.layers[layer])
        return self.top.shapes(index).insert(shape, self.gds.properties_id([[1, net]]))

    def via(self, name, x, y):
        cell = self.gds.cell(f"VIA_{name}")
        if cell is None:
            sys.exit(f"the GDS has no via cell VIA_{name}")
        return self.top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Vector(x * self.scale, y * self.scale))))


def add_routing(lines, end, text):
    """Routing lines added at the end of a net, before its semicolon."""
    last = lines[end].rstrip()
    lines[end] = last[:-1].rstrip()
    lines.insert(end + 1, text + " ;")


def snapshot(layout, names, windows):
    regions = {}
    for name in names:
        index = layout.gds.find_layer(*layout.layers[name])
        region = db.Region()
        for window in windows:
            region.insert(db.Region(layout.top.begin_shapes_rec_touching(index, window)))
        regions[name] = region
    return regions


def write_faults(args):
    layout = Layout(args.def_path, args.gds, args.technology, args.tech_lef)
    faults = []

    # CELL MOVED BY ONE SITE
    index, name, master, x, y = next(
        found for found in layout.components()
        if SIMPLE.match(found[1]) and not FILL.match(found[2]) and not found[1].startswith("spare_"))
    lines = list(layout.lines)
    lines[index] = lines[index].replace(f"( {x} {y} )", f"( {x + layout.site} {y} )")
    instance = layout.instance(master, x, y)
    shift = db.Trans(db.Vector(layout.site * layout.scale, 0))
    instance.transform(shift)
    layout.write(args.folder, "cell_moved", lines)
    instance.transform(shift.inverted())
    faults.append(("cell_moved", name, name))

    # FILLER REMOVED
    index, name, master, x, y = next(
        found for found in layout.components() if SIMPLE.match(found[1]) and found[2].startswith("FILLERxp5"))
    lines = list(layout.lines)
    del lines[index]
    count = lines[layout.section["COMPONENTS"]].split()
    lines[layout.section["COMPONENTS"]] = f"COMPONENTS {int(count[1]) - 1} ;"
    instance = layout.instance(master, x, y)
    kept = instance.cell_inst
    instance.delete()
    layout.write(args.folder, "filler_removed", lines)
    layout.top.insert(kept)
    faults.append(("filler_removed", name, name))

    # M1 WIRE FROM A PIN
    for net, start, end in layout.nets():
        pins = [VIA12.match(layout.lines[index]) for index in range(start, end + 1)]
        pins = [pin for pin in pins if pin]
        if SIMPLE.match(net) and pins and "NONDEFAULTRULE" not in layout.lines[start]:
            break
    else:
        sys.exit("no net with a VIA12 on a pin")
    x, y = int(pins[0].group(1)), int(pins[0].group(2))
    lines = list(layout.lines)
    add_routing(lines, end, f"      NEW M1 ( {x} {y} ) ( * {y + 300} )")
    shape = layout.path("M1", [(x, y), (x, y + 300)], net)
    layout.write(args.folder, "m1_wire", lines)
    layout.top.shapes(shape.layer).erase(shape)
    faults.append(("m1_wire", net, "M1 (19/0)"))

    with open(os.path.join(args.folder, "faults.txt"), "w") as out:
        for fault in faults:
            out.write("\t".join(fault) + "\n")

    write_metal_change(layout, args.folder)


def write_metal_change(layout, folder):
    """Wires added on M2, M3 and M4 to three nets and one M2 wire rerouted over M3 and M4, with
    the XOR that the check must report, computed flat in windows around each edit."""
    lines = list(layout.lines)
    nets = [net for net in layout.nets()
            if SIMPLE.match(net[0]) and "NONDEFAULTRULE" not in layout.lines[net[1]]
            and not any("TAPER" in layout.lines[index] for index in range(net[1], net[2] + 1))]

    # Rerouted net: its longest horizontal M2 wire of more than 1 um
    reroute = None
    for net, start, end in nets:
        for index in range(start, end + 1):
            found = WIRE.match(layout.lines[index])
            if found and found.group(2) == "M2" and found.group(6) == "*":
                x1, x2 = sorted((int(found.group(3)), int(found.group(5))))
                if x2 - x1 > layout.units:
                    reroute = (net, index, x1, x2, int(found.group(4)))
                    break
        if reroute:
            break
    net, line_index, x1, x2, y = reroute
    top = y + 420
    top += (12 - top) % 48
    windows = [db.Box(x1 * layout.scale, y * layout.scale, x2 * layout.scale, top * layout.scale).enlarged(4000)]
    edits = [(net, [(layout.lines[line_index], None)])]

    stubs = []
    for layer in ("M2", "M3", "M4"):
        for candidate, start, end in nets:
            if candidate == net or any(candidate == stub[0] for stub in stubs):
                continue
            found = [WIRE.match(layout.lines[index]) for index in range(start, end + 1)]
            found = [wire for wire in found if wire and wire.group(2) == layer]
            if found:
                x, y_stub = int(found[0].group(3)), int(found[0].group(4))
                stubs.append((candidate, end, layer, x, y_stub))
                break
    for candidate, end, layer, x, y_stub in stubs:
        windows.append(db.Box(x * layout.scale, y_stub * layout.scale,
                              (x + 600) * layout.scale, (y_stub + 600) * layout.scale).enlarged(4000))

    names = ("M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5")
    before = snapshot(layout, names, windows)

    # GDS edits
    wire = layout.top.shapes(layout.gds.find_layer(*layout.layers["M2"]))
    old = db.Path([db.Point(x1 * layout.scale, y * layout.scale), db.Point(x2 * layout.scale, y * layout.scale)],
                  round(layout.widths["M2"] / layout.gds.dbu))
    removed = [shape for shape in wire.each_touching(old.bbox())
               if shape.is_path() and sorted((point.x, point.y) for point in shape.path.each_point())
               == sorted((point.x, point.y) for point in old.each_point())
               and layout.gds.properties(shape.prop_id) == [[1, net]]]
    if len(removed) != 1:
        sys.exit(f"found {len(removed)} GDS paths for the M2 wire of {net} from {x1} to {x2} at {y}")
    wire.erase(removed[0])
    layout.path("M3", [(x1, y), (x1, top)], net)
    layout.path("M3", [(x2, y), (x2, top)], net)
    layout.path("M4", [(x1, top), (x2, top)], net)
    for x in (x1, x2):
        layout.via("VIA23", x, y)
        layout.via("VIA34", x, top)
    for candidate, end, layer, x, y_stub in stubs:
        end_point = (x + 600, y_stub) if layer in ("M2", "M4") else (x, y_stub + 600)
        layout.path(layer, [(x, y_stub), end_point], candidate)

    # DEF edits, from the last line up so that earlier indices hold
    detour = [f"      NEW M3 ( {x1} {y} ) ( * {top} )",
              f"      NEW M3 ( {x2} {y} ) ( * {top} )",
              f"      NEW M4 ( {x1} {top} ) ( {x2} * )",
              f"      NEW M2 ( {x1} {y} ) VIA23",
              f"      NEW M2 ( {x2} {y} ) VIA23",
              f"      NEW M3 ( {x1} {top} ) VIA34",
              f"      NEW M3 ( {x2} {top} ) VIA34"]
    changes = [(line_index, "replace", detour)]
    for candidate, end, layer, x, y_stub in stubs:
        end_point = f"( {x + 600} * )" if layer in ("M2", "M4") else f"( * {y_stub + 600} )"
        changes.append((end, "append", [f"      NEW {layer} ( {x} {y_stub} ) {end_point}"]))
    for index, kind, added in sorted(changes, reverse=True):
        if kind == "replace":
            lines[index:index + 1] = added
        else:
            add_routing(lines, index, added[0])

    after = snapshot(layout, names, windows)
    with open(os.path.join(folder, "metal_change.expected"), "w") as out:
        for name in names:
            difference = before[name] ^ after[name]
            if difference.is_empty():
                continue
            box = difference.bbox().to_dtype(layout.gds.dbu)
            area = difference.area() * layout.gds.dbu * layout.gds.dbu
            out.write(f"layer\t{name}\t{area:.6f}\t{box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}\n")
        out.write("nets\t" + " ".join(sorted([net] + [stub[0] for stub in stubs])) + "\n")
    layout.write(folder, "metal_change", lines)


def compare_expected(args):
    """The report's changed layers and nets against those written with the metal change."""
    report = open(args.report).read()
    expected_layers = {}
    expected_nets = None
    for line in open(args.expected):
        kind, *values = line.rstrip("\n").split("\t")
        if kind == "layer":
            expected_layers[values[0]] = (float(values[1]), [float(value) for value in values[2].split()])
        else:
            expected_nets = set(values[0].split())
    problems = []
    if "BASE LAYER CHECK PASSED" not in report:
        problems.append("the check did not pass")
    block = report.split("CHANGED GDS LAYERS\n", 1)[-1].split("\n\n", 1)[0]
    found = {}
    for line in block.splitlines():
        match = re.match(r"^\s+(\S+) \(\d+/\d+\): (\S+) um2 in \d+ polygons within "
                         r"\((\S+) (\S+)\)-\((\S+) (\S+)\)$", line)
        if not match:
            problems.append(f"unexpected line in the changed layers: {line.strip()}")
            continue
        found[match.group(1)] = (float(match.group(2)), [float(value) for value in match.group(3, 4, 5, 6)])
    for name in sorted(set(found) | set(expected_layers)):
        if name not in found or name not in expected_layers:
            problems.append(f"layer {name} {'not reported' if name not in found else 'reported, not expected'}")
            continue
        (area, box), (want_area, want_box) = found[name], expected_layers[name]
        if abs(area - want_area) > 2e-6 or any(abs(a - b) > 0.0015 for a, b in zip(box, want_box)):
            problems.append(f"layer {name}: {area:.6f} um2 within {box}, expected {want_area:.6f} within {want_box}")
        else:
            print(f"  {name}: {area:.6f} um2 as expected")
    nets = re.search(r"routing changed on \d+ nets: (.*)", report)
    reported = set(nets.group(1).split()) if nets else set()
    if reported != expected_nets:
        problems.append(f"nets {' '.join(sorted(reported))}, expected {' '.join(sorted(expected_nets))}")
    else:
        print(f"  nets {' '.join(sorted(reported))} as expected")
    if problems:
        print("METAL CHANGE REPORT WRONG")
        for problem in problems:
            print(f"  {problem}")
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write")
    write.add_argument("--def", dest="def_path", required=True)
    write.add_argument("--gds", required=True)
    write.add_argument("--technology", required=True)
    write.add_argument("--tech-lef", required=True)
    write.add_argument("folder")
    expect = commands.add_parser("expect")
    expect.add_argument("report")
    expect.add_argument("expected")
    args = parser.parse_args()
    if args.command == "write":
        write_faults(args)
    else:
        compare_expected(args)


if __name__ == "__main__":
    main()
