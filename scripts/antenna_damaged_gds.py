#!/usr/bin/env python3
# ============================================================================
# antenna_damaged_gds.py: a small layout with one hidden antenna
# ============================================================================
"""Usage: antenna_damaged_gds.py CELL_GDS OUT_GDS

Writes a layout of two of the kit's inverters (read from CELL_GDS at run
time, not kept in the project). The load's input carries a Metal2 plate of
5,000 times its gate area, and reaches the driver's output only through
Metal3. Read over all levels the net has the driver's diffusion, so the
kit's deck gives it the limit of a protected gate (20,000) and passes it;
while Metal2 is etched the gate has no protection, and the strict reading
must fail it at Metal2 (limit 200). The top cell is antenna_damaged."""

import sys

import klayout.db as db

if len(sys.argv) != 3:
    sys.exit(__doc__)
cell_gds, out_gds = sys.argv[1:]

RATIO = 5000.0
CELL = "sg13g2_inv_1"
LAYERS = {"Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0),
          "Activ": (1, 0), "GatPoly": (5, 0)}

library = db.Layout()
library.read(cell_gds)
source = library.cell(CELL)
if source is None:
    sys.exit(f"{cell_gds} has no cell {CELL}")

layout = db.Layout()
layout.dbu = library.dbu
inverter = layout.create_cell(CELL)
inverter.copy_tree(source)
top = layout.create_cell("antenna_damaged")
index = {name: layout.layer(*pair) for name, pair in LAYERS.items()}
um = lambda value: int(round(value / layout.dbu))
box = lambda x1, y1, x2, y2: db.Box(um(x1), um(y1), um(x2), um(y2))

# Gate area of one inverter, as the deck derives it (GatPoly over Activ)
gate = (db.Region(inverter.begin_shapes_rec(index["GatPoly"])) &
        db.Region(inverter.begin_shapes_rec(index["Activ"])))
gate_area = gate.area() * layout.dbu ** 2
if gate_area <= 0:
    sys.exit(f"{CELL} has no gate")

# Load at the origin, driver 30 um east. Pin centres of the cell's view:
# A at (0.4675, 1.685), Y on the strip x 0.855..1.085 at y 1.9.
DRIVER_X = 30.0
top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0)))
top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(um(DRIVER_X), 0)))
shapes = lambda name: top.shapes(index[name])

# Load input: Via1 on A, and a Metal2 plate of RATIO times the gate area
# that runs west from it.
shapes("Via1").insert(box(0.3725, 1.59, 0.5625, 1.78))
height = 10.0
width = RATIO * gate_area / height
shapes("Metal2").insert(box(0.6 - width, 1.5, 0.6, 1.5 + height))

# Driver output joined to the plate only through Metal3
driver_y = DRIVER_X + 0.97
shapes("Via1").insert(box(driver_y - 0.095, 1.805, driver_y + 0.095, 1.995))
shapes("Metal2").insert(box(driver_y - 0.25, 1.65, driver_y + 0.25, 2.15))
shapes("Via2").insert(box(driver_y - 0.095, 1.805, driver_y + 0.095, 1.995))
shapes("Via2").insert(box(-0.595, 5.405, -0.405, 5.595))
shapes("Metal3").insert(box(-0.75, 5.25, -0.25, 5.75))
shapes("Metal3").insert(box(-0.75, 5.25, -0.25 + 0.5, 5.75))
shapes("Metal3").insert(box(-0.75, 5.25, driver_y + 0.25, 5.75))
shapes("Metal3").insert(box(driver_y - 0.25, 1.65, driver_y + 0.25, 5.75))

layout.write(out_gds)
print(f"{out_gds}: gate area {gate_area:.4f} um2, Metal2 plate {width:.2f} x {height:.2f} um "
      f"({width * height:.1f} um2, ratio {width * height / gate_area:.0f})")
