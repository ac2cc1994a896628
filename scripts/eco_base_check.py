#!/usr/bin/env python3
import argparse
import collections
import multiprocessing
import os
import re
import sys
import time

import klayout.db as db

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SECTIONS = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SPECIALNETS",
            "NETS", "PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "FILLS", "SCANCHAINS", "STYLES", "SLOTS"}
STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
              "GCELLGRID", "TECHNOLOGY", "HISTORY"}
NET_OPTIONS = {"USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PROPERTY", "FIXEDBUMP", "FREQUENCY", "ORIGINAL",
               "PATTERN", "ESTCAP", "SHIELDNET", "VOLTAGE", "SYNTHESIZED"}
ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}


class CheckError(Exception):
    pass


# TECHNOLOGY
def read_layer_map(technology):
    """Names and GDS numbers from the layer map that the LEF/DEF reader of the technology uses."""
    try:
        text = open(technology).read()
    except OSError as error:
        raise CheckError(f"cannot read the technology {technology}: {error}")
    lefdef = re.search(r"<lefdef>(.*?)</lefdef>", text, re.S)
    found = lefdef and re.search(r"layer_map\(([^)]*)\)", lefdef.group(1))
    if not found:
        raise CheckError(f"{technology} has no LEF/DEF layer map")
    names = {}
    for entry in re.findall(r"'([^']+)'", found.group(1)):
        name, number = (part.strip() for part in entry.split(":"))
        layer, datatype = number.split("/")
        names[name] = (int(layer), int(datatype))
    if not names:
        raise CheckError(f"the layer map of {technology} is empty")

    # Display names of the other layers, from entries such as '17 / 0 LISD drawing 17/0@1'
    titles = {number: name for name, number in names.items()}
    properties = re.search(r"<layer-properties_file>(.*?)</layer-properties_file>", text)
    if properties:
        path = os.path.join(os.path.dirname(technology), properties.group(1).strip())
        if os.path.exists(path):
            for block in re.findall(r"<properties>(.*?)</properties>", open(path).read(), re.S):
                name = re.search(r"<name>\s*\d+\s*/\s*\d+\s+([^\s<]+)\s+([^\s<]+)", block)
                source = re.search(r"<source>\s*(\d+)/(\d+)", block)
                if name and source:
                    number = (int(source.group(1)), int(source.group(2)))
                    purpose = "" if name.group(2) == "drawing" else "." + name.group(2).upper()
                    titles.setdefault(number, name.group(1) + purpose)
    return names, titles


def read_stack(tech_lef):
    """Routing and cut layers of the technology LEF in stack order, and the cut layer of each via."""
    stack = []
    types = {}
    vias = {}
    try:
        lines = open(tech_lef).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the technology LEF {tech_lef}: {error}")
    layer = via = None
    for line in lines:
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and via is None:
            layer = words[1]
        elif words[0] == "TYPE" and layer:
            types[layer] = words[1]
            if words[1] in ("ROUTING", "CUT"):
                stack.append(layer)
            layer = None
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = []
        elif words[0] == "LAYER" and via:
            vias[via].append(words[1])
        elif words[0] == "END" and len(words) == 2 and words[1] == via:
            via = None
    if not stack:
        raise CheckError(f"{tech_lef} defines no routing layer")
    cut_of = {}
    for name, layers in vias.items():
        cuts = [layer for layer in layers if types.get(layer) == "CUT"]
        if len(cuts) != 1:
            raise CheckError(f"via {name} of {tech_lef} has no single cut layer")
        cut_of[name] = cuts[0]
    return stack, types, cut_of


