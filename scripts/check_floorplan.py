#!/usr/bin/env python3
"""Holds a placed DEF to the floorplan and scan targets of the flow's settings."""

import argparse
import fnmatch
import glob
import os
import re
import sys

MACRO_NAMES = {
    "tone_bank": r"u_tone_bank",
    "refl_bank": r"u_refl_bank",
    "fft_work": r"u_fft_work",
    "profile": r"u_profile",
    "hop": r"u_hop",
}
NOTCH_PORTS = re.compile(r"^(tone_\w+|mdm_clk|mdm_rst_n)(\[\d+\])?$")
DEF_ORIENTATIONS = {"N": "R0", "S": "R180", "FS": "MX", "FN": "MY", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__s(e)?df")


def read_settings(path):
    """Reads the `set name value` lines of a Tcl settings file, braced values as word lists."""
    text = open(path).read()
    settings = {}
    for match in re.finditer(r"^set (\w+) ", text, re.M):
        rest = text[match.end():]
        if rest.startswith("{"):
            depth = 0
            for end, char in enumerate(rest):
                depth += {"{": 1, "}": -1}.get(char, 0)
                if depth == 0:
                    break
            value = rest[1:end].split()
        else:
            value = rest.split("\n", 1)[0].strip()
        settings[match.group(1)] = value
    return settings


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path, connectivity=True):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = [(float(x) / units, float(y) / units, int(n), float(step) / units)
            for x, y, n, step in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+) 0", text, re.M)]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    components = {}
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, float(x) / units, float(y) / units, DEF_ORIENTATIONS[orient])
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)", entry)
        layer = re.search(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", entry)
        if name and layer and place:
            x, y = float(place.group(1)) / units, float(place.group(2)) / units
            box = [float(v) / units for v in layer.groups()[1:]]
            pins[name.group(1).replace("\\", "")] = (layer.group(1), x + box[0], y + box[1], x + box[2], y + box[3])
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S) if connectivity else None
    wire_layers = set()
    for entry in (section.group(1).split(";\n") if section else []):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        nets[name.group(1)] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])]
        wire_layers.update(re.findall(r"(?:ROUTED|NEW) (\w+)", entry))
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S) if connectivity else None
    if special:
        wire_layers.update(re.findall(r"(?:ROUTED|NEW) (\w+)", special.group(1)))
    return dict(die=die, rows=rows, components=components, pins=pins, nets=nets, wire_layers=wire_layers)


def gap(a, b):
    """Edge distance between two boxes, or a negative value where they overlap."""
    dx = max(b[0] - a[2], a[0] - b[2])
    dy = max(b[1] - a[3], a[1] - b[3])
    if dx < 0 and dy < 0:
        return max(dx, dy)
    return max(dx, dy, 0.0) if min(dx, dy) < 0 else (dx * dx + dy * dy) ** 0.5


FILLER = re.compile(r"^sky130_\w+?_sc_hd__(fill|decap|lpflow_decapkapwr)_")
TAP = re.compile(r"^sky130_fd_sc_hd__tap")


def outline(settings, width, height):
    """Core box and notch of the L for a die of this size."""
    margin = float(settings["core_margin"])
    notch = (width * (1 - float(settings["notch_width_share"])), height * (1 - float(settings["notch_height_share"])), width, height)
    return (margin, margin, width - margin, height - margin), notch


def areas(design, sizes, settings):
    """Areas of cells, taps and macros, and of the core of the L on the DEF's die. Fill and decap count apart."""
    figures = {kind: 0.0 for kind in ("cells", "taps", "macros", "filler")}
    counts = dict.fromkeys(figures, 0)
    unknown = []
    for name, (master, *_) in design["components"].items():
        if master not in sizes:
            unknown.append((name, master))
            continue
        kind = ("filler" if FILLER.match(master) else "taps" if TAP.match(master)
                else "macros" if master.startswith("sky130_sram") else "cells")
        figures[kind] += sizes[master][0] * sizes[master][1]
        counts[kind] += 1
    core, notch = outline(settings, design["die"][2], design["die"][3])
    core_box = (core[2] - core[0]) * (core[3] - core[1])
    cut = max(0.0, core[2] - notch[0]) * max(0.0, core[3] - notch[1])
    used = figures["cells"] + figures["taps"] + figures["macros"]
    figures.update(counts=counts, unknown=unknown, core_box=core_box, notch=cut, core=core_box - cut, used=used,
                   utilization=100.0 * used / (core_box - cut))
    return figures


def utilization_fault(figures, settings):
    target = float(settings["target_utilization"])
    if round(figures["utilization"]) != round(target):
        return "utilization of the L is %.1f%%, not the specified %.0f%%" % (figures["utilization"], target)
    return None


