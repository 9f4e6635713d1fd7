"""Summary and drop map of a level's static IR drop from the sign-off's solver output."""

import argparse
import csv
import math
import os
import re
import sys
import tempfile

import klayout.db as kdb
import klayout.lay as lay

# Blue for the least drop to red for the most, one colour a band.
COLOURS = [0x2040c0, 0x2080e0, 0x20c0c0, 0x40c060, 0xa0d040, 0xf0d020, 0xf08020, 0xe02020]


def read_log(path):
    figures = {}
    with open(path) as source:
        for line in source:
            match = re.match(r"^(Net|Total power|Supply voltage|Worstcase voltage|Average IR drop|"
                             r"Worstcase IR drop|Percentage drop|Maximum current)\s*:\s*(.+)$", line.strip())
            if match:
                figures[match.group(1)] = match.group(2).strip()
    for key in ("Net", "Supply voltage", "Worstcase IR drop", "Percentage drop"):
        if key not in figures:
            sys.exit(f"{path}: no '{key}' line")
    return figures


def read_voltages(path, ground):
    points = []
    with open(path) as source:
        for row in csv.DictReader(source):
            voltage = float(row["Voltage"])
            points.append((float(row["X location"]), float(row["Y location"]), voltage, row["Instance"]))
    if not points:
        sys.exit(f"{path}: no points")
    return points


def draw_map(points, supply, ground, tile, out_png, title):
    """Worst drop in each tile, in eight bands from none to the worst."""
    worst = {}
    for x, y, voltage, _ in points:
        drop = voltage if ground else supply - voltage
        key = (int(x // tile), int(y // tile))
        worst[key] = max(worst.get(key, 0.0), drop)
    top_drop = max(worst.values()) or 1e-9
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("drop_map")
    layers = [layout.layer(band + 1, 0) for band in range(len(COLOURS))]
    for (i, j), drop in worst.items():
        band = min(int(len(COLOURS) * drop / top_drop), len(COLOURS) - 1)
        cell.shapes(layers[band]).insert(kdb.DBox(i * tile, j * tile, (i + 1) * tile, (j + 1) * tile))
    xs = [key[0] for key in worst]
    ys = [key[1] for key in worst]
    x0, x1 = min(xs) * tile, (max(xs) + 1) * tile
    y0, y1 = min(ys) * tile, (max(ys) + 1) * tile

    # Legend below the map, a box a band with its range in mV
    legend = layout.layer(100, 0)
    step = (x1 - x0) / len(COLOURS)
    height = max((y1 - y0) * 0.04, tile)
    for band in range(len(COLOURS)):
        box = kdb.DBox(x0 + band * step, y0 - 3 * height, x0 + (band + 1) * step, y0 - 2 * height)
        cell.shapes(layers[band]).insert(box)
        low = 1000 * top_drop * band / len(COLOURS)
        high = 1000 * top_drop * (band + 1) / len(COLOURS)
        cell.shapes(legend).insert(kdb.DText(f"{low:.2f}-{high:.2f} mV", box.left, box.bottom - height))
    cell.shapes(legend).insert(kdb.DText(title, x0, y1 + height))

    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "map.gds")
        layout.write(path)
        view = lay.LayoutView()
        view.load_layout(path, True)
        view.clear_layers()
        for band, colour in enumerate(COLOURS):
            node = lay.LayerPropertiesNode()
            node.source = f"{band + 1}/0"
            node.fill_color = colour
            node.frame_color = colour
            node.dither_pattern = 0
            view.insert_layer(view.end_layers(), node)
        node = lay.LayerPropertiesNode()
        node.source = "100/0"
        node.frame_color = 0x000000
        view.insert_layer(view.end_layers(), node)
        view.set_config("background-color", "#ffffff")
        view.set_config("text-color", "#000000")
        view.set_config("default-text-size", str(height * 0.8))
        view.set_config("grid-visible", "false")
        view.max_hier()
        view.zoom_fit()
        width = 1600
        view.save_image(out_png, width, max(int(width * (y1 - y0 + 6 * height) / (x1 - x0)), 200))
    return top_drop


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir_dir", help="the sign-off's ir folder of the level")
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True, help="folder for the summary and the maps")
    parser.add_argument("--tile", type=float, default=10.0, help="um, side of a map tile")
    args = parser.parse_args()

    lines = [f"{args.design} static IR drop from {args.ir_dir}", ""]
    for net, ground in (("VDD", False), ("VSS", True)):
        figures = read_log(os.path.join(args.ir_dir, f"{net}.log"))
        supply = float(figures["Supply voltage"].split()[0])
        points = read_voltages(os.path.join(args.ir_dir, f"{net}.voltage.csv"), ground)
        drops = sorted((voltage if ground else supply - voltage, x, y, name) for x, y, voltage, name in points)
        worst = drops[-1]
        median = drops[len(drops) // 2][0]
        percentile = drops[min(len(drops) - 1, math.ceil(0.99 * len(drops)) - 1)][0]
        png = os.path.join(args.out, f"{args.design}_{net}_drop.png")
        draw_map(points, supply, ground, args.tile, png,
                 f"{args.design} {net} worst drop by {args.tile:.0f} um tile")
        lines += [
            f"{net}: solver's worst drop {figures['Worstcase IR drop']} ({figures['Percentage drop']}), average {figures.get('Average IR drop', '-')}, "
            f"power {figures.get('Total power', '-')}, largest current {figures.get('Maximum current', '-')}",
            f"{net}: {len(points)} cell pins, worst {1000 * worst[0]:.3f} mV at {worst[3]} "
            f"({worst[1]:.1f}, {worst[2]:.1f} um), median {1000 * median:.3f} mV, 99% of pins within "
            f"{1000 * percentile:.3f} mV",
            f"{net}: map {os.path.basename(png)}",
            "",
        ]
    with open(os.path.join(args.out, f"{args.design}_ir_summary.txt"), "w") as target:
        target.write("\n".join(lines))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