# DEF
def tokens_of(path):
    """Statements of a DEF file as (line number, tokens), each ending at its semicolon."""
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    words = []
    start = 0
    with handle:
        for number, line in enumerate(handle, 1):
            found = line.split()
            if not found or found[0].startswith("#"):
                continue
            if found[0] == "END" and len(found) <= 2:
                if words:
                    raise CheckError(f"{path}: line {start}: statement without its semicolon before line {number}")
                yield number, found
                continue
            if not words:
                start = number
            words.extend(found)
            if found[-1].endswith(";"):
                if words[-1] != ";":
                    words[-1] = words[-1][:-1]
                    words.append(";")
                yield start, words
                words = []
    if words:
        raise CheckError(f"{path}: line {start}: statement without its semicolon at the end of the file")


def parse_point(words, index, previous, where):
    """A point '( x y [ext] )' with '*' for a repeated coordinate."""
    if words[index] != "(":
        raise CheckError(f"{where}: expected '(' at '{words[index]}'")
    end = words.index(")", index)
    values = words[index + 1:end]
    if len(values) not in (2, 3):
        raise CheckError(f"{where}: bad point {' '.join(words[index:end + 1])}")
    try:
        x = previous[0] if values[0] == "*" else int(values[0])
        y = previous[1] if values[1] == "*" else int(values[1])
        extension = int(values[2]) if len(values) == 3 else None
    except (TypeError, ValueError):
        raise CheckError(f"{where}: bad point {' '.join(words[index:end + 1])}")
    return (x, y), extension, end + 1


def parse_wiring(words, index, special, via_cut, layer_kinds, where):
    """Wire elements of one routing statement, keyed by the layer each one lies on. A via counts on
    its cut layer, a wire or patch on its metal layer."""
    elements = []
    while True:
        layer = words[index]
        if layer not in layer_kinds:
            raise CheckError(f"{where}: unknown layer '{layer}'")
        index += 1
        width = shape = style = taper = None
        mask = None
        if special:
            try:
                width = int(words[index])
            except ValueError:
                raise CheckError(f"{where}: special wire on {layer} without a width")
            index += 1
            while words[index] == "+" and words[index + 1] in ("SHAPE", "MASK", "STYLE"):
                if words[index + 1] == "SHAPE":
                    shape = words[index + 2]
                elif words[index + 1] == "MASK":
                    mask = words[index + 2]
                else:
                    style = words[index + 2]
                index += 3
        else:
            while words[index] in ("TAPER", "TAPERRULE", "STYLE"):
                if words[index] == "TAPER":
                    taper = "TAPER"
                    index += 1
                elif words[index] == "TAPERRULE":
                    taper = words[index + 1]
                    index += 2
                else:
                    style = words[index + 1]
                    index += 2
        kind = (width, shape, style, taper)
        previous = previous_extension = None
        pieces = 0
        last_was_point = after_via = False
        while True:
            word = words[index]
            if word == "(":
                if after_via:
                    raise CheckError(f"{where}: routing on {layer} goes on after a via, which is not read")
                point, extension, index = parse_point(words, index, previous, where)
                if previous is not None and pieces and last_was_point:
                    ends = sorted([(previous, previous_extension), (point, extension)], key=repr)
                    elements.append((layer, ("wire", kind, mask, ends[0], ends[1])))
                previous, previous_extension, last_was_point = point, extension, True
                mask = None
                pieces += 1
            elif word == "MASK":
                mask = words[index + 1]
                index += 2
            elif word == "RECT":
                if previous is None:
                    raise CheckError(f"{where}: RECT before a point")
                box, _, index = parse_box(words, index + 1, where)
                elements.append((layer, ("rect", kind, mask, previous, box)))
                mask = None
                last_was_point = False
            elif word == "VIRTUAL":
                point, _, index = parse_point(words, index + 1, previous, where)
                previous, previous_extension, last_was_point = point, None, True
                pieces += 1
            elif word in via_cut:
                if previous is None:
                    raise CheckError(f"{where}: via {word} before a point")
                orient = None
                index += 1
                if words[index] in ORIENTS:
                    orient = words[index]
                    index += 1
                elements.append((via_cut[word], ("via", word, orient, mask, previous)))
                mask = None
                last_was_point = False
                after_via = True
            elif word in ("NEW", "+", ";"):
                break
            else:
                raise CheckError(f"{where}: cannot parse '{word}' in the routing on {layer}")
        if pieces == 0:
            raise CheckError(f"{where}: routing on {layer} without a point")
        if words[index] != "NEW":
            return elements, index
        index += 1


