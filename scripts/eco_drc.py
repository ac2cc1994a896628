#!/usr/bin/env python3
import argparse
import collections
import ctypes
import multiprocessing
import os
import re
import signal
import subprocess
import sys
import time
from xml.etree import ElementTree

import klayout.db as db
import klayout.rdb as rdb

LAYOUTS = {}  # side: (layout, top cell), shared with the workers through fork
TASKS = []  # tiles, shared the same way because KLayout's objects do not pickle
SIDES = ("base", "eco")


class CheckError(Exception):
    pass


# DECK
def read_deck(path):
    """Category names that the deck writes to its report, from the output calls that are not
    commented out and stand ahead of the grid section, which the deck leaves off, and the names of
    its input layers. Adjacent string literals join, as in Ruby."""
    try:
        text = ElementTree.parse(path).findtext("text")
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read the deck {path}: {error}")
    if not text:
        raise CheckError(f"the deck {path} holds no script")
    for switch in ("$in_gds", "$report_file"):
        if switch not in text:
            raise CheckError(f"the deck {path} does not read {switch}")
    grid = re.search(r"^if OFFGRID\b", text, re.M)
    code = "\n".join(line for line in (text[:grid.start()] if grid else text).splitlines()
                     if not line.lstrip().startswith("#"))
    names = set()
    for literals in re.findall(r'\.output\(\s*((?:"[^"]*"\s*)+)', code):
        names.add("".join(re.findall(r'"([^"]*)"', literals)))
    if not names:
        raise CheckError(f"the deck {path} writes no category")
    layers = {f"{layer}/{datatype}": name.upper()
              for name, layer, datatype in re.findall(r"^(\w+) = input\((\d+), (\d+)\)", code, re.M)}
    return names, layers


def rule_of(category):
    """Short rule name of a category. The deck leaves one name blank, which then comes from the
    description, and runs some names into their text ('V1.AUX.1V1.AUX.1 : ...'), which are cut at
    ' : ' and halved."""
    name = category.name().strip() or category.description.strip()
    name = name.split(" : ")[0].strip()
    half = len(name) // 2
    if len(name) % 2 == 0 and name[:half] == name[half:]:
        name = name[:half]
    return name


