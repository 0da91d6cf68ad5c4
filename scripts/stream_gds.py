# ==============================================================================
# stream_gds.py: routed DEF and cell layouts into one GDS
# ==============================================================================

import argparse
import sys

import klayout.db as db

# ------------------------------------------------------------------------------
# Options
# ------------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--pin-layers", nargs="*", type=int, default=[])
parser.add_argument("--min-holes", nargs="*", default=[])
parser.add_argument("--out", required=True)
args = parser.parse_args()

PIN_DATATYPE = 16
DRAWING_DATATYPE = 20

# ------------------------------------------------------------------------------
# Cell library
# ------------------------------------------------------------------------------

# Every cell layout goes into one library, the first file winning, so that a
# hardened block and the top share one copy of each standard cell.
library = db.Layout()
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in args.gds:
    library.read(path, merge)

# ------------------------------------------------------------------------------
# Routed design
# ------------------------------------------------------------------------------

config = db.LEFDEFReaderConfiguration()
config.map_file = args.map
config.lef_files = args.lef
config.read_lef_with_def = False
config.paths_relative_to_cwd = True
config.macro_resolution_mode = 2
config.macro_layouts = [library]

options = db.LoadLayoutOptions()
options.lefdef_config = config

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# The via cells that the DEF reader makes are named by the via alone, so a
# block's vias take its name to stay apart from those of the level above.
for cell in list(layout.each_cell()):
    if cell.name.startswith("VIA_"):
        cell.name = f"{top.name}_{cell.name}"

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# A cell that no layout provided stays empty, and a copied name gets a suffix.
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and "VIA_" not in cell.name and cell.cell_index() != top.cell_index()]
renamed = [cell.name for cell in layout.each_cell() if "$" in cell.name]
if empty or renamed:
    for name in empty:
        print(f"stream_gds: no layout for {name}", file=sys.stderr)
    for name in renamed:
        print(f"stream_gds: duplicate cell {name}", file=sys.stderr)
    sys.exit(1)

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# A block's pins are drawn on the pin datatype alone, and the top's wires stop
# short of them unless the same shapes are on the drawing datatype too.
for number in args.pin_layers:
    pins = layout.find_layer(number, PIN_DATATYPE)
    if pins is None:
        continue
    drawing = layout.layer(number, DRAWING_DATATYPE)
    present = db.Region(top.begin_shapes_rec(drawing))
    missing = db.Region(top.shapes(pins)) - present
    top.shapes(drawing).insert(missing)
    print(f"stream_gds: {missing.count()} pin shapes copied on layer {number}")

# ------------------------------------------------------------------------------
# Small holes
# ------------------------------------------------------------------------------

# Wires of one net can enclose a hole below the layer's minimum hole area
# (LAYER:AREA in um2), which the router's checker does not see. Such a hole is
# filled with metal, which joins only the net around it.
for entry in args.min_holes:
    number, area = entry.split(":")
    layer = layout.find_layer(int(number), DRAWING_DATATYPE)
    if layer is None:
        continue
    metal = db.Region(top.begin_shapes_rec(layer))
    limit = int(float(area) / layout.dbu ** 2)
    holes = metal.holes().with_area(0, limit, False)
    top.shapes(layer).insert(holes)
    for hole in holes.each():
        centre = hole.bbox().center()
        print(f"stream_gds: hole on layer {number} filled at "
              f"({centre.x * layout.dbu:.2f}, {centre.y * layout.dbu:.2f})")
    print(f"stream_gds: {holes.count()} holes below {area} um2 filled on layer {number}")

layout.write(args.out)
print(f"stream_gds: {top.name} written to {args.out}")