def parse_box(words, index, where):
    if words[index] != "(" or words[index + 5] != ")":
        raise CheckError(f"{where}: bad rectangle {' '.join(words[index:index + 6])}")
    try:
        return tuple(int(value) for value in words[index + 1:index + 5]), None, index + 6
    except ValueError:
        raise CheckError(f"{where}: bad rectangle {' '.join(words[index:index + 6])}")


def parse_component(words, where):
    if len(words) < 4 or words[0] != "-":
        raise CheckError(f"{where}: cannot parse the component '{' '.join(words[:6])}'")
    name, master = words[1], words[2]
    status = location = orient = None
    others = []
    index = 3
    while words[index] != ";":
        if words[index] != "+":
            raise CheckError(f"{where}: {name}: expected '+' at '{words[index]}'")
        keyword = words[index + 1]
        if keyword in ("PLACED", "FIXED", "COVER"):
            point, extension, index = parse_point(words, index + 2, None, where)
            if extension is not None or words[index] not in ORIENTS:
                raise CheckError(f"{where}: {name}: bad placement")
            status, location, orient = keyword, point, words[index]
            index += 1
        elif keyword == "UNPLACED":
            status = keyword
            index += 2
        else:
            end = index + 2
            while words[end] not in ("+", ";"):
                end += 1
            others.append(" ".join(words[index + 1:end]))
            index = end
    return name, (master, status, location, orient, tuple(others))


def parse_net(words, special, via_cut, layer_kinds, where):
    if len(words) < 3 or words[0] != "-":
        raise CheckError(f"{where}: cannot parse the net '{' '.join(words[:6])}'")
    name = words[1]
    connections = []
    index = 2
    while words[index] == "(":
        end = words.index(")", index)
        if end - index < 3:
            raise CheckError(f"{where}: {name}: bad connection {' '.join(words[index:end + 1])}")
        connections.append((words[index + 1], words[index + 2]))
        index = end + 1
    while words[index] == "MUSTJOIN":
        end = words.index(")", index)
        index = end + 1

    attributes = []
    elements = []
    while words[index] != ";":
        if words[index] != "+":
            raise CheckError(f"{where}: {name}: expected '+' at '{words[index]}'")
        keyword = words[index + 1]
        if keyword in ROUTING:
            start = index + 2
            if keyword == "SHIELD":
                start += 1
            found, index = parse_wiring(words, start, special, via_cut, layer_kinds, f"{where}: {name}")
            elements.extend((layer, (keyword,) + element) for layer, element in found)
        elif special and keyword == "RECT":
            layer = words[index + 2]
            if layer not in layer_kinds:
                raise CheckError(f"{where}: {name}: unknown layer '{layer}'")
            box, _, index = parse_box(words, index + 3, where)
            elements.append((layer, ("RECT", box)))
        elif special and keyword == "VIA":
            via = words[index + 2]
            if via not in via_cut:
                raise CheckError(f"{where}: {name}: unknown via '{via}'")
            end = index + 3
            while words[end] not in ("+", ";"):
                end += 1
            elements.append((via_cut[via], ("VIA", " ".join(words[index + 2:end]))))
            index = end
        elif keyword in NET_OPTIONS or special and keyword == "POLYGON":
            end = index + 2
            while words[end] not in ("+", ";"):
                end += 1
            if keyword == "POLYGON":
                elements.append((words[index + 2], ("POLYGON", " ".join(words[index + 3:end]))))
            else:
                attributes.append(" ".join(words[index + 1:end]))
            index = end
        else:
            raise CheckError(f"{where}: {name}: unknown net option '{keyword}'")
    return name, (tuple(sorted(connections)), tuple(attributes), collections.Counter(elements))


