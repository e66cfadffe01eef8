#!/usr/bin/env python3
"""Picture of a routed GDS, signal and supply metal M2 to M7, for the README and runs/."""
import argparse
import os
import sys

import klayout.lay as lay

# GDS layer of each metal in the kit, and its colour
METALS = {
    20: 0x4A90D9,
    30: 0x2CA02C,
    40: 0xFF7F0E,
    50: 0xD62728,
    60: 0x9467BD,
    70: 0x8C564B,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()
    if not os.path.exists(args.gds):
        sys.exit("layout_png: missing " + args.gds)

    view = lay.LayoutView()
    view.load_layout(args.gds, 0)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")

    shown = set()
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current()
        colour = METALS.get(node.source_layer) if node.source_datatype == 0 else None
        node.visible = colour is not None
        if colour is not None:
            node.fill_color = colour
            node.frame_color = colour
            node.dither_pattern = 0
            shown.add(node.source_layer)
        view.set_layer_properties(layers, node)
        layers.next()
    if shown != set(METALS):
        sys.exit("layout_png: metal layers missing from the GDS: %s" % sorted(set(METALS) - shown))

    box = view.active_cellview().cell.dbbox()
    height = max(1, int(args.width * box.height() / box.width()))
    view.zoom_box(box)
    view.save_image(args.png, args.width, height)
    print("layout_png: wrote %s (%d x %d)" % (args.png, args.width, height))


if __name__ == "__main__":
    main()
