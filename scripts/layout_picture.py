#!/usr/bin/env python3
# ----------------------------------------------------------------------
# layout_picture.py: picture of the routed layout from its GDS
# ----------------------------------------------------------------------
# Usage: layout_picture.py LAYOUT.gds OUT.png [--width PIXELS]
# Run with a Python that has the klayout module.

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# ASAP7 GDS layers shown, bottom up, with their colours. The cells'
# diffusion is left out, so that the wiring reads, and the M8 and M9
# straps are drawn as outlines only.
LAYERS = [
    ("M1", 19, 0x9090ff),
    ("M2", 20, 0xff6060),
    ("M3", 30, 0x60c060),
    ("M4", 40, 0xe0a020),
    ("M5", 50, 0xa060e0),
    ("M6", 60, 0x40c0c0),
    ("M7", 70, 0xe060a0),
    ("M8", 80, 0x808080),
    ("M9", 90, 0x404040),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    if top is None:
        sys.exit(f"layout_picture: no top cell in {args.gds}")
    box = top.dbbox()
    height = max(1, round(args.width * box.height() / box.width()))

    view = lay.LayoutView()
    index = view.load_layout(args.gds, True)
    view.max_hier()
    view.clear_layers()
    for name, number, colour in LAYERS:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.name = name
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if number >= 80 else 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.zoom_box(box)
    view.save_image(args.png, args.width, height)


if __name__ == "__main__":
    main()