def read_def(path, stack, types, tech_via_cut):
    """Instances, nets and special nets of a DEF, with every statement parsed."""
    layer_kinds = dict(types)
    via_cut = dict(tech_via_cut)
    design = {"path": path, "units": None, "diearea": None, "components": {}, "nets": {}, "specialnets": {}}
    counts = {}
    section = None
    ended = False
    for line, words in tokens_of(path):
        where = f"{path}: line {line}"
        try:
            if ended:
                raise CheckError(f"{where}: text after END DESIGN")
            if section is None:
                keyword = words[0]
                if keyword == "END" and words[1:] == ["DESIGN"]:
                    ended = True
                elif keyword in SECTIONS:
                    if words[-1] != ";" or len(words) != 3:
                        raise CheckError(f"{where}: bad section header '{' '.join(words)}'")
                    section = keyword
                    counts[section] = [int(words[1]), 0]
                elif keyword in STATEMENTS:
                    if keyword == "UNITS":
                        design["units"] = int(words[3])
                    elif keyword == "DIEAREA":
                        design["diearea"] = " ".join(words[1:-1])
                else:
                    raise CheckError(f"{where}: cannot parse '{' '.join(words[:6])}'")
                continue
            if words[0] == "END":
                if words[1:] != [section]:
                    raise CheckError(f"{where}: '{' '.join(words)}' inside {section}")
                section = None
                continue
            counts[section][1] += 1
            if section == "COMPONENTS":
                name, record = parse_component(words, where)
                if name in design["components"]:
                    raise CheckError(f"{where}: component {name} is listed twice")
                design["components"][name] = record
            elif section in ("NETS", "SPECIALNETS"):
                name, record = parse_net(words, section == "SPECIALNETS", via_cut, layer_kinds, where)
                nets = design[section.lower()]
                if name in nets:
                    raise CheckError(f"{where}: net {name} is listed twice")
                nets[name] = record
            elif section == "VIAS":
                if words[0] != "-":
                    raise CheckError(f"{where}: cannot parse the via '{' '.join(words[:6])}'")
                cuts = {word for word in words if types.get(word) == "CUT"}
                if len(cuts) != 1:
                    raise CheckError(f"{where}: via {words[1]} has no single cut layer")
                via_cut[words[1]] = cuts.pop()
            elif section == "NONDEFAULTRULES" or section == "PINS":
                if words[0] != "-":
                    raise CheckError(f"{where}: cannot parse '{' '.join(words[:6])}'")
        except (IndexError, ValueError) as error:
            raise CheckError(f"{where}: cannot parse '{' '.join(words[:8])}' ({error})")

    if section is not None:
        raise CheckError(f"{path}: section {section} has no END")
    if not ended:
        raise CheckError(f"{path}: no END DESIGN, the file is cut short")
    if design["units"] is None or design["diearea"] is None:
        raise CheckError(f"{path}: no UNITS or DIEAREA statement")
    for required in ("COMPONENTS", "SPECIALNETS", "NETS"):
        if required not in counts:
            raise CheckError(f"{path}: no {required} section")
    for name, (expected, found) in counts.items():
        if expected != found:
            raise CheckError(f"{path}: section {name} announces {expected} records and holds {found}")
    return design


# GDS
def read_gds(path):
    # KLayout reads any layout format it recognizes, a DEF too, so the GDSII header record is
    # checked first.
    try:
        with open(path, "rb") as stream:
            header = stream.read(4)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    if header != b"\x00\x06\x00\x02":
        raise CheckError(f"{path} is no GDSII file")
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise CheckError(f"cannot read {path}: {error}".splitlines()[0])
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top cells ({', '.join(cell.name for cell in tops[:4])})")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, layers


GDS = {}


