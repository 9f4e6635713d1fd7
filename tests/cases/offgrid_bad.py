"""Copy a layout with one Metal1 pin box of its own 1 nm off the 5 nm grid."""

import sys

import klayout.db as kdb

source, target = sys.argv[1:3]
layout = kdb.Layout()
layout.read(source)
top = layout.top_cell()
top.shapes(layout.layer(8, 2)).insert(kdb.Box(100001, 100000, 100601, 100600))
layout.write(target)
print(f"wrote {target}: one off-grid box in {top.name}")
