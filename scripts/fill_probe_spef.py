#!/usr/bin/env python3
# ============================================================================
# fill_probe_spef.py: net capacitance of two SPEF files compared
# ============================================================================
# Usage: fill_probe_spef.py UNFILLED.spef FILLED.spef

import re
import sys

UNITS_PF = {"PF": 1.0, "FF": 1e-3, "NF": 1e3}


def read_totals(path):
    names = {}
    totals = {}
    scale = None
    in_map = False
    with open(path) as text:
        for line in text:
            if line.startswith("*C_UNIT"):
                words = line.split()
                if len(words) != 3 or words[2].upper() not in UNITS_PF:
                    sys.exit("fill_probe_spef: cannot read %r in %s" % (line.strip(), path))
                scale = float(words[1]) * UNITS_PF[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                in_map = False
                words = line.split()
                if len(words) != 3 or scale is None:
                    sys.exit("fill_probe_spef: cannot read %r in %s" % (line.strip(), path))
                totals[words[1]] = float(words[2]) * scale
            elif in_map:
                match = re.match(r"(\*\d+)\s+(\S+)\s*$", line)
                if match:
                    names[match.group(1)] = match.group(2)
                elif line.startswith("*") and not line.startswith("*NAME_MAP"):
                    in_map = False
    if not totals:
        sys.exit("fill_probe_spef: no *D_NET in %s" % path)
    return {names.get(key, key): value for key, value in totals.items()}


if len(sys.argv) != 3:
    sys.exit("usage: fill_probe_spef.py UNFILLED.spef FILLED.spef")

before = read_totals(sys.argv[1])
after = read_totals(sys.argv[2])
common = sorted(set(before) & set(after))
if len(common) != len(before) or len(common) != len(after):
    sys.exit("fill_probe_spef: the files hold different nets (%d, %d, %d in both)"
             % (len(before), len(after), len(common)))

total_before = sum(before[name] for name in common)
total_after = sum(after[name] for name in common)
changed = [name for name in common if abs(after[name] - before[name]) > 1e-3 * before[name]]
growth = sorted(common, key=lambda name: after[name] - before[name], reverse=True)

print("%-28s %12d" % ("nets", len(common)))
print("%-28s %12.3f pF" % ("total capacitance before", total_before))
print("%-28s %12.3f pF" % ("total capacitance after", total_after))
print("%-28s %+11.2f %%" % ("change", 100.0 * (total_after / total_before - 1.0)))
print("%-28s %12d" % ("nets changed by over 0.1%", len(changed)))
print()
print("%-40s %10s %10s %8s" % ("largest increases", "before fF", "after fF", "change"))
for name in growth[:10]:
    print("%-40s %10.2f %10.2f %+7.1f%%" % (name, 1e3 * before[name], 1e3 * after[name],
                                            100.0 * (after[name] / before[name] - 1.0)))
