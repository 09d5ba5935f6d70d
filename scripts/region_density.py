#!/usr/bin/env python3
# ============================================================================
# region_density.py: cell density of each floorplan region
# ============================================================================
"""Usage: region_density.py [--by-unit] DEF LEF...

Prints, for each region between the six memories, the cell area inside it
over the row area inside it. Filler cells do not count. The regions are
taken from the memory positions and orientations in the DEF and together
cover the core. The script fails if they do not, if the DEF is cut short,
or if it names a cell that no LEF holds.

Memories that share a height form a macro row. Between two ring rows lies
the channel, below the lowest row the south band, and between other rows a
band named after them (the detector band where the history pins face it).
The west and east strips run beside the rows and the bands above the
lowest row, and the column gaps lie between the memories of a row.

With --by-unit it also splits each region's cell area by unit and by class
of flow-made cell, gives the peak 100 um bin of the core and of each region
(bins from the core origin, only those with at least a fifth of their area
in rows), the density of the passages beside and between the memories of
each row, and lists each unit's cells with their centre of gravity and
bounding box."""

import os
import re
import sys
from collections import defaultdict

PROGRAM = os.path.basename(sys.argv[0]).removesuffix(".py")

FLOW_CLASSES = ["clock tree", "repair/hold", "port buffers", "tie cells", "antenna", "spares", "other"]


def read_lefs(paths):
    sizes = {}
    sites = {}
    outputs = {}
    for path in paths:
        text = open(path).read()
        for kind, name, body in re.findall(r"^\s*(MACRO|SITE)\s+(\S+)\s*$(.*?)^\s*END\s+\2\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                sys.exit(f"{PROGRAM}: {kind} {name} in {path} has no SIZE")
            table = sizes if kind == "MACRO" else sites
            table[name] = (float(size.group(1)), float(size.group(2)))
            pins = re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S)
            outputs[name] = {pin for pin, text in pins if re.search(r"DIRECTION\s+OUTPUT\b", text)}
    return sizes, sites, outputs


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        sys.exit(f"{PROGRAM}: no {name} section")
    return match.group(1)


