#!/usr/bin/env python3
"""Layout picture of the final GDS."""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("png")
parser.add_argument("--layers", required=True, help="KLayout layer properties (.lyp)")
parser.add_argument("--width", type=int, default=1500)
parser.add_argument("--hide", default="", help="layer numbers to hide, comma separated")
args = parser.parse_args()

# Load the layout with the platform's colours
print(f"Drawing {args.gds}")
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(args.gds, True)
view.load_layer_props(args.layers)
view.max_hier()

# Hide the layers that would cover the rest
hidden = {int(number) for number in args.hide.split(",") if number}
for entry in view.each_layer():
    if entry.source_layer in hidden:
        entry.visible = False

# Write the picture at the die's aspect ratio
box = view.active_cellview().cell.dbbox()
if box.empty():
    sys.exit(f"{args.gds} has an empty top cell")
height = max(1, int(args.width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(args.png, args.width, height)
print(f"Wrote {args.png} ({args.width} x {height})")
