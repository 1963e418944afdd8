#!/usr/bin/env python3
"""Measures the utilization of the L in a placed or routed DEF against the flow's target."""

import argparse
import glob
import os
import re
import sys

from check_floorplan import FILLER, TAP, areas, pending_row, read_def, read_settings, read_sizes, utilization_fault

# census classes of standard cells, first match wins
CLASSES = (
    ("clock gates", re.compile(r"^sky130_fd_sc_hd__s?dlclkp_")),
    ("flip-flops", re.compile(r"^sky130_fd_sc_hd__s?e?df")),
    ("clock buffers and inverters", re.compile(r"^sky130_fd_sc_hd__clk(buf|inv)_")),
    ("hold delay cells, diodes, ties", re.compile(r"^sky130_fd_sc_hd__(dlygate|dlymetal|clkdlybuf|diode|conb)")),
    ("buffers and inverters", re.compile(r"^sky130_fd_sc_hd__(buf|inv)_")),
    ("combinational", re.compile(r"")),
)
ENABLE_FLOP = re.compile(r"^sky130_fd_sc_hd__s?edf")


def census(components, sizes):
    """Instances and area of the standard cells by class, taps and SRAM macros apart."""
    rows = {label: [0, 0.0] for label, _ in CLASSES}
    rows["of which flops with a load enable"] = [0, 0.0]
    for master, *_ in components.values():
        if master not in sizes or FILLER.match(master) or TAP.match(master) or master.startswith("sky130_sram"):
            continue
        area = sizes[master][0] * sizes[master][1]
        label = next(label for label, pattern in CLASSES if pattern.match(master))
        rows[label][0] += 1
        rows[label][1] += area
        if ENABLE_FLOP.match(master):
            rows["of which flops with a load enable"][0] += 1
            rows["of which flops with a load enable"][1] += area
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--views", required=True, help="folder of the run-time SRAM LEF copies")
    parser.add_argument("--pending", default="signoff/pending", help="list of open items; its row floorplan_utilization excuses a miss")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd", "lef")
    views = glob.glob(os.path.join(args.views, "*.lef"))
    if not views:
        print("utilization: fail, no SRAM LEF in %s" % args.views)
        return 1
    sizes = read_sizes([os.path.join(platform, "sky130_fd_sc_hd_merged.lef")] + views)
    design = read_def(args.def_file, connectivity=False)
    figures = areas(design, sizes, settings)
    counts = figures["counts"]

    print("%-34s %9s %14s" % ("census", "instances", "area (um2)"))
    rows = census(design["components"], sizes)
    for label in ("flip-flops", "of which flops with a load enable", "clock gates", "combinational", "buffers and inverters",
                  "clock buffers and inverters", "hold delay cells, diodes, ties"):
        print("%-34s %9d %14.0f" % (label, rows[label][0], rows[label][1]))
    print()

    print("%-24s %9s %14s" % ("", "instances", "area (um2)"))
    for kind, label in (("cells", "standard cells"), ("taps", "tap cells"), ("macros", "SRAM macros"), ("filler", "fill and decap, left out")):
        print("%-24s %9d %14.0f" % (label, counts[kind], figures[kind]))
    print("%-24s %9s %14.0f" % ("counted", "", figures["used"]))
    print("%-24s %9s %14.0f" % ("core box", "", figures["core_box"]))
    print("%-24s %9s %14.0f" % ("notch within the core", "", figures["notch"]))
    print("%-24s %9s %14.0f" % ("core of the L", "", figures["core"]))
    print("utilization of the L: %.1f%% (specified %s%%)" % (figures["utilization"], settings["target_utilization"]))

    faults = ["no LEF size for %s (%s)" % (master, name) for name, master in figures["unknown"][:10]]
    if len(figures["unknown"]) > 10:
        faults.append("and %d more instances without a LEF size" % (len(figures["unknown"]) - 10))
    message = utilization_fault(figures, settings)
    if message and pending_row(args.pending, "floorplan_utilization"):
        print("UTILIZATION PENDING: %s (listed as floorplan_utilization)" % message)
    elif message:
        faults.append(message)
    for fault in faults:
        print("UTILIZATION FAULT: " + fault)
    print("utilization: %s" % ("fail" if faults else "pass"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
