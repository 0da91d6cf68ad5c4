#!/usr/bin/env python3
# ==============================================================================
# gds_digest.py: digests of a GDS by layer and hierarchy
# ==============================================================================

import argparse
import hashlib
import sys

import klayout.db as db

GDS_HEADER = b"\x00\x06\x00\x02"


class Failure(Exception):
    pass


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------

def read_gds(path):
    try:
        with open(path, "rb") as handle:
            header = handle.read(4)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    if header != GDS_HEADER:
        raise Failure(f"cannot read {path}: not a GDS file")

    # The reader's options are set here rather than left to its defaults, so
    # that a change of default cannot change what is hashed.
    options = db.LoadLayoutOptions()
    options.create_other_layers = True
    options.text_enabled = True
    options.properties_enabled = True
    options.gds2_box_mode = 1
    layout = db.Layout()
    try:
        layout.read(path, options)
    except Exception as error:
        raise Failure(f"cannot read {path}: {str(error).splitlines()[0]}")
    if layout.cells() == 0:
        raise Failure(f"{path} holds no cell")
    return layout


# ------------------------------------------------------------------------------
# Canonical text of shapes and instances
# ------------------------------------------------------------------------------

def properties(item):
    held = item.properties()
    if not held:
        return ""
    return " props " + repr(sorted((repr(key), repr(value)) for key, value in held.items()))


def shape_text(shape):
    if shape.is_box():
        text = f"box {shape.box}"
    elif shape.is_polygon() or shape.is_simple_polygon():
        text = f"polygon {shape.polygon}"
    elif shape.is_path():
        text = f"path {shape.path}"
    elif shape.is_text():
        item = shape.text
        text = (f"text {item.string!r} {item.trans} size {item.size} font {item.font} "
                f"align {int(item.halign)} {int(item.valign)}")
    else:
        raise Failure(f"shape of an unexpected kind: {shape}")
    return text + properties(shape)


def instance_text(layout, instance):
    child = layout.cell(instance.cell_index).name
    trans = instance.cplx_trans if instance.is_complex() else instance.trans
    text = f"{child} {trans}"
    if instance.is_regular_array():
        text += f" array {instance.a} {instance.b} {instance.na} {instance.nb}"
    return text + properties(instance)


# ------------------------------------------------------------------------------
# Digests
# ------------------------------------------------------------------------------

def digest(path):
    """Return the lines of a GDS: one for its hierarchy, one for each layer."""
    layout = read_gds(path)
    cells = sorted(layout.each_cell(), key=lambda cell: cell.name)

    # Cells, instances and transformations
    hierarchy = hashlib.sha256(f"dbu {layout.dbu:.9g}\n".encode())
    instances = 0
    for cell in cells:
        placed = sorted(instance_text(layout, instance) for instance in cell.each_inst())
        instances += len(placed)
        hierarchy.update(f"cell {cell.name} {len(placed)}\n".encode())
        hierarchy.update("".join(line + "\n" for line in placed).encode())

    # Shapes of each layer in every cell
    layers = []
    total = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        hashed = hashlib.sha256()
        count = 0
        for cell in cells:
            held = cell.shapes(index)
            if held.is_empty():
                continue
            texts = sorted(shape_text(shape) for shape in held.each())
            count += len(texts)
            hashed.update(f"cell {cell.name} {len(texts)}\n".encode())
            hashed.update("".join(line + "\n" for line in texts).encode())
        if count:
            layers.append(((info.layer, info.datatype), count, hashed.hexdigest()))
            total += count
    if total == 0:
        raise Failure(f"{path} holds no shape")

    lines = [f"{path}  hierarchy  cells {len(cells)}  instances {instances}  {hierarchy.hexdigest()}"]
    for (layer, datatype), count, value in sorted(layers):
        lines.append(f"{path}  layer {layer}/{datatype}  shapes {count}  {value}")
    return lines


# ------------------------------------------------------------------------------
# Comparison with a record
# ------------------------------------------------------------------------------

def parse(line):
    """Return (path, key, rest) of a digest line."""
    fields = line.split()
    if len(fields) == 7 and fields[1] == "hierarchy" and fields[2] == "cells" and fields[4] == "instances":
        return fields[0], "hierarchy", " ".join(fields[2:])
    if len(fields) == 6 and fields[1] == "layer" and fields[3] == "shapes":
        return fields[0], f"layer {fields[2]}", " ".join(fields[3:])
    return None


def check(record_path):
    try:
        lines = open(record_path).read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {record_path}: {error.strerror}")
    recorded = {}
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = parse(line)
        if fields is None:
            raise Failure(f"{record_path}:{number}: cannot parse '{line.strip()}'")
        path, key, rest = fields
        recorded.setdefault(path, {})[key] = rest
    if not recorded:
        raise Failure(f"{record_path} records no GDS")

    failed = False
    for path in recorded:
        if "hierarchy" not in recorded[path]:
            raise Failure(f"{record_path} records no hierarchy for {path}")
        try:
            built = {}
            for line in digest(path):
                _, key, rest = parse(line)
                built[key] = rest
        except Failure as error:
            print(f"{path}: FAIL {error}")
            failed = True
            continue
        problems = []
        for key in sorted(set(recorded[path]) | set(built)):
            if key not in built:
                problems.append(f"{key} recorded but not built")
            elif key not in recorded[path]:
                problems.append(f"{key} built but not recorded ({built[key]})")
            elif built[key] != recorded[path][key]:
                was, now = recorded[path][key].split(), built[key].split()
                counts = " ".join(now[:-1])
                if was[:-1] != now[:-1]:
                    counts = f"{' '.join(now[:-1])}, recorded {' '.join(was[:-1])}"
                problems.append(f"{key} differs ({counts})")
        for problem in problems:
            print(f"{path}: FAIL {problem}")
        if not problems:
            print(f"{path}: OK, {len(built) - 1} layers and the hierarchy")
        failed |= bool(problems)
    return not failed


# ------------------------------------------------------------------------------
# Options
# ------------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("gds", nargs="*")
parser.add_argument("--check", metavar="RECORD")
args = parser.parse_args()

try:
    if args.check:
        if args.gds:
            raise Failure("--check reads the files that its record names, so it takes no GDS")
        sys.exit(0 if check(args.check) else 1)
    if not args.gds:
        raise Failure("no GDS named")
    output = []
    for path in args.gds:
        output += digest(path)
except Failure as error:
    print(f"gds_digest: FAIL {error}", file=sys.stderr)
    sys.exit(1)

sys.stdout.write("\n".join(output) + "\n")
