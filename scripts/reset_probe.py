#!/usr/bin/env python3
"""Writes the reset testbench's probe of the intake's received-bit flops in a gate-level netlist."""

import argparse
import re
import sys

from netlist import NetlistError, read_netlist
from scan_chains import FLOP

RECEIVED = re.compile(r"^u_intake\.received\[\d+\]")
PLAIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        netlist = read_netlist(args.netlist)
    except (OSError, NetlistError) as error:
        sys.exit(f"reset probe: fail: {error}")
    flops = sorted((name for name, (cell, pins) in netlist.cells.items()
                    if FLOP.match(cell) and RECEIVED.match(name) and "Q" in pins),
                   key=lambda name: int(re.search(r"\[(\d+)\]", name).group(1)))
    if not flops:
        sys.exit(f"reset probe: fail: {args.netlist} has no flop named u_intake.received[...]")

    # Escaped names need the space that ends them before the pin.
    paths = [f"foreshore_pbr_reset_tb.dut.{name if PLAIN_NAME.match(name) else chr(92) + name + ' '}.Q"
             for name in flops]
    with open(args.out, "w") as out:
        out.write("// The intake's received-bit flops of the netlist under test, written by scripts/reset_probe.py\n")
        out.write("module pbr_reset_probe;\n\n")
        out.write('  localparam string VIEW = "netlist";\n')
        out.write(f"  localparam int BITS = {len(flops)};\n\n")
        out.write("  wire [BITS-1:0] received_bits = {\n")
        out.write(",\n".join(f"    {path}" for path in reversed(paths)))
        out.write("\n  };\n\nendmodule\n")
    print(f"reset probe: {len(flops)} received-bit flops")


if __name__ == "__main__":
    main()
