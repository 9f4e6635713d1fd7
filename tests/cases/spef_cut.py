#!/usr/bin/env python3
"""Copies a SPEF file with the first resistor of the first multi-pin net removed."""
import sys

source, target = sys.argv[1], sys.argv[2]
section = None
pins = 0
cut = None
with open(source) as spef, open(target, "w") as out:
    for line in spef:
        fields = line.split()
        head = fields[0] if fields else ""
        if head == "*D_NET":
            pins = 0
        elif head == "*CONN":
            section = "conn"
        elif head == "*RES":
            section = "res"
        elif head in ("*CAP", "*END"):
            section = None
        elif section == "conn" and head in ("*I", "*P"):
            pins += 1
        elif section == "res" and cut is None and pins > 1 and len(fields) >= 4:
            cut = line.strip()
            continue
        out.write(line)
if cut is None:
    raise SystemExit("no resistor to cut")
print(f"removed: {cut}")
