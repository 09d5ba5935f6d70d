# ============================================================================
# fill_activ.py: Activ fill beside the cells and memories
# ============================================================================
# Run as: klayout -b -r flow/fill_activ.py -rd gds_in=... -rd gds_out=...
#         -rd summary=...

import sys

import klayout.db as db

gds_in = gds_in  # noqa: F821 (set by -rd)
gds_out = gds_out  # noqa: F821
summary = summary  # noqa: F821

ACTIV = (1, 0)
ACTIV_FILL = (1, 22)
DIE = (189, 4)

# Distance kept from every cell and memory, measured from the bounding box
# of its drawn layout (wells included), and from the die edge. 1.1 um is the
# larger of AFil.c and AFil.d, and 0.1 um is spare.
CLEARANCE = 1.2

# Tiles as (side, pitch) in um, largest first. The gap between Activ tiles
# is at least 0.6 um against 0.42 um of AFil.b, and each side lies between
# AFil.a1 (1.0 um) and AFil.a (5.0 um).
ACTIV_TILES = [(4.6, 5.2), (2.0, 2.6), (1.2, 1.8)]

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
layout = db.Layout()
layout.read(gds_in)
top = layout.top_cell()
dbu = layout.dbu


def units(value):
    return int(round(value / dbu))


die_layer = layout.find_layer(*DIE)
if die_layer is None:
    print("fill_activ: no die outline on layer %d/%d" % DIE)
    sys.exit(1)
die = db.Region(top.shapes(die_layer))
if die.is_empty():
    print("fill_activ: the die outline is empty")
    sys.exit(1)

# The DEF reader puts the metal fill into a cell of its own. Sign-off takes
# fill only as shapes of the top cell, so that cell is flattened into it.
fill_cell = layout.cell(top.name + "_DEF_FILL")
if fill_cell is None:
    print("fill_activ: no metal fill cell %s_DEF_FILL" % top.name)
    sys.exit(1)
for instance in list(top.each_inst()):
    if instance.cell_index == fill_cell.cell_index():
        instance.flatten()
layout.delete_cell(fill_cell.cell_index())

# ----------------------------------------------------------------------------
# Free area
# ----------------------------------------------------------------------------
# Vias of the routed DEF are cells too: only the kit's cells and memories
# are kept out.
occupied = db.Region()
cells = 0
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("sg13g2_") or name.startswith("RM_IHPSG13_"):
        occupied.insert(instance.bbox())
        cells += 1
if cells == 0:
    print("fill_activ: no cell instances in %s" % top.name)
    sys.exit(1)
occupied.merge()

top_activ = layout.find_layer(*ACTIV)
if top_activ is not None and not top.shapes(top_activ).is_empty():
    print("fill_activ: the top cell has Activ shapes of its own")
    sys.exit(1)

free = die.sized(-units(CLEARANCE)) - occupied.sized(units(CLEARANCE))

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
activ_layer = layout.layer(*ACTIV_FILL)
if not db.Region(top.begin_shapes_rec(activ_layer)).is_empty():
    print("fill_activ: the layout holds Activ fill already")
    sys.exit(1)

remaining = free.dup()
tile_cells = []
for side, pitch in ACTIV_TILES:
    tile = layout.create_cell("fill_activ_%d" % units(side))
    inset = units((pitch - side) / 2.0)
    tile.shapes(activ_layer).insert(db.Box(inset, inset, inset + units(side), inset + units(side)))
    left = db.Region()
    top.fill_region(remaining, tile.cell_index(), db.Box(0, 0, units(pitch), units(pitch)),
                    None, left, db.Vector(0, 0), None)
    remaining = left
    tile_cells.append(tile.cell_index())

# Sign-off holds the GDS to the database cell by cell, so the tiles become
# plain shapes of the top cell.
activ_fill = db.Region(top.begin_shapes_rec(activ_layer))
activ_fill.flatten()
if activ_fill.is_empty():
    print("fill_activ: no tile fits")
    sys.exit(1)
for index in tile_cells:
    layout.delete_cell(index)
top.shapes(activ_layer).insert(activ_fill)

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------
die_area = die.area() * dbu * dbu
with open(summary, "w") as report:
    report.write("%-10s %14s %10s\n" % ("layer", "area um2", "% of die"))
    report.write("%-10s %14.0f %10.2f\n" % ("free", free.area() * dbu * dbu, 100.0 * free.area() / die.area()))
    report.write("%-10s %14.0f %10.2f\n" % ("Activ", activ_fill.area() * dbu * dbu, 100.0 * activ_fill.area() / die.area()))
    report.write("%-10s %14.0f\n" % ("die", die_area))

save = db.SaveLayoutOptions()
save.format = "GDS2"
layout.write(gds_out, save)
print("fill_activ: %s, Activ fill %.0f um2" % (gds_out, activ_fill.area() * dbu * dbu))
