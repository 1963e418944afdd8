#!/usr/bin/env python3
"""Traces the scan chains of a gate-level netlist and writes what the scan testbench expects of them."""

import argparse
import fnmatch
import os
import re
import sys

from check_floorplan import read_settings
from netlist import CLOCK_GATE, PASS_CELL, SCAN_FLOP, NetlistError, read_netlist

FLOP = re.compile(r"^sky130_fd_sc_hd__\w*df\w*_\d+$")


def clocks_of(netlist, clocks):
    """The clock port that reaches each flop's clock pin, through buffers, inverters and clock gates."""
    clock_of = {}
    problems = []
    for clock in clocks:
        pending = [clock]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in netlist.loads.get(net, []):
                if name == "port" or name == "assign":
                    continue
                cell, pins = netlist.cells[name]
                if FLOP.match(cell) and pin == "CLK":
                    if clock_of.get(name, clock) != clock:
                        problems.append(f"{name} is clocked by both {clock_of[name]} and {clock}")
                    clock_of[name] = clock
                elif PASS_CELL.match(cell) and pin == "A":
                    pending.append(pins.get("Y", pins.get("X")))
                elif CLOCK_GATE.match(cell) and pin == "CLK":
                    pending.append(pins.get("GCLK"))
    return clock_of, problems


def source_of(netlist, scan, net):
    """Where a scan input comes from, through buffers and inverters: (kind, name, inversions)."""
    inversions = 0
    for _ in range(1000):
        if net is None:
            return "open", "an unconnected pin", inversions
        if "'" in net:
            return "constant", net, inversions
        driver = netlist.driver.get(net)
        if driver is None:
            return "open", f"undriven net {net}", inversions
        if driver[0] == "port":
            return "port", driver[1], inversions
        if driver[0] != "assign" and driver[1] == "Q" and driver[0] in scan:
            return "flop", driver[0], inversions
        previous, inverting = netlist.pass_input(driver)
        if previous is None:
            cell = netlist.cells[driver[0]][0]
            return "logic", f"{driver[0]} ({cell}) pin {driver[1]}", inversions
        net = previous
        inversions += inverting
    return "open", f"a loop of buffers at {net}", inversions


def trace(netlist, chain_clocks, skip_pattern):
    problems = []
    flops = {name: cell for name, (cell, _) in netlist.cells.items() if FLOP.match(cell)}
    scan = {name for name, cell in flops.items() if SCAN_FLOP.match(cell)}
    for name in sorted(set(flops) - scan):
        if not fnmatch.fnmatchcase(name, skip_pattern):
            problems.append(f"flop {name} ({flops[name]}) is not a scan flop")
    for name in sorted(scan):
        if fnmatch.fnmatchcase(name, skip_pattern):
            problems.append(f"synchronizer first stage {name} is a scan flop")

    clock_of, clock_problems = clocks_of(netlist, sorted(set(chain_clocks)))
    problems += clock_problems
    clock_flops = {clock: 0 for clock in chain_clocks}
    for name in sorted(scan):
        if name not in clock_of:
            problems.append(f"scan flop {name} is reached by none of the clocks {' '.join(sorted(clock_flops))}")
        else:
            clock_flops[clock_of[name]] += 1

    successors = {}
    for name in sorted(scan):
        kind, source, inversions = source_of(netlist, scan, netlist.cells[name][1].get("SCD"))
        successors.setdefault((kind, source), []).append((name, inversions))

    chains = []
    placed = set()
    for index, clock in enumerate(chain_clocks):
        order = []
        inversions = 0
        node = ("port", f"scan_in[{index}]")
        broken = None
        while True:
            following = successors.get(node, [])
            if len(following) > 1:
                names = ", ".join(name for name, _ in following[:3])
                broken = f"chain {index} forks after {node[1]} into {names}"
                break
            if not following:
                break
            name, step = following[0]
            if name in placed:
                broken = f"chain {index} runs into {name} a second time"
                break
            placed.add(name)
            order.append(name)
            inversions += step
            node = ("flop", name)
        kind, end, step = source_of(netlist, scan, f"scan_out[{index}]")
        if broken is None and (kind, end) != node:
            last = order[-1] if order else f"scan_in[{index}]"
            broken = f"chain {index} stops after {len(order)} flops at {last}, but scan_out[{index}] comes from {end}"
        if broken is None and (inversions + step) % 2:
            broken = f"chain {index} inverts its data"
        others = sorted({clock_of.get(name, "no clock") for name in order} - {clock})
        if others:
            problems.append(f"chain {index} should run on {clock} alone but also has flops on {', '.join(others)}")
        if broken:
            problems.append(broken)
        chains.append({"clock": clock, "order": order, "length": -1 if broken else len(order)})

    loose = sorted(scan - placed)
    if loose:
        starts = {}
        for source, following in successors.items():
            for name, _ in following:
                starts[name] = source
        examples = ", ".join(f"{name} (scan input from {starts[name][1]})" for name in loose[:3])
        problems.append(f"{len(loose)} scan flops are on no chain, among them {examples}")
    return chains, clock_flops, len(scan), len(flops) - len(scan), problems


