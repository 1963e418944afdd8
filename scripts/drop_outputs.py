#!/usr/bin/env python3
"""Copies a flat netlist with some output ports turned into inner wires."""

import argparse
import re
import sys


def drop_outputs(text, ports):
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        raise ValueError("no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            raise ValueError(f"{port} is not a port")
        names.remove(port)
        text, count = re.subn(r"(?m)^(\s*)output(\s+(?:\[\d+:\d+\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            raise ValueError(f"{port} is not declared as an output")
    ports_text = ",\n    ".join(names)
    return text[:header.start(1)] + ports_text + text[header.end(1):]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()

    try:
        text = drop_outputs(open(args.netlist).read(), args.ports)
    except (OSError, ValueError) as error:
        sys.exit(f"drop outputs: {args.netlist}: {error}")
    with open(args.out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