def xor_layer(number):
    """XOR of one layer over the whole hierarchy, in deep mode so that each cell is compared once."""
    started = time.time()
    store = db.DeepShapeStore()
    store.threads = 1
    regions = []
    for side in ("base", "eco"):
        layout, layers = GDS[side]
        if number in layers:
            regions.append(db.Region(layout.top_cell().begin_shapes_rec(layers[number]), store))
        else:
            regions.append(db.Region())
    difference = regions[0] ^ regions[1]
    dbu = GDS["base"][0].dbu
    extent = None if difference.is_empty() else difference.bbox().to_dtype(dbu)
    return (number, difference.area() * dbu * dbu, difference.count(), extent, time.time() - started)


def cell_texts(layout):
    """Local texts of every cell, by layer, and the layers on which a cell's subtree holds texts."""
    texts = {}
    for cell in layout.each_cell():
        local = {}
        for index in layout.layer_indexes():
            found = [(shape.text_string, str(shape.text_trans))
                     for shape in cell.shapes(index).each(db.Shapes.STexts)]
            if found:
                info = layout.get_info(index)
                local[(info.layer, info.datatype)] = collections.Counter(found)
        texts[cell.cell_index()] = local
    subtree = {}
    for cell in layout.each_cell_bottom_up():
        cell = layout.cell(cell)
        layers = set(texts[cell.cell_index()])
        for child in cell.each_child_cell():
            layers |= subtree[child]
        subtree[cell.cell_index()] = layers
    return texts, subtree


def instances_of(layout, cell):
    found = collections.Counter()
    for instance in cell.each_inst():
        array = (instance.na, instance.nb, str(instance.a), str(instance.b)) if instance.is_regular_array() else ()
        found[(instance.cell.name, str(instance.cplx_trans), array)] += 1
    return found


def compare_hierarchy(task):
    """Texts compared cell by cell (a flat text list would run to millions), and the instances of
    the top cell compared to name what moved."""
    base, eco = GDS["base"][0], GDS["eco"][0]
    base_texts, base_subtree = cell_texts(base)
    eco_texts, eco_subtree = cell_texts(eco)
    text_layers = set().union(*base_subtree.values(), *eco_subtree.values())
    changed = collections.defaultdict(list)
    if base.top_cell().name != eco.top_cell().name:
        for layer in text_layers:
            changed[layer].append(f"top cell {base.top_cell().name} against {eco.top_cell().name}")

    top_difference = None
    base_top = base.top_cell()
    for cell_index in [base_top.cell_index()] + list(base_top.called_cells()):
        cell = base.cell(cell_index)
        twin = eco.cell(eco.top_cell().cell_index()) if cell_index == base_top.cell_index() else eco.cell(cell.name)
        if twin is None:
            continue
        layers = base_subtree[cell_index] | eco_subtree[twin.cell_index()]
        if not layers and cell_index != base_top.cell_index():
            continue
        for layer in layers:
            if base_texts[cell_index].get(layer) != eco_texts[twin.cell_index()].get(layer):
                changed[layer].append(f"texts of cell {cell.name} differ")
        base_instances = instances_of(base, cell)
        eco_instances = instances_of(eco, twin)
        only_base = base_instances - eco_instances
        only_eco = eco_instances - base_instances
        if cell_index == base_top.cell_index():
            top_difference = (only_base, only_eco)
        for (child, trans, array), count in list(only_base.items()) + list(only_eco.items()):
            child_layers = set()
            for layout, subtree in ((base, base_subtree), (eco, eco_subtree)):
                if layout.has_cell(child):
                    child_layers |= subtree[layout.cell(child).cell_index()]
            for layer in child_layers:
                changed[layer].append(f"instance of {child} at {trans} in cell {cell.name} differs")

    # Placed outlines of the differing top cell instances, to be matched with DEF instances
    moved = []
    for side, layout, found in (("base", base, top_difference[0]), ("eco", eco, top_difference[1])):
        boundary = layout.find_layer(*task["boundary"])
        for (child, trans, array), count in found.items():
            cell = layout.cell(child)
            box = cell.bbox_per_layer(boundary) if boundary is not None else cell.bbox()
            if box.empty():
                box = cell.bbox()
            placed = box.transformed(db.ICplxTrans.from_s(trans)).to_dtype(layout.dbu)
            moved.append((side, child, trans, count, (placed.left, placed.bottom)))
    return {"texts": dict(changed), "text_layers": sorted(text_layers), "moved": moved}


