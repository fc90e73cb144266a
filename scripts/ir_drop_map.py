#!/usr/bin/env python3
"""Static IR-drop map from OpenROAD's voltage files (analyze_power_grid -voltage_file), one panel per net."""

import argparse
import csv
import sys

import klayout.db as db
import klayout.lay as lay

# Colour steps from no drop up to the limit, and one colour above it
STEPS = ["#1a3d7c", "#1f6fb2", "#2a9fc0", "#3fbf9f", "#7fcf6a", "#c8d84a", "#f2c53d", "#f08c2e"]
OVER = "#c8102e"
TILE = 3.0
GAP = 30.0


def read(path, net, supply):
    """(instance, x, y, drop in mV) for every pin in the file."""
    rows = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = supply - volts if net == "power" else volts
            rows.append((row["Instance"], float(row["X location"]), float(row["Y location"]), drop * 1e3))
    if not rows:
        sys.exit(f"ir_drop_map: no pins in {path}")
    return rows


def frame(cell, layer, box, line=0.6):
    """A box's outline as four thin boxes, since the picture fills every shape."""
    for side in (db.DBox(box.left, box.bottom, box.right, box.bottom + line),
                 db.DBox(box.left, box.top - line, box.right, box.top),
                 db.DBox(box.left, box.bottom, box.left + line, box.top),
                 db.DBox(box.right - line, box.bottom, box.right, box.top)):
        cell.shapes(layer).insert(side)


def colour_index(drop, limit):
    if drop > limit:
        return len(STEPS)
    return min(int(drop / limit * len(STEPS)), len(STEPS) - 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vdd", help="voltage file of the power net")
    parser.add_argument("vss", help="voltage file of the ground net")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, default=0.63, help="supply in V (default 0.63, SS)")
    parser.add_argument("--limit", type=float, default=1.8, help="drop limit in %% of the supply (default 1.8)")
    parser.add_argument("--macros", default="u_slice_", help="instance prefix of the hardened blocks")
    parser.add_argument("--title", default="", help="line under the panels, such as the run")
    args = parser.parse_args()
    limit = args.limit / 100 * args.supply * 1e3

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ir_drop")
    layers = [layout.layer(index + 1, 0) for index in range(len(STEPS) + 1)]
    outline = layout.layer(100, 0)
    label = layout.layer(101, 0)

    offset = 0.0
    height = 0.0
    for net, path, kind in (("VDD", args.vdd, "power"), ("VSS", args.vss, "ground")):
        rows = read(path, kind, args.supply)
        width = max(x for _, x, _, _ in rows) + TILE
        height = max(height, max(y for _, _, y, _ in rows) + TILE)

        # Cells: the worst drop in each tile
        tiles = {}
        macros = []
        for name, x, y, drop in rows:
            if name.startswith(args.macros):
                macros.append((name, x, y, drop))
                continue
            key = (int(x // TILE), int(y // TILE))
            tiles[key] = max(tiles.get(key, 0.0), drop)
        for (column, row), drop in tiles.items():
            box = db.DBox(offset + column * TILE, row * TILE, offset + (column + 1) * TILE, (row + 1) * TILE)
            top.shapes(layers[colour_index(drop, limit)]).insert(box)

        # Hardened blocks: the worst point that the solver reports for each
        for name, x, y, drop in macros:
            box = db.DBox(offset + x - 5, y - 5, offset + x + 5, y + 5)
            top.shapes(layers[colour_index(drop, limit)]).insert(box)
            frame(top, outline, box)
            top.shapes(label).insert(db.DText(f"{name} {drop:.1f} mV", offset + x + 7, y - 2))

        worst = max(rows, key=lambda row: row[3])
        frame(top, outline, db.DBox(offset, 0, offset + width, height))
        top.shapes(label).insert(db.DText(f"{net}: worst {worst[3]:.1f} mV ({worst[3] / args.supply / 10:.2f}%)",
                                          offset, height + 8))
        offset += width + GAP + 60

    # Legend
    step = limit / len(STEPS)
    for index in range(len(STEPS) + 1):
        y = index * 20
        top.shapes(layers[index]).insert(db.DBox(offset, y, offset + 12, y + 16))
        text = (f"{index * step:.1f} to {(index + 1) * step:.1f} mV" if index < len(STEPS)
                else f"over {limit:.1f} mV ({args.limit:g}%)")
        top.shapes(label).insert(db.DText(text, offset + 16, y + 4))
    if args.title:
        top.shapes(label).insert(db.DText(args.title, 0, -14))

    # Room for the legend's text, which the view does not count in the extent
    top.shapes(layout.layer(102, 0)).insert(db.DBox(offset + 120, -20, offset + 121, height + 20))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("default-text-size", "9")
    view.set_config("text-font", "0")
    view.show_layout(layout, False)
    for index, colour in enumerate(STEPS + [OVER]):
        node = lay.LayerPropertiesNode()
        node.source = f"{index + 1}/0"
        node.fill_color = int(colour[1:], 16)
        node.frame_color = int(colour[1:], 16)
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    for source, colour in (("100/0", 0x000000), ("101/0", 0x000000), ("102/0", 0xffffff)):
        node = lay.LayerPropertiesNode()
        node.source = source
        node.frame_color = colour
        node.fill_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    pixels_high = 1400
    pixels_wide = max(400, round(pixels_high * box.width() / box.height()))
    view.save_image_with_options(args.png, pixels_wide, pixels_high, 0, 0, 0, db.DBox(), False)
    print(f"ir_drop_map: wrote {args.png} ({pixels_wide} x {pixels_high})")


if __name__ == "__main__":
    main()
