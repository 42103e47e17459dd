# ============================================================================
# mask_fault.py : copy of a merged GDS with one planted change
# ============================================================================

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--change", choices=["cell", "wire"], required=True)
parser.add_argument("--offset", type=float, required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
middle = top.bbox().center()
offset = int(round(args.offset / layout.dbu))


def distance(box):
    return box.center().distance(middle)


# ----------------------------------------------------------------------------
# Moved standard cell
# ----------------------------------------------------------------------------
# The logic cell of the top nearest the middle of the die moves east. Fill
# and decap cells are passed over, since they carry no function.
if args.change == "cell":
    gate_poly = layout.find_layer(5, 0)
    if gate_poly is None:
        sys.exit("mask_fault: no GatPoly layer (5/0) in " + args.gds)
    candidates = [instance for instance in top.each_inst()
                  if not instance.is_regular_array() and instance.cell.name.startswith("sg13g2_")
                  and not instance.cell.name.startswith(("sg13g2_fill", "sg13g2_decap"))
                  and not instance.cell.bbox(gate_poly).empty()]
    if not candidates:
        sys.exit("mask_fault: the top cell places no logic cell")
    instance = min(candidates, key=lambda each: (distance(each.bbox()), each.cell.name))
    place = instance.bbox().center()
    instance.transform(db.Trans(db.Vector(offset, 0)))
    print(f"mask_fault: {instance.cell.name} at ({place.x * layout.dbu:.3f}, {place.y * layout.dbu:.3f}) um "
          f"moved {args.offset} um east")

# ----------------------------------------------------------------------------
# Moved Metal2 wire
# ----------------------------------------------------------------------------
else:
    metal2 = layout.find_layer(10, 0)
    if metal2 is None:
        sys.exit("mask_fault: no Metal2 layer (10/0) in " + args.gds)
    wires = [shape for shape in top.shapes(metal2).each() if shape.is_box() or shape.is_path() or shape.is_polygon()]
    if not wires:
        sys.exit("mask_fault: the top cell has no Metal2 wire")
    wire = min(wires, key=lambda each: (distance(each.bbox()), str(each)))
    box = wire.bbox()
    wire.transform(db.Trans(db.Vector(0, offset)))
    print(f"mask_fault: Metal2 wire {box.width() * layout.dbu:.3f} x {box.height() * layout.dbu:.3f} um "
          f"at ({box.center().x * layout.dbu:.3f}, {box.center().y * layout.dbu:.3f}) um moved {args.offset} um north")

save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(args.out, save)
