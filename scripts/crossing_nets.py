#!/usr/bin/env python3
# ============================================================================
# crossing_nets.py: nets passing beside the history memory row
# ============================================================================
"""Usage: crossing_nets.py DEF LEF...

Counts the nets that cross each macro row lying between two logic regions,
by passage (the gaps beside and between the row's memories), against the
free vertical tracks of the passage (Metal2 and Metal4, less the special
net stripes on them). A row within five standard rows of the core edge
separates nothing and is skipped.

A net crosses by its pins when it has a pin below the row and one above
it. Memory pins are taken from the LEF and the orientation, cells at their
centre. Such a net is given to the passage nearest to the middle of its
pins' horizontal span. When the DEF is routed, a net also counts once in
each passage in which its vertical wires, joined end to end, span the row
from its bottom edge to its top edge.

The crossing signal nets (routed if the DEF is routed, else from pins) are
then summed by unit: the driver and loads of a net are found through repair,
hold and port buffers, and a unit is given to every cell as
region_density.py --by-unit gives it."""

import re
import sys
from collections import Counter, defaultdict

from region_density import (classify, connect, macro_rows, passages_of, read_def, read_lefs, read_nets,
                            section)

VERTICAL = ("Metal2", "Metal4")
BUFFERS = ("repair/hold", "port buffers")
LISTED = 25


def fail(message):
    sys.exit(f"crossing_nets: {message}")


