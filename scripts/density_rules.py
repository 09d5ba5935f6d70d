#!/usr/bin/env python3
# ============================================================================
# density_rules.py: markers of the kit's density deck by rule
# ============================================================================
"""Usage: density_rules.py REPORT.lyrdb RUN_LOG [RULE...]

Counts the markers of each rule in the deck's report and prints the density
lines of its log. Fails on any marker of a rule not named on the command
line, and on a report or log that is missing, unreadable or holds no rule."""

import re
import sys
import xml.etree.ElementTree as ElementTree

if len(sys.argv) < 3:
    sys.exit(__doc__)
report, log, allowed = sys.argv[1], sys.argv[2], set(sys.argv[3:])

# Rules and markers
try:
    root = ElementTree.parse(report).getroot()
except (OSError, ElementTree.ParseError) as error:
    sys.exit(f"DENSITY FAIL: cannot read {report}: {error}")
rules = [category.findtext("name") for category in root.iter("category")]
if not rules:
    sys.exit(f"DENSITY FAIL: {report} names no rule")
markers = {rule: 0 for rule in rules}
for item in root.iter("item"):
    rule = (item.findtext("category") or "").strip("'")
    if rule not in markers:
        sys.exit(f"DENSITY FAIL: marker of unknown rule '{rule}'")
    markers[rule] += 1

# Density figures of the log
try:
    lines = open(log).read().splitlines()
except OSError as error:
    sys.exit(f"DENSITY FAIL: cannot read {log}: {error}")
for line in lines:
    if "density" in line.lower() and "%" in line:
        print(re.sub(r"^.*?: Memory Usage \(\d+K\) : ", "", line))

failed = 0
for rule in rules:
    count = markers[rule]
    if count == 0:
        continue
    left = rule in allowed
    print(f"{'LEFT' if left else 'FAIL'}  {rule}: {count} markers")
    if not left:
        failed += 1
print(f"{len(rules)} rules, {sum(1 for rule in rules if markers[rule])} with markers, {failed} failing")
print("DENSITY PASS" if failed == 0 else "DENSITY FAIL")
sys.exit(1 if failed else 0)
