#!/usr/bin/env python3
# ============================================================================
# mask_xor.py: layer-by-layer XOR of two GDS files
# ============================================================================
import collections
import os
import re
import sys
import time

import klayout.db as db

# ----------------------------------------------------------------------------
# Layer classes
# ----------------------------------------------------------------------------
# Only these layers and purposes may change in a metal-only release. Every
# other layer that the kit names is fixed, which covers Activ, GatPoly, the
# implants, the wells, Cont and the fill of each. A layer that the kit does
# not name fails, whether it changed or not.
METAL_LAYERS = {
    "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
    "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2",
}
METAL_PURPOSES = {"drawing", "pin", "filler", "text"}

TILE_UM = 200.0
THREADS = 4


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Kit layer names
# ----------------------------------------------------------------------------
def kit_path(variable, *parts):
    root = os.environ.get(variable)
    if not root:
        raise CheckError(f"{variable} is not set")
    path = os.path.join(root, *parts)
    if not os.path.isfile(path):
        raise CheckError(f"no file {path}")
    return path


def read_layer_names():
    path = kit_path("PDK_ROOT", "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    text = open(path).read()
    entries = re.findall(r"<properties>(.*?)</properties>", text, re.S)
    names = {}
    for entry in entries:
        name = re.search(r"<name>\s*(\S+)\.(\w+)\s*</name>", entry)
        source = re.search(r"<source>\s*(\d+)/(\d+)\s*</source>", entry)
        if not name or not source:
            label = re.search(r"<name>(.*?)</name>", entry)
            raise CheckError(f"unparsed layer entry {label.group(1) if label else 'without a name'} in {path}")
        names[(int(source.group(1)), int(source.group(2)))] = (name.group(1), name.group(2))
    if not names:
        raise CheckError(f"no layers in {path}")
    return names


# The GDS merge writes the layout through the platform's stream map. Every
# layer that the map assigns must carry the same name in the kit's layer
# properties, or the report would name the wrong mask.
def check_stream_map(names):
    path = kit_path("FLOW_HOME", "platforms", "ihp-sg13g2", "sg13g2.map")
    kit_layers = {layer for layer, _ in names.values()}
    checked = 0
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or line.lstrip().startswith("#"):
            continue
        if len(fields) < 4 or not fields[-1].isdigit() or not fields[-2].isdigit():
            raise CheckError(f"unparsed line {number} of {path}: {line.strip()}")
        if fields[0] not in kit_layers:
            continue
        key = (int(fields[-2]), int(fields[-1]))
        if key not in names or names[key][0] != fields[0]:
            found = ".".join(names[key]) if key in names else "nothing"
            raise CheckError(f"{path} puts {fields[0]} on {key[0]}/{key[1]}, which the kit names {found}")
        checked += 1
    if checked == 0:
        raise CheckError(f"no kit layer in {path}")
    return checked


def layer_class(names, key):
    if key not in names:
        return None
    layer, purpose = names[key]
    return "metal" if layer in METAL_LAYERS and purpose in METAL_PURPOSES else "fixed"


# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------
def read_layout(path):
    if not os.path.isfile(path):
        raise CheckError(f"no file {path}")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top cells")
    top = tops[0]
    layers = {}
    for index in layout.layer_indexes():
        if not top.begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            layers[(info.layer, info.datatype)] = index
    if not layers:
        raise CheckError(f"{path} holds no shapes")
    return layout, top, layers


def texts_of(top, index):
    texts = db.Texts(top.begin_shapes_rec(index))
    return collections.Counter((text.string, text.x, text.y) for text in texts.each())


# ----------------------------------------------------------------------------
# XOR
# ----------------------------------------------------------------------------
# Both top cells are flattened tile by tile. The XOR of each tile is clipped
# to the tile and the pieces are merged again before they are counted.
def xor_layers(base, eco, keys):
    processor = db.TilingProcessor()
    processor.threads = THREADS
    processor.dbu = base[0].dbu
    processor.tile_size(TILE_UM, TILE_UM)
    results = {}
    statements = []
    for number, key in enumerate(keys):
        for side, (layout, top, layers) in (("a", base), ("b", eco)):
            index = layers.get(key)
            if index is None:
                processor.input(f"{side}{number}", db.Region())
            else:
                processor.input(f"{side}{number}", layout, top.cell_index(), index)
        results[key] = db.Region()
        processor.output(f"x{number}", results[key])
        statements.append(f"_output(x{number}, a{number} ^ b{number}, true);")
    processor.queue("\n".join(statements))
    processor.execute("mask xor")
    return {key: region.merged() for key, region in results.items()}


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def compare(base_path, eco_path):
    names = read_layer_names()
    map_entries = check_stream_map(names)

    start = time.time()
    base = read_layout(base_path)
    eco = read_layout(eco_path)
    if abs(base[0].dbu - eco[0].dbu) > 1e-12:
        raise CheckError(f"database units differ: {base[0].dbu} and {eco[0].dbu}")
    read_seconds = time.time() - start

    keys = sorted(set(base[2]) | set(eco[2]))
    xor = xor_layers(base, eco, keys)
    xor_seconds = time.time() - start - read_seconds

    text_changes = {}
    for key in keys:
        found = [texts_of(top, layers[key]) if key in layers else collections.Counter()
                 for _, top, layers in (base, eco)]
        text_changes[key] = sum(((found[0] - found[1]) + (found[1] - found[0])).values())
    text_seconds = time.time() - start - read_seconds - xor_seconds

    dbu = base[0].dbu
    rows = []
    allowed = []
    forbidden = []
    unknown = []
    for key in keys:
        region = xor[key]
        area = region.area() * dbu * dbu
        polygons = region.count()
        texts = text_changes[key]
        present = "both" if key in base[2] and key in eco[2] else "base" if key in base[2] else "eco"
        kind = layer_class(names, key)
        name = ".".join(names[key]) if key in names else "unnamed"
        label = f"{name} {key[0]}/{key[1]}"
        changed = polygons > 0 or texts > 0 or present != "both"
        if kind is None:
            verdict = "unknown layer"
            unknown.append(label)
        elif not changed:
            verdict = "same"
        elif kind == "metal":
            verdict = "changed, allowed"
            allowed.append(label)
        else:
            verdict = "changed, forbidden"
            forbidden.append(label)
        rows.append((name, f"{key[0]}/{key[1]}", present, f"{area:.4f}", str(polygons), str(texts), verdict))

    header = ("layer", "gds", "in", "xor um2", "polygons", "texts", "verdict")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    lines = [
        f"base        {base_path} (top cell {base[1].name})",
        f"eco         {eco_path} (top cell {eco[1].name})",
        f"layer map   {map_entries} stream map entries agree with the kit layer names",
        f"tiles       {TILE_UM:g} um, {THREADS} threads",
        f"run time    read {read_seconds:.1f} s, xor {xor_seconds:.1f} s, texts {text_seconds:.1f} s",
        "",
        "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(),
        "  ".join("-" * width for width in widths),
    ]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append("")

    if forbidden or unknown:
        problems = []
        if forbidden:
            problems.append("forbidden changes: " + ", ".join(forbidden))
        if unknown:
            problems.append("layers the kit does not name: " + ", ".join(unknown))
        lines.append("mask xor: FAIL, " + ", ".join(problems))
        return lines, 1
    lines.append("mask xor: PASS, changed masks: " + (", ".join(allowed) if allowed else "none"))
    return lines, 0


def main():
    if len(sys.argv) != 4:
        print("usage: mask_xor.py BASE.gds ECO.gds REPORT.txt")
        return 1
    base_path, eco_path, report_path = sys.argv[1:]
    try:
        lines, status = compare(base_path, eco_path)
    except Exception as error:
        lines, status = [f"mask xor: FAIL, {error}"], 1
    report_dir = os.path.dirname(report_path)
    if report_dir:
        os.makedirs(report_dir, exist_ok=True)
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
