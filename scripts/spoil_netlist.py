#!/usr/bin/env python3
"""Writes a copy of a gate-level netlist with one planted fault, the bad input of a gate-level simulation."""

import argparse
import re
import sys

from check_floorplan import read_settings
from netlist import FLOP_RESET_PINS, NetlistError, read_netlist
from scan_chains import FLOP, trace

PLAIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def rewire(text, cell, pin, value):
    """The netlist text with one pin of one cell connected to value instead of its net."""
    written = re.escape(cell if PLAIN_NAME.match(cell) else "\\" + cell + " ")
    start = re.search(r"(?m)^\s*\S+\s+" + written + r"\s*\(", text)
    if not start:
        raise NetlistError(f"cell {cell} is not in the netlist text")
    end = text.index(";", start.end())
    statement, count = re.subn(r"\." + pin + r"\(\s*(\\\S+\s|[^()\s]+)\s*\)", f".{pin}({value})",
                               text[start.start():end])
    if count != 1:
        raise NetlistError(f"cell {cell} has no single pin {pin}")
    return text[:start.start()] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--cut-chain", type=int, metavar="CHAIN",
                       help="tie the scan input of the middle flop of this chain low")
    fault.add_argument("--tie-reset", metavar="REGISTER", action="append",
                       help="tie the reset or set pin of this register's flop to its inactive level (repeatable)")
    parser.add_argument("--settings", help="the flow's settings, for --cut-chain")
    args = parser.parse_args()

    try:
        netlist = read_netlist(args.netlist)
        text = open(args.netlist).read()
        if args.cut_chain is not None:
            settings = read_settings(args.settings)
            pattern = settings["scan_skip_pattern"]
            chains = trace(netlist, settings["scan_chains"], pattern[0] if isinstance(pattern, list) else pattern)[0]
            order = chains[args.cut_chain]["order"]
            if len(order) < 3:
                raise NetlistError(f"chain {args.cut_chain} has {len(order)} flops, too few to cut")
            victim = order[len(order) // 2]
            text = rewire(text, victim, "SCD", "1'b0")
            print(f"spoiled netlist: chain {args.cut_chain} cut before {victim}, flop {len(order) // 2 + 1} "
                  f"of {len(order)}")
        else:
            for register in args.tie_reset:
                found = [(name, pin) for name, (cell, pins) in netlist.cells.items()
                         if FLOP.match(cell) and (name == register or name.startswith(register + "$"))
                         for pin in FLOP_RESET_PINS if pin in pins]
                if len(found) != 1:
                    raise NetlistError(f"{len(found)} flops with a reset or set pin hold register {register}")
                name, pin = found[0]
                text = rewire(text, name, pin, "1'b1")
                print(f"spoiled netlist: {pin} of {name} tied inactive")
    except (OSError, KeyError, NetlistError) as error:
        sys.exit(f"spoiled netlist: fail: {error}")
    with open(args.out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