def read_def(text, sizes, sites):
    if not re.search(r"^END DESIGN\s*$", text, re.M):
        sys.exit(f"{PROGRAM}: the DEF has no END DESIGN line, it is cut short")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not units:
        sys.exit(f"{PROGRAM}: no UNITS line")
    scale = float(units.group(1))

    # Rows
    rows = []
    for line in re.findall(r"^ROW .*$", text, re.M):
        fields = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", line)
        if not fields:
            sys.exit(f"{PROGRAM}: unparsed row: {line}")
        site, x, y, count_x, count_y, step_x, step_y = fields.groups()
        if site not in sites:
            sys.exit(f"{PROGRAM}: site {site} is in no LEF")
        site_w, site_h = sites[site]
        x0, y0 = int(x) / scale, int(y) / scale
        width = (int(count_x) - 1) * int(step_x) / scale + site_w
        height = (int(count_y) - 1) * int(step_y) / scale + site_h
        rows.append((x0, y0, x0 + width, y0 + height))
    if not rows:
        sys.exit(f"{PROGRAM}: no rows")

    # Components
    cells = []
    memories = {}
    placement = {}
    body = section(text, "COMPONENTS")
    for entry in body.split(";"):
        entry = entry.strip()
        if not entry:
            continue
        fields = re.match(r"- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if not fields:
            sys.exit(f"{PROGRAM}: unparsed or unplaced component: {entry[:80]}")
        name, master, x, y, orient = fields.groups()
        if master not in sizes:
            sys.exit(f"{PROGRAM}: cell {master} of {name} is in no LEF")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (int(x) / scale, int(y) / scale, int(x) / scale + width, int(y) / scale + height)
        level = re.search(r"(?:^|\.)(u_ring\d|u_hist\d)\.u_macro$", name)
        if level:
            memories[level.group(1)] = box
            placement[level.group(1)] = (name, master, orient)
        elif not master.startswith("sg13g2_fill_"):
            cells.append((box, name, master))
    wanted = ["u_ring0", "u_ring1", "u_ring2", "u_ring3", "u_hist0", "u_hist1"]
    if sorted(memories) != sorted(wanted):
        sys.exit(f"{PROGRAM}: memories found {sorted(memories)}, expected {wanted}")
    return rows, cells, memories, placement


def overlap(box, rect):
    width = min(box[2], rect[2]) - max(box[0], rect[0])
    height = min(box[3], rect[3]) - max(box[1], rect[1])
    return width * height if width > 0 and height > 0 else 0.0


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def unit_of(name, master):
    if name.startswith("spare_"):
        return "spares"
    if master.startswith(("sg13g2_tielo", "sg13g2_tiehi")):
        return "tie cells"
    if master.startswith("sg13g2_antenna"):
        return "antenna"
    if name.startswith(("clkbuf_", "clkload", "cfg_clk_balance")):
        return "clock tree"
    if re.match(r"(input|output)\d+$|\w+_port_buffer\d*$", name):
        return "port buffers"
    if re.match(r"(rebuffer|fanout|load_slew|max_cap|wire|split|remap|hold)\d+$|select_delay_", name):
        return "repair/hold"
    level = re.match(r"u_(readout\.u_\w+|ring\.u_ring\d|history\.u_hist\d|\w+)\.", name)
    if level:
        unit = level.group(1).split(".")[-1].removeprefix("u_")
        return "reset sync" if unit.endswith("_reset") else unit
    if re.match(r"_\d+_$", name):
        return "top level"
    return "other"


def read_nets(text):
    nets = {}
    for entry in section(text, "NETS").split(";"):
        entry = entry.strip()
        if not entry:
            continue
        parts = re.split(r"\s\+\s+", entry)
        head = re.match(r"- (\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)$", parts[0], re.S)
        if not head:
            sys.exit(f"{PROGRAM}: unparsed net: {entry[:80]}")
        use = "SIGNAL"
        routes = []
        for part in parts[1:]:
            keyword = part.split()[0]
            if keyword == "USE":
                use = part.split()[1]
            elif keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                routes.append(part)
            elif keyword not in ("SOURCE", "NONDEFAULTRULE", "WEIGHT", "PROPERTY"):
                sys.exit(f"{PROGRAM}: unparsed attribute {keyword} of net {head.group(1)}")
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.group(2))
        nets[head.group(1)] = (use, pins, routes)
    return nets


def connect(masters, nets, outputs):
    driver = {}
    inputs = defaultdict(list)
    loads = defaultdict(list)
    for net, (use, pins, routes) in nets.items():
        for inst, pin in pins:
            if inst not in masters:
                continue
            if pin in outputs.get(masters[inst], ()):
                driver[net] = inst
            else:
                inputs[inst].append(net)
                loads[net].append(inst)
    driven = defaultdict(list)
    for net, inst in driver.items():
        driven[inst].append(net)
    return driver, inputs, loads, driven


def attribute(classes, masters, nets, outputs):
    """Unit of every instance, with each repair and hold cell moved to the
    unit of the net it drives. That is the unit of the net's source before
    buffering, found by following the inputs upstream through other repair
    cells. Where that ends at a port, a tie cell or two units (fanout trees
    of scan enable and of constants), the unit of the loads is taken, found
    downstream in the same way. A cell that neither gives keeps its class."""
    driver, inputs, loads, driven = connect(masters, nets, outputs)
    real = set(classes.values()) - set(FLOW_CLASSES)
    found = {}

    def trace(inst, way, seen):
        if classes[inst] != "repair/hold":
            return {classes[inst]}
        if (inst, way) not in found:
            seen.add(inst)
            if way == "up":
                ends = [{driver[net]} if net in driver else {None} for net in inputs[inst]]
            else:
                ends = [set(loads[net]) for net in driven[inst]]
            units = set()
            for group in ends:
                for other in group:
                    units |= {None} if other is None or other in seen else trace(other, way, seen)
            found[inst, way] = units
        return found[inst, way]

    sys.setrecursionlimit(100000)
    units = dict(classes)
    for inst in classes:
        for way in ("up", "down"):
            ends = trace(inst, way, set())
            if len(ends) == 1 and ends <= real:
                units[inst] = next(iter(ends))
                break
    return units


