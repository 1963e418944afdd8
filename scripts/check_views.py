#!/usr/bin/env python3
"""Holds the hand-off views' pins and port names to the RTL's ports and to each other."""

import argparse
import re
import sys

SUPPLIES = {"VPWR": "power", "VGND": "ground"}


def expand(name, direction, msb, lsb):
    if msb is None:
        return {name: direction}
    low, high = sorted((int(msb), int(lsb)))
    return {f"{name}[{bit}]": direction for bit in range(low, high + 1)}


def rtl_ports(path, top):
    """Bit-level ports of the module's ANSI header, as {name: in|out}."""
    text = re.sub(r"//[^\n]*", "", open(path).read())
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b[^(]*\((.*?)\)\s*;", text, re.S)
    if not match:
        sys.exit(f"view check: no module {top} in {path}")
    ports = {}
    direction = None
    for item in match.group(1).split(","):
        found = re.match(r"\s*(?:(input|output|inout)\s+)?(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*$", item)
        if not found:
            sys.exit(f"view check: can't read the port declaration '{item.strip()}'")
        direction = {"input": "in", "output": "out", "inout": "inout"}.get(found.group(1), direction)
        ports.update(expand(found.group(4), direction, found.group(2), found.group(3)))
    return ports


def lef_pins(path, top):
    """Signal pins {name: direction} and supply pins {name: use} of the macro."""
    signals, supplies = {}, {}
    macro = pin = None
    direction = use = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif macro != top:
            continue
        elif words[0] == "PIN":
            pin, direction, use = words[1], None, "signal"
        elif pin and words[0] == "DIRECTION":
            direction = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}[words[1]]
        elif pin and words[0] == "USE":
            use = words[1].lower()
        elif pin and words[:2] == ["END", pin]:
            if use in ("power", "ground"):
                supplies[pin] = use
            else:
                signals[pin] = direction
            pin = None
    if macro is None:
        sys.exit(f"view check: {path} holds no macro")
    return signals, supplies


def liberty_pins(path, top):
    """Signal pins {name: direction} and supply pins {name: use} of the cell."""
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    start = re.search(r"\bcell\s*\(\s*\"?" + re.escape(top) + r"\"?\s*\)", text)
    if not start:
        sys.exit(f"view check: {path} has no cell {top}")
    signals, supplies = {}, {}
    stack = []
    pending = None
    for token in re.finditer(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{|\{|\}|(direction|pg_type)\s*:\s*(\w+)", text[start.end():]):
        if token.group(1):
            stack.append((token.group(1), token.group(2)))
        elif token.group(0) == "{":
            stack.append(("", ""))
        elif token.group(0) == "}":
            if not stack:
                break
            group, name = stack.pop()
            if group == "pin" and pending:
                signals[name] = pending
            pending = None if group == "pin" else pending
        elif stack and stack[-1][0] == "pin" and token.group(3) == "direction":
            pending = {"input": "in", "output": "out", "inout": "inout"}[token.group(4)]
        elif stack and stack[-1][0] == "pg_pin" and token.group(3) == "pg_type":
            supplies[stack[-1][1]] = "power" if "power" in token.group(4) else "ground"
    return signals, supplies


def verilog_ports(path, top):
    """Bit-level ports {name: direction} of the module, supplies included."""
    ports = {}
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if not inside:
                inside = re.match(r"\s*module\s+" + re.escape(top) + r"\b", line) is not None
                continue
            found = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", line)
            if found:
                direction = {"input": "in", "output": "out", "inout": "inout"}[found.group(1)]
                ports.update(expand(found.group(4), direction, found.group(2), found.group(3)))
            elif re.match(r"\s*(wire|\w+\s+\w+\s*\(|endmodule)", line) and ports:
                break
    if not inside:
        sys.exit(f"view check: no module {top} in {path}")
    return ports


def spef_ports(path):
    """Ports {name: direction} of the *PORTS section, through the name map."""
    names = {}
    ports = {}
    section = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            if words[0].startswith("*") and not words[0][1:2].isdigit():
                if section == "*PORTS" or words[0] == "*D_NET":
                    break
                section = words[0]
            elif section == "*NAME_MAP":
                names[words[0]] = words[1]
            elif section == "*PORTS":
                ports[names.get(words[0], words[0])] = {"I": "in", "O": "out", "B": "inout"}[words[1]]
    return ports


def sdc_port_names(path):
    """Every name or pattern inside get_ports."""
    names = []
    for match in re.finditer(r"get_ports\s+(\{[^}]*\}|\S+?)\]", open(path).read()):
        names += match.group(1).strip("{}").split()
    return names


def compare(label, found, expected, faults, directions=True):
    for name in sorted(set(expected) - set(found)):
        faults.append(f"{label} lacks port {name}")
    for name in sorted(set(found) - set(expected)):
        faults.append(f"{label} has port {name}, which the RTL lacks")
    if directions:
        for name in sorted(set(found) & set(expected)):
            if found[name] != expected[name]:
                faults.append(f"{label} gives {name} as {found[name]}, the RTL as {expected[name]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--liberty", nargs="+", default=[])
    parser.add_argument("--verilog", nargs="+", default=[], help="netlists without supply ports")
    parser.add_argument("--pg-verilog", nargs="+", default=[], help="netlists with supply ports")
    parser.add_argument("--spef", nargs="+", default=[])
    parser.add_argument("--sdc", nargs="+", default=[])
    args = parser.parse_args()

    ports = rtl_ports(args.rtl, args.top)
    faults = []
    views = {}

    for path in args.lef:
        signals, supplies = lef_pins(path, args.top)
        compare(path, signals, ports, faults)
        compare(path + " (supplies)", supplies, SUPPLIES, faults)
        views[path] = signals
    for path in args.liberty:
        signals, supplies = liberty_pins(path, args.top)
        compare(path, signals, ports, faults)
        compare(path + " (supplies)", supplies, SUPPLIES, faults)
        views[path] = signals
    for path in args.verilog:
        views[path] = verilog_ports(path, args.top)
        compare(path, views[path], ports, faults)
    for path in args.pg_verilog:
        found = verilog_ports(path, args.top)
        compare(path, found, {**ports, **{name: "inout" for name in SUPPLIES}}, faults)
        views[path] = {name: direction for name, direction in found.items() if name not in SUPPLIES}
    for path in args.spef:
        views[path] = spef_ports(path)
        compare(path, views[path], ports, faults)

    # Every SDC name must match a port, and together they must reach every port.
    for path in args.sdc:
        reached = set()
        for pattern in sdc_port_names(path):
            regex = re.compile("".join(".*" if char == "*" else re.escape(char) for char in pattern) + "$")
            matched = {name for name in ports if regex.match(name)}
            if not matched:
                faults.append(f"{path} names port {pattern}, which matches no RTL port")
            reached |= matched
        for name in sorted(set(ports) - reached):
            faults.append(f"{path} never names port {name}")
        views[path] = {name: ports[name] for name in reached}

    # The views against each other, so that a fault shared with the RTL's reading still shows.
    paths = list(views)
    for index, path in enumerate(paths[1:], 1):
        first = paths[0]
        if set(views[path]) != set(views[first]):
            difference = sorted(set(views[path]) ^ set(views[first]))
            faults.append(f"{path} and {first} differ in {len(difference)} ports, first {difference[0]}")

    for fault in faults:
        print(f"VIEW FAULT: {fault}")
    verdict = "fail" if faults else "pass"
    print(f"view check: {verdict}, {len(views)} views against {len(ports)} RTL ports, {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
