#!/usr/bin/env python3
"""Routed layout picture from the GDS."""

import argparse
import sys

import klayout.db as kdb
import klayout.lay as klay

# Routing layers that the picture shows, as GDS layer numbers
SHOWN = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 100: "BOUNDARY", 235: "DIEAREA"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("layer_properties")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    # Load the stream with the kit's colours
    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(args.gds, True)
    view.load_layer_props(args.layer_properties)
    view.max_hier()
    layout = view.cellview(index).layout()
    box = layout.top_cell().dbbox()
    if box.empty():
        sys.exit(f"gds_image: {args.gds} is empty")

    # Show the routing layers and outlines only, so that the cells' own
    # shapes do not hide the wires
    shown = 0
    for layer in view.each_layer():
        visible = layer.source_layer in SHOWN and layer.source_datatype == 0
        layer.visible = visible
        shown += visible
    if not shown:
        sys.exit(f"gds_image: {args.layer_properties} names none of the routing layers")

    # Save at the die's aspect
    height = int(args.width * box.height() / box.width())
    view.zoom_box(box)
    view.save_image_with_options(args.png, args.width, height, 0, 0, 0, box, False)
    print(f"gds_image: wrote {args.png} ({args.width} x {height}), {shown} layers shown")


if __name__ == "__main__":
    main()
