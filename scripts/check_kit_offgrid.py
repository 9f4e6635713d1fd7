"""Show that every vertex off the manufacturing grid in a layout is the kit's.

Sign-off's DRC marks metal1_pin_Offgrid in the top's layout at Metal1 pin
shapes of the kit's SRAM cell RM_IHPSG13_1P_BLDRV, which the kit's own GDS
draws 1 nm off the 5 nm grid. At the partition's level sign-off takes the
kit's SRAMs as black boxes; inside the partition's GDS, merged into the top,
it checks them in full. This check stands in for that item: it lists each
cell of the layout that holds a vertex off the grid, and passes only if each
such cell is a cell of the kit's macro layouts (under its own name, or with
the suffix that a merge gives a second copy) holding the same off-grid
vertices on the same layers. Any vertex off the grid in a cell of our own,
or one that the kit's cell does not have, fails it.
"""

import argparse
import re
import sys

import klayout.db as kdb

GRID = 5  # nm, the kit's manufacturing grid
SUFFIX = re.compile(r"^(.*?)(?:\$\d+)+$")


def off_grid(layout, cell):
    """(layer, datatype) -> sorted off-grid vertices of the cell's own shapes."""
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        points = []
        for shape in cell.shapes(index).each():
            if shape.is_text():
                continue
            polygon = shape.polygon
            if polygon is None:
                continue
            for point in polygon.each_point_hull():
                if point.x % GRID or point.y % GRID:
                    points.append((point.x, point.y))
        if points:
            found[(info.layer, info.datatype)] = sorted(points)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--kit", action="append", required=True, help="a macro layout of the kit")
    args = parser.parse_args()

    kit = {}
    for path in args.kit:
        layout = kdb.Layout()
        layout.read(path)
        if layout.dbu != 0.001:
            sys.exit(f"{path}: database unit {layout.dbu}, not 1 nm")
        for cell in layout.each_cell():
            kit.setdefault(cell.name, []).append(off_grid(layout, cell))

    layout = kdb.Layout()
    layout.read(args.gds)
    if layout.dbu != 0.001:
        sys.exit(f"{args.gds}: database unit {layout.dbu}, not 1 nm")
    failed = 0
    listed = 0
    for cell in layout.each_cell():
        found = off_grid(layout, cell)
        if not found:
            continue
        listed += 1
        match = SUFFIX.match(cell.name)
        base = match.group(1) if match else cell.name
        count = sum(len(points) for points in found.values())
        if found in kit.get(base, []):
            print(f"kit   {cell.name}: {count} vertices off the grid, as in the kit's {base}")
        else:
            failed += 1
            print(f"FAIL  {cell.name}: {count} vertices off the grid on layers "
                  f"{sorted(found)}, which no cell of the kit's layouts has")
    print(f"{listed} cells with vertices off the {GRID} nm grid, {failed} not the kit's")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
