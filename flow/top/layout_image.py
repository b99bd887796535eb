#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# layout_image.py  PNG of a top DEF for the run records
# ----------------------------------------------------------------------------

import argparse
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("--show", action="append", default=[], help="layer shown, such as OUTLINE or M7.PIN")
args = parser.parse_args()

options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.load_layout(args.def_file, options, True)
view.max_hier()

layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    node.visible = node.source_name in args.show
    view.set_layer_properties(layers, node)
    layers.next()

box = view.active_cellview().cell.dbbox().enlarged(2.0, 2.0)
view.zoom_box(box)
height = int(args.width * box.height() / box.width())
view.save_image(args.png, args.width, height)
print(f"{args.png}: {args.width} x {height}")
