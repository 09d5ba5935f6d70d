#!/usr/bin/env python3
# ============================================================================
# antenna_strict.py: the kit's antenna deck in a stricter reading
# ============================================================================
"""Usage: antenna_strict.py [--kit-reading] DECK GDS TOPCELL OUT_DIR [THREADS]

The kit's antenna deck counts a net's diffusion as protection at every
metal level as soon as any level joins it, so a gate whose long lower wires
reach their driver only through a higher metal passes, although that
driver is not yet joined while the lower levels are etched. This script
writes a copy of the deck into OUT_DIR in which a level's area counts
towards the ratio unless diffusion is joined at that level or below, and
no net is given the higher limits of a protected gate. The copy is made at
run time from the kit's deck; nothing of it is kept in the project.

It runs the copy in klayout's batch mode on GDS (cell TOPCELL), prints the
markers of each rule and fails on any marker, and on a deck that does not
hold the lines it changes, a run that fails or stops early, or a report
that is missing or names no rule. With --kit-reading the deck runs
unchanged, for comparison."""

import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

args = sys.argv[1:]
kit_reading = "--kit-reading" in args
args = [arg for arg in args if arg != "--kit-reading"]
if len(args) not in (4, 5):
    sys.exit(__doc__)
deck, gds, topcell, out_dir = args[:4]
threads = args[4] if len(args) == 5 else "4"
label = "kit reading" if kit_reading else "strict reading"


def fail(message):
    sys.exit(f"ANTENNA FAIL ({label}): {message}")


try:
    text = open(deck).read()
except OSError as error:
    fail(f"cannot read the deck: {error}")
deck_dir = os.path.dirname(os.path.abspath(deck))

# Each change must match exactly once, or the deck is not the one this
# reading was written for.
changes = [
    # The net's protection flag: never set, so every ratio meets the limit
    # of an unprotected gate.
    (r"put\('has_diode', area\(d\) > 0\.16 \? 1 : 0\)", "put('has_diode', 0)"),
    # Each level's ratio is read with the diffusion joined so far ...
    (r"\{ var => eval\(layer\.to_s\) \}", "{ 'd' => diode, var => eval(layer.to_s) }"),
    # ... and counts only while none is joined.
    (r"area\(#\{var\}\) / area", "(area(d) > 0.16 ? 0 : area(#{var})) / area"),
    # The copy reads the kit's rule values from the kit's folder.
    (r"(?m)^(\s*)script_dir = File\.expand_path\(File\.dirname\(__FILE__\)\)$", r"\1script_dir = '" + deck_dir + "'"),
]
if kit_reading:
    changes = changes[3:]
for pattern, replacement in changes:
    text, count = re.subn(pattern, lambda match: match.expand(replacement), text)
    if count != 1:
        fail(f"the deck holds {count} lines for /{pattern}/, not one")

os.makedirs(out_dir, exist_ok=True)
out_dir = os.path.abspath(out_dir)
name = "kit" if kit_reading else "strict"
copy = os.path.join(out_dir, f"antenna_{name}.drc")
report = os.path.join(out_dir, f"antenna_{name}.lyrdb")
log = os.path.join(out_dir, f"antenna_{name}.log")
with open(copy, "w") as handle:
    handle.write(text)
if os.path.exists(report):
    os.remove(report)

command = ["klayout", "-b", "-r", copy, "-rd", f"input={os.path.abspath(gds)}", "-rd", f"topcell={topcell}",
           "-rd", f"report={report}", "-rd", f"threads={threads}"]
with open(log, "w") as handle:
    status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
lines = open(log).read().splitlines()
if status != 0:
    print("\n".join(lines[-15:]))
    fail(f"klayout exited {status}; log {log}")
if not any("Ant.i" in line for line in lines):
    fail(f"the run stopped before its last rule; log {log}")

try:
    root = ElementTree.parse(report).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"cannot read {report}: {error}")
# Rules are the categories with a name; a marker names its rule in a
# category element of its own.
rules = [category.findtext("name").strip("'") for category in root.iter("category")
         if category.find("name") is not None]
if not any(rule.startswith("Ant.b_Metal") for rule in rules):
    fail(f"{report} names no metal ratio rule")
markers = {rule: 0 for rule in rules}
for item in root.iter("item"):
    if item.find("category") is None:
        fail(f"a marker in {report} names no rule")
    rule = (item.findtext("category") or "").strip("'")
    if rule not in markers:
        fail(f"marker of unknown rule '{rule}'")
    markers[rule] += 1

failing = [rule for rule in rules if markers[rule]]
for rule in failing:
    print(f"FAIL  {rule}: {markers[rule]} markers")
print(f"{gds} ({label}): {len(rules)} rules, {len(failing)} with markers, {sum(markers.values())} markers")
print(f"ANTENNA {'FAIL' if failing else 'PASS'} ({label})")
sys.exit(1 if failing else 0)
