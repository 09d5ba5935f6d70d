#!/usr/bin/env python3
# ============================================================================
# damage_arc.py: scale, shift or remove one timing arc of a Liberty model
# ============================================================================
import argparse
import re
import sys


def group_end(lines, start):
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    raise ValueError(f"group opened at line {start + 1} is never closed")


NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"


def scale_values(line, factor):
    return re.sub(NUMBER, lambda number: f"{float(number.group(0)) * factor:.6g}", line)


def shift_values(line, offset):
    return re.sub(NUMBER, lambda number: f"{float(number.group(0)) + offset:.6g}", line)


# The late arc is the group without an sdf_cond, the early arc the one with
# it. The timer takes the larger of the two for late delays and the smaller
# for early ones, so a late arc made faster only shows once the early arc
# moves with it (--both). A pin or arc that is not found stops the script, so
# that a damaged copy never equals the original.
def main():
    parser = argparse.ArgumentParser(description="Copy a Liberty model with one pin's arcs of one type damaged.")
    parser.add_argument("source", help="Liberty model to read")
    parser.add_argument("target", help="damaged copy to write")
    parser.add_argument("--pin", required=True, help="pin whose arcs are damaged")
    parser.add_argument("--type", required=True, dest="timing_type", help="timing_type of the arcs, such as setup_rising")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--scale", type=float, help="factor on every table value of the late arc")
    action.add_argument("--shift", type=float, help="time in ns added to every table value of the late arc")
    action.add_argument("--remove", action="store_true", help="delete the late and the early arc")
    parser.add_argument("--both", action="store_true", help="scale or shift the early arc as well")
    options = parser.parse_args()

    with open(options.source) as handle:
        lines = handle.read().split("\n")

    pin_start = next((index for index, line in enumerate(lines)
                      if line.strip() == f'pin("{options.pin}") {{'), None)
    if pin_start is None:
        sys.exit(f"damage_arc: no pin {options.pin} in {options.source}")
    pin_end = group_end(lines, pin_start)

    arcs = []
    index = pin_start + 1
    while index < pin_end:
        if lines[index].strip() == "timing() {":
            end = group_end(lines, index)
            body = lines[index:end + 1]
            if any(line.strip() == f"timing_type : {options.timing_type};" for line in body):
                early = any(line.strip().startswith("sdf_cond") for line in body)
                arcs.append((index, end, early))
            index = end + 1
        else:
            index += 1
    if not arcs:
        sys.exit(f"damage_arc: no {options.timing_type} arc on {options.pin}")

    if options.remove:
        for start, end, _ in reversed(arcs):
            del lines[start:end + 1]
        changed = len(arcs)
    else:
        changed = 0
        early_changed = 0
        for start, end, early in arcs:
            if early and not options.both:
                continue
            for at in range(start, end + 1):
                if lines[at].lstrip().startswith(("values(", '"')):
                    if options.shift is None:
                        lines[at] = scale_values(lines[at], options.scale)
                    else:
                        lines[at] = shift_values(lines[at], options.shift)
            changed += 1
            early_changed += early
        if changed == early_changed:
            sys.exit(f"damage_arc: no late {options.timing_type} arc on {options.pin}")
        if options.both and not early_changed:
            sys.exit(f"damage_arc: no early {options.timing_type} arc on {options.pin}")

    with open(options.target, "w") as handle:
        handle.write("\n".join(lines))
    if options.remove:
        what = "removed"
    elif options.shift is not None:
        what = f"shifted by {options.shift:+g} ns"
    else:
        what = f"scaled by {options.scale}"
    print(f"damage_arc: {changed} {options.timing_type} arc(s) of {options.pin} {what} in {options.target}")


if __name__ == "__main__":
    main()
