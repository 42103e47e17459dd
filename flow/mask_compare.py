# ============================================================================
# mask_compare.py : layer-by-layer XOR of two merged GDS files
# ============================================================================

import argparse
import collections
import re
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--layers")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--flat", action="store_true")
args = parser.parse_args()

METAL_STACK = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4",
               "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# Above this many windows a layer is compared whole rather than window by
# window
MAX_WINDOWS = 100000

started = time.time()
failures = []


def stop(reason):
    print(f"masks: FAIL, cannot compare: {reason}")
    sys.exit(1)


# Any error that the script does not expect still ends in a failing summary
def unexpected(kind, error, trace):
    traceback.print_exception(kind, error, trace)
    print(f"masks: FAIL, cannot compare: {kind.__name__}: {error}")


sys.excepthook = unexpected


# ----------------------------------------------------------------------------
# Layer names
# ----------------------------------------------------------------------------
map_names = {}
try:
    with open(args.map) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 4 and not fields[0].startswith("#") and fields[2].isdigit():
                map_names.setdefault(int(fields[2]), fields[0])
except OSError as error:
    stop(f"layer map: {error}")

metal_layers = {number for number, name in map_names.items() if name in METAL_STACK}
unmapped = sorted(set(METAL_STACK) - {map_names[number] for number in metal_layers})
if unmapped:
    stop(f"the layer map {args.map} names no GDS layer for {', '.join(unmapped)}")

layer_names = {}
if args.layers:
    try:
        for properties in ElementTree.parse(args.layers).iter("properties"):
            match = re.match(r"\s*(\d+)/(\d+)", properties.findtext("source") or "")
            if match and properties.findtext("name"):
                layer_names.setdefault((int(match[1]), int(match[2])), properties.findtext("name"))
    except (OSError, ElementTree.ParseError) as error:
        stop(f"layer properties: {error}")


def layer_name(key):
    if key in layer_names:
        return layer_names[key]
    return map_names.get(key[0], "unnamed")


# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------
layouts = {}
for side, path in (("before", args.before), ("after", args.after)):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        stop(f"{side} GDS {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        stop(f"{side} GDS {path} has {len(tops)} top cells ({', '.join(cell.name for cell in tops[:5])})")
    layouts[side] = layout

before, after = layouts["before"], layouts["after"]
if abs(before.dbu - after.dbu) > 1e-12:
    stop(f"database units differ ({before.dbu} and {after.dbu} um)")
dbu = before.dbu
top_before, top_after = before.top_cell(), after.top_cell()
if top_before.name != top_after.name:
    stop(f"top cells differ ({top_before.name} before, {top_after.name} after)")
read_time = time.time() - started


def layer_keys(layout):
    keys = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer >= 0 and info.datatype >= 0:
            keys[(info.layer, info.datatype)] = index
    return keys


keys = {"before": layer_keys(before), "after": layer_keys(after)}
all_keys = sorted(set(keys["before"]) | set(keys["after"]))

# ----------------------------------------------------------------------------
# Hierarchical comparison
# ----------------------------------------------------------------------------
# Cells are paired by name. Equal cells and equal instance arrays give no
# event, so only the shapes and instances that differ leave a window, in the
# coordinates of the cell that holds them.
windows = collections.defaultdict(list)
only_in = {"before": [], "after": []}
current = {}

diff = db.LayoutDiff()


def begin_cell(cell_before, cell_after):
    current["cell"] = (cell_before or cell_after).name


def begin_layer(info, index_before, index_after):
    current["layer"] = (info.layer, info.datatype)


def shape_only(shape, property_id):
    windows[(current["cell"], current["layer"])].append(shape.bbox())


def text_only(text, property_id):
    windows[(current["cell"], current["layer"])].append(text.bbox().enlarged(1, 1))


def instance_only(side):
    layout = layouts[side]

    def record(instance, property_id):
        for key, index in keys[side].items():
            box = instance.bbox(layout, index)
            if not box.empty():
                windows[(current["cell"], key)].append(box)
    return record


def cell_only(side):
    def record(cell):
        only_in[side].append(cell)
    return record


diff.on_begin_cell += begin_cell
diff.on_begin_layer += begin_layer
diff.on_polygon_in_a_only += shape_only
diff.on_polygon_in_b_only += shape_only
diff.on_text_in_a_only += text_only
diff.on_text_in_b_only += text_only
diff.on_instance_in_a_only += instance_only("before")
diff.on_instance_in_b_only += instance_only("after")
diff.on_cell_in_a_only += cell_only("before")
diff.on_cell_in_b_only += cell_only("after")

# Boxes and paths are compared as polygons, and properties (instance names)
# and text presentation are left out, since none of them reach a mask.
flags = (db.LayoutDiff.Verbose | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons
         | db.LayoutDiff.NoProperties | db.LayoutDiff.NoTextOrientation | db.LayoutDiff.NoTextDetails
         | db.LayoutDiff.DontSummarizeMissingLayers)
if not args.flat:
    diff.compare(top_before, top_after, flags, 0)
compare_time = time.time() - started - read_time

# A cell in one file only fails, unless it holds metal and via shapes alone,
# as a via cell of the router does. Its placements are already windows of
# its parents.
via_cells = []
for side, cells in only_in.items():
    layout = layouts[side]
    for cell in cells:
        held = [key for key, index in keys[side].items()
                if key[0] not in metal_layers and not cell.bbox(index).empty()]
        if held:
            failures.append(f"cell {cell.name} only {side}")
        else:
            via_cells.append(f"{cell.name} ({side} only)")

# ----------------------------------------------------------------------------
# Windows in the top cell
# ----------------------------------------------------------------------------
placement_counts = {}
placement_lists = {}


def placement_count(layout, cell_index):
    key = (id(layout), cell_index)
    if key not in placement_counts:
        cell = layout.cell(cell_index)
        if cell.is_top():
            placement_counts[key] = 1
        else:
            placement_counts[key] = sum(
                placement_count(layout, parent.parent_cell_index()) * parent.child_inst().cell_inst.size()
                for parent in cell.each_parent_inst())
    return placement_counts[key]


def placements(layout, cell_index):
    key = (id(layout), cell_index)
    if key not in placement_lists:
        cell = layout.cell(cell_index)
        if cell.is_top():
            placement_lists[key] = [db.ICplxTrans()]
        else:
            result = []
            for parent in cell.each_parent_inst():
                above = placements(layout, parent.parent_cell_index())
                for trans in parent.child_inst().cell_inst.each_cplx_trans():
                    result.extend(outer * trans for outer in above)
            placement_lists[key] = result
    return placement_lists[key]


by_layer = collections.defaultdict(list)
for (cell_name, key), boxes in windows.items():
    by_layer[key].append((cell_name, boxes))


def top_windows(key):
    cells = by_layer.get(key, [])
    count = 0
    for cell_name, boxes in cells:
        for layout in layouts.values():
            if layout.has_cell(cell_name):
                count += len(boxes) * placement_count(layout, layout.cell(cell_name).cell_index())
    if count > MAX_WINDOWS:
        return None
    region = db.Region()
    for cell_name, boxes in cells:
        for layout in layouts.values():
            if layout.has_cell(cell_name):
                for trans in placements(layout, layout.cell(cell_name).cell_index()):
                    for box in boxes:
                        region.insert(box.transformed(trans))
    region.merge()
    return region


# ----------------------------------------------------------------------------
# XOR by layer
# ----------------------------------------------------------------------------
def label_set(texts):
    return collections.Counter((text.string, text.x, text.y) for text in texts.each())


def label_changes(texts_before, texts_after):
    counts_before, counts_after = label_set(texts_before), label_set(texts_after)
    return sum(((counts_before - counts_after) + (counts_after - counts_before)).values())


def shapes(side, key, region, kind):
    layout = layouts[side]
    if key not in keys[side]:
        return kind()
    top = layout.top_cell()
    if region is None:
        return kind(top.begin_shapes_rec(keys[side][key]))
    return kind(db.RecursiveShapeIterator(layout, top, keys[side][key], region, False))


# A layer with too many windows is compared whole in deep mode, which keeps
# the hierarchy where it can and runs on the given threads.
def whole_layer_area(key):
    store = db.DeepShapeStore()
    store.threads = args.threads
    regions = []
    for side in ("before", "after"):
        if key in keys[side]:
            top = layouts[side].top_cell()
            regions.append(db.Region(top.begin_shapes_rec(keys[side][key]), store))
        else:
            regions.append(db.Region())
    return (regions[0] ^ regions[1]).area()


rows = []
for key in all_keys:
    region = None if args.flat else top_windows(key)
    if region is not None and region.is_empty():
        rows.append((key, 0, 0, "no window", 0))
        continue
    if region is None:
        area = whole_layer_area(key)
        method, count = "whole layer", 0
    else:
        area = ((shapes("before", key, region, db.Region) ^ shapes("after", key, region, db.Region)) & region).area()
        method, count = "windows", region.count()
    labels = label_changes(shapes("before", key, region, db.Texts), shapes("after", key, region, db.Texts))
    rows.append((key, area, labels, method, count))
xor_time = time.time() - started - read_time - compare_time

# ----------------------------------------------------------------------------
# Verdicts and report
# ----------------------------------------------------------------------------
changed, held_changed = [], []
lines = []
for key, area, labels, method, count in rows:
    metal = key[0] in metal_layers
    if area == 0 and labels == 0:
        verdict = "same"
    elif metal:
        verdict = "changed"
    else:
        verdict = "FAIL"
    area_um2 = area * dbu * dbu
    if verdict != "same":
        text = f"{layer_name(key)} {key[0]}/{key[1]} ({area_um2:.3f} um2"
        text += f", {labels} labels)" if labels else ")"
        (changed if metal else held_changed).append(text)
    xor = f"{method}, {count}" if method == "windows" else method
    lines.append(f"{layer_name(key):<22} {key[0]:>3}/{key[1]:<4} {'metal' if metal else 'held':<6} "
                 f"{area_um2:>14.3f} {labels:>7}  {xor:<18} {verdict}")

if held_changed:
    failures.insert(0, "held layers differ: " + ", ".join(held_changed))

total_time = time.time() - started
if failures:
    summary = "masks: FAIL, " + "; ".join(failures)
elif changed:
    summary = f"masks: PASS, {len(changed)} of {len(rows)} layers changed, all in the metal stack: " + ", ".join(changed)
else:
    summary = f"masks: PASS, no layer differs ({len(rows)} layers)"

rule = "-" * 96
with open(args.report, "w") as report:
    report.write("Mask comparison of two merged GDS files\n")
    report.write("Generated by flow/mask_compare.py (make check-masks); do not edit\n\n")
    report.write(f"before     {args.before}\n")
    report.write(f"after      {args.after}\n")
    report.write(f"top cell   {top_before.name}\n")
    report.write(f"cells      {before.cells()} before, {after.cells()} after\n")
    report.write(f"method     {'whole layers in deep mode' if args.flat else 'by cell, XOR in windows of difference'}\n")
    deep = any(method == "whole layer" for key, area, labels, method, count in rows)
    report.write(f"run time   {total_time:.1f} s (read {read_time:.1f} s, cells {compare_time:.1f} s, "
                 f"XOR {xor_time:.1f} s{f' on {args.threads} threads' if deep else ''})\n\n")
    report.write(f"{'layer':<22} {'gds':<8} {'class':<6} {'XOR um2':>14} {'labels':>7}  {'XOR in':<18} verdict\n")
    report.write(rule + "\n")
    report.write("\n".join(lines) + "\n")
    report.write(rule + "\n\n")
    if via_cells:
        report.write("Via cells in one file only: " + ", ".join(via_cells) + "\n\n")
    report.write(summary + "\n")

print(summary)
sys.exit(1 if failures else 0)
