#!/usr/bin/env python3
# ============================================================================
# unit_png.py: picture of the placed cells coloured by unit
# ============================================================================
"""Usage: unit_png.py LAYOUT.def IMAGE.png LEF...

Draws the die, the core, the memories and every standard cell of a placed
or routed DEF in the colour of its unit, with a legend to the right, and
prints the cell count and area of each unit drawn. Filler and decap cells
are not drawn. The LEFs must hold every cell and the row site.
"""

import os
import re
import struct
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from region_density import unit_of  # noqa: E402

PROGRAM = os.path.basename(sys.argv[0]).removesuffix(".py")

# ----------------------------------------------------------------------------
# Colours
# ----------------------------------------------------------------------------
UNITS = [
    ("ingress",    (240, 50, 230)),
    ("timebase",   (210, 245, 60)),
    ("diffmul",    (250, 190, 212)),
    ("correlator", (0, 150, 150)),
    ("peak",       (220, 190, 255)),
    ("history",    (70, 240, 240)),
    ("ring",       (145, 30, 180)),
    ("contexts",   (230, 25, 75)),
    ("arbiter",    (255, 225, 25)),
    ("readout",    (245, 130, 48)),
    ("packetizer", (60, 180, 75)),
    ("stream_out", (0, 130, 200)),
    ("regs",       (170, 110, 40)),
    ("counters",   (120, 140, 255)),
    ("bist",       (170, 255, 195)),
    ("resets",     (128, 128, 0)),
    ("top level",  (255, 215, 180)),
    ("other",      (110, 60, 60)),
    ("flow cells", (90, 90, 90)),
    ("spares",     (255, 255, 255)),
]
COLOUR = dict(UNITS)
MEMORIES = [("ring memory", (150, 150, 158)), ("history memory", (195, 195, 200))]

BACKGROUND = (12, 12, 16)
DIE = (30, 30, 38)
DIE_EDGE = (120, 120, 130)
CORE_EDGE = (200, 200, 90)
TEXT = (230, 230, 230)

FLOW_CLASSES = {"clock tree", "repair/hold", "port buffers", "tie cells", "antenna"}
SPLIT_UNITS = {"ring0": "ring", "ring1": "ring", "ring2": "ring", "ring3": "ring",
               "hist0": "history", "hist1": "history", "reset sync": "resets"}

# ----------------------------------------------------------------------------
# Font
# ----------------------------------------------------------------------------
# Seven rows of five pixels per character, one hex byte per row, the most
# significant of the five bits on the left. A space is any missing character.
# The letters with a tail are drawn two rows lower, so the cell is nine rows.
GLYPHS = (
    "a00000e010f110f b1010161911111e c00000e1010110e d01010d1311110f e00000e111f100e f0609081c080808 "
    "g0f1111130d010e h10101619111111 i04000c0404040e j0200060202120c k10101214181412 l0c04040404040e "
    "m00001a15151111 n00001619111111 o00000e1111110e p1e1111111e1010 q0f1111110f0101 r00001619101010 "
    "s00000e100e011e t08081c08080906 u0000111111130d v00001111110a04 w0000111115150a x0000110a040a11 "
    "y111111130d010e z00001f0204081f 00e11131519110e 1040c040404040e 20e11010204081f 31f02040201110e "
    "402060a121f0202 51f101e0101110e 60608101e11110e 71f010204080808 80e11110e11110e 90e11110f01020c "
    "_0000000000001f"
)
FONT = {entry[0]: bytes.fromhex(entry[1:]) for entry in GLYPHS.split()}
DESCENDERS = "gpqy"

DIE_WIDTH = 760
MARGIN = 12
TEXT_SCALE = 2
LINE = 22