def classify(text, cells, nets, outputs):
    masters = {name: master for box, name, master in cells}
    masters.update(re.findall(r"^\s*- (\S+\.u_macro) (\S+)", section(text, "COMPONENTS"), re.M))
    classes = {name: unit_of(name, master) for name, master in masters.items()}
    return masters, classes, attribute(classes, masters, nets, outputs)


FACING = {"N": "south", "FN": "south", "S": "north", "FS": "north"}
BIN = 100.0


def macro_rows(memory, placement):
    rows = []
    for key in sorted(memory, key=lambda key: (memory[key][1], memory[key][0])):
        box = memory[key]
        row = next((row for row in rows if box[1] < row["high"] and box[3] > row["low"]), None)
        if row is None:
            row = {"low": box[1], "high": box[3], "members": []}
            rows.append(row)
        elif abs(box[1] - row["low"]) > 0.01 or abs(box[3] - row["high"]) > 0.01:
            sys.exit(f"{PROGRAM}: {key} is not level with the memories beside it")
        row["members"].append(key)

    # Kinds and names
    for row in rows:
        row["members"].sort(key=lambda key: memory[key][0])
        row["boxes"] = [memory[key] for key in row["members"]]
        row["west"], row["east"] = row["boxes"][0][0], row["boxes"][-1][2]
        kinds = {"ring" if key.startswith("u_ring") else "history" for key in row["members"]}
        if len(kinds) != 1:
            sys.exit(f"{PROGRAM}: a macro row mixes ring and history memories: {row['members']}")
        row["kind"] = kinds.pop()
        facing = {FACING.get(placement[key][2]) for key in row["members"]}
        row["facing"] = facing.pop() if len(facing) == 1 else None
    for kind, plural in (("ring", "rings"), ("history", "history row")):
        same = [row for row in rows if row["kind"] == kind]
        if kind == "ring" and len(same) == 2:
            names = ["lower ring", "upper ring"]
        elif len(same) == 1:
            names = [kind]
        else:
            names = [f"{kind} row {k + 1}" for k in range(len(same))]
        for row, name in zip(same, names):
            row["name"] = name
            row["plural"] = plural if kind == "history" else f"{name}s"
    return rows


def band_name(below, above):
    if below["kind"] == above["kind"] == "ring":
        return "channel"
    if (below["kind"] == "history" and below["facing"] == "north") or \
            (above["kind"] == "history" and above["facing"] == "south"):
        return "detector band"
    return f"{below['kind']} to {above['kind']} band"


def merged(pieces):
    result = []
    for piece in sorted(pieces, key=lambda piece: piece[1]):
        # A sliver narrower than a site holds no row, so it is dropped
        if piece[2] - piece[0] < 0.48 or piece[3] - piece[1] < 0.48:
            continue
        if result and result[-1][0] == piece[0] and result[-1][2] == piece[2] and result[-1][3] == piece[1]:
            result[-1] = (piece[0], result[-1][1], piece[2], piece[3])
        else:
            result.append(piece)
    return result


