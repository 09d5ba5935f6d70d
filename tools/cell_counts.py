#!/usr/bin/env python3
# ============================================================================
# cell_counts.py: cells per unit from gatesyn's cell-usage report
# ============================================================================
"""Reads the per-module sections of report_cell_usage and prints, for every
unit, its own cells and its hierarchical cells, each with and without
buffers. Module variants (name$N) count as their module, and the wrappers
form one group of their own."""

import collections
import re
import sys

WRAPPERS = {"bdp_clock_gate", "bdp_reset_sync", "bdp_sram_ring", "bdp_sram_hist"}
TOP = "rooibos_bdp"


def read_report(path):
    modules = {}
    name = None
    in_submodules = False
    for line in open(path):
        header = re.match(r"^=== (.+) ===$", line)
        if header:
            name = header.group(1)
            in_submodules = False
            if name == "design hierarchy":
                name = None
                continue
            modules[name] = {"cells": collections.Counter(), "subs": collections.Counter()}
            continue
        if name is None:
            continue
        if re.match(r"^\s+\d+\s+-\s+submodules$", line):
            in_submodules = True
            continue
        sub = re.match(r"^\s+(\d+)\s+-\s+(\S+)$", line)
        if sub and in_submodules:
            modules[name]["subs"][sub.group(2)] += int(sub.group(1))
            continue
        cell = re.match(r"^\s+(\d+)\s+[\d.]+\s+(sg13g2_\w+|RM_\w+)$", line)
        if cell:
            modules[name]["cells"][cell.group(2)] += int(cell.group(1))
    return modules


def main():
    modules = read_report(sys.argv[1])
    unit_of = lambda module: module.split("$")[0]
    buffers = lambda cells: sum(n for cell, n in cells.items() if re.match(r"sg13g2_buf_\d+$", cell))

    memo = {}

    def hierarchy(module):
        if module not in memo:
            cells = modules[module]["cells"]
            result = [sum(cells.values()), buffers(cells)]
            for sub, n in modules[module]["subs"].items():
                inner = hierarchy(sub)
                result[0] += n * inner[0]
                result[1] += n * inner[1]
            memo[module] = result
        return memo[module]

    own = collections.defaultdict(lambda: [0, 0])
    total = collections.defaultdict(lambda: [0, 0])
    instances = collections.Counter()

    def walk(module, count):
        cells = modules[module]["cells"]
        unit = unit_of(module)
        group = "wrappers" if unit in WRAPPERS else unit
        own[group][0] += count * sum(cells.values())
        own[group][1] += count * buffers(cells)
        instances[group] += count
        inner = hierarchy(module)
        total[group][0] += count * inner[0]
        total[group][1] += count * inner[1]
        for sub, n in modules[module]["subs"].items():
            walk(sub, count * n)

    walk(TOP, 1)
    total["wrappers"] = own["wrappers"]

    print("Cells by unit at synthesis (own: the unit's module alone; hierarchical: with its submodules).")
    print(f"{'unit':<18} {'inst':>5} {'own':>8} {'own-buf':>8} {'hier':>8} {'hier-buf':>9}")
    for unit in sorted(own, key=lambda u: -total[u][0]):
        print(f"{unit:<18} {instances[unit]:>5} {own[unit][0]:>8} {own[unit][0] - own[unit][1]:>8} "
              f"{total[unit][0]:>8} {total[unit][0] - total[unit][1]:>9}")
    grand = hierarchy(TOP)
    print(f"{'total':<18} {'':>5} {grand[0]:>8} {grand[0] - grand[1]:>8}")
    print(f"buffers (sg13g2_buf_*) {grand[1]}")


if __name__ == "__main__":
    main()
