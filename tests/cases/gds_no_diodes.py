"""Failing case for the strict antenna check: a copy of a level's GDS without
the antenna diodes that the flow placed in its top cell.

    gds_no_diodes.py GDS OUT TOPCELL
"""

import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell(sys.argv[3])
diode = layout.cell_by_name("sg13g2_antennanp")
removed = 0
for inst in list(top.each_inst()):
    if inst.cell_index == diode:
        inst.delete()
        removed += 1
if not removed:
    raise SystemExit(f"no antenna diode in {top.name}: the failing case would equal the layout")
print(f"removed {removed} antenna diodes from {top.name}")
layout.write(sys.argv[2])
