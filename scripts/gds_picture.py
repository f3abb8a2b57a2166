#!/usr/bin/env python3
"""Draw a GDS file to a PNG with the kit's layer colours."""

import argparse
import os

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--layers", default="", help="comma-separated layer numbers to show; all if empty")
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.load_layer_props(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyp"))
    view.max_hier()
    shown = {int(layer) for layer in args.layers.split(",") if layer}
    if shown:
        for node in view.each_layer():
            node.visible = node.source_layer in shown
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.zoom_fit()

    box = view.active_cellview().layout().top_cell().dbbox()
    height = max(1, round(args.width * box.height() / box.width()))
    view.save_image(args.png, args.width, height)


if __name__ == "__main__":
    main()