def sv_string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def write_package(path, chains, clock_flops, problems):
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    clocks = ", ".join(sv_string(chain["clock"]) for chain in chains)
    counts = ", ".join(str(clock_flops[chain["clock"]]) for chain in chains)
    with open(path, "w") as out:
        out.write("// Scan chains of the netlist under test, written by scripts/scan_chains.py\n")
        out.write("package foreshore_pbr_scan_netlist_pkg;\n\n")
        out.write(f"  localparam int CHAINS = {len(chains)};\n")
        out.write(f"  localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        out.write(f"  localparam string CHAIN_CLOCK [CHAINS] = '{{{clocks}}};\n")
        out.write(f"  localparam int CLOCK_FLOPS [CHAINS] = '{{{counts}}};\n")
        out.write(f"  localparam int PROBLEMS = {len(problems)};\n")
        out.write(f"  localparam string FIRST_PROBLEM = {sv_string(problems[0] if problems else '')};\n\n")
        out.write("endpackage\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True, help="the flow's settings, for scan_chains and scan_skip_pattern")
    parser.add_argument("--package", required=True, help="SystemVerilog package to write")
    parser.add_argument("--report", required=True, help="chain list to write, one flop a line")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    chain_clocks = settings.get("scan_chains")
    skip_pattern = settings.get("scan_skip_pattern")
    if not chain_clocks or not skip_pattern:
        sys.exit(f"scan chains: fail: {args.settings} sets no scan_chains or scan_skip_pattern")
    skip_pattern = skip_pattern[0] if isinstance(skip_pattern, list) else skip_pattern
    try:
        netlist = read_netlist(args.netlist)
    except (OSError, NetlistError) as error:
        sys.exit(f"scan chains: fail: {error}")

    chains, clock_flops, scan_count, plain_count, problems = trace(netlist, chain_clocks, skip_pattern)
    os.makedirs(os.path.dirname(os.path.abspath(args.package)), exist_ok=True)
    write_package(args.package, chains, clock_flops, problems)
    with open(args.report, "w") as out:
        for index, chain in enumerate(chains):
            out.write(f"# chain {index} on {chain['clock']}: {len(chain['order'])} flops"
                      f"{'' if chain['length'] >= 0 else ', broken'}\n")
            out.writelines(f"{index} {name}\n" for name in chain["order"])

    for index, chain in enumerate(chains):
        length = chain["length"] if chain["length"] >= 0 else f"broken after {len(chain['order'])}"
        print(f"scan chain {index} on {chain['clock']}: {length}")
    print("scan flops by clock: " + ", ".join(f"{clock} {count}" for clock, count in clock_flops.items())
          + f", {plain_count} synchronizer first stages without scan")
    for problem in problems:
        print(f"scan chains: {problem}")
    print(f"scan chains: {scan_count} scan flops, {len(problems)} problems in the netlist")


if __name__ == "__main__":
    main()
