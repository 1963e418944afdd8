#!/usr/bin/env python3
"""Streams the routed DEF to GDS with the cells' and SRAMs' own layouts merged in."""

import argparse
import glob
import os
import sys

import klayout.db as db

# Block pins come from the DEF on the pin purpose only. The decks read a wire on the drawing
# purpose, so each pin shape of the top is copied there too (sky130: datatype 16 to 20).
PIN_LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--views", required=True, help="folder of the layout's SRAM LEF copies")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
    pdk = os.path.join(os.environ["PDK_ROOT"], "sky130A")

    technology = db.Technology()
    technology.load(os.path.join(platform, "sky130hd.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    # Absolute LEF paths, since the technology's own are taken from the DEF's folder.
    lefdef.lef_files = [
        os.path.join(platform, "lef", "sky130_fd_sc_hd.tlef"),
        os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef"),
    ] + sorted(os.path.abspath(path) for path in glob.glob(os.path.join(args.views, "*.lef")))
    lefdef.read_lef_with_def = False
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(args.def_path, options)
    top = layout.top_cell()

    # The cells' and SRAMs' layouts take the place of the abstracts that the LEF gave.
    sram_names = {os.path.splitext(os.path.basename(path))[0] for path in glob.glob(os.path.join(args.views, "*.lef"))}
    sources = [os.path.join(platform, "gds", "sky130_fd_sc_hd.gds")]
    for name in sorted(sram_names):
        sources.append(os.path.join(pdk, "libs.ref", "sky130_sram_macros", "gds", name + ".gds"))
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in sources:
        if not os.path.exists(path):
            sys.exit(f"gds: {path} is missing")
        layout.read(path, merge)

    # The libraries bring every cell they hold; only the top's own hierarchy stays.
    for index in [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
        layout.prune_cell(index, -1)

    # Every cell that the top places must now have a layout of its own.
    empty = sorted({layout.cell(index).name for index in top.called_cells()
                    if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("VIA")})
    empty = [name for name in empty if not layout.cell(layout.cell_by_name(name)).is_proxy()]
    if empty:
        sys.exit("gds: no layout for " + ", ".join(empty[:20]))

    copied = 0
    for name, number in PIN_LAYERS.items():
        source = layout.find_layer(number, PIN_DATATYPE)
        if source is None:
            continue
        target = layout.layer(number, DRAWING_DATATYPE)
        for shape in top.shapes(source).each():
            top.shapes(target).insert(shape)
            copied += 1

    layout.write(args.out)
    print(f"gds: {args.out}, top {top.name}, {len(list(top.each_inst()))} instances, {layout.cells()} cells, "
          f"{copied} pin shapes copied to the drawing purpose")


if __name__ == "__main__":
    main()
