#!/usr/bin/env python3
# ============================================================================
# drop_port.py: turn an output port of a netlist into an inner wire
# ============================================================================
"""Usage: drop_port.py PORT < netlist.v > copy.v

Removes PORT from the first module's port list and declares it as a wire,
so that its drivers stay and nothing outside sees it. Fails if the port is
not an output of that module."""

import re
import sys


def main():
    port = sys.argv[1]
    text = sys.stdin.read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("drop_port: no module header")
    ports = [p.strip() for p in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"drop_port: {port} is not a port")
    kept = ",\n    ".join(p for p in ports if p != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
    text, count = declaration.subn(r"\1wire\2", text, count=1)
    if count != 1:
        sys.exit(f"drop_port: no output declaration of {port}")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
