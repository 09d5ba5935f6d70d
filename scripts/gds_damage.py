#!/usr/bin/env python3
# ============================================================================
# gds_damage.py: copy a GDS with one cell or metal shape changed
# ============================================================================
import argparse
import sys

import klayout.db as db

SITE_UM = 0.48
ACTIV = (1, 0)
PASSIVE_CELLS = ("_fill_", "_decap_", "_antenna")


# Move the logic cell nearest the die centre by one site. Fillers, decaps
# and antenna diodes are passed over, so that the moved cell has
# transistors and contacts.
def move_cell(layout, top, step):
    activ = layout.find_layer(*ACTIV)
    if activ is None:
        raise SystemExit("gds_damage: the layout has no Activ layer")
    centre = top.bbox().center()
    best = None
    for instance in top.each_inst():
        master = instance.cell
        if instance.is_regular_array() or not master.name.startswith("sg13g2_"):
            continue
        if any(kind in master.name for kind in PASSIVE_CELLS):
            continue
        if master.bbox(activ).empty():
            continue
        distance = instance.bbox().center().distance(centre)
        if best is None or distance < best[0]:
            best = (distance, instance)
    if best is None:
        raise SystemExit("gds_damage: no logic cell with Activ in the top cell")
    instance = best[1]
    before = instance.dcplx_trans
    instance.transform(db.DTrans(step, 0.0))
    print(f"moved {instance.cell.name} from {before.disp} to {instance.dcplx_trans.disp}")


# Widen the box of the given layer nearest the die centre in the top cell,
# the kind of change that a metal ECO makes to a route.
def change_metal(layout, top, layer, step):
    index = layout.find_layer(*layer)
    if index is None:
        raise SystemExit(f"gds_damage: the layout has no layer {layer[0]}/{layer[1]}")
    centre = top.bbox().center()
    best = None
    for shape in top.shapes(index).each(db.Shapes.SBoxes):
        distance = shape.box.center().distance(centre)
        if best is None or distance < best[0]:
            best = (distance, shape)
    if best is None:
        raise SystemExit(f"gds_damage: no box on {layer[0]}/{layer[1]} in the top cell")
    shape = best[1]
    before = shape.dbox
    widened = db.DBox(before.left, before.bottom, before.right + step, before.top)
    shape.dbox = widened
    print(f"widened the box {before} on {layer[0]}/{layer[1]} to {widened}")


def main():
    parser = argparse.ArgumentParser(description="Copy a GDS with one change, for the mask XOR check.")
    parser.add_argument("source", help="GDS to read")
    parser.add_argument("target", help="damaged copy to write")
    parser.add_argument("--mode", required=True, choices=["move_cell", "metal_shape"])
    parser.add_argument("--layer", default="10/0", help="layer/datatype of metal_shape (default Metal2 10/0)")
    parser.add_argument("--step", type=float, default=SITE_UM, help="move or widening in um (default one site)")
    options = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(options.source)
    except RuntimeError as error:
        raise SystemExit(f"gds_damage: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"gds_damage: {options.source} has {len(tops)} top cells")

    if options.mode == "move_cell":
        move_cell(layout, tops[0], options.step)
    else:
        layer = tuple(int(number) for number in options.layer.split("/"))
        change_metal(layout, tops[0], layer, options.step)

    layout.write(options.target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