# COMPARISON
def compare_components(base, eco):
    lines = []
    for name in sorted(set(base) | set(eco)):
        old, new = base.get(name), eco.get(name)
        if old == new:
            continue
        if new is None:
            lines.append(f"removed  {name} ({old[0]})")
            continue
        if old is None:
            lines.append(f"added    {name} ({new[0]})")
            continue
        changes = []
        if old[0] != new[0]:
            changes.append(f"master {old[0]} -> {new[0]}")
        if old[2] != new[2]:
            changes.append(f"location {old[2]} -> {new[2]}")
        if old[3] != new[3]:
            changes.append(f"orientation {old[3]} -> {new[3]}")
        if old[1] != new[1]:
            changes.append(f"status {old[1]} -> {new[1]}")
        if old[4] != new[4]:
            changes.append(f"options {' + '.join(old[4])} -> {' + '.join(new[4])}")
        lines.append(f"changed  {name} ({old[0]}): {', '.join(changes)}")
    return lines


def compare_nets(base, eco, kind):
    rows = []
    for name in sorted(set(base) | set(eco)):
        old, new = base.get(name), eco.get(name)
        if old == new:
            continue
        empty = ((), (), collections.Counter())
        status = "new" if old is None else "removed" if new is None else "changed"
        old, new = old or empty, new or empty
        added = new[2] - old[2]
        removed = old[2] - new[2]
        layers = collections.defaultdict(lambda: [0, 0])
        for (layer, element), count in added.items():
            layers[layer][0] += count
        for (layer, element), count in removed.items():
            layers[layer][1] += count
        notes = []
        if old[0] != new[0] and status == "changed":
            gone = sorted(set(old[0]) - set(new[0]))
            came = sorted(set(new[0]) - set(old[0]))
            notes.append("connections " + " ".join([f"-{inst}/{pin}" for inst, pin in gone] +
                                                   [f"+{inst}/{pin}" for inst, pin in came]))
        if old[1] != new[1] and status == "changed":
            notes.append(f"options {' + '.join(old[1])} -> {' + '.join(new[1])}")
        rows.append((kind, name, status, dict(layers), notes))
    return rows


def main():
    parser = argparse.ArgumentParser(
        description="Compare the base layers of an ECO layout with those of the layout it was made from.")
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--base-gds", required=True)
    parser.add_argument("--eco-gds", required=True)
    parser.add_argument("--technology", required=True, help="KLayout technology file of the kit (.lyt)")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lowest-layer", required=True, help="lowest routing or cut layer that the ECO may change")
    parser.add_argument("--boundary-layer", default="BOUNDARY")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    started = time.time()
    failures = []
    try:
        run(args, failures, started)
    except CheckError as error:
        failures.append(str(error))
    except Exception as error:
        failures.append(f"the check stopped: {type(error).__name__}: {error}")
    if failures:
        print("BASE LAYER CHECK FAILED")
        for failure in failures:
            print(f"  {failure}")
        sys.exit(1)
    print(f"BASE LAYER CHECK PASSED in {time.time() - started:.0f} s")


