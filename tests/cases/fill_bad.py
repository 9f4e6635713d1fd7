"""A copy of a filled GDS without its Metal3 fill, which the density report must fail."""

import sys

import klayout.db as kdb

source, target = sys.argv[1:3]
layout = kdb.Layout()
layout.read(source)
fill = layout.find_layer(30, 22)
if fill is None:
    sys.exit(f"{source} has no Metal3 fill")
removed = sum(cell.shapes(fill).size() for cell in layout.each_cell())
layout.clear_layer(fill)
layout.write(target)
print(f"{target}: {removed} Metal3 fill shapes removed")
