#!/usr/bin/env python3
# ============================================================================
# pin_order.py: pin sides, layers, order and pitch against a reference
# ============================================================================
"""Usage: pin_order.py REFERENCE.lef LEF"""

import os
import sys

EDGES = ("west", "east", "south", "north")
TOLERANCE = 0.0005

# Pins stand two routing tracks apart, the pitch that the integration notes
# (section 1) give for release 1.2: 0.96 um on Metal2 and 0.84 um on Metal3.
# One PITCH of the kit's tech LEF would let a derivative halve that pitch.
PIN_TRACKS = 2


class LefError(Exception):
    pass


# ----------------------------------------------------------------------------
# Technology pitches
# ----------------------------------------------------------------------------
def layer_pitches():
    path = os.path.join(os.environ.get("FLOW_HOME", ""),
                        "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef")
    if not os.path.isfile(path):
        raise LefError(f"no technology LEF at {path}")
    pitches = {}
    layer = None
    for words in (line.split() for line in open(path)):
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["PITCH"] and layer:
            pitches[layer] = float(words[1])
        elif words[:1] == ["END"] and words[1:2] == [layer]:
            layer = None
    return pitches


# ----------------------------------------------------------------------------
# LEF pins
# ----------------------------------------------------------------------------
def read_lef(path):
    if not os.path.isfile(path):
        raise LefError(f"{path}: no such file")
    origin = (0.0, 0.0)
    size = None
    pins = {}
    supplies = []
    pin = None
    in_port = False
    layer = None
    ended = False
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if pin is None:
            if key == "PIN":
                pin = {"name": words[1], "use": "SIGNAL", "shapes": []}
            elif key == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif key == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words == ["END", "LIBRARY"]:
                ended = True
            continue
        if key == "END" and len(words) == 2 and words[1] == pin["name"]:
            if pin["use"] in ("POWER", "GROUND"):
                supplies.append(pin["name"])
            elif not pin["shapes"]:
                raise LefError(f"{path}:{number}: pin {pin['name']} has no shape")
            else:
                pins[pin["name"]] = pin["shapes"]
            pin = None
        elif key == "USE" and not in_port:
            pin["use"] = words[1]
        elif key == "PORT":
            in_port = True
            layer = None
        elif key == "END" and in_port:
            in_port = False
        elif in_port and key == "LAYER":
            layer = words[1]
        elif in_port and key == "RECT" and layer and len(words) == 5:
            pin["shapes"].append((layer, *map(float, words[1:])))
        elif in_port or key in ("PIN", "MACRO", "OBS", "END"):
            raise LefError(f"{path}:{number}: pin {pin['name']} not parsed at '{line.strip()}'")

    if pin is not None:
        raise LefError(f"{path}: pin {pin['name']} has no END")
    if size is None or not ended:
        raise LefError(f"{path}: no SIZE or no END LIBRARY, so the file is cut short")

    # Edge and position
    left, bottom = -origin[0], -origin[1]
    right, top = left + size[0], bottom + size[1]
    placed = {}
    for name, shapes in pins.items():
        found = set()
        for layer, x1, y1, x2, y2 in shapes:
            touches = {"west": abs(x1 - left) < TOLERANCE, "east": abs(x2 - right) < TOLERANCE,
                       "south": abs(y1 - bottom) < TOLERANCE, "north": abs(y2 - top) < TOLERANCE}
            for edge in (edge for edge in EDGES if touches[edge]):
                along = (y1 + y2) / 2 if edge in ("west", "east") else (x1 + x2) / 2
                found.add((edge, layer, round(along, 4)))
        if len(found) != 1:
            raise LefError(f"{path}: pin {name} touches {len(found)} edge shapes, not one")
        placed[name] = found.pop()
    return size, placed, supplies


def edge_rows(placed):
    rows = {edge: [] for edge in EDGES}
    for name, (edge, layer, along) in placed.items():
        rows[edge].append((along, name, layer))
    return {edge: sorted(row) for edge, row in rows.items()}


def pitches_of(row):
    return [(b[0] - a[0], a[1], b[1], a[2], b[2]) for a, b in zip(row, row[1:])]


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    reference_path, lef_path = sys.argv[1:]
    results = []

    def rule(name, passed, text):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'}  {name:<8} {text}")

    views = {}
    for label, path in (("ref", reference_path), ("lef", lef_path)):
        try:
            views[label] = read_lef(path)
            size, placed, supplies = views[label]
            rule("parse", True, f"{path}: {size[0]:g} x {size[1]:g} um, {len(placed)} signal pins, "
                                f"supplies left out: {' '.join(supplies) or 'none'}")
        except (LefError, ValueError, IndexError) as error:
            rule("parse", False, str(error))
    try:
        track = layer_pitches()
    except LefError as error:
        rule("tech", False, str(error))
    if len(views) < 2 or not all(results):
        print("PIN ORDER FAIL")
        return 1

    reference, placed = views["ref"][1], views["lef"][1]
    missing = sorted(set(reference) - set(placed))
    extra = sorted(set(placed) - set(reference))
    rule("pins", not missing and not extra,
         f"{len(reference)} in reference, {len(placed)} in view; "
         f"missing {' '.join(missing[:4]) or 'none'}, extra {' '.join(extra[:4]) or 'none'}")
    common = sorted(set(reference) & set(placed))
    moved = [n for n in common if reference[n][0] != placed[n][0]]
    rule("edge", not moved, f"{len(moved)} pins on another edge {' '.join(moved[:4])}")
    relayered = [f"{n} {reference[n][1]}->{placed[n][1]}" for n in common if reference[n][1] != placed[n][1]]
    rule("layer", not relayered, f"{len(relayered)} pins on another layer {', '.join(relayered[:4])}")

    # Order along each edge
    reference_rows, rows = edge_rows(reference), edge_rows(placed)
    for edge in EDGES:
        before = [n for _, n, _ in reference_rows[edge] if n in placed and placed[n][0] == edge]
        after = [n for _, n, _ in rows[edge] if n in reference and reference[n][0] == edge]
        first = next((i for i, (a, b) in enumerate(zip(before, after)) if a != b), None)
        text = f"{len(after)} pins in reference order" if first is None else \
               f"position {first}: {before[first]} in reference, {after[first]} in view"
        rule("order", first is None, f"{edge:<5} {text}")

    # Pitch along each edge
    for edge in EDGES:
        spans = []
        for row in (reference_rows[edge], rows[edge]):
            gaps = pitches_of(row)
            span = row[-1][0] - row[0][0] if row else 0.0
            least = f"{min(g[0] for g in gaps):.2f}" if gaps else "-"
            spans.append(f"{len(row)} pins, span {span:.2f}, least {least}")
        short = []
        for gap, a, b, layer_a, layer_b in pitches_of(rows[edge]):
            limit = PIN_TRACKS * max(track.get(layer_a, 0.0), track.get(layer_b, 0.0))
            if not limit or gap < limit - TOLERANCE:
                short.append(f"{a}/{b} {gap:.2f} < {limit:.2f}")
        layers = sorted({layer for _, _, layer in rows[edge]})
        limits = " ".join(f"{layer} {PIN_TRACKS * track.get(layer, 0.0):.2f}" for layer in layers)
        rule("pitch", not short, f"{edge:<5} reference {spans[0]}; view {spans[1]}; "
                                 f"minimum {limits or '-'}{'; ' + ', '.join(short[:3]) if short else ''}")

    print("PIN ORDER " + ("PASS" if all(results) else "FAIL"))
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
