#!/usr/bin/env python3
"""Measures the utilization of the L in a placed or routed DEF against the flow's target."""

import argparse
import glob
import os
import sys

from check_floorplan import areas, pending_row, read_def, read_settings, read_sizes, utilization_fault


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
    figures = areas(read_def(args.def_file, connectivity=False), sizes, settings)
    counts = figures["counts"]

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