def regions_of(core, memory, placement):
    x0, y0, x1, y1 = core
    rows = macro_rows(memory, placement)

    # Bands from the core bottom to its top
    bands = []
    below = None
    for row in rows + [None]:
        low = below["high"] if below else y0
        high = row["low"] if row else y1
        if below is None:
            name, left, right = "south band", x0, x1
        elif row is None:
            name, left, right = f"above the {below['plural']}", below["west"], below["east"]
        else:
            name = band_name(below, row)
            left, right = max(below["west"], row["west"]), min(below["east"], row["east"])
        bands.append((name, (left, low, right, high)))
        below = row

    # Strips beside the rows and the bands above the lowest row
    sides = bands[1:] + [(row["name"], (row["west"], row["low"], row["east"], row["high"])) for row in rows]
    west = merged([(x0, rect[1], rect[0], rect[3]) for name, rect in sides])
    east = merged([(rect[2], rect[1], x1, rect[3]) for name, rect in sides])

    # Column gaps, top row first
    gaps = []
    for row in reversed(rows):
        pairs = list(zip(row["boxes"], row["boxes"][1:]))
        for k, (left, right) in enumerate(pairs):
            label = f"{row['name']} column gap" + (f" {k + 1}" if len(pairs) > 1 else "")
            gaps.append((label, [(left[2], row["low"], right[0], row["high"])]))

    regions = [(name, [rect]) for name, rect in bands if name == "channel"]
    regions += gaps + [("west strip", west), ("east strip", east)]
    regions += [(name, [rect]) for name, rect in bands if name != "channel"]
    return [(name, merged(rects)) for name, rects in regions if merged(rects)]


def passages_of(core, row):
    """Gaps beside and between the memories of a macro row, west to east."""
    edges = [core[0]] + [value for box in row["boxes"] for value in (box[0], box[2])] + [core[2]]
    count = len(row["boxes"]) - 1
    names = ["west"] + [f"gap {k + 1}" if count > 1 else "gap" for k in range(count)] + ["east"]
    return [(name, edges[2 * k], edges[2 * k + 1]) for k, name in enumerate(names)]


