"""Density of the metal, active and poly layers of a filled GDS against the kit's density rules."""

import argparse
import json
import math
import os
import sys

import klayout.db as kdb

RULES = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                     "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json")

# Layer, its drawn, fill and slit datatypes, and the kit's rule names:
# global minimum and maximum, window minimum and maximum, window size.
LAYERS = [
    ("Activ", 1, (0, 20, 22), (), ("AFil_g", "AFil_g1", "AFil_g2", "AFil_g3", "AFil_g_w")),
    ("GatPoly", 5, (0, 22), (), ("GFil_g", None, None, None, None)),
    ("Metal1", 8, (0, 22), (24,), ("M1_j", "M1_k", "MFil_h", "MFil_k", "MFil_h_w")),
    ("Metal2", 10, (0, 22), (24,), ("Mn_j", "Mn_k", "MFil_h", "MFil_k", "MFil_h_w")),
    ("Metal3", 30, (0, 22), (24,), ("Mn_j", "Mn_k", "MFil_h", "MFil_k", "MFil_h_w")),
    ("Metal4", 50, (0, 22), (24,), ("Mn_j", "Mn_k", "MFil_h", "MFil_k", "MFil_h_w")),
    ("Metal5", 67, (0, 22), (24,), ("Mn_j", "Mn_k", "MFil_h", "MFil_k", "MFil_h_w")),
    ("TopMetal1", 126, (0, 22), (24,), ("TM1_c", "TM1_d", None, None, None)),
    ("TopMetal2", 134, (0, 22), (24,), ("TM2_c", "TM2_d", None, None, None)),
]


class Collect(kdb.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.areas[(ix, iy)] = obj


def tile_areas(layout, top, layer, drawn, slits, tile, threads):
    """Merged area of the layer in every tile, in database units squared."""
    processor = kdb.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = threads
    processor.tile_size(tile, tile)
    processor.tile_origin(0, 0)
    names = []
    for datatype in drawn:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            name = f"d{datatype}"
            processor.input(name, layout, top.cell_index(), index)
            names.append(name)
    if not names:
        return None
    shapes = " + ".join(names)
    for datatype in slits:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            processor.input(f"s{datatype}", layout, top.cell_index(), index)
            shapes = f"(({shapes}) - s{datatype})"
    collect = Collect()
    processor.output("area", collect)
    processor.queue(f"var shapes = {shapes}; _output(area, shapes.area(_tile.bbox))")
    processor.execute("density")
    return collect.areas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--report", required=True)
    parser.add_argument("--tile", type=float, default=20.0, help="um, side of the tiles that windows are made of")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    with open(RULES) as source:
        rules = json.load(source)["drc_rules"]
    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    boundary = layout.find_layer(189, 0)
    # The kit takes the prBoundary as the chip where there is one, else the extent.
    chip = top.bbox_per_layer(boundary) if boundary is not None and not top.bbox_per_layer(boundary).empty() \
        else top.bbox()
    if chip.empty():
        sys.exit(f"{args.gds}: empty layout")
    chip_area = chip.area() * dbu * dbu
    tile = args.tile
    columns = math.ceil(chip.width() * dbu / tile)
    rows = math.ceil(chip.height() * dbu / tile)

    def tile_box_area(ix, iy):
        x0 = chip.left * dbu + ix * tile
        y0 = chip.bottom * dbu + iy * tile
        return (min(x0 + tile, chip.right * dbu) - x0) * (min(y0 + tile, chip.top * dbu) - y0)

    lines = [f"{top.name} density from {args.gds}",
             f"chip {chip.width() * dbu:.2f} x {chip.height() * dbu:.2f} um, rules {RULES}",
             "Windows step by half their side from the chip's lower-left corner, and the last row and",
             f"column stand at the upper and right edges, to within one {tile:.0f} um tile.",
             "",
             f"{'layer':<10} {'global_pct':>10} {'limits_pct':>12} {'windows':>8} {'win_min_pct':>11} "
             f"{'win_max_pct':>11} {'win_limits_pct':>14}  verdict"]
    failed = []
    if chip.left != 0 or chip.bottom != 0:
        sys.exit(f"{args.gds}: chip does not start at the origin")
    for name, layer, drawn, slits, keys in LAYERS:
        areas = tile_areas(layout, top, layer, drawn, slits, tile, args.threads)
        if areas is None:
            lines.append(f"{name:<10} no shapes")
            failed.append(name)
            continue
        grid = {key: value * dbu * dbu for key, value in areas.items()}
        total = sum(grid.values())
        share = total / chip_area
        low_key, high_key, win_low_key, win_high_key, window_key = keys
        low = rules[low_key] if low_key else 0.0
        high = rules[high_key] if high_key else 1.0
        ok = low <= share <= high
        window_text = f"{'-':>8} {'-':>11} {'-':>11} {'-':>14}"
        if window_key:
            side = round(rules[window_key] / tile)
            step = side // 2
            starts_x = sorted(set(list(range(0, max(columns - side, 0) + 1, step)) + [max(columns - side, 0)]))
            starts_y = sorted(set(list(range(0, max(rows - side, 0) + 1, step)) + [max(rows - side, 0)]))
            shares = []
            for x in starts_x:
                for y in starts_y:
                    keys_in = [(i, j) for i in range(x, min(x + side, columns)) for j in range(y, min(y + side, rows))]
                    area = sum(grid.get(key, 0.0) for key in keys_in)
                    box = sum(tile_box_area(*key) for key in keys_in)
                    shares.append(area / box)
            win_low = rules[win_low_key]
            win_high = rules[win_high_key]
            ok = ok and win_low <= min(shares) and max(shares) <= win_high
            window_text = (f"{len(shares):>8} {100 * min(shares):>11.1f} {100 * max(shares):>11.1f} "
                           f"{f'{100 * win_low:.0f}..{100 * win_high:.0f}':>14}")
        if not ok:
            failed.append(name)
        lines.append(f"{name:<10} {100 * share:>10.1f} {f'{100 * low:.0f}..{100 * high:.0f}':>12} {window_text}  "
                     f"{'pass' if ok else 'FAIL'}")
    lines.append("")
    lines.append(f"density of {top.name}: " + (f"FAIL on {', '.join(failed)}" if failed else "every layer within the rules"))
    with open(args.report, "w") as target:
        target.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
