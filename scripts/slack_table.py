#!/usr/bin/env python3
"""Prints the worst setup and hold slack per mode and corner of a sign-off report as an RST table."""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of a sign-off run")
    args = parser.parse_args()

    with open(args.report) as handle:
        report = json.load(handle)
    slack = report["checks"].get("slack")
    if not slack or not slack.get("items"):
        sys.exit(f"slack table: {args.report} has no slack items")

    # worst of the register, port and reset checks of each kind
    kinds = {"setup": ("setup", "output_setup", "input_setup", "recovery"),
             "hold": ("hold", "output_hold", "input_hold", "removal")}
    worst = {}
    for item in slack["items"]:
        parts = item["name"].split("/")
        if len(parts) != 3:
            continue
        check, mode, corner = parts
        match = re.match(r"\s*(-?[0-9.eE+-]+) ns", item["text"])
        if not match:
            sys.exit(f"slack table: unread item {item['name']}: {item['text']}")
        for kind, names in kinds.items():
            if check in names:
                key = (mode, corner, kind)
                value = float(match.group(1))
                if key not in worst or value < worst[key][0]:
                    worst[key] = (value, check)
    if not worst:
        sys.exit(f"slack table: no setup or hold items in {args.report}")

    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - mode\n     - corner\n     - setup (ns)\n     - hold (ns)")
    for mode, corner in sorted({(mode, corner) for mode, corner, _ in worst}):
        cells = []
        for kind in ("setup", "hold"):
            value, check = worst.get((mode, corner, kind), (None, None))
            cells.append("not reported" if value is None else f"{value:+.3f} ({check})")
        print(f"   * - {mode}\n     - {corner}\n     - {cells[0]}\n     - {cells[1]}")


if __name__ == "__main__":
    main()
