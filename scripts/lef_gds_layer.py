#!/usr/bin/env python3
# ============================================================================
# lef_gds_layer.py: one layer of the GDS covered by the LEF
# ============================================================================
"""Usage: lef_gds_layer.py LEF GDS LAYER

Every shape of LAYER in the GDS (drawing, pin and fill) must lie inside the
union of the LEF's pin and obstruction rectangles on that layer."""

import os
import re
import sys

import klayout.db as db

PURPOSES = ("drawing", "pin", "filler")
LISTED = 3


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Kit layer numbers
# ----------------------------------------------------------------------------
def kit_layers(name):
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set")
    path = os.path.join(root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    if not os.path.isfile(path):
        raise CheckError(f"no file {path}")
    numbers = {}
    for entry in re.findall(r"<properties>(.*?)</properties>", open(path).read(), re.S):
        label = re.search(r"<name>\s*(\S+)\.(\w+)\s*</name>", entry)
        source = re.search(r"<source>\s*(\d+)/(\d+)\s*</source>", entry)
        if label and source and label.group(1) == name and label.group(2) in PURPOSES:
            numbers[label.group(2)] = (int(source.group(1)), int(source.group(2)))
    missing = [purpose for purpose in PURPOSES if purpose not in numbers]
    if missing:
        raise CheckError(f"{path}: no {', '.join(name + '.' + p for p in missing)}")
    return numbers


# ----------------------------------------------------------------------------
# LEF rectangles of the layer
# ----------------------------------------------------------------------------
def read_lef(path, name):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such file")
    lef = {"macro": None, "origin": None, "size": None, "pins": [], "obs": [], "pin_names": set()}
    pin = None
    in_obs = False
    layer = None
    ended = False
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            if lef["macro"]:
                raise CheckError(f"{path}:{number}: a second MACRO")
            lef["macro"] = words[1]
        elif key == "ORIGIN":
            lef["origin"] = (float(words[1]), float(words[2]))
        elif key == "SIZE":
            lef["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = words[1]
            layer = None
        elif key == "OBS":
            in_obs = True
            layer = None
        elif key == "END" and len(words) == 2 and words[1] == pin:
            pin = None
        elif key == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif key in ("PORT", "END") and pin:
            layer = None
        elif words == ["END", "LIBRARY"]:
            ended = True
        elif key == "LAYER" and (pin or in_obs):
            layer = words[1]
        elif layer == name and (pin or in_obs):
            if key != "RECT" or len(words) != 5:
                raise CheckError(f"{path}:{number}: not parsed on {name}: '{line.strip()}'")
            rect = tuple(float(word) for word in words[1:])
            if in_obs:
                lef["obs"].append(rect)
            else:
                lef["pins"].append(rect)
                lef["pin_names"].add(pin)
    if not lef["macro"] or not lef["size"] or not ended:
        raise CheckError(f"{path}: no MACRO, SIZE or END LIBRARY, so the file is cut short")
    if lef["origin"] is None:
        lef["origin"] = (0.0, 0.0)
    return lef


def to_box(rect, dbu):
    return db.Box(*(round(value / dbu) for value in rect))


def um_box(box, dbu):
    return f"({box.left * dbu:g}, {box.bottom * dbu:g}) to ({box.right * dbu:g}, {box.top * dbu:g})"


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    lef_path, gds_path, name = sys.argv[1:]
    results = []

    def rule(label, passed, text):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'}  {label:<8} {text}")

    def verdict():
        passed = bool(results) and all(results)
        print(f"LEF GDS {name} " + ("PASS" if passed else "FAIL"))
        return 0 if passed else 1

    try:
        numbers = kit_layers(name)
        lef = read_lef(lef_path, name)
        if not os.path.isfile(gds_path):
            raise CheckError(f"{gds_path}: no such file")
        layout = db.Layout()
        layout.read(gds_path)
    except (CheckError, ValueError, IndexError, RuntimeError) as error:
        rule("read", False, str(error))
        return verdict()
    dbu = layout.dbu
    rule("read", True, f"{lef_path}: {len(lef['pins'])} pin and {len(lef['obs'])} obstruction "
                       f"rectangles on {name}, pins {' '.join(sorted(lef['pin_names'])) or 'none'}")

    top = layout.cell(lef["macro"])
    if top is None:
        rule("cell", False, f"{gds_path}: no cell {lef['macro']}")
        return verdict()

    # The LEF keeps the GDS's coordinates and ORIGIN shifts both alike onto
    # the placement point, so the GDS shifted by ORIGIN must lie in SIZE.
    shift = db.Trans(round(lef["origin"][0] / dbu), round(lef["origin"][1] / dbu))
    outline = db.Box(0, 0, round(lef["size"][0] / dbu), round(lef["size"][1] / dbu))
    extent = top.bbox().transformed(shift)
    rule("outline", outline.contains(extent.p1) and outline.contains(extent.p2),
         f"GDS {um_box(top.bbox(), dbu)}, after ORIGIN {lef['origin'][0]:g} {lef['origin'][1]:g} "
         f"{um_box(extent, dbu)} in SIZE {lef['size'][0]:g} by {lef['size'][1]:g}")

    cover = db.Region()
    for rect in lef["pins"] + lef["obs"]:
        cover.insert(to_box(rect, dbu))
    cover.merge()
    if not lef["pins"]:
        rule("pins", False, f"no pin shape on {name} in {lef_path}")

    # Shapes of the layer, in the cell and everything below it
    found = 0
    for purpose in PURPOSES:
        number = numbers[purpose]
        index = layout.find_layer(*number)
        shapes = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
        count = shapes.count()
        found += count
        uncovered = (shapes - cover).merged()
        area = uncovered.area() * dbu * dbu
        listed = "; ".join(um_box(polygon.bbox(), dbu) for polygon in list(uncovered.each())[:LISTED])
        text = (f"{name}.{purpose} {number[0]}/{number[1]}: {count} shapes, {shapes.area() * dbu * dbu:.2f} um2; "
                f"{area:.2f} um2 in {uncovered.count()} pieces outside the LEF's pins and obstructions")
        rule("cover", uncovered.is_empty(), text + (f", first {listed}" if listed else ""))
    if not found:
        rule("shapes", False, f"no {name} shape in {gds_path}")

    return verdict()


if __name__ == "__main__":
    sys.exit(main())
