#!/usr/bin/env python3
"""Renders a placed DEF to a PNG with KLayout: picture.py DEF PNG LEF..."""

import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path, *lef_paths = sys.argv[1:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_paths
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")
view.load_layout(def_path, options, True)
view.max_hier()
view.zoom_fit()

box = view.active_cellview().cell.dbbox()
width = 1600
height = max(200, round(width * box.height() / box.width()))
view.save_image_with_options(png_path, width, height, 0, 0, 0, db.DBox(), False)
print(f"Wrote {png_path} ({width} x {height})")
