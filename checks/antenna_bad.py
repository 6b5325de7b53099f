"""Small GDS with one net that breaks the antenna rule only while its driver is joined through Metal3.

usage: $PYTHON_EXE checks/antenna_bad.py CELLS.gds OUT.gds
"""

import sys

import klayout.db as db

METAL1, VIA1, METAL2, VIA2, METAL3 = (8, 0), (19, 0), (10, 0), (29, 0), (30, 0)
WIRE_LENGTH = 500.0
DRIVER_X = WIRE_LENGTH + 4.0

cells_gds, out_gds = sys.argv[1:3]
layout = db.Layout()
layout.read(cells_gds)
inverter = layout.cell("sg13g2_inv_1")
if inverter is None:
    sys.exit("%s has no sg13g2_inv_1" % cells_gds)

top = layout.create_cell("antenna_bad")
top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(0, 0)))
top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(DRIVER_X, 0)))


def box(layer, left, bottom, right, top_edge):
    top.shapes(layout.layer(*layer)).insert(db.DBox(left, bottom, right, top_edge))


def via(layer, x, y):
    box(layer, x - 0.095, y - 0.095, x + 0.095, y + 0.095)


# Receiver input A to a long Metal2 wire
y = 1.685
via(VIA1, 0.47, y)
box(METAL2, 0.32, y - 0.1, WIRE_LENGTH, y + 0.1)

# Metal3 bridge to the driver's output Y, whose own Metal2 stub is separate
# from the long wire until Metal3 is drawn
via(VIA2, WIRE_LENGTH - 0.2, y)
box(METAL3, WIRE_LENGTH - 0.4, y - 0.1, DRIVER_X + 0.97 + 0.2, y + 0.1)
via(VIA2, DRIVER_X + 0.97, y)
box(METAL2, DRIVER_X + 0.82, y - 0.15, DRIVER_X + 1.12, y + 0.15)
via(VIA1, DRIVER_X + 0.97, y)

for cell in [c for c in layout.top_cells() if c.cell_index() != top.cell_index()]:
    cell.prune_cell()
layout.write(out_gds)
print("wrote %s: Metal2 wire of %.0f um on the input of sg13g2_inv_1, its driver joined on Metal3" % (out_gds, WIRE_LENGTH))