def read_pins(text, scale):
    pins = {}
    for entry in section(text, "PINS").split(";"):
        entry = entry.strip()
        if not entry or "+ SPECIAL" in entry:
            continue
        name = re.match(r"- (\S+) \+ NET \S+ \+ DIRECTION (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not name or not place:
            fail(f"unparsed pin: {entry[:80]}")
        pins[name.group(1)] = (name.group(2), int(place.group(1)) / scale, int(place.group(2)) / scale)
    return pins


def memory_pins(paths, masters):
    """Centre of the first port shape of every pin of the memory masters."""
    offsets = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            if name not in masters:
                continue
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                shape = re.search(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", pin_body)
                if shape:
                    x_low, y_low, x_high, y_high = (float(value) for value in shape.groups())
                    offsets[name, pin] = ((x_low + x_high) / 2, (y_low + y_high) / 2)
    missing = set(masters) - {name for name, pin in offsets}
    if missing:
        fail(f"no pin shapes for {' '.join(sorted(missing))} in the LEFs")
    return offsets


def vertical_wires(routes):
    """Vertical wire pieces (layer, x, y low, y high) of a net, DEF units."""
    for route in routes:
        for statement in re.split(r"\bNEW\b", route.split(None, 1)[1]):
            tokens = re.findall(r"[()]|[^\s()]+", statement)
            previous = None
            virtual = False
            index = 1
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    if len(values) not in (2, 3) or (previous is None and "*" in values[:2]):
                        fail(f"unparsed point in route: {statement.strip()[:80]}")
                    x = previous[0] if values[0] == "*" else int(values[0])
                    y = previous[1] if values[1] == "*" else int(values[1])
                    if previous and not virtual and x == previous[0] and y != previous[1]:
                        yield tokens[0], x, min(y, previous[1]), max(y, previous[1])
                    previous = (x, y)
                    virtual = False
                    index = close + 1
                elif token == "RECT":
                    index += 7
                elif token == "MASK":
                    index += 2
                elif token == "VIRTUAL":
                    virtual = True
                    index += 1
                elif re.match(r"[A-Za-z]\w*$", token):
                    index += 1
                else:
                    fail(f"unparsed token {token} in route: {statement.strip()[:80]}")


def spans(pieces, low, high):
    reach = None
    for start, end in sorted(pieces):
        if start > low and (reach is None or start > reach):
            return False
        reach = end if reach is None or start > reach else max(reach, end)
        if reach >= high:
            return True
    return False


def stem_of(names, fallback):
    for name in names:
        name = name.replace("\\", "")
        if not re.fullmatch(r"_\d+_|(net|rebuffer|fanout|load_slew|max_cap|wire|split|remap|hold)\d+",
                            name.split(".")[-1]):
            name = re.sub(r"\$.*$", "", name)
            indexed = re.match(r"(.*)\[(\d+)\]$", name)
            return (indexed.group(1), int(indexed.group(2))) if indexed else (name, None)
    return (f"({fallback}, unnamed)", None)


def free_tracks(text, scale, passages, low, high):
    """Vertical tracks, stripes and power vias of each passage over a row."""
    tracks = {}
    pitch = {}
    for layer in VERTICAL:
        found = re.search(rf"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER {layer} ;", text, re.M)
        if not found:
            fail(f"no vertical TRACKS on {layer}")
        start, count, step = (int(value) for value in found.groups())
        tracks[layer] = [(start + step * k) / scale for k in range(count)]
        pitch[layer] = step / scale

    stripes = Counter()
    vias = Counter()
    for layer, width, body in re.findall(r"(?:ROUTED|NEW)\s+(Metal[24])\s+(\d+)(.*?)(?=\bNEW\b|;)",
                                         section(text, "SPECIALNETS"), re.S):
        points = [(int(x) / scale, None if y == "*" else int(y) / scale)
                  for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", body)]
        if len(points) not in (1, 2):
            fail(f"unparsed special wire on {layer}: {body.strip()[:80]}")
        x = points[0][0]
        ys = [y if y is not None else points[0][1] for _, y in points]
        if max(ys) < low or min(ys) > high:
            continue
        for name, left, right in passages:
            if left < x < right:
                if len(points) == 2 and points[1][0] == x:
                    stripes[name, layer] += int(width) / scale / pitch[layer] + 1
                else:
                    vias[name] += 1

    table = {}
    for name, left, right in passages:
        counts = [sum(1 for x in tracks[layer] if left < x < right) for layer in VERTICAL]
        lost = sum(stripes[name, layer] for layer in VERTICAL)
        table[name] = (counts, lost, sum(counts) - lost, vias[name])
    return table


def ranked(counter):
    return sorted(counter.items(), key=lambda item: (-item[1], item[0]))


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    sizes, sites, outputs = read_lefs(sys.argv[2:])
    text = open(sys.argv[1]).read()
    rows, cells, memory, placement = read_def(text, sizes, sites)
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    nets = read_nets(text)
    pins = read_pins(text, scale)
    masters, classes, units = classify(text, cells, nets, outputs)
    driver, inputs, _, driven = connect(masters, nets, outputs)
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not die:
        fail("no DIEAREA line")
    die = [int(value) / scale for value in die.groups()]
    routed = any(routes for use, connections, routes in nets.values() if use in ("SIGNAL", "CLOCK"))
    print(f"layout {sys.argv[1]}, {'routed' if routed else 'not routed, crossings from pins alone'}")

    # Pin positions
    offsets = memory_pins(sys.argv[2:], {master for name, master, orient in placement.values()})
    macros = {name: (memory[key], master, orient) for key, (name, master, orient) in placement.items()}
    boxes = {name: box for box, name, master in cells}

    def position(inst, pin):
        if inst == "PIN":
            return pins[pin][1], pins[pin][2]
        if inst in macros:
            box, master, orient = macros[inst]
            if orient not in ("N", "S", "FN", "FS"):
                fail(f"{inst} is turned ({orient}), its pins are not placed by this script")
            if (master, pin) not in offsets:
                fail(f"pin {pin} of {master} has no shape in the LEFs")
            x, y = offsets[master, pin]
            if orient in ("S", "FN"):
                x = box[2] - box[0] - x
            if orient in ("S", "FS"):
                y = box[3] - box[1] - y
            return box[0] + x, box[1] + y
        box = boxes[inst]
        return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2

    # Before the clock tree is built, clock nets are signal nets ending on clock pins
    usage = {}
    for net, (use, connections, routes) in nets.items():
        clocked = any(re.search(r"(^|_)CLK$", pin) for inst, pin in connections if inst != "PIN")
        usage[net] = "CLOCK" if use == "CLOCK" or (use == "SIGNAL" and clocked) else use

    places = {}
    ends = {}
    for net, (use, connections, routes) in nets.items():
        places[net] = [position(inst, pin) for inst, pin in connections]
        ends[net] = [("pin", pin, pin) if inst == "PIN" else ("cell", inst, pin) for inst, pin in connections]

    # Rows between two logic regions
    height = min(r[3] - r[1] for r in rows)
    for row in reversed(macro_rows(memory, placement)):
        members = " ".join(row["members"])
        if row["low"] - core[1] < 5 * height or core[3] - row["high"] < 5 * height:
            print()
            print(f"{row['name']} row ({members}) lies within five rows of the core edge, skipped")
            continue
        crossing = report_row(text, scale, core, row, nets, usage, places, routed)
        report_units(crossing, row, pins, masters, classes, units, driver, inputs, driven, ends, places, die)


def report_row(text, scale, core, row, nets, usage, places, routed):
    low, high = row["low"], row["high"]
    passages = passages_of(core, row)
    names = [name for name, left, right in passages]
    open_passages = [(name, left, right) for name, left, right in passages if right - left >= 0.48]
    print()
    print(f"{row['name']} row ({' '.join(row['members'])}, pins facing {row['facing']}), "
          f"y {low - core[1]:.2f}..{high - core[1]:.2f} um in core coordinates")

    # Tracks
    table = free_tracks(text, scale, passages, low, high)
    print()
    print(f"  {'passage':8s} {'x (core um)':>16s} {'width':>7s} {'Metal2':>7s} {'Metal4':>7s} "
          f"{'stripes':>8s} {'free':>6s} {'power vias':>10s}")
    for name, left, right in passages:
        counts, lost, free, vias = table[name]
        print(f"  {name:8s} {left - core[0]:7.2f}..{right - core[0]:7.2f} {right - left:7.2f} "
              f"{counts[0]:7d} {counts[1]:7d} {lost:8.0f} {free:6.0f} {vias:10d}")

    # Crossings from pins
    crossing = defaultdict(set)
    for net, (use, connections, routes) in nets.items():
        use = usage[net]
        if use not in ("SIGNAL", "CLOCK") or not places[net]:
            continue
        xs = [x for x, y in places[net]]
        if min(y for x, y in places[net]) <= low + 1.0 and max(y for x, y in places[net]) >= high - 1.0:
            middle = (min(xs) + max(xs)) / 2
            nearest = min(open_passages, key=lambda item: max(item[1] - middle, middle - item[2], 0.0))
            crossing["pins", use, nearest[0]].add(net)

    # Crossings from routes
    bounds = [(name, -1e9 if k == 0 else left, 1e9 if k == len(passages) - 1 else right)
              for k, (name, left, right) in enumerate(passages)]
    for net, (use, connections, routes) in nets.items():
        use = usage[net]
        if use not in ("SIGNAL", "CLOCK") or not routes:
            continue
        pieces = defaultdict(list)
        for layer, x, start, end in vertical_wires(routes):
            if end < low * scale or start > high * scale:
                continue
            for name, left, right in bounds:
                if left * scale < x < right * scale:
                    pieces[name].append((start / scale, end / scale))
            pieces["all"].append((start / scale, end / scale))
        hits = [name for name, left, right in bounds if spans(pieces[name], low, high)]
        if not hits and spans(pieces["all"], low, high):
            hits = ["split"]
        for name in hits:
            crossing["routes", use, name].add(net)

    print()
    print("  nets crossing the row against the free tracks of each passage"
          + (", by routes a net counts once in each passage that it spans" if routed else ""))
    header = f"  {'passage':8s} {'free tracks':>11s}   {'pins: signal':>12s} {'clock':>6s} {'signal/track':>12s}"
    if routed:
        header += f"   {'routes: signal':>14s} {'clock':>6s} {'signal/track':>12s}"
    print(header)
    for name in names + (["split"] if routed else []) + ["all"]:
        free = sum(table[other][2] for other in names) if name == "all" else table.get(name, (0, 0, 0, 0))[2]
        line = f"  {name:8s} {free:11.0f}  "
        for source in ("pins", "routes") if routed else ("pins",):
            if name == "split" and source == "pins":
                line += " " * 35
                continue
            if name == "all":
                found = [set().union(*(crossing[source, use, other] for other in names + ["split"]))
                         for use in ("SIGNAL", "CLOCK")]
            else:
                found = [crossing[source, use, name] for use in ("SIGNAL", "CLOCK")]
            ratio = f"{len(found[0]) / free:12.2f}" if free > 0 else f"{'':12s}"
            width = 12 if source == "pins" else 14
            line += f" {len(found[0]):{width}d} {len(found[1]):6d} {ratio}  "
        print(line.rstrip())
    source = "routes" if routed else "pins"
    clocks = set().union(*(crossing[source, "CLOCK", name] for name in names + ["split"]))
    print(f"  clock nets crossing ({source}): {' '.join(sorted(clocks)) or 'none'}")
    signal = {name: crossing[source, "SIGNAL", name] for name in names + ["split"]}
    return signal


def report_units(crossing, row, pins, masters, classes, units, driver, inputs, driven, ends, places, die):
    low, high = row["low"], row["high"]
    names = [name for name in crossing if name != "split" or crossing[name]]
    signal_nets = sorted(set().union(*crossing.values()))

    def side(net, index):
        x, y = places[net][index]
        return "south" if y <= low + 1.0 else "north" if y >= high - 1.0 else "row"

    def unit(end):
        kind, name, pin = end
        if kind == "cell":
            return units[name]
        direction, x, y = pins[name]
        edge = min((x - die[0], "west"), (die[2] - x, "east"), (y - die[1], "south"), (die[3] - y, "north"))
        return f"{edge[1]} pins"

    # Logical driver and loads through buffers
    def transparent(name):
        return classes[name] in BUFFERS and re.match(r"sg13g2_(buf|inv|dlygate)", masters[name])

    def sources(net, seen):
        found = set()
        for index, end in enumerate(ends[net]):
            kind, name, pin = end
            if kind == "pin" and pins[name][0] == "INPUT":
                found.add((end, net, index))
            elif kind == "cell" and driver.get(net) == name:
                if transparent(name) and name not in seen:
                    seen.add(name)
                    for other in inputs[name]:
                        found |= sources(other, seen)
                else:
                    found.add((end, net, index))
        return found

    def sinks(net, seen):
        found = set()
        for index, end in enumerate(ends[net]):
            kind, name, pin = end
            if kind == "pin" and pins[name][0] == "OUTPUT":
                found.add((end, net, index))
            elif kind == "cell" and driver.get(net) != name and classes[name] != "antenna":
                if transparent(name) and name not in seen:
                    seen.add(name)
                    for other in driven[name]:
                        found |= sinks(other, seen)
                else:
                    found.add((end, net, index))
        return found

    sys.setrecursionlimit(100000)
    by_driver = Counter()
    by_passage = defaultdict(Counter)
    by_route = Counter()
    by_pair = Counter()
    buses = defaultdict(list)
    one_sided = Counter()
    wide = Counter()
    for net in signal_nets:
        start, finish = sources(net, set()), sinks(net, set())
        source = "+".join(sorted({unit(end) for end, _, _ in start})) or "none"
        targets = "+".join(sorted({unit(end) for end, _, _ in finish})) or "none"
        by_driver[source] += 1
        for name in names:
            if net in crossing[name]:
                by_passage[source][name] += 1
        by_route[f"{source} -> {targets}"] += 1
        functional = start | {item for item in finish if item[0][2] != "SCD"}
        south = {unit(end) for end, other, index in functional if side(other, index) == "south"}
        north = {unit(end) for end, other, index in functional if side(other, index) == "north"}
        if not south or not north:
            one_sided[source] += 1
        elif len({unit(end) for end, _, _ in finish}) > 5:
            wide[source] += 1
        else:
            for pair in {(a, b) for a in south for b in north}:
                by_pair[pair] += 1
        starts = sorted(end for end, _, _ in start)
        names_found = [net] + [other for kind, name, pin in starts if kind == "cell" for other in sorted(driven[name])]
        names_found += [name for kind, name, pin in starts] + sorted(end[1] for end, _, _ in finish)
        stem, index = stem_of(names_found, source)
        buses[stem].append((index, source, targets))

    print()
    print(f"  crossing signal nets of the {row['name']} row by driver unit")
    print(f"    {'driver':20s} {'nets':>5s} " + " ".join(f"{name:>6s}" for name in names))
    for source, count in ranked(by_driver):
        print(f"    {source:20s} {count:5d} " + " ".join(f"{by_passage[source][name]:6d}" for name in names))

    print()
    print(f"  by driver unit and load units, the first {LISTED}")
    for route, count in ranked(by_route)[:LISTED]:
        print(f"    {count:5d}  {route}")

    print()
    print(f"  by south unit <-> north unit, a net counted once per pair, the first {LISTED}")
    print(f"    crossing only to a scan input (SCD) or without an end across the row, left out: "
          f"{', '.join(f'{count} from {source}' for source, count in ranked(one_sided)) or 'none'}")
    print(f"    with loads in more than five units, left out: "
          f"{', '.join(f'{count} from {source}' for source, count in ranked(wide)) or 'none'}")
    for (south, north), count in ranked(by_pair)[:LISTED]:
        print(f"    {count:5d}  {south} <-> {north}")

    print()
    print("  buses crossing, by name stem of the net, its driver or its loads, the first 15")
    for stem, members in sorted(buses.items(), key=lambda item: (-len(item[1]), item[0]))[:15]:
        indices = [index for index, source, targets in members if index is not None]
        span = f"[{max(indices)}:{min(indices)}]" if indices else ""
        routes = Counter(f"{source} -> {targets}" for index, source, targets in members)
        print(f"    {len(members):5d}  {stem + span:48s} {ranked(routes)[0][0]}")


if __name__ == "__main__":
    main()