def spread(box, core, totals):
    """Adds the area of a box to the 100 um bins that it overlaps."""
    first_i = int((box[0] - core[0]) // BIN)
    last_i = int((box[2] - core[0] - 1e-6) // BIN)
    first_j = int((box[1] - core[1]) // BIN)
    last_j = int((box[3] - core[1] - 1e-6) // BIN)
    for i in range(first_i, last_i + 1):
        for j in range(first_j, last_j + 1):
            bin_box = (core[0] + i * BIN, core[1] + j * BIN, core[0] + (i + 1) * BIN, core[1] + (j + 1) * BIN)
            value = overlap(box, bin_box)
            if value > 0:
                totals[i, j] += value


def bins(core, rows, cells, rects=None):
    free = defaultdict(float)
    used = defaultdict(float)
    for boxes, totals in ((rows, free), ([cell[0] for cell in cells], used)):
        for box in boxes:
            for rect in rects or [box]:
                clipped = (max(box[0], rect[0]), max(box[1], rect[1]), min(box[2], rect[2]), min(box[3], rect[3]))
                if clipped[2] > clipped[0] and clipped[3] > clipped[1]:
                    spread(clipped, core, totals)
    return free, used


def densest(free, used, count):
    # A bin with less than a fifth of its area in rows gives a density of a
    # few cells, so it is left out, as in the flow's own density report.
    kept = [(100 * used[key] / free[key], key) for key in free if free[key] >= 0.2 * BIN * BIN]
    return sorted(kept, key=lambda item: (-item[0], item[1]))[:count]


def bin_label(key):
    i, j = key
    return f"x {i * BIN:.0f}..{(i + 1) * BIN:.0f}, y {j * BIN:.0f}..{(j + 1) * BIN:.0f}"


def main():
    arguments = sys.argv[1:]
    by_unit = "--by-unit" in arguments
    if by_unit:
        arguments.remove("--by-unit")
    if len(arguments) < 2:
        sys.exit(__doc__)
    sizes, sites, outputs = read_lefs(arguments[1:])
    text = open(arguments[0]).read()
    rows, cells, memory, placement = read_def(text, sizes, sites)
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[3] for r in rows))

    # Memory areas
    for box in memory.values():
        for row in rows:
            if overlap(box, row) > 1e-6:
                sys.exit(f"{PROGRAM}: a row runs under a memory")

    # Regions
    print(f"layout {arguments[0]}")
    print(f"core origin ({core[0]:.2f}, {core[1]:.2f}) um in DEF coordinates, "
          "regions below in core coordinates (um)")
    print()
    print(f"{'region':24s} {'rectangles':44s} {'free um2':>11s} {'cells um2':>11s} {'density':>8s}")
    total_free = 0.0
    total_cells = 0.0
    for name, rects in regions_of(core, memory, placement):
        free = sum(overlap(row, rect) for rect in rects for row in rows)
        used = sum(overlap(cell[0], rect) for rect in rects for cell in cells)
        if free == 0 and used == 0:
            continue
        total_free += free
        total_cells += used
        shown = " + ".join(
            f"{r[0] - core[0]:.0f}..{r[2] - core[0]:.0f} x {r[1] - core[1]:.0f}..{r[3] - core[1]:.0f}"
            for r in rects)
        density = f"{100 * used / free:7.1f}%" if free > 0 else "     n/a"
        print(f"{name:24s} {shown:44s} {free:11.0f} {used:11.0f} {density}")

    # Coverage of the core
    row_area = sum((r[2] - r[0]) * (r[3] - r[1]) for r in rows)
    cell_area = sum(area(cell[0]) for cell in cells)
    print(f"{'all regions':24s} {'':44s} {total_free:11.0f} {total_cells:11.0f} "
          f"{100 * total_cells / total_free:7.1f}%")
    print(f"rows {row_area:.0f} um2, cells {cell_area:.0f} um2 in {len(cells)} instances without fill")
    if abs(total_free - row_area) > 1.0 or abs(total_cells - cell_area) > 1.0:
        sys.exit(f"{PROGRAM}: the regions do not cover every row and cell exactly once")
    if by_unit:
        print_units(text, core, rows, cells, memory, placement, outputs)


def print_units(text, core, rows, cells, memory, placement, outputs):
    masters, classes, units = classify(text, cells, read_nets(text), outputs)
    moved = sum(1 for name in classes if classes[name] == "repair/hold" != units[name])
    print()
    print(f"repair and hold cells moved to the unit of the net they drive: {moved} "
          f"of {sum(1 for unit in classes.values() if unit == 'repair/hold')}")

    # Peak bins of the core
    free, used = bins(core, rows, cells)
    ranked = densest(free, used, 5)
    regions = regions_of(core, memory, placement)
    owner = defaultdict(lambda: ("", 0.0))
    region_bins = {}
    for name, rects in regions:
        region_bins[name] = bins(core, rows, cells, rects)
        for key, value in region_bins[name][0].items():
            if value > owner[key][1]:
                owner[key] = (name, value)
    counted = sum(1 for key in free if free[key] >= 0.2 * BIN * BIN)
    print()
    print(f"100 um bins from the core origin, cell area over row area, {counted} bins with at least "
          f"{0.2 * BIN * BIN:.0f} um2 of rows")
    peak, key = ranked[0]
    print(f"peak bin {peak:.1f}% at {bin_label(key)} (mostly {owner[key][0]})")
    shares = [sum(1 for key in free if free[key] >= 0.2 * BIN * BIN and used[key] >= limit / 100 * free[key])
              for limit in (60, 65, 70)]
    print(f"bins at or over 60%: {shares[0]}, 65%: {shares[1]}, 70%: {shares[2]}")
    print(f"  {'bin (core um)':26s} {'rows um2':>9s} {'cells um2':>9s} {'density':>8s}  region with most rows")
    for density, key in ranked:
        print(f"  {bin_label(key):26s} {free[key]:9.0f} {used[key]:9.0f} {density:7.1f}%  {owner[key][0]}")

    # Passages beside and between the memories
    print()
    print("passages beside and between the memories of each row, core coordinates (um)")
    print(f"  {'row':14s} {'passage':8s} {'x':>15s} {'y':>15s} {'rows um2':>9s} {'cells um2':>9s} {'density':>8s}")
    for row in reversed(macro_rows(memory, placement)):
        for label, left, right in passages_of(core, row):
            rect = (left, row["low"], right, row["high"])
            room = sum(overlap(box, rect) for box in rows)
            taken = sum(overlap(cell[0], rect) for cell in cells)
            density = f"{100 * taken / room:7.1f}%" if room > 0 else "     n/a"
            print(f"  {row['name']:14s} {label:8s} {left - core[0]:7.1f}..{right - core[0]:<6.1f} "
                  f"{row['low'] - core[1]:7.1f}..{row['high'] - core[1]:<6.1f} {room:9.0f} {taken:9.0f} {density}")

    # Regions by unit
    for name, rects in regions:
        free = sum(overlap(row, rect) for rect in rects for row in rows)
        if free < 1000:
            continue
        used = defaultdict(float)
        for box, cell, master in cells:
            used[units[cell]] += sum(overlap(box, rect) for rect in rects)
        top = densest(*region_bins[name], 1)
        peak = f", peak bin {top[0][0]:.1f}% at {bin_label(top[0][1])}" if top else ""
        print()
        print(f"{name}, rows {free:.0f} um2{peak}")
        print(f"  {'unit':16s} {'cells um2':>10s} {'density':>8s}")
        for unit, value in sorted(used.items(), key=lambda item: -item[1]):
            if value > 0:
                print(f"  {unit:16s} {value:10.0f} {100 * value / free:7.1f}%")
        print(f"  {'all':16s} {sum(used.values()):10.0f} {100 * sum(used.values()) / free:7.1f}%")

    # Units
    members = defaultdict(list)
    for box, cell, master in cells:
        members[units[cell]].append((box, classes[cell] != units[cell]))
    print()
    print("units, core coordinates (um), middle 90% of the cell area in the last two columns")
    print(f"  {'unit':16s} {'cells':>6s} {'um2':>9s} {'repair um2':>10s} {'centre x':>9s} {'centre y':>9s} "
          f"{'x low':>7s} {'x high':>7s} {'y low':>7s} {'y high':>7s} {'x middle':>13s} {'y middle':>13s}")
    for unit, entries in sorted(members.items(), key=lambda item: (item[0] in FLOW_CLASSES, item[0])):
        boxes = [box for box, moved in entries]
        total = sum(area(box) for box in boxes)
        moved = sum(area(box) for box, flag in entries if flag)
        middle = []
        for axis in (0, 1):
            centres = sorted(((box[axis] + box[axis + 2]) / 2 - core[axis], area(box)) for box in boxes)
            running = 0.0
            low = high = None
            for centre, weight in centres:
                running += weight
                if low is None and running >= 0.05 * total:
                    low = centre
                if high is None and running >= 0.95 * total:
                    high = centre
            middle.append(f"{low:.0f}..{high:.0f}".rjust(13))
        centre_x = sum(area(box) * (box[0] + box[2]) / 2 for box in boxes) / total - core[0]
        centre_y = sum(area(box) * (box[1] + box[3]) / 2 for box in boxes) / total - core[1]
        print(f"  {unit:16s} {len(boxes):6d} {total:9.0f} {moved:10.0f} {centre_x:9.1f} {centre_y:9.1f} "
              f"{min(b[0] for b in boxes) - core[0]:7.1f} {max(b[2] for b in boxes) - core[0]:7.1f} "
              f"{min(b[1] for b in boxes) - core[1]:7.1f} {max(b[3] for b in boxes) - core[1]:7.1f} "
              f"{middle[0]} {middle[1]}")


if __name__ == "__main__":
    main()