def run(args, failures, started):
    names, titles = read_layer_map(args.technology)
    stack, types, via_cut = read_stack(args.tech_lef)
    if args.lowest_layer not in stack:
        raise CheckError(f"{args.lowest_layer} is no routing or cut layer of {args.tech_lef} ({' '.join(stack)})")
    changeable = stack[stack.index(args.lowest_layer):]
    free = {names[layer]: layer for layer in changeable if layer in names}
    if args.boundary_layer not in names:
        raise CheckError(f"the layer map has no layer {args.boundary_layer}")

    # GDS, compared in worker processes that share the two layouts
    for side, path in (("base", args.base_gds), ("eco", args.eco_gds)):
        GDS[side] = read_gds(path)
    numbers = sorted(set(GDS["base"][1]) | set(GDS["eco"][1]))
    print(f"GDS files read in {time.time() - started:.0f} s, {len(numbers)} layers")
    sys.stdout.flush()
    context = multiprocessing.get_context("fork")
    with context.Pool(args.threads) as pool:
        hierarchy = pool.apply_async(compare_hierarchy, ({"boundary": names[args.boundary_layer]},))
        xors = pool.map_async(xor_layer, numbers, chunksize=1)

        # DEF files, read here while the workers compare the GDS
        base_def = read_def(args.base_def, stack, types, via_cut)
        eco_def = read_def(args.eco_def, stack, types, via_cut)
        def_seconds = time.time() - started
        xor_results = xors.get()
        hierarchy = hierarchy.get()

    report(args, base_def, eco_def, xor_results, hierarchy, free, titles, stack, changeable,
           failures, def_seconds, time.time() - started)


def layer_title(number, titles):
    return titles.get(number, "not in the map")


