#!/usr/bin/env python3
"""Gives the block's LEF abstract obstructions over the L only, with the notch open to the chip."""

import argparse
import re
import sys

ROUTING_LAYERS = ("met1", "met2", "met3", "met4")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+([-\d.]+)\s*$", line)
        if match:
            settings[match.group(1)] = float(match.group(2))
    return settings


def read_lef(path):
    """The LEF's lines, with the OBS section's span and every pin shape as (pin, layer, box)."""
    lines = open(path).read().split("\n")
    pins = []
    size = None
    obs = None
    pin = None
    layer = None
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            obs = [number, None]
        elif obs and obs[1] is None and words == ["END"]:
            obs[1] = number
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin:
            pins.append((pin, layer, tuple(float(value) for value in words[1:5])))
    return lines, size, obs, pins


def cut(boxes, hole):
    """The boxes less one rectangular hole."""
    kept = []
    for box in boxes:
        x0, y0, x1, y1 = box
        hx0, hy0, hx1, hy1 = hole
        if hx0 >= x1 or hx1 <= x0 or hy0 >= y1 or hy1 <= y0:
            kept.append(box)
            continue
        if hy0 > y0:
            kept.append((x0, y0, x1, hy0))
        if hy1 < y1:
            kept.append((x0, hy1, x1, y1))
        if hx0 > x0:
            kept.append((x0, max(y0, hy0), hx0, min(y1, hy1)))
        if hx1 < x1:
            kept.append((hx1, max(y0, hy0), x1, min(y1, hy1)))
    return kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract as the layout tool wrote it")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--margin", type=float, default=0.5,
                        help="depth in um to which the block's metal may enter the notch (the floorplan's wire obstruction)")
    parser.add_argument("--clearance", type=float, default=0.5,
                        help="opening in the margin on each side of a pin that meets the notch, in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    width, height = settings["die_width"], settings["die_height"]
    notch_x = width * (1.0 - settings["notch_width_share"])
    notch_y = height * (1.0 - settings["notch_height_share"])
    lines, size, obs, pins = read_lef(args.lef)
    if size != (width, height):
        sys.exit(f"abstract: SIZE {size} differs from the settings' {width} x {height}")
    if obs is None or obs[1] is None:
        sys.exit("abstract: the LEF has no OBS section")
    layers = []
    for line in lines[obs[0] + 1:obs[1]]:
        words = line.split()
        if words and words[0] == "LAYER":
            layers.append(words[1])

    # No pin may lie deeper in the notch than the margin.
    margin = args.margin
    for pin, layer, (x0, y0, x1, y1) in pins:
        if x1 > notch_x + margin + 1e-6 and y1 > notch_y + margin + 1e-6:
            sys.exit(f"abstract: pin {pin} on {layer} reaches {x1:.3f} {y1:.3f}, inside the notch")

    # The L, and on the routing layers a margin along the notch's edges, open in front of each pin there.
    outline = [(0.0, 0.0, width, notch_y), (0.0, notch_y, notch_x, height)]
    body = ["  OBS"]
    opened = 0
    for layer in layers:
        boxes = list(outline)
        if layer in ROUTING_LAYERS:
            strips = [(notch_x, notch_y, width, notch_y + margin), (notch_x, notch_y + margin, notch_x + margin, height)]
            for pin, pin_layer, (x0, y0, x1, y1) in pins:
                if pin_layer != layer:
                    continue
                if y1 >= notch_y - 1e-6 and x1 > notch_x:
                    strips = cut(strips, (x0 - args.clearance, notch_y, x1 + args.clearance, notch_y + margin))
                    opened += 1
                elif x1 >= notch_x - 1e-6 and y1 > notch_y:
                    strips = cut(strips, (notch_x, y0 - args.clearance, notch_x + margin, y1 + args.clearance))
                    opened += 1
            boxes += strips
        body.append(f"    LAYER {layer} ;")
        for x0, y0, x1, y1 in boxes:
            body.append(f"     RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;")
    body.append("  END")

    text = "\n".join(lines[:obs[0]] + body + lines[obs[1] + 1:])
    with open(args.out, "w") as out:
        out.write(text)
    print(f"abstract: {args.out}, notch {notch_x:.1f} {notch_y:.1f} to {width:.1f} {height:.1f} left open, "
          f"{len(layers)} obstruction layers, {opened} openings for pins at the notch")


if __name__ == "__main__":
    main()