# CHANGED REGION
def read_gds(path):
    if not os.path.isfile(path):
        raise CheckError(f"no GDS file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def differences(base, eco):
    """Shapes and instances that the two layouts do not share, as polygons in the top cell, and a
    count of them by layer. A cell below the top that differs counts with every placement."""
    (base_layout, base_top), (eco_layout, eco_top) = base, eco
    if base_layout.dbu != eco_layout.dbu:
        raise CheckError(f"database units differ: {base_layout.dbu} and {eco_layout.dbu} um")
    if base_top.name != eco_top.name:
        raise CheckError(f"top cells differ: {base_top.name} and {eco_top.name}")

    region = db.Region()
    counts = collections.Counter()
    changed_cells = set()
    state = {"cell": None, "layer": None}
    diff = db.LayoutDiff()

    def begin_cell(cell_a, cell_b):
        state["cell"] = (cell_a or cell_b).name

    def begin_layer(info, index_a, index_b):
        state["layer"] = info.to_s()

    def shape(kind):
        def add(item, properties):
            if state["cell"] != base_top.name:
                changed_cells.add(state["cell"])
                return
            counts[state["layer"]] += 1
            if kind == "text":
                region.insert(db.Box(item.x - 1, item.y - 1, item.x + 1, item.y + 1))
            elif kind in ("edge", "edge_pair"):
                region.insert(item.bbox().enlarged(1))
            else:
                region.insert(item)
        return add

    def instance(layout):
        def add(array, properties):
            if state["cell"] != base_top.name:
                changed_cells.add(state["cell"])
                return
            counts[f"instances of {layout.cell(array.cell_index).name}"] += 1
            region.insert(array.bbox(layout))
        return add

    def whole_layer(layout, top):
        def add(info):
            counts[f"{info.to_s()} (in one layout only)"] += 1
            region.insert(db.Region(top.begin_shapes_rec(layout.layer(info))))
        return add

    diff.on_begin_cell(begin_cell)
    diff.on_begin_layer(begin_layer)
    for kind in ("polygon", "box", "path", "text", "edge", "edge_pair"):
        getattr(diff, f"on_{kind}_in_a_only")(shape(kind))
        getattr(diff, f"on_{kind}_in_b_only")(shape(kind))
    diff.on_instance_in_a_only(instance(base_layout))
    diff.on_instance_in_b_only(instance(eco_layout))
    diff.on_layer_in_a_only(whole_layer(base_layout, base_top))
    diff.on_layer_in_b_only(whole_layer(eco_layout, eco_top))
    diff.on_cell_in_a_only(lambda cell: changed_cells.add(cell.name))
    diff.on_cell_in_b_only(lambda cell: changed_cells.add(cell.name))
    diff.compare(base_top, eco_top, db.LayoutDiff.Verbose)

    for name in sorted(changed_cells):
        for layout, top in (base, eco):
            cell = layout.cell(name)
            if cell is None:
                continue
            search = top.begin_instances_rec()
            search.targets = [cell.cell_index()]
            for found in search.each():
                counts[f"placements of the changed cell {name}"] += 1
                region.insert(found.inst_cell().bbox().transformed(found.trans() * found.inst_trans()))
    return region, counts


def tiles_of(region, size):
    """Squares of a fixed grid that share area with the region, in the order of their corners."""
    box = region.bbox()
    squares = []
    for column in range(box.left // size, (box.right - 1) // size + 1):
        for row in range(box.bottom // size, (box.top - 1) // size + 1):
            square = db.Box(column * size, row * size, (column + 1) * size, (row + 1) * size)
            if not (region & db.Region(square)).is_empty():
                squares.append(square)
    return squares


# CLIPS
def write_clip(side, clip, path):
    """Every polygon layer of one layout cut to the clip and flattened into a single cell."""
    layout, top = LAYOUTS[side]
    out = db.Layout()
    out.dbu = layout.dbu
    cell = out.create_cell(top.name)
    area = clip.bbox()
    shapes = 0
    for index in layout.layer_indexes():
        cut = db.Region(top.begin_shapes_rec_touching(index, area)) & clip
        if not cut.is_empty():
            cell.shapes(out.layer(layout.get_info(index))).insert(cut)
            shapes += cut.count()
    out.write(path)
    return shapes


def die_with_parent():
    # KLayout does not stop on SIGTERM inside a long operation, so the kernel kills a run whose worker
    # has been stopped
    ctypes.CDLL("libc.so.6", use_errno=True).prctl(1, signal.SIGKILL)


def run_deck(task, gds, report, log):
    command = [task["klayout"], "-b", "-r", task["deck"], "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"]
    try:
        with open(log, "w") as handle:
            finished = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                      timeout=task["timeout"], preexec_fn=die_with_parent)
    except FileNotFoundError:
        raise CheckError(f"no KLayout at {task['klayout']}")
    except subprocess.TimeoutExpired:
        raise CheckError(f"the deck ran past {task['timeout']} s on {gds} (log {log})")
    if finished.returncode != 0:
        tail = " | ".join(line.strip() for line in open(log).read().splitlines()[-4:])
        raise CheckError(f"the deck ended with exit code {finished.returncode} on {gds}: {tail} (log {log})")


# MARKERS
def edge_key(edge):
    return tuple(sorted(((edge.x1, edge.y1), (edge.x2, edge.y2))))


def read_markers(path, expected, top_name, dbu):
    """Markers of a report by category, each as (key, geometry, box) in database units. The key is
    the same for the same marker however the deck orders its points; the geometry, a Region or
    Edges, is None for a marker without area or length, which then must match by key."""
    if not os.path.isfile(path):
        raise CheckError(f"the deck wrote no report {path}")
    database = rdb.ReportDatabase("")
    try:
        database.load(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read the report {path}: {error}")
    categories = {category.rdb_id(): category for category in database.each_category()}
    names = {category.name() for category in categories.values()}
    if names != expected:
        missing, extra = sorted(expected - names), sorted(names - expected)
        raise CheckError(f"the report {path} does not hold the deck's categories: "
                         f"{len(missing)} missing ({' '.join(missing[:5])}), {len(extra)} not in the deck "
                         f"({' '.join(extra[:5])})")
    cells = {cell.rdb_id(): cell.name() for cell in database.each_cell()}
    markers = collections.defaultdict(list)
    rules = {}
    for item in database.each_item():
        category = categories[item.category_id()]
        rules[category.name()] = rule_of(category)
        if cells.get(item.cell_id()) != top_name:
            raise CheckError(f"the report {path} has a marker in cell {cells.get(item.cell_id())}, not in {top_name}")
        keys, region, edges, box = [], db.Region(), db.Edges(), db.Box()
        degenerate = False
        for value in item.each_value():
            if value.is_polygon() or value.is_box():
                polygon = value.polygon().to_itype(dbu) if value.is_polygon() else db.Polygon(value.box().to_itype(dbu))
                hull = tuple((corner.x, corner.y) for corner in polygon.each_point_hull())
                holes = tuple(tuple((corner.x, corner.y) for corner in polygon.each_point_hole(hole))
                              for hole in range(polygon.holes()))
                keys.append(("polygon", (hull, holes)))
                region.insert(polygon)
                degenerate |= polygon.area() == 0
                box += polygon.bbox()
            elif value.is_edge_pair():
                pair = value.edge_pair().to_itype(dbu)
                keys.append(("edge pair", tuple(sorted((edge_key(pair.first), edge_key(pair.second))))))
                for edge in (pair.first, pair.second):
                    edges.insert(edge)
                    degenerate |= edge.length() == 0
                box += pair.bbox()
            elif value.is_edge():
                edge = value.edge().to_itype(dbu)
                keys.append(("edge", edge_key(edge)))
                edges.insert(edge)
                degenerate |= edge.length() == 0
                box += edge.bbox()
            else:
                raise CheckError(f"the report {path} has a marker of {category.name()!r} that is no shape: {value}")
        if not keys:
            raise CheckError(f"the report {path} has a marker of {category.name()!r} without a shape")
        if not region.is_empty() and not edges.is_empty():
            raise CheckError(f"the report {path} has a marker of {category.name()!r} with areas and edges")
        geometry = None if degenerate else region if not region.is_empty() else edges
        markers[category.name()].append((tuple(sorted(keys)), geometry, box))
    return markers, rules


def covered(geometry, others):
    if geometry is None or others is None:
        return False
    if isinstance(geometry, db.Region) != isinstance(others, db.Region):
        return False
    return (geometry - others).is_empty()


def compare(base, eco, square):
    """Markers of the two clips that touch the tile's square, matched by key and then by place. An
    unmatched marker is at the same place when the other side's markers of that rule cover it."""
    result = {}
    for name in set(base) | set(eco):
        sides = {}
        for side, markers in (("base", base.get(name, [])), ("eco", eco.get(name, []))):
            union = None
            for key, geometry, box in markers:
                if geometry is not None:
                    union = geometry.dup() if union is None else union + geometry
            sides[side] = ([marker for marker in markers if marker[2].touches(square)], union)
        (base_here, base_union), (eco_here, eco_union) = sides["base"], sides["eco"]
        base_keys = collections.Counter(key for key, _, _ in base_here)
        eco_keys = collections.Counter(key for key, _, _ in eco_here)
        new = [(key, (box.left, box.bottom)) for key, geometry, box in eco_here
               if key not in base_keys and not covered(geometry, base_union)]
        gone = [key for key, geometry, _ in base_here if key not in eco_keys and not covered(geometry, eco_union)]
        by_place = sum(1 for key, geometry, _ in eco_here if key not in base_keys and covered(geometry, base_union))
        result[name] = {"base": set(base_keys), "eco": set(eco_keys), "new": new, "gone": set(gone),
                        "by place": by_place}
    return result


# TILES
def check_tile(number):
    started = time.time()
    task = TASKS[number]
    folder = os.path.join(task["work"], f"tile{task['number']:03d}")
    os.makedirs(folder, exist_ok=True)
    clip = task["clip"]
    dbu = LAYOUTS["base"][0].dbu
    top_name = LAYOUTS["base"][1].name
    found, rules, shapes = {}, {}, {}
    for side in SIDES:
        gds = os.path.join(folder, f"{side}.gds")
        shapes[side] = write_clip(side, clip, gds)
        if shapes[side] == 0:
            raise CheckError(f"the {side} clip of tile {task['number']} is empty")
        report = os.path.join(folder, f"{side}.lyrdb")
        if os.path.exists(report):
            os.remove(report)
        run_deck(task, gds, report, os.path.join(folder, f"{side}.log"))
        found[side], named = read_markers(report, task["categories"], top_name, dbu)
        rules.update(named)

    # Markers near the cut, which both clips must have alike
    band = clip - clip.sized(-task["band"])
    near_cut = {side: {(name, key) for name, markers in found[side].items() for key, _, box in markers
                       if box.touches(task["square"]) and not band.interacting(db.Region(box.enlarged(1))).is_empty()}
                for side in SIDES}
    square = task["square"].to_dtype(dbu)
    return {"number": task["number"], "square": (square.left, square.bottom, square.right, square.top),
            "area": clip.area() * dbu * dbu, "shapes": shapes, "rules": rules, "near cut": near_cut,
            "result": compare(found["base"], found["eco"], task["square"]), "seconds": time.time() - started}


def point(x, y, dbu):
    return f"{x * dbu:.3f} {y * dbu:.3f}"


def describe(key, dbu):
    parts = []
    for kind, shape in key:
        if kind == "polygon":
            hull, holes = shape
            xs, ys = [x for x, _ in hull], [y for _, y in hull]
            parts.append(f"polygon of {len(hull)} points within ({point(min(xs), min(ys), dbu)})-"
                         f"({point(max(xs), max(ys), dbu)})" + (f" with {len(holes)} holes" if holes else ""))
        else:
            edges = shape if kind == "edge pair" else (shape,)
            parts.append(f"{kind} " + " / ".join(f"({point(*ends[0], dbu)})-({point(*ends[1], dbu)})" for ends in edges))
    return "; ".join(parts)


# CHECK
def run(args, failures, started):
    categories, layer_names = read_deck(args.deck)
    if args.margin <= 0 or args.border <= 0 or args.tile <= 0:
        raise CheckError("margin, border and tile size must be positive")
    for side, path in zip(SIDES, (args.base_gds, args.eco_gds)):
        LAYOUTS[side] = read_gds(path)
    layout = LAYOUTS["base"][0]
    dbu = layout.dbu
    print(f"base GDS   {args.base_gds}")
    print(f"ECO GDS    {args.eco_gds}")
    print(f"deck       {args.deck} ({len(categories)} categories)")
    print(f"read in {time.time() - started:.0f} s")
    print()

    # Changed region
    changed, counts = differences(LAYOUTS["base"], LAYOUTS["eco"])
    changed.merge()
    if changed.is_empty():
        raise CheckError("the two layouts do not differ, so there is no changed region to check")
    region = changed.sized(round(args.margin / dbu)).merged()
    size = round(args.tile / dbu)
    squares = tiles_of(region, size)
    extent = changed.bbox().to_dtype(dbu)
    print("CHANGES (shapes and instances in one layout only, in the top cell)")
    for what, count in sorted(counts.items()):
        print(f"  {layer_names[what] + ' (' + what + ')' if what in layer_names else what}: {count}")
    print(f"  within ({extent.left:.3f} {extent.bottom:.3f})-({extent.right:.3f} {extent.top:.3f})")
    print()
    print(f"REGION: the changes grown by {args.margin:g} um, {region.area() * dbu * dbu:.0f} um2 in {region.count()} "
          f"parts, checked in {len(squares)} tiles of {args.tile:g} um, each clipped with {args.border:g} um "
          f"around its square")
    print()
    sys.stdout.flush()

    for number, square in enumerate(squares):
        clip = region & db.Region(square.enlarged(round(args.border / dbu)))
        TASKS.append({"number": number, "square": square, "clip": clip, "work": args.work, "deck": args.deck,
                      "klayout": args.klayout, "timeout": args.timeout, "categories": categories,
                      "band": round(args.border / dbu)})
    largest_first = sorted(range(len(TASKS)), key=lambda number: -TASKS[number]["clip"].area())
    os.makedirs(args.work, exist_ok=True)
    context = multiprocessing.get_context("fork")
    with context.Pool(args.threads) as pool:
        results = sorted(pool.imap_unordered(check_tile, largest_first), key=lambda result: result["number"])
    deck_seconds = time.time() - started

    # Tiles
    print("TILES")
    print(f"  {'tile':>4} {'square (um)':<32} {'clip um2':>8} {'base shapes':>11} {'ECO shapes':>10} "
          f"{'base':>5} {'ECO':>5} {'new':>4} {'seconds':>7}")
    for result in results:
        left, bottom, right, top = result["square"]
        counted = result["result"].values()
        print(f"  {result['number']:>4} {f'({left:g} {bottom:g})-({right:g} {top:g})':<32} "
              f"{result['area']:>8.1f} {result['shapes']['base']:>11} {result['shapes']['eco']:>10} "
              f"{sum(len(entry['base']) for entry in counted):>5} {sum(len(entry['eco']) for entry in counted):>5} "
              f"{sum(len(entry['new']) for entry in counted):>4} {result['seconds']:>7.0f}")
    print()

    # Rules, with markers counted once where two tiles see the same one
    rules = {}
    for result in results:
        rules.update(result["rules"])
    table = collections.defaultdict(lambda: {"base": set(), "eco": set(), "gone": set(), "new": {}, "by place": 0})
    for result in results:
        for name, entry in result["result"].items():
            row = table[name]
            row["base"] |= entry["base"]
            row["eco"] |= entry["eco"]
            row["gone"] |= entry["gone"]
            row["by place"] += entry["by place"]
            for key, box in entry["new"]:
                row["new"].setdefault(key, (result["number"], box))
    print("RULES (markers that touch a tile's square, each counted once)")
    print(f"  {'rule':<24} {'base':>6} {'ECO':>6} {'new':>5} {'gone':>5} {'matched by place':>16}")
    shown = sorted((name for name, row in table.items() if row["base"] or row["eco"] or row["new"]),
                   key=lambda name: rules.get(name, name))
    for name in shown:
        row = table[name]
        print(f"  {rules.get(name, name):<24} {len(row['base']):>6} {len(row['eco']):>6} {len(row['new']):>5} "
              f"{len(row['gone']):>5} {row['by place']:>16}")
    quiet = len(categories - set(shown))
    print(f"  {quiet} other categories of the deck have no marker in either clip")
    print(f"  total {sum(len(row['base']) for row in table.values())} base and "
          f"{sum(len(row['eco']) for row in table.values())} ECO markers")
    near_cut = {side: set().union(*(result["near cut"][side] for result in results)) for side in SIDES}
    print(f"  of which {len(near_cut['base'])} base and {len(near_cut['eco'])} ECO markers lie within "
          f"{args.border:g} um of a cut edge, {len(near_cut['eco'] - near_cut['base'])} of the ECO's not in the base's")
    print()
    print(f"deck runs finished after {deck_seconds:.0f} s on {args.threads} workers")

    # Rules that the kit's own cells and vias break in every stock block are reported, not
    # judged, as long as the base clip breaks them too.
    stock = set(args.stock_rule)
    unknown = stock - set(categories) - set(rules.values())
    if unknown:
        failures.append(f"stock rules that the deck does not have: {' '.join(sorted(unknown))}")
    for name in sorted(table, key=lambda name: rules.get(name, name)):
        new = table[name]["new"]
        if new and rules.get(name, name) in stock:
            if not table[name]["base"]:
                failures.append(f"{rules.get(name, name)}: {len(new)} new marker(s) of a stock rule that the base "
                                f"clip does not break")
            else:
                print(f"stock rule {rules.get(name, name)}: {len(new)} new and {len(table[name]['gone'])} gone "
                      f"marker(s), not judged; the base clip has {len(table[name]['base'])}")
            continue
        if new:
            failures.append(f"{rules.get(name, name)}: {len(new)} marker(s) of the ECO clip that the base clip "
                            f"does not have at the same place (it has {len(table[name]['base'])} of this rule)")
            for key, (number, corner) in sorted(new.items(), key=lambda item: item[1][1])[:10]:
                failures.append(f"  {rules.get(name, name)} in tile {number}: {describe(key, dbu)}")


def main():
    parser = argparse.ArgumentParser(
        description="Run the kit's DRC deck on the region that an ECO changed, in both layouts, and compare markers.")
    parser.add_argument("--base-gds", required=True)
    parser.add_argument("--eco-gds", required=True)
    parser.add_argument("--deck", required=True, help="the kit's KLayout DRC deck (.lydrc)")
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--work", required=True, help="folder for the clips, reports and logs")
    parser.add_argument("--margin", type=float, default=3.0, help="um around every changed shape")
    parser.add_argument("--tile", type=float, default=20.0, help="um, side of the squares run one at a time")
    parser.add_argument("--border", type=float, default=2.0, help="um of layout around each square")
    parser.add_argument("--timeout", type=int, default=3600, help="s for one run of the deck")
    parser.add_argument("--threads", type=int, default=4, help="deck runs at once")
    parser.add_argument("--stock-rule", action="append", default=[],
                        help="a rule that stock blocks break, reported and not judged")
    args = parser.parse_args()
    # The deck writes its report relative to the folder it runs in
    args.work = os.path.abspath(args.work)
    started = time.time()
    failures = []
    try:
        run(args, failures, started)
    except CheckError as error:
        failures.append(str(error))
    except Exception as error:
        failures.append(f"the check stopped: {type(error).__name__}: {error}")
    if failures:
        print("ECO DRC FAILED")
        for failure in failures:
            print(f"  {failure}")
        sys.exit(1)
    print(f"ECO DRC PASSED in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
