# ============================================================================
# gds.py : stream a routed DEF to GDS with the cells' layouts
# ============================================================================

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Routed design
# ----------------------------------------------------------------------------
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
# The reader takes relative LEF paths from the DEF's folder, and leaves a
# macro whose LEF it does not find as an empty cell of no size, which places
# every turned instance wrongly.
lefdef.map_file = os.path.abspath(args.map)
lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = False
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
# Each cell that the DEF placed holds only its LEF abstract, which is
# cleared and then filled from the first library that has a cell of its
# name. A library cell's own children reuse the design's cells of the same
# name and size, so a partition's GDS brings its top cell but shares the kit
# cells and vias with the top; any other child is copied whole.
placed = {}
for cell_index in top.each_child_cell():
    cell = layout.cell(cell_index)
    if not cell.name.startswith("VIA_"):
        cell.clear()
        placed[cell.name] = cell


def child_index(source, child):
    if layout.has_cell(child.name):
        existing = layout.cell(child.name)
        if not existing.is_empty() and existing.bbox() == child.bbox():
            return existing.cell_index()
        if existing.is_empty() and child.name not in placed:
            existing.copy_tree(child)
            return existing.cell_index()
    copy = layout.create_cell(child.name)
    copy.copy_tree(child)
    return copy.cell_index()


def fill(target, source, cell):
    mapping = db.LayerMapping()
    mapping.create_full(layout, source)
    target.copy_shapes(cell, mapping)
    children = {}
    for child in cell.each_child_cell():
        children[child] = child_index(source, source.cell(child))
    for instance in cell.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = children[instance.cell_index]
        target.insert(array)


filled = set()
for path in args.gds:
    source = db.Layout()
    source.read(path)
    for name, cell in placed.items():
        if name not in filled and source.has_cell(name):
            fill(cell, source, source.cell(name))
            filled.add(name)

missing = sorted(set(placed) - filled)
if missing:
    print("gds: no layout for " + ", ".join(missing), file=sys.stderr)
    sys.exit(1)

# No time stamps, so the same layout always gives the same file
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(args.out, save)
print(f"gds: {args.out}, {len(filled)} cells from {len(args.gds)} libraries, top {top.name}")
