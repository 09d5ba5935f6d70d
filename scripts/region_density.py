#!/usr/bin/env python3
# ============================================================================
# region_density.py: cell density of each floorplan region
# ============================================================================
"""Usage: region_density.py DEF LEF...

Prints, for each region between the six memories, the cell area inside it
over the row area inside it. Filler cells do not count. The regions are
taken from the memory positions in the DEF and together cover the core. The
script fails if they do not, or if the DEF names a cell that no LEF holds."""

import re
import sys


def read_lefs(paths):
    sizes = {}
    sites = {}
    for path in paths:
        text = open(path).read()
        for kind, name, body in re.findall(r"^\s*(MACRO|SITE)\s+(\S+)\s*$(.*?)^\s*END\s+\2\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                sys.exit(f"region_density: {kind} {name} in {path} has no SIZE")
            table = sizes if kind == "MACRO" else sites
            table[name] = (float(size.group(1)), float(size.group(2)))
    return sizes, sites


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        sys.exit(f"region_density: no {name} section")
    return match.group(1)


def read_def(path, sizes, sites):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not units:
        sys.exit("region_density: no UNITS line")
    scale = float(units.group(1))

    # Rows
    rows = []
    for line in re.findall(r"^ROW .*$", text, re.M):
        fields = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", line)
        if not fields:
            sys.exit(f"region_density: unparsed row: {line}")
        site, x, y, count_x, count_y, step_x, step_y = fields.groups()
        if site not in sites:
            sys.exit(f"region_density: site {site} is in no LEF")
        site_w, site_h = sites[site]
        x0, y0 = int(x) / scale, int(y) / scale
        width = (int(count_x) - 1) * int(step_x) / scale + site_w
        height = (int(count_y) - 1) * int(step_y) / scale + site_h
        rows.append((x0, y0, x0 + width, y0 + height))
    if not rows:
        sys.exit("region_density: no rows")

    # Components
    cells = []
    memories = {}
    body = section(text, "COMPONENTS")
    for entry in body.split(";"):
        entry = entry.strip()
        if not entry:
            continue
        fields = re.match(r"- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if not fields:
            sys.exit(f"region_density: unparsed or unplaced component: {entry[:80]}")
        name, master, x, y, orient = fields.groups()
        if master not in sizes:
            sys.exit(f"region_density: cell {master} of {name} is in no LEF")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (int(x) / scale, int(y) / scale, int(x) / scale + width, int(y) / scale + height)
        level = re.search(r"(?:^|\.)(u_ring\d|u_hist\d)\.u_macro$", name)
        if level:
            memories[level.group(1)] = box
        elif not master.startswith("sg13g2_fill_"):
            cells.append(box)
    wanted = ["u_ring0", "u_ring1", "u_ring2", "u_ring3", "u_hist0", "u_hist1"]
    if sorted(memories) != sorted(wanted):
        sys.exit(f"region_density: memories found {sorted(memories)}, expected {wanted}")
    return rows, cells, memories


def overlap(box, rect):
    width = min(box[2], rect[2]) - max(box[0], rect[0])
    height = min(box[3], rect[3]) - max(box[1], rect[1])
    return width * height if width > 0 and height > 0 else 0.0


def regions_of(core, memory):
    r0, r1, r2, r3 = (memory[f"u_ring{i}"] for i in range(4))
    h0, h1 = memory["u_hist0"], memory["u_hist1"]
    x0, y0, x1, y1 = core
    hist_low, hist_high = h0[1], h0[3]
    return [
        ("channel", [(r2[0], r2[3], r3[2], r0[1])]),
        ("upper ring column gap", [(r0[2], r0[1], r1[0], r0[3])]),
        ("lower ring column gap", [(r2[2], r2[1], r3[0], r2[3])]),
        ("history column gap", [(h0[2], hist_low, h1[0], hist_high)]),
        ("west strip", [(x0, hist_low, h0[0], hist_high), (x0, hist_high, r2[0], y1)]),
        ("east strip", [(h1[2], hist_low, x1, hist_high), (r3[2], hist_high, x1, y1)]),
        ("south band", [(x0, y0, x1, hist_low)]),
        ("history to ring band", [(r2[0], hist_high, r3[2], r2[1])]),
        ("above the upper rings", [(r0[0], r0[3], r1[2], y1)]),
    ]


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    sizes, sites = read_lefs(sys.argv[2:])
    rows, cells, memory = read_def(sys.argv[1], sizes, sites)
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[3] for r in rows))

    # Memory areas
    for box in memory.values():
        for row in rows:
            if overlap(box, row) > 1e-6:
                sys.exit("region_density: a row runs under a memory")

    # Regions
    print(f"layout {sys.argv[1]}")
    print(f"core origin ({core[0]:.2f}, {core[1]:.2f}) um in DEF coordinates, "
          "regions below in core coordinates (um)")
    print()
    print(f"{'region':24s} {'rectangles':44s} {'free um2':>11s} {'cells um2':>11s} {'density':>8s}")
    total_free = 0.0
    total_cells = 0.0
    for name, rects in regions_of(core, memory):
        free = sum(overlap(row, rect) for rect in rects for row in rows)
        used = sum(overlap(cell, rect) for rect in rects for cell in cells)
        total_free += free
        total_cells += used
        shown = " + ".join(
            f"{r[0] - core[0]:.0f}..{r[2] - core[0]:.0f} x {r[1] - core[1]:.0f}..{r[3] - core[1]:.0f}"
            for r in rects)
        density = f"{100 * used / free:7.1f}%" if free > 0 else "     n/a"
        print(f"{name:24s} {shown:44s} {free:11.0f} {used:11.0f} {density}")

    # Coverage of the core
    row_area = sum((r[2] - r[0]) * (r[3] - r[1]) for r in rows)
    cell_area = sum((c[2] - c[0]) * (c[3] - c[1]) for c in cells)
    print(f"{'all regions':24s} {'':44s} {total_free:11.0f} {total_cells:11.0f} "
          f"{100 * total_cells / total_free:7.1f}%")
    print(f"rows {row_area:.0f} um2, cells {cell_area:.0f} um2 in {len(cells)} instances without fill")
    if abs(total_free - row_area) > 1.0 or abs(total_cells - cell_area) > 1.0:
        sys.exit("region_density: the regions do not cover every row and cell exactly once")


if __name__ == "__main__":
    main()
