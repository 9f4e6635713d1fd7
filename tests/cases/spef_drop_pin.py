#!/usr/bin/env python3
"""Copies a SPEF file with the last pin of the first net of three or more pins
left out of its *CONN section, as an extraction that loses an open pin would
write it."""
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().splitlines(keepends=True)
dropped = None
index = 0
while index < len(lines) and dropped is None:
    if lines[index].startswith("*CONN"):
        pins = []
        scan = index + 1
        while scan < len(lines) and lines[scan].split()[:1] and lines[scan].split()[0] in ("*I", "*P"):
            pins.append(scan)
            scan += 1
        if len(pins) >= 3:
            dropped = lines[pins[-1]].strip()
            del lines[pins[-1]]
        index = scan
    else:
        index += 1
if dropped is None:
    raise SystemExit("no net of three or more pins")
open(target, "w").writelines(lines)
print(f"left out: {dropped}")
