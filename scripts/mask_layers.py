#!/usr/bin/env python3
# ==============================================================================
# mask_layers.py: GDS layers that differ between two layouts
# ==============================================================================

import argparse
import sys

import klayout.db as db

INTERCONNECT = {"li1", "mcon", "met1", "met2", "met3", "met4", "met5",
                "via", "via2", "via3", "via4"}
GDS_HEADER = b"\x00\x06\x00\x02"


class Failure(Exception):
    pass


# ------------------------------------------------------------------------------
# Layer map
# ------------------------------------------------------------------------------

def read_map(path):
    names = {}
    purposes = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read layer map {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if len(fields) != 4 or not (fields[2].isdigit() and fields[3].isdigit()):
            raise Failure(f"{path}:{number}: cannot parse '{line.strip()}'")
        name, purpose = fields[0], fields[1]
        if name == "NAME":
            name, purpose = fields[1].split(",")[0].split("/")[0], "LABEL"
        pair = (int(fields[2]), int(fields[3]))
        if names.setdefault(pair, name) != name:
            raise Failure(f"{path}:{number}: {pair[0]}/{pair[1]} is both "
                          f"{names[pair]} and {name}")
        listed = purposes.setdefault(pair, [])
        listed += [word for word in purpose.split(",") if word not in listed]
    missing = INTERCONNECT - set(names.values())
    if missing:
        raise Failure(f"{path} names none of {', '.join(sorted(missing))}, "
                      "so it is not the kit's layer map")
    return names, purposes


def classify(pair, names):
    """Return (name, class, named by number) for a layer/datatype pair."""
    if pair in names:
        name = names[pair]
        return name, "interconnect" if name in INTERCONNECT else "base", False
    # A datatype missing from the map takes the class of its layer number.
    # Unmapped numbers (diffusion, poly, implants) are base layers.
    kin = {name for (layer, _), name in names.items() if layer == pair[0]}
    classes = {"interconnect" if name in INTERCONNECT else "base" for name in kin}
    if len(classes) > 1:
        return None, None, True
    if not kin:
        return "-", "base", False
    return "/".join(sorted(kin)), classes.pop(), True


# ------------------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------------------

def read_gds(path, top_name):
    try:
        with open(path, "rb") as handle:
            header = handle.read(4)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    if header != GDS_HEADER:
        raise Failure(f"cannot read {path}: not a GDS file")
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise Failure(f"cannot read {path}: {str(error).splitlines()[0]}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise Failure(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise Failure(f"{path} has {len(tops)} top cells, so --top is needed")
        top = tops[0]
    return layout, top


def reachable(layout, top):
    return {top.name} | {layout.cell(index).name for index in top.called_cells()}


def held_layers(layout, cell, cache):
    """Layer/datatype pairs that hold shapes in a cell's hierarchy."""
    key = (id(layout), cell.cell_index())
    if key not in cache:
        pairs = set()
        for index in layout.layer_indexes():
            if not cell.bbox(index).empty():
                info = layout.get_info(index)
                pairs.add((info.layer, info.datatype))
        cache[key] = pairs
    return cache[key]


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    return ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip()
            for row in rows]


def some(names, count):
    names = sorted(names)
    return ", ".join(names[:count]) + (", ..." if len(names) > count else "")


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def compare(before, after):
    """Return the pairs that differ in each cell's own shapes, the changed
    instances of each cell, and the cells of one layout alone."""
    shapes = {}
    instances = {}
    lone = []
    errors = []
    where = {"cell": None, "pair": None}

    # The diff engine reports an exception raised in a handler as a warning
    # and goes on, so each handler keeps its own errors for the caller. It
    # also passes as many values as the handler names, none to a *values.
    def guard(handler):
        def call(*values):
            try:
                handler(*values)
            except Exception as error:
                errors.append(repr(error))
        wrappers = [lambda: call(),
                    lambda first: call(first),
                    lambda first, second: call(first, second),
                    lambda first, second, third: call(first, second, third)]
        return wrappers[handler.__code__.co_argcount]

    def begin_cell(cell_a, cell_b):
        where["cell"] = cell_a.name

    def begin_layer(info, index_a, index_b):
        where["pair"] = (info.layer, info.datatype)

    def shape_differs():
        shapes.setdefault(where["cell"], set()).add(where["pair"])

    def instance(side, layout):
        def record(array, property_id):
            instances.setdefault(where["cell"], []).append(
                (side, layout.cell(array.cell_index)))
        return record

    def alone(side):
        return lambda cell: lone.append((side, cell.name))

    diff = db.LayoutDiff()
    diff.on_begin_cell = guard(begin_cell)
    diff.on_begin_layer = guard(begin_layer)
    for kind in ("box", "polygon", "path", "text", "edge", "edge_pair"):
        setattr(diff, f"on_begin_{kind}_differences", guard(shape_differs))
    diff.on_instance_in_a_only = guard(instance("before", before))
    diff.on_instance_in_b_only = guard(instance("after", after))
    diff.on_cell_in_a_only = guard(alone("before"))
    diff.on_cell_in_b_only = guard(alone("after"))

    # Shapes are compared as sets of polygons, so a box, a path and the
    # polygon of the same outline are one shape, and arrays are compared
    # instance by instance. Properties (instance and net names) are on no mask.
    flags = (db.LayoutDiff.Verbose
             | db.LayoutDiff.IgnoreDuplicates
             | db.LayoutDiff.BoxesAsPolygons
             | db.LayoutDiff.PathsAsPolygons
             | db.LayoutDiff.FlattenArrayInsts
             | db.LayoutDiff.NoProperties
             | db.LayoutDiff.NoLayerNames
             | db.LayoutDiff.DontSummarizeMissingLayers)
    same = diff.compare(before, after, flags)
    if errors:
        raise Failure(f"comparison failed: {errors[0]}")
    if not same and not (shapes or instances or lone):
        raise Failure("the layouts differ in a way that the comparison does not name")
    return shapes, instances, lone


# ------------------------------------------------------------------------------
# Options
# ------------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--top")
args = parser.parse_args()

report = ["Mask layer comparison", "",
          f"before  {args.before}",
          f"after   {args.after}",
          f"map     {args.map}"]
problems = []

try:
    names, purposes = read_map(args.map)
    before, top_before = read_gds(args.before, args.top)
    after, top_after = read_gds(args.after, args.top)
    if before.dbu != after.dbu:
        raise Failure(f"database units differ ({before.dbu} and {after.dbu} um)")
except Failure as error:
    report += ["", f"error: {error}", "",
               "summary: layers not compared, FAIL"]
    with open(args.out, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print(f"mask_layers: {error}", file=sys.stderr)
    sys.exit(1)

report[2] += f"  (top {top_before.name}, {before.cells()} cells)"
report[3] += f"  (top {top_after.name}, {after.cells()} cells)"

# ------------------------------------------------------------------------------
# Top cells
# ------------------------------------------------------------------------------

# Tops of different names are still compared with each other, under the
# name of the first, so that the report lists the layers all the same.
if top_before.name != top_after.name:
    problems.append(f"top cells differ ({top_before.name} and {top_after.name})")
    if after.cell(top_before.name) is not None:
        problems.append(f"{args.after} also holds a cell {top_before.name}")
    else:
        top_after.name = top_before.name

# ------------------------------------------------------------------------------
# Differences
# ------------------------------------------------------------------------------

try:
    shapes, instances, lone = compare(before, after)
except Failure as error:
    problems.append(str(error))
    shapes, instances, lone = {}, {}, []

# A cell placed in one layout alone shows up as an instance change in a
# parent that is in both, so cells reachable in both are enough.
common = reachable(before, top_before) & reachable(after, top_after)
cache = {}
differing = set()
for cell, pairs in shapes.items():
    if cell in common:
        differing |= pairs
for cell, changes in instances.items():
    if cell in common:
        for side, child in changes:
            layout = before if side == "before" else after
            differing |= held_layers(layout, child, cache)

present = held_layers(before, top_before, cache) | held_layers(after, top_after, cache)
present |= differing

# ------------------------------------------------------------------------------
# Layer table
# ------------------------------------------------------------------------------

rows = [("layer", "name", "purpose", "class", "differs")]
summary = []
base_differs = []
by_number = False
for pair in sorted(present):
    name, kind, derived = classify(pair, names)
    label = f"{pair[0]}/{pair[1]}"
    if kind is None:
        problems.append(f"layer {label} cannot be classified")
        name, kind = "?", "?"
    by_number |= derived
    differs = pair in differing
    if differs:
        summary.append(f"{name} {label}" if name != "-" else label)
        if kind != "interconnect":
            base_differs.append(label)
    rows.append((label, name + ("*" if derived else ""),
                 ",".join(purposes.get(pair, [])) or "-", kind,
                 "yes" if differs else "no"))

report += [""] + table(rows)
if by_number:
    report.append("* datatype not in the map, named by its layer number")

# ------------------------------------------------------------------------------
# Cell table
# ------------------------------------------------------------------------------

cells = sorted(set(shapes) | set(instances))
kept = [cell for cell in cells if cell in common]
rows = [("cell", "shapes differ on", "instances before only", "instances after only")]
for cell in kept:
    changes = instances.get(cell, [])
    counts = []
    for side in ("before", "after"):
        children = [child.name for change, child in changes if change == side]
        text = str(len(children))
        if children:
            text += f" ({some(set(children), 3)})"
        counts.append(text)
    pairs = sorted(shapes.get(cell, set()))
    rows.append((cell, " ".join(f"{layer}/{datatype}" for layer, datatype in pairs) or "-",
                 *counts))
if kept:
    report += [""] + table(rows)
unplaced = []
for side, layout, top in (("before", before, top_before), ("after", after, top_after)):
    below = reachable(layout, top)
    placed = [name for owner, name in lone if owner == side and name in below]
    unplaced += [name for owner, name in lone if owner == side and name not in below]
    if placed:
        report.append(f"cells {side} only: {some(placed, 5)}")
unplaced += [cell for cell in cells if cell not in common]
if unplaced:
    report.append(f"cells ignored, as they are not below both tops: {some(unplaced, 5)}")

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

if base_differs:
    problems.append(f"base layers differ ({', '.join(base_differs)})")
report.append("")
for problem in problems:
    report.append(f"error: {problem}")
verdict = "FAIL" if problems else "pass"
listed = ", ".join(summary) if summary else "none"
count = "1 layer differs" if len(summary) == 1 else f"{len(summary)} layers differ"
report.append(f"summary: {count} ({listed}), {verdict}")

with open(args.out, "w") as handle:
    handle.write("\n".join(report) + "\n")
for problem in problems:
    print(f"mask_layers: {problem}", file=sys.stderr)
print(f"mask_layers: {report[-1]}")
sys.exit(1 if problems else 0)
