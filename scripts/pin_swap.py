#!/usr/bin/env python3
# ============================================================================
# pin_swap.py: LEF copy with two south pins swapped
# ============================================================================
"""Usage: pin_swap.py IN.lef OUT.lef

Writes a copy of the LEF in which the two westmost pins of the south edge
have traded places, for the pin order check to fail on."""

import re
import sys

if len(sys.argv) != 3:
    sys.exit(__doc__)
text = open(sys.argv[1]).read()
shapes = []
for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
    rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", match.group(2))
    if rect and "USE POWER" not in match.group(2) and "USE GROUND" not in match.group(2):
        shapes.append((float(rect.group(2)), float(rect.group(1)), match.start(2) + rect.start(), rect.group(0)))
if len(shapes) < 2:
    sys.exit("pin_swap: fewer than two pins with shapes")
bottom = min(shape[0] for shape in shapes)
south = sorted(shape for shape in shapes if abs(shape[0] - bottom) < 0.001)
if len(south) < 2:
    sys.exit("pin_swap: fewer than two south pins")
first, second = sorted(south[:2], key=lambda shape: shape[2])
out = text[:first[2]] + second[3] + text[first[2] + len(first[3]):second[2]] + first[3] + text[second[2] + len(second[3]):]
open(sys.argv[2], "w").write(out)
print(f"swapped the south pins at x {first[1]} and {second[1]}")
