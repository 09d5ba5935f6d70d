#!/usr/bin/env python3
# ============================================================================
# spares_png.py: picture of the spare clusters and the patch wiring
# ============================================================================
"""Usage: spares_png.py LAYOUT.def PATCH.txt IMAGE.png LEF...

Draws the die, the memories, every spare cluster (teal), the spare gates
that the patch uses (red) and the routed wires of the nets that the patch
creates (yellow), from the DEF alone.
"""

import re
import struct
import sys
import zlib

WIDTH = 800
BACKGROUND = (16, 16, 24)
DIE = (60, 60, 72)
MACRO = (130, 130, 140)
CLUSTER = (0, 200, 200)
USED = (240, 40, 40)
WIRE = (255, 220, 0)


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        name = None
        for line in open(lef):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_def(path, wanted_nets):
    die = None
    units = 1000
    components = []
    wires = []
    section = None
    current = None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = [value / units for value in numbers[:4]]
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("NETS"):
            section = "nets"
        elif line.startswith("END"):
            section = None
        elif section == "components":
            match = re.match(r"\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                components.append((match.group(1), match.group(2),
                                   int(match.group(3)) / units, int(match.group(4)) / units, match.group(5)))
        elif section == "nets":
            match = re.match(r"\s*- (\S+)", line)
            if match:
                current = match.group(1) if match.group(1) in wanted_nets else None
            if current is None:
                continue
            match = re.search(r"(?:ROUTED|NEW) \S+ \( (-?\d+) (-?\d+)(?: \S+)? \) \( (\S+) (\S+)(?: \S+)? \)", line)
            if match:
                x0, y0 = int(match.group(1)), int(match.group(2))
                x1 = x0 if match.group(3) == "*" else int(match.group(3))
                y1 = y0 if match.group(4) == "*" else int(match.group(4))
                wires.append((x0 / units, y0 / units, x1 / units, y1 / units))
    return die, components, wires


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                  + chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    def_file, patch_file, image, *lefs = sys.argv[1:]
    used = set()
    nets = set()
    for line in open(patch_file):
        words = line.split()
        if words and words[0] == "gate":
            used.add(words[1])
            nets.update(word.split("=", 1)[1] for word in words[4:] if word.split("=", 1)[1].startswith("eco_"))
    if not used:
        sys.exit(f"no gate in {patch_file}")
    sizes = read_sizes(lefs)
    die, components, wires = read_def(def_file, nets)
    if die is None or not components:
        sys.exit(f"{def_file} has no die or no components")

    scale = WIDTH / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    pixels = [[BACKGROUND] * WIDTH for _ in range(height)]

    def box(x0, y0, x1, y1, colour, grow=0):
        left = max(0, int((x0 - die[0]) * scale) - grow)
        right = min(WIDTH - 1, int((x1 - die[0]) * scale) + grow)
        top = max(0, height - 1 - int((y1 - die[1]) * scale) - grow)
        bottom = min(height - 1, height - 1 - int((y0 - die[1]) * scale) + grow)
        for row in range(top, bottom + 1):
            for column in range(left, right + 1):
                pixels[row][column] = colour

    box(die[0], die[1], die[2], die[3], DIE)
    clusters = {}
    for name, master, x, y, orient in components:
        if master not in sizes:
            continue
        width, depth = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, depth = depth, width
        if master.startswith("RM_"):
            box(x, y, x + width, y + depth, MACRO)
        elif name.startswith("spare_"):
            tag = name[:8]
            bounds = clusters.setdefault(tag, [x, y, x + width, y + depth])
            bounds[0] = min(bounds[0], x)
            bounds[1] = min(bounds[1], y)
            bounds[2] = max(bounds[2], x + width)
            bounds[3] = max(bounds[3], y + depth)
    for bounds in clusters.values():
        box(*bounds, CLUSTER, grow=2)
    for x0, y0, x1, y1 in wires:
        box(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), WIRE)
    for name, master, x, y, orient in components:
        if name in used and master in sizes:
            box(x, y, x + sizes[master][0], y + sizes[master][1], USED, grow=1)
    write_png(image, pixels, WIDTH, height)
    print(f"spares picture: {len(clusters)} clusters, {len(used)} spare gates used, "
          f"{len(wires)} wire segments of {len(nets)} patch nets")


if __name__ == "__main__":
    main()
