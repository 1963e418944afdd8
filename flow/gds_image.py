#!/usr/bin/env python3
"""Draws a picture of the GDS with the platform's layer colours."""

import argparse
import os

import klayout.lay as lay

BLOCKAGE_DATATYPE = 10


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.load_layer_props(os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd", "sky130hd.lyp"))
    # Cells are drawn as their wires and pins; their insides would only grey the picture.
    view.max_hier_levels = 1

    # The notch's blockages would hide that it is empty, so blockage layers are left out.
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current().dup()
        if properties.source_datatype == BLOCKAGE_DATATYPE:
            properties.visible = False
            view.set_layer_properties(layers, properties)
        layers.next()

    top = view.cellview(0).layout().top_cell()
    view.zoom_box(top.dbbox())
    box = view.box()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    print(f"picture: {args.out}, {args.width} x {height}")


if __name__ == "__main__":
    main()
