#!/usr/bin/env python3
"""Prints the change order's cell and net counts from the frozen check of a sign-off report."""

import argparse
import json
import sys

FIGURES = [
    ("cells_added", "cells added"),
    ("cells_removed", "cells removed"),
    ("cells_resized", "cells resized"),
    ("cells_moved", "cells moved"),
    ("nets_rerouted", "nets rerouted"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of a sign-off run that included the frozen check")
    args = parser.parse_args()

    try:
        report = json.load(open(args.report))
    except (OSError, ValueError) as error:
        sys.exit(f"eco counts: fail: {error}")
    figures = report.get("figures", {})
    frozen = report.get("checks", {}).get("frozen")
    if frozen is None:
        sys.exit(f"eco counts: fail: {args.report} has no frozen check")
    missing = [name for name, _ in FIGURES if name not in figures]
    if missing:
        sys.exit(f"eco counts: fail: {args.report} gives no {', '.join(missing)}")

    width = max(len(label) for _, label in FIGURES)
    for name, label in FIGURES:
        print(f"{label:<{width}}  {figures[name]:g}")
    print(f"eco counts: frozen check {frozen['status']}, from {args.report}")


if __name__ == "__main__":
    main()
