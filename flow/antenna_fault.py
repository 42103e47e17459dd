# ============================================================================
# antenna_fault.py : planted antenna fault that the kit deck misses
# ============================================================================

# An inverter drives another through a long Metal2 wire that reaches the
# driver only over a Metal3 bridge. While Metal2 is etched, the wire hangs on
# the load's gate alone (ratio about 480), but the kit's deck sees the
# driver's diffusion on the whole net and passes it.

import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--cells", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

library = db.Layout()
library.read(args.cells)

layout = db.Layout()
layout.dbu = library.dbu
top = layout.create_cell("antenna_fault")
inverter = layout.create_cell("sg13g2_inv_1")
inverter.copy_tree(library.cell("sg13g2_inv_1"))

metal2 = layout.layer(10, 0)
via1   = layout.layer(19, 0)
metal3 = layout.layer(30, 0)
via2   = layout.layer(29, 0)


def box(layer, x0, y0, x1, y1):
    top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))


# Driver at the origin, load 10 um east
top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(0.0, 0.0)))
top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(10.0, 0.0)))

# Driver output Y up to a Metal2 stub and a Metal3 bridge
box(via1, 0.875, 1.905, 1.065, 2.095)
box(metal2, 0.82, 1.85, 1.12, 2.15)
box(via2, 0.875, 1.905, 1.065, 2.095)
box(metal3, 0.82, 1.85, 5.05, 2.15)

# Bridge down to the long Metal2 wire
box(via2, 4.805, 1.905, 4.995, 2.095)
box(metal2, 4.75, 1.55, 200.0, 2.15)

# Wire to the load's input A
box(via1, 10.3725, 1.59, 10.5625, 1.78)

layout.write(args.out)
print(f"antenna: {args.out} written, top antenna_fault")
