#!/usr/bin/env python3
"""Inputs of the grid study (flow/drop_study.tcl): feed boxes from the sign-off configuration's
[power] sources, and instance powers from the script of an earlier sign-off's drop analysis."""
import argparse
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--config", required=True)
parser.add_argument("--ir-script", required=True, help="the ir step's script of an earlier sign-off run")
parser.add_argument("--net", required=True)
parser.add_argument("--feeds", required=True)
parser.add_argument("--power", required=True)
args = parser.parse_args()

# feed points, each a 1.6 um square of the met4 strap under the chip's met5
with open(args.config, "rb") as handle:
    sources = tomllib.load(handle)["power"]["sources"][args.net]
dbu = 1000
half = 0.8
with open(args.feeds, "w") as out:
    for layer, x, y in sources:
        box = [round((x - half) * dbu), round((y - half) * dbu), round((x + half) * dbu), round((y + half) * dbu)]
        out.write(" ".join([layer] + [str(value) for value in box]) + "\n")

# instance powers, the list that the earlier run gave its solver
text = open(args.ir_script).read()
match = re.search(r"set ::so::watts \[list (.*?)\]\n", text, re.S)
if not match:
    sys.exit("drop inputs: no instance powers in " + args.ir_script)
values = re.findall(r'"([^"]*)"', match.group(1))
if len(values) % 2 or not values:
    sys.exit("drop inputs: the instance power list of " + args.ir_script + " is not in pairs")
with open(args.power, "w") as out:
    for name, watts in zip(values[0::2], values[1::2]):
        out.write(f"{name} {float(watts)!r}\n")
print(f"drop inputs: {len(sources)} feed points, {len(values) // 2} instance powers, "
      f"{sum(float(w) for w in values[1::2]):.4f} W")