def report(args, base_def, eco_def, xor_results, hierarchy, free, titles, stack, changeable,
           failures, def_seconds, seconds):
    print(f"base DEF   {args.base_def}")
    print(f"ECO DEF    {args.eco_def}")
    print(f"base GDS   {args.base_gds}")
    print(f"ECO GDS    {args.eco_gds}")
    unmapped = [layer for layer in changeable if layer not in free.values()]
    print(f"lowest layer that may change: {args.lowest_layer}, so {' '.join(changeable)} may change "
          f"and every other layer is a base layer" + (f" ({' '.join(unmapped)} not in the GDS layer map)"
                                                     if unmapped else ""))
    print()

    # INSTANCES
    if base_def["units"] != eco_def["units"] or base_def["diearea"] != eco_def["diearea"]:
        failures.append(f"DEF units or die area differ: {base_def['units']} {base_def['diearea']} against "
                        f"{eco_def['units']} {eco_def['diearea']}")
    base_components, eco_components = base_def["components"], eco_def["components"]
    differences = compare_components(base_components, eco_components)
    print(f"INSTANCES: {len(base_components)} in the base DEF, {len(eco_components)} in the ECO DEF, "
          f"{len(differences)} differ (name, master, status, location, orientation and options compared)")
    for line in differences:
        print(f"  {line}")
        failures.append(f"DEF instance {line}")
    print()

    # NETS
    nets = compare_nets(base_def["specialnets"], eco_def["specialnets"], "special") + \
        compare_nets(base_def["nets"], eco_def["nets"], "signal")
    rank = {layer: stack.index(layer) for layer in stack}
    print(f"NETS: {len(base_def['nets'])} and {len(base_def['specialnets'])} special in the base DEF, "
          f"{len(eco_def['nets'])} and {len(eco_def['specialnets'])} special in the ECO DEF, {len(nets)} differ")
    routing_changed = []
    for kind, name, status, layers, notes in nets:
        change = " ".join(f"{layer} +{counts[0]} -{counts[1]}"
                          for layer, counts in sorted(layers.items(), key=lambda item: rank.get(item[0], -1)))
        label = f"{kind} net" if kind == "special" else "net"
        print(f"  {label} {name}: {status}" + (f", routing {change}" if layers else "") +
              ("".join(f", {note}" for note in notes)))
        if layers:
            routing_changed.append(name)
        base_layers = [layer for layer in layers if layer not in changeable]
        if base_layers:
            failures.append(f"DEF {label} {name} ({status}): routing changed on base layer "
                            f"{' '.join(sorted(base_layers, key=lambda layer: rank.get(layer, -1)))}")
    print(f"  routing changed on {len(routing_changed)} nets: {' '.join(routing_changed) or 'none'}")
    print()

    # GDS LAYERS
    base_layers, eco_layers = GDS["base"][1], GDS["eco"][1]
    print("GDS LAYERS (XOR over the whole hierarchy)")
    print(f"  {'layer':<8} {'name':<16} {'kind':<11} {'in files':<9} {'XOR um2':>12} {'polygons':>9} "
          f"{'texts':<8} {'seconds':>7}")
    changed = []
    moved, vias = name_instances(hierarchy["moved"], base_components, eco_components, base_def["units"])
    for number, area, count, extent, elapsed in sorted(xor_results, key=lambda item: item[0]):
        kind = "may change" if number in free else "base"
        present = "+".join(side for side, layers in (("base", base_layers), ("ECO", eco_layers)) if number in layers)
        text_change = hierarchy["texts"].get(number)
        texts = "-" if number not in hierarchy["text_layers"] else "differ" if text_change else "same"
        title = free.get(number) or layer_title(number, titles)
        print(f"  {number[0]:>3}/{number[1]:<4} {title:<16} {kind:<11} {present:<9} {area:>12.6f} {count:>9} "
              f"{texts:<8} {elapsed:>7.1f}")
        one_side = number not in base_layers or number not in eco_layers
        if area > 0 or count or text_change or one_side:
            changed.append((number, title, kind, area, count, extent, text_change, one_side))
    print()
    print("CHANGED GDS LAYERS")
    base_changed = False
    for number, title, kind, area, count, extent, text_change, one_side in changed:
        line = f"{title} ({number[0]}/{number[1]}): {area:.6f} um2 in {count} polygons"
        if extent:
            line += f" within ({extent.left:.3f} {extent.bottom:.3f})-({extent.right:.3f} {extent.top:.3f})"
        if text_change:
            line += f", texts differ ({text_change[0]})"
        if one_side:
            line += ", present in one file only"
        print(f"  {line}")
        if kind == "base":
            failures.append(f"GDS base layer {line}")
            base_changed = True
    if not changed:
        print("  none")
    if base_changed and moved:
        failures.append(f"GDS cell views placed differently in the top cell: {moved_text(moved)}")
    print()

    print("TOP CELL INSTANCES THAT DIFFER IN THE GDS")
    for line in moved:
        print(f"  {line}")
    if not moved and not vias:
        print("  none")
    for (side, cell), count in sorted(vias.items()):
        print(f"  {count} instances of {cell} in the {'base' if side == 'base' else 'ECO'} GDS only")
    print()
    print(f"DEF files parsed after {def_seconds:.0f} s, whole check {seconds:.0f} s")


def name_instances(moved, base_components, eco_components, units):
    """Instances of the top cell that differ between the GDS files, named after the DEF instance
    of the same master whose outline starts at the same corner. Vias are counted, not listed."""
    places = collections.defaultdict(list)
    masters = set()
    for side, components in (("base", base_components), ("eco", eco_components)):
        for name, (master, status, location, orient, others) in components.items():
            masters.add(master)
            if location:
                places[(side, master, location)].append(name)
    lines = []
    vias = collections.Counter()
    for side, cell, trans, count, (x, y) in sorted(moved):
        if cell not in masters:
            vias[(side, cell)] += count
            continue
        names = places.get((side, cell, (round(x * units), round(y * units))))
        named = f"{' '.join(names)} in the {side} DEF" if names else "no DEF instance there"
        lines.append(f"{'base' if side == 'base' else 'ECO'} GDS only: {cell} at ({x:.3f}, {y:.3f}) {trans} "
                     f"({named})" + (f" x{count}" if count > 1 else ""))
    return lines, vias


def moved_text(moved):
    shown = "; ".join(moved[:10])
    return shown + (f"; and {len(moved) - 10} more" if len(moved) > 10 else "")


if __name__ == "__main__":
    main()
