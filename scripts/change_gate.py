#!/usr/bin/env python3
"""Copies a flat sky130 netlist with one gate that drives an output port swapped for its complement."""

import argparse
import re
import sys

PREFIX = "sky130_fd_sc_hd__"
COMPLEMENTS = {
    "buf": "inv", "clkbuf": "clkinv", "and2": "nand2", "and3": "nand3", "and4": "nand4",
    "or2": "nor2", "or3": "nor3", "or4": "nor4", "xor2": "xnor2",
}
COMPLEMENTS.update({value: key for key, value in COMPLEMENTS.items()})
CELL = re.compile(r"(?m)^([ \t]*)" + PREFIX + r"([a-z0-9]+)_\d+\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S)
OUTPUT = re.compile(r"(?m)^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;")


def output_bits(text, skipped):
    bits = []
    for high, low, name in OUTPUT.findall(text):
        if name in skipped:
            continue
        if high:
            step = 1 if int(low) <= int(high) else -1
            bits += [f"{name}[{index}]" for index in range(int(low), int(high) + step, step)]
        else:
            bits.append(name)
    return bits


def change(text, skipped):
    drivers = {}
    for match in CELL.finditer(text):
        base = match.group(2)
        if base not in COMPLEMENTS:
            continue
        for pin in ("X", "Y"):
            net = re.search(r"\." + pin + r"\(\s*(\\\S+\s|[^()\s]+)\s*\)", match.group(4))
            if net:
                drivers[net.group(1).strip()] = (match, pin)
    for bit in output_bits(text, skipped):
        if bit not in drivers:
            continue
        match, pin = drivers[bit]
        base = match.group(2)
        other = COMPLEMENTS[base]
        # Both drive strengths 1 exist for every pair, and the complement's output pin is the other letter.
        body = re.sub(r"\." + pin + r"\(", "." + ("Y" if pin == "X" else "X") + "(", match.group(4))
        statement = f"{match.group(1)}{PREFIX}{other}_1 {match.group(3)} ({body});"
        print(f"changed gate: {match.group(3).strip()} driving {bit}, {base} becomes {other}")
        return text[:match.start()] + statement + text[match.end():]
    raise ValueError("no output port is driven by a gate that has a complement")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--skip", nargs="*", default=[], help="output ports to leave alone")
    args = parser.parse_args()

    try:
        text = change(open(args.netlist).read(), set(args.skip))
    except (OSError, ValueError) as error:
        sys.exit(f"changed gate: {args.netlist}: {error}")
    with open(args.out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
