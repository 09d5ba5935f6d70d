# ============================================================================
# gds_merge.py: routed DEF to GDS with the cells' own layouts
# ============================================================================
# Run as: klayout -b -r flow/gds_merge.py -rd def_file=... -rd gds_out=...
#         -rd lyt=... -rd layer_map=... -rd lefs=A,B,.. -rd cells=A,B,..

import os
import sys

import klayout.db as db


def paths(value):
    return [os.path.abspath(item) for item in value.split(",") if item]


def_file = os.path.abspath(def_file)  # noqa: F821 (set by -rd)
gds_out = os.path.abspath(gds_out)  # noqa: F821
lyt_file = os.path.abspath(lyt)  # noqa: F821
map_file = os.path.abspath(layer_map)  # noqa: F821
lef_files = paths(lefs)  # noqa: F821
cell_gds = paths(cells)  # noqa: F821

# ----------------------------------------------------------------------------
# DEF with wires, vias, pins and labels
# ----------------------------------------------------------------------------
# Every LEF and the layer map are given by absolute path. The technology
# file's own paths count from the DEF's folder, and a DEF read from another
# folder would lose its vias with a warning only.
technology = db.Technology()
technology.load(lyt_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.map_file = map_file
lefdef.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
# Each master of the DEF's components takes its drawn layout in place of
# the LEF abstract. Vias are made from the DEF and have none.
placed = set()
with open(def_file) as text:
    inside = False
    for line in text:
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            inside = True
        elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
            break
        elif inside and words[0] == "-" and len(words) > 2:
            placed.add(words[2])

drawn = {}
for path in cell_gds:
    library = db.Layout()
    library.read(path)
    if abs(library.dbu - layout.dbu) > 1e-9:
        print("gds_merge: %s has a database unit of %g, the DEF %g" % (path, library.dbu, layout.dbu))
        sys.exit(1)
    for cell in library.each_cell():
        if cell.name in placed and cell.name not in drawn:
            drawn[cell.name] = (library, cell.cell_index())

missing = sorted(placed - set(drawn))
if missing:
    print("gds_merge: no layout for " + ", ".join(missing))
    sys.exit(1)

libraries = []
for name, (library, index) in sorted(drawn.items()):
    target = layout.cell(name)
    target.clear()
    target.copy_tree(library.cell(index))
    libraries.append(library)

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------
layout.cleanup()
save = db.SaveLayoutOptions()
save.format = "GDS2"
layout.write(gds_out, save)
print("gds_merge: %s with %d cell layouts, top cell %s" % (gds_out, len(drawn), top.name))
