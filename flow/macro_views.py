#!/usr/bin/env python3
"""Run-time copies of the SRAM views, with supply windows on their west and east sides.

The LEF copy gets ANTENNAGATEAREA on every input pin, and the Liberty copy loses the 0.04 ns
limit on address and mask pins. The kit's LEF closes the supply rings behind a met3 obstruction
that the GDS does not have, so no strap from outside can reach them on met1 to met4. Where the GDS
has no met3 from the macro's edge to its inner ring, we open the obstruction and list the window
in windows.tcl, for the power grid script to run a strap in.
"""

import os
import re
import sys

import klayout.db as kdb

MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_1kbyte_1rw1r_8x1024_8"]
MET3 = [(70, 20), (70, 16)]
VIA3 = [(70, 44)]
STRAP = 1.6
CLEARANCE = 0.6
WINDOW_PITCH = 40.0
END_MARGIN = 12.0


def rings(lef_text, width):
    """x range of each supply ring's met4 side, by side and by the net that it joins in the layout."""
    found = {}
    for pin, net in (("vccd1", "VPWR"), ("vssd1", "VGND")):
        body = re.search(r"PIN %s\n(.*?)END %s" % (pin, pin), lef_text, re.S).group(1)
        for x0, y0, x1, y1 in re.findall(r"LAYER met4 ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body):
            side = "west" if float(x1) < width / 2 else "east"
            found[(side, net)] = (float(x0), float(x1))
    return found


def free_windows(layout, cell, x0, x1, height):
    """y ranges of a strap's width, with clearance, where the GDS has no met3 or via3 between x0 and x1."""
    dbu = layout.dbu
    shapes = kdb.Region()
    for layer, datatype in MET3 + VIA3:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            shapes += kdb.Region(cell.begin_shapes_rec(index))
    band = shapes & kdb.Region(kdb.Box(int(x0 / dbu), 0, int(x1 / dbu), int(height / dbu)))
    taken = sorted((p.bbox().bottom * dbu, p.bbox().top * dbu) for p in band.each())
    windows = []
    y = END_MARGIN
    while y + STRAP + 2 * CLEARANCE < height - END_MARGIN:
        top = y + STRAP + 2 * CLEARANCE
        clash = [t for b, t in taken if b < top and t > y]
        if clash:
            y = max(clash) + 0.01
            continue
        windows.append((round(y + CLEARANCE, 3), round(y + CLEARANCE + STRAP, 3)))
        y += WINDOW_PITCH
    return windows


def cut_obstructions(lef_text, cuts):
    """Removes the boxes in cuts from the met3 obstruction rectangles."""
    head, obs = lef_text.split("   OBS", 1)
    parts = re.split(r"(LAYER\s+\w+ ;)", obs)
    out = [parts[0]]
    for index in range(1, len(parts), 2):
        layer, body = parts[index], parts[index + 1]
        if "met3" not in layer:
            out += [layer, body]
            continue
        rects = [tuple(map(float, r)) for r in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body)]
        for cut in cuts:
            pieces = []
            for r in rects:
                if r[2] <= cut[0] or r[0] >= cut[2] or r[3] <= cut[1] or r[1] >= cut[3]:
                    pieces.append(r)
                    continue
                if r[1] < cut[1]:
                    pieces.append((r[0], r[1], r[2], cut[1]))
                if r[3] > cut[3]:
                    pieces.append((r[0], cut[3], r[2], r[3]))
                middle = (max(r[1], cut[1]), min(r[3], cut[3]))
                if r[0] < cut[0]:
                    pieces.append((r[0], middle[0], cut[0], middle[1]))
                if r[2] > cut[2]:
                    pieces.append((cut[2], middle[0], r[2], middle[1]))
            rects = pieces
        tail = re.sub(r"\s*RECT\s+\S+ \S+ \S+ \S+ ;", "", body)
        lines = "".join("\n      RECT  %.3f %.3f %.3f %.3f ;" % r for r in rects)
        out += [layer, lines + tail]
    return head + "   OBS" + "".join(out)


def main():
    out = sys.argv[1]
    kit = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_sram_macros")
    os.makedirs(out, exist_ok=True)
    table = ["# Supply windows of each SRAM: side, y range of the strap, then each net with the x range of its ring", ""]
    for macro in MACROS:
        lef = open(os.path.join(kit, "lef", macro + ".lef")).read()
        width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef).groups())
        ring = rings(lef, width)
        west = max(ring[("west", net)][1] for net in ("VPWR", "VGND"))
        east = min(ring[("east", net)][0] for net in ("VPWR", "VGND"))
        layout = kdb.Layout()
        layout.read(os.path.join(kit, "gds", macro + ".gds"))
        cell = layout.cell(macro)
        cuts = []
        entries = []
        for side, x0, x1 in (("west", 0.0, west), ("east", east, width)):
            for number, (y0, y1) in enumerate(free_windows(layout, cell, x0, x1, height)):
                # Windows take the two nets in turn, and either net can take a window.
                first, second = ("VGND", "VPWR") if number % 2 == 0 else ("VPWR", "VGND")
                cuts.append((x0, y0 - CLEARANCE, x1, y1 + CLEARANCE))
                entries.append("{%s %.3f %.3f {%s %.3f %.3f} {%s %.3f %.3f}}" % (
                    (side, y0, y1, first) + ring[(side, first)] + (second,) + ring[(side, second)]))
        lef = cut_obstructions(lef, cuts)
        # The kit's LEF states no antenna values, so the router would not protect these inputs.
        lef = re.sub(r"^( *)DIRECTION INPUT ;", r"\1DIRECTION INPUT ;\n\1ANTENNAGATEAREA 0.06 ;", lef, flags=re.M)
        open(os.path.join(out, macro + ".lef"), "w").write(lef)
        table.append("set sram_windows(%s) {\n    %s\n}" % (macro, "\n    ".join(entries)))
        # No cell drives 0.04 ns, and the limit stops repair; the SDC's limit holds these pins instead.
        lib = open(os.path.join(kit, "lib", macro + "_TT_1p8V_25C.lib")).read()
        lib = re.sub(r"\n\s*max_transition\s*:\s*0\.04\s*;", "", lib)
        open(os.path.join(out, macro + "_TT_1p8V_25C.lib"), "w").write(lib)
        print("%s: %d supply windows" % (macro, len(entries)))
    open(os.path.join(out, "windows.tcl"), "w").write("\n".join(table) + "\n")


if __name__ == "__main__":
    main()