def macro_key(name):
    for key, pattern in MACRO_NAMES.items():
        if re.search(pattern, name):
            index = re.search(pattern + r"\[(\d+)\]", name) or re.search(r"\[(\d+)\][^\[]*" + pattern, name)
            return key if key in ("profile", "hop") else "%s_%s" % (key, index.group(1) if index else "0")
    return None


BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|inv|clkinv)\w*$")


def trace_chains(design, count):
    """Follows each chain from scan_in[i] over SCD and Q, and over buffers and inverters that repair put in."""
    components = design["components"]
    drivers = {}
    onward = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst != "PIN" and pin in ("Q", "X", "Y"):
                drivers[inst] = net
    for net, terms in design["nets"].items():
        onward[net] = [inst for inst, pin in terms
                       if pin == "SCD" or (pin == "A" and inst in components and BUFFER.match(components[inst][0]))]
    chains = []
    for chain in range(count):
        end = ("PIN", "scan_out[%d]" % chain)
        nets = [design["nets"].get("scan_in[%d]" % chain) and "scan_in[%d]" % chain]
        flops = []
        while True:
            reached = set()
            scan_data = []
            while nets:
                net = nets.pop()
                if net is None or net in reached:
                    continue
                reached.add(net)
                for inst in onward.get(net, []):
                    if SCAN_FLOP.match(components[inst][0]):
                        scan_data.append(inst)
                    else:
                        nets.append(drivers.get(inst))
            if any(end in design["nets"][net] for net in reached) and not scan_data:
                break
            if len(scan_data) != 1 or scan_data[0] in flops:
                flops = None
                break
            flops.append(scan_data[0])
            nets = [drivers.get(scan_data[0])]
        chains.append(flops)
    return chains


CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_")


def clock_sources(design, clocks):
    """Finds the clock port behind each clock pin, back over buffers, inverters and clock gates.

    Returns the lookup from net to port (None where a net leads to no clock port) and the nets at
    the input pins (instance, pin) that the lookup starts from.
    """
    components = design["components"]
    port_of = {}
    source = {}
    inputs = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                if pin in clocks:
                    port_of[net] = pin
            elif pin in ("X", "Y", "GCLK"):
                source[net] = inst
            elif pin in ("A", "CLK", "CLK_N"):
                inputs[(inst, pin)] = net
    known = {}

    def port(net):
        path = []
        while net is not None and net not in known and net not in port_of and net not in path:
            path.append(net)
            inst = source.get(net)
            master = components[inst][0] if inst in components else ""
            if BUFFER.match(master):
                net = inputs.get((inst, "A"))
            elif CLOCK_GATE.match(master):
                net = inputs.get((inst, "CLK"))
            else:
                net = None
        found = known[net] if net in known else port_of.get(net)
        for step in path:
            known[step] = found
        return found

    return port, inputs


