#!/usr/bin/env python3
# ============================================================================
# damage_arc.py: scale or remove one timing arc of a Liberty model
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


def scale_values(line, factor):
    return re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                  lambda number: f"{float(number.group(0)) * factor:.6g}", line)


# The late arc is the group without an sdf_cond. A pin or arc that is not
# found stops the script, so that a damaged copy never equals the original.
def main():
    parser = argparse.ArgumentParser(description="Copy a Liberty model with one pin's arcs of one type damaged.")
    parser.add_argument("source", help="Liberty model to read")
    parser.add_argument("target", help="damaged copy to write")
    parser.add_argument("--pin", required=True, help="pin whose arcs are damaged")
    parser.add_argument("--type", required=True, dest="timing_type", help="timing_type of the arcs, such as setup_rising")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--scale", type=float, help="factor on every table value of the late arc")
    action.add_argument("--remove", action="store_true", help="delete the late and the early arc")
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
        for start, end, early in arcs:
            if early:
                continue
            for at in range(start, end + 1):
                if lines[at].lstrip().startswith(("values(", '"')):
                    lines[at] = scale_values(lines[at], options.scale)
            changed += 1
        if not changed:
            sys.exit(f"damage_arc: no late {options.timing_type} arc on {options.pin}")

    with open(options.target, "w") as handle:
        handle.write("\n".join(lines))
    what = "removed" if options.remove else f"scaled by {options.scale}"
    print(f"damage_arc: {changed} {options.timing_type} arc(s) of {options.pin} {what} in {options.target}")


if __name__ == "__main__":
    main()
