#!/usr/bin/env python3
"""Draws a picture of the GDS with the platform's layer colours."""

import argparse
import os

import klayout.lay as lay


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
    view.zoom_fit()
    box = view.box()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    print(f"picture: {args.out}, {args.width} x {height}")


if __name__ == "__main__":
    main()