def pending_row(path, key):
    if not os.path.exists(path):
        return False
    with open(path) as rows:
        return any(row.split()[:1] == [key] for row in rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--views", required=True, help="folder of the run-time SRAM LEF copies")
    parser.add_argument("--no-scan", action="store_true", help="for a layout from before the stitch")
    parser.add_argument("--pending", default="signoff/pending", help="list of open items; its row floorplan_utilization excuses that fault")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd", "lef")
    sizes = read_sizes([os.path.join(platform, "sky130_fd_sc_hd_merged.lef")] + glob.glob(os.path.join(args.views, "*.lef")))
    design = read_def(args.def_file)
    faults = []

    # outline and notch
    width, height = float(settings["die_width"]), float(settings["die_height"])
    die = design["die"]
    if abs(die[2] - width) > 0.01 or abs(die[3] - height) > 0.01:
        faults.append("die is %.2f x %.2f um, the settings say %.2f x %.2f" % (die[2], die[3], width, height))
    notch = outline(settings, width, height)[1]
    notch_x, notch_y = notch[:2]

    for x, y, count, step in design["rows"]:
        if y + 2.72 > notch_y and x + count * step > notch_x + 0.01:
            faults.append("a row at y %.2f runs into the notch, to x %.2f" % (y, x + count * step))
            break

    # cells, taps and macros
    macros = {}
    for name, (master, x, y, orient) in design["components"].items():
        if master not in sizes:
            faults.append("no LEF size for %s (%s)" % (master, name))
            continue
        w, h = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            w, h = h, w
        if FILLER.match(master):
            continue
        box = (x, y, x + w, y + h)
        if gap(box, notch) < 0:
            faults.append("%s lies in the notch" % name)
        if master.startswith("sky130_sram"):
            macros[name] = (box, orient)
    figures = areas(design, sizes, settings)
    print("utilization of the L: %.1f%% (%.0f um2 over %.0f um2 of core)" % (figures["utilization"], figures["used"], figures["core"]))
    message = utilization_fault(figures, settings)
    if message:
        if pending_row(args.pending, "floorplan_utilization"):
            print("FLOORPLAN PENDING: " + message + " (listed as floorplan_utilization)")
        else:
            faults.append(message)

    # macro keep-outs and orientation
    spacing = float(settings["macro_spacing"]) - 0.01
    orientations = dict(zip(settings["macro_orientations"][::2], settings["macro_orientations"][1::2]))
    if len(macros) != len(orientations):
        faults.append("%d SRAM macros placed, the settings orient %d" % (len(macros), len(orientations)))
    walls = {"south die edge": (0, -1, width, 0), "west die edge": (-1, 0, 0, height),
             "north die edge": (0, height, notch_x, height + 1), "east die edge": (width, 0, width + 1, notch_y),
             "notch": notch}
    for name, (box, orient) in sorted(macros.items()):
        for wall, area in walls.items():
            if gap(box, area) < spacing:
                faults.append("%s is %.1f um from the %s" % (name, gap(box, area), wall))
        for other, (other_box, _) in macros.items():
            if other > name and gap(box, other_box) < spacing:
                faults.append("%s and %s are %.1f um apart" % (name, other, gap(box, other_box)))
        key = macro_key(name)
        if orientations.get(key) != orient:
            faults.append("%s (%s) is %s, the settings say %s" % (name, key, orient, orientations.get(key)))

    # pins and layers
    layer_number = {"li1": 0, "met1": 1, "met2": 2, "met3": 3, "met4": 4, "met5": 5}
    top = layer_number[settings["max_routing_layer"]]
    for name, (layer, x0, y0, x1, y1) in sorted(design["pins"].items()):
        if layer_number.get(layer, 9) > top:
            faults.append("pin %s is on %s, above %s" % (name, layer, settings["max_routing_layer"]))
        if name in ("VPWR", "VGND"):
            continue
        on_notch = (abs(x1 - notch_x) < 0.01 and y0 >= notch_y - 0.01) or (abs(y1 - notch_y) < 0.01 and x0 >= notch_x - 0.01)
        on_west = abs(x0) < 0.01
        if NOTCH_PORTS.match(name) and not on_notch:
            faults.append("pin %s is not on an inner edge of the notch" % name)
        if not NOTCH_PORTS.match(name) and not on_west:
            faults.append("pin %s is not on the west edge" % name)
    above = [layer for layer in design["wire_layers"] if layer_number.get(layer, 9) > top]
    if above:
        faults.append("wires on %s, above %s" % (", ".join(sorted(above)), settings["max_routing_layer"]))

    # scan chains
    if not args.no_scan:
        clocks = settings["scan_chains"]
        ports = {kind: sum(1 for name in design["pins"] if re.fullmatch(kind + r"\[\d+\]", name)) for kind in ("scan_in", "scan_out")}
        if ports["scan_in"] != len(clocks) or ports["scan_out"] != len(clocks):
            faults.append("%d scan_in and %d scan_out ports, the settings name %d chains" % (ports["scan_in"], ports["scan_out"], len(clocks)))
        chains = trace_chains(design, len(clocks))
        clock_port, inputs = clock_sources(design, set(clocks))
        flops = {name for name, (master, *_) in design["components"].items() if SCAN_FLOP.match(master)}
        linked = set()
        for chain, members in enumerate(chains):
            if not members:
                faults.append("scan chain %d does not run from scan_in[%d] to scan_out[%d]" % (chain, chain, chain))
                continue
            linked.update(members)
            on = {}
            for flop in members:
                clock = clock_port(inputs.get((flop, "CLK"), inputs.get((flop, "CLK_N")))) or "no clock port"
                on[clock] = on.get(clock, 0) + 1
            print("scan chain %d: %d flops, %s" % (chain, len(members), ", ".join("%d on %s" % (n, clock) for clock, n in sorted(on.items()))))
            stray = ["%d of its flops on %s" % (n, clock) for clock, n in sorted(on.items()) if clock != clocks[chain]]
            if stray:
                faults.append("scan chain %d has %s, the settings put it on %s" % (chain, " and ".join(stray), clocks[chain]))
            if fnmatch.fnmatchcase(members[-1], " ".join(settings["scan_skip_pattern"])):
                faults.append("scan chain %d ends on a synchronizer's first stage, %s" % (chain, members[-1]))
        if flops - linked:
            faults.append("%d scan flops are on no chain, such as %s" % (len(flops - linked), sorted(flops - linked)[0]))

    for fault in faults[:40]:
        print("FLOORPLAN FAULT: " + fault)
    if len(faults) > 40:
        print("FLOORPLAN FAULT: and %d more" % (len(faults) - 40))
    print("floorplan check: %s, %d faults" % ("fail" if faults else "pass", len(faults)))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