# ----------------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------------
def read_lefs(paths):
    sizes = {}
    sites = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            sys.exit(f"{PROGRAM}: cannot read LEF {path}: {error.strerror}")
        for kind, name, body in re.findall(r"^\s*(MACRO|SITE)\s+(\S+)\s*$(.*?)^\s*END\s+\2\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                sys.exit(f"{PROGRAM}: {kind} {name} in {path} has no SIZE")
            table = sizes if kind == "MACRO" else sites
            table[name] = (float(size.group(1)), float(size.group(2)))
    return sizes, sites


def read_def(path, sizes, sites):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"{PROGRAM}: cannot read DEF {path}: {error.strerror}")
    if not re.search(r"^END DESIGN\s*$", text, re.M):
        sys.exit(f"{PROGRAM}: {path} has no END DESIGN line, it is cut short")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        sys.exit(f"{PROGRAM}: {path} has no UNITS or no rectangular DIEAREA")
    scale = float(units.group(1))
    die = tuple(int(value) / scale for value in die.groups())

    # Rows
    core = None
    for fields in re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = fields
        if site not in sites:
            sys.exit(f"{PROGRAM}: site {site} is in no LEF")
        x0, y0 = int(x) / scale, int(y) / scale
        x1 = x0 + (int(count_x) - 1) * int(step_x) / scale + sites[site][0]
        y1 = y0 + (int(count_y) - 1) * int(step_y) / scale + sites[site][1]
        box = (x0, y0, x1, y1)
        core = box if core is None else (min(core[0], x0), min(core[1], y0), max(core[2], x1), max(core[3], y1))
    if core is None:
        sys.exit(f"{PROGRAM}: {path} has no rows")

    # Components
    body = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not body:
        sys.exit(f"{PROGRAM}: {path} has no COMPONENTS section")
    components = []
    for entry in body.group(1).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        fields = re.match(r"- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if not fields:
            sys.exit(f"{PROGRAM}: unplaced or unparsed component: {entry[:80]}")
        name, master, x, y, orient = fields.groups()
        if master not in sizes:
            sys.exit(f"{PROGRAM}: cell {master} of {name} is in no LEF")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / scale, int(y) / scale
        components.append((name, master, (x0, y0, x0 + width, y0 + height)))
    if not components:
        sys.exit(f"{PROGRAM}: {path} has an empty COMPONENTS section")
    return die, core, components


def group_of(name, master):
    unit = unit_of(name, master)
    if unit in FLOW_CLASSES:
        return "flow cells"
    unit = SPLIT_UNITS.get(unit, unit)
    return unit if unit in COLOUR else "other"


# ----------------------------------------------------------------------------
# Image
# ----------------------------------------------------------------------------
class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(bytes(BACKGROUND) * (width * height))

    def fill(self, left, top, right, bottom, colour):
        left, right = max(0, left), min(self.width - 1, right)
        top, bottom = max(0, top), min(self.height - 1, bottom)
        if right < left:
            return
        span = bytes(colour) * (right - left + 1)
        for row in range(top, bottom + 1):
            start = 3 * (row * self.width + left)
            self.pixels[start:start + len(span)] = span

    def frame(self, left, top, right, bottom, colour):
        self.fill(left, top, right, top, colour)
        self.fill(left, bottom, right, bottom, colour)
        self.fill(left, top, left, bottom, colour)
        self.fill(right, top, right, bottom, colour)

    def text(self, left, top, string, colour):
        for index, char in enumerate(string):
            glyph = FONT.get(char, bytes(7))
            origin = left + index * 6 * TEXT_SCALE
            for row, bits in enumerate(glyph):
                for column in range(5):
                    if bits & (0x10 >> column):
                        x = origin + column * TEXT_SCALE
                        y = top + (row + 2 * (char in DESCENDERS)) * TEXT_SCALE
                        self.fill(x, y, x + TEXT_SCALE - 1, y + TEXT_SCALE - 1, colour)

    def write(self, path):
        stride = 3 * self.width
        raw = b"".join(b"\x00" + bytes(self.pixels[row * stride:(row + 1) * stride]) for row in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                      + chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    def_file, image, *lefs = sys.argv[1:]
    sizes, sites = read_lefs(lefs)
    die, core, components = read_def(def_file, sizes, sites)

    # Classes
    memories = []
    cells = []
    skipped = 0
    for name, master, box in components:
        if master.startswith("RM_"):
            kind = re.search(r"u_(ring|hist)\d", name)
            if not kind:
                sys.exit(f"{PROGRAM}: memory {name} belongs to neither the ring nor the history")
            memories.append((name, master, box, MEMORIES[0 if kind.group(1) == "ring" else 1][1]))
        elif master.startswith(("sg13g2_fill_", "sg13g2_decap_")):
            skipped += 1
        else:
            cells.append((group_of(name, master), box))

    # Layout of the picture
    scale = DIE_WIDTH / (die[2] - die[0])
    die_height = int(round((die[3] - die[1]) * scale))
    labels = [label for label, colour in MEMORIES + UNITS]
    legend_left = MARGIN + DIE_WIDTH + 2 * MARGIN
    width = legend_left + LINE + max(len(label) for label in labels) * 6 * TEXT_SCALE + MARGIN
    height = max(die_height, len(labels) * LINE) + 2 * MARGIN
    canvas = Canvas(width, height)

    def pixel_x(x):
        return MARGIN + (x - die[0]) * scale

    def pixel_y(y):
        return MARGIN + die_height - (y - die[1]) * scale

    def outline(box):
        return (int(pixel_x(box[0])), int(pixel_y(box[3])), int(pixel_x(box[2]) - 1e-6), int(pixel_y(box[1]) - 1e-6))

    canvas.fill(*outline(die), DIE)
    for name, master, box, colour in memories:
        canvas.fill(*outline(box), colour)

    # Cells, each pixel in the unit that covers most of it
    groups = [label for label, colour in UNITS]
    index = {label: k for k, label in enumerate(groups)}
    cover = {}
    drawn = {label: [0, 0.0] for label in groups}
    for group, box in cells:
        drawn[group][0] += 1
        drawn[group][1] += (box[2] - box[0]) * (box[3] - box[1])
        g = index[group]
        left, right = pixel_x(box[0]), pixel_x(box[2])
        top, bottom = pixel_y(box[3]), pixel_y(box[1])
        for row in range(int(top), int(bottom - 1e-9) + 1):
            high = min(bottom, row + 1) - max(top, row)
            for column in range(int(left), int(right - 1e-9) + 1):
                share = (min(right, column + 1) - max(left, column)) * high
                key = row * width + column
                areas = cover.get(key)
                if areas is None:
                    areas = cover[key] = [0.0] * len(groups)
                areas[g] += share
    for key, areas in cover.items():
        best = max(range(len(groups)), key=areas.__getitem__)
        row, column = divmod(key, width)
        canvas.fill(column, row, column, row, UNITS[best][1])

    # Outlines on top of the cells
    canvas.frame(*outline(die), DIE_EDGE)
    canvas.frame(*outline(core), CORE_EDGE)

    # Legend
    top = MARGIN
    for label, colour in MEMORIES + UNITS:
        if label == "other" and drawn["other"][0] == 0:
            continue
        canvas.fill(legend_left, top, legend_left + 13, top + 13, colour)
        canvas.text(legend_left + LINE, top, label, TEXT)
        top += LINE
    canvas.write(image)

    # Counts
    print(f"layout {def_file}, die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, "
          f"core {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um, {scale:.3f} pixel/um")
    print(f"{'unit':14s} {'cells':>7s} {'um2':>10s}")
    for label in groups:
        count, total = drawn[label]
        if count:
            print(f"{label:14s} {count:7d} {total:10.0f}")
    print(f"{'all cells':14s} {sum(v[0] for v in drawn.values()):7d} {sum(v[1] for v in drawn.values()):10.0f}")
    print(f"memories {len(memories)}, filler and decap cells not drawn {skipped}")
    print(f"image {image}, {width} x {height} pixels")


if __name__ == "__main__":
    main()
