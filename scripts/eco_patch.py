#!/usr/bin/env python3
"""Works out a functional ECO as an edit list: the change order's units as gate netlists of their own, and the
gates that join them to the routed netlist, checked against a synthesis of the whole changed RTL."""

import argparse
import fnmatch
import hashlib
import re
import sys
from collections import defaultdict

from check_floorplan import read_settings

# new registers that one clock leaf may take
LEAF_SHARE = 1
# new reset loads that one net of the reset tree may take
RESET_SHARE = 2
# Worst slew at a leaf's sinks, in ns at tt on the flow's nominal extraction, up to which the leaf takes a
# new register. The sign-off reads about 1.35 times these figures. Leaf 429 of the base, at 0.077 here and
# 0.104 at sign-off, reached 0.156 at sign-off with a new register 60 um from its flops, over the limit
# of 0.150 (run 022).
LEAF_SLEW = 0.068

WIDTH = 16384
MASK = (1 << WIDTH) - 1
# The vectors come in segments, and in each one every source has its own chance of a one (in eighths),
# so that conditions of many terms, such as a reject on a rare rule, still occur.
SEGMENTS = 16
BIASES = (1, 2, 4, 4, 6, 7)
# A signature with fewer ones or zeros than this says too little to be trusted as a match.
RARE = 32
KEPT_GROUPS = {"cell", "pin", "bus", "ff", "latch", "statetable"}


# Liberty

class LibertyGroup:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []


SPACE = re.compile(r"(?:\s+|/\*.*?\*/|\\\n)*", re.S)
WORD = re.compile(r"[A-Za-z_][\w.]*")
BRACE = re.compile(r"[{}]")


def skip_space(text, position):
    return SPACE.match(text, position).end()


def skip_braces(text, position):
    depth = 0
    for match in BRACE.finditer(text, position):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.end()
    raise ValueError("unbalanced braces in Liberty")


def unquote(value):
    value = value.strip()
    return value[1:-1] if value.startswith('"') and value.endswith('"') else value


def parse_body(text, position, group):
    while True:
        position = skip_space(text, position)
        if text[position] == "}":
            return position + 1
        match = WORD.match(text, position)
        if not match:
            raise ValueError(f"Liberty syntax near: {text[position:position + 60]!r}")
        name = match.group()
        position = skip_space(text, match.end())
        if text[position] == ":":
            position = skip_space(text, position + 1)
            if text[position] == '"':
                end = text.index('"', position + 1) + 1
            else:
                end = min(index for index in (text.find(";", position), text.find("\n", position)) if index >= 0)
            group.attrs[name] = unquote(text[position:end])
            position = skip_space(text, end)
            if text[position] == ";":
                position += 1
        elif text[position] == "(":
            close = text.index(")", position)
            inner = text[position + 1:close].strip()
            args = [unquote(arg) for arg in inner.split(",")] if inner else []
            position = skip_space(text, close + 1)
            if text[position] == "{":
                if name in KEPT_GROUPS:
                    child = LibertyGroup(name, args)
                    position = parse_body(text, position + 1, child)
                    group.groups.append(child)
                else:
                    position = skip_braces(text, position)
            elif text[position] == ";":
                position += 1
        else:
            raise ValueError(f"Liberty syntax near: {text[position:position + 60]!r}")


EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")


def compile_function(text):
    """A Liberty Boolean function as Python code over a dict of W-bit words named e."""
    tokens = [(name, constant, mark) for name, constant, mark in EXPRESSION_TOKEN.findall(text)
              if name or constant or mark.strip()]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None, None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        name, constant, mark = take()
        if name:
            code = f"e[{name!r}]"
        elif constant:
            code = "M" if constant == "1" else "0"
        elif mark == "(":
            code = either()
            take()
        elif mark == "!":
            return f"(M ^ {primary()})"
        else:
            raise ValueError(f"bad function {text!r}")
        while peek()[2] == "'":
            take()
            code = f"(M ^ {code})"
        return code

    def conjunction():
        terms = [primary()]
        while True:
            name, constant, mark = peek()
            if mark in ("&", "*"):
                take()
                terms.append(primary())
            elif name or constant or mark in ("(", "!"):
                terms.append(primary())
            else:
                return "(" + " & ".join(terms) + ")"

    def exclusive():
        terms = [conjunction()]
        while peek()[2] == "^":
            take()
            terms.append(conjunction())
        return "(" + " ^ ".join(terms) + ")"

    def either():
        terms = [exclusive()]
        while peek()[2] in ("|", "+"):
            take()
            terms.append(exclusive())
        return "(" + " | ".join(terms) + ")"

    code = either()
    if position != len(tokens):
        raise ValueError(f"bad function {text!r}")
    return code


class CellModel:
    """What the patch needs of a cell: its pins, what kind of cell it is and its functions."""

    def __init__(self, group):
        self.name = group.args[0]
        if group.kind == "physical":
            self.inputs, self.outputs, self.clocks, self.functions = [], {}, set(), {}
            self.kind, self.identity = "physical", False
            return
        self.inputs = []
        self.outputs = {}
        self.clocks = set()
        self.state = None
        pins = []
        for child in group.groups:
            if child.kind == "pin":
                pins += [(name, child.attrs) for name in child.args]
            elif child.kind == "bus":
                for bit_group in child.groups:
                    for name in bit_group.args:
                        bits = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
                        attrs = {**child.attrs, **bit_group.attrs}
                        if bits:
                            high, low = int(bits.group(2)), int(bits.group(3))
                            step = 1 if high >= low else -1
                            pins += [(f"{bits.group(1)}[{bit}]", attrs) for bit in range(low, high + step, step)]
                        else:
                            pins.append((name, attrs))
        for name, attrs in pins:
            direction = attrs.get("direction")
            if direction == "input":
                self.inputs.append(name)
                if attrs.get("clock") == "true":
                    self.clocks.add(name)
            elif direction == "output":
                function = attrs.get("function")
                self.outputs[name] = compile_function(function) if function else None
        flops = [child for child in group.groups if child.kind == "ff"]
        if flops:
            flop = flops[0]
            self.kind = "flop"
            self.state = (flop.args[0], flop.args[1] if len(flop.args) > 1 else None)
            self.next_state = compile_function(flop.attrs["next_state"])
            self.clear = compile_function(flop.attrs["clear"]) if "clear" in flop.attrs else "0"
            self.preset = compile_function(flop.attrs["preset"]) if "preset" in flop.attrs else "0"
            self.clocks.add(flop.attrs["clocked_on"].strip("!() "))
        elif not self.outputs:
            self.kind = "physical"
        elif any(function is None for function in self.outputs.values()) or any(
                child.kind in ("latch", "statetable") for child in group.groups):
            self.kind = "sequential"
        else:
            self.kind = "logic"
        self.functions = {pin: eval("lambda e, M: " + code) for pin, code in self.outputs.items() if code}
        if self.kind == "flop":
            self.next_function = eval("lambda e, M: " + self.next_state)
            self.clear_function = eval("lambda e, M: " + self.clear)
            self.preset_function = eval("lambda e, M: " + self.preset)
        self.identity = False
        if self.kind == "logic" and len(self.inputs) == 1 and len(self.functions) == 1:
            probe = word("probe", self.name)
            self.identity = list(self.functions.values())[0]({self.inputs[0]: probe}, MASK) == probe


def read_liberty(paths, wanted, physical):
    models = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in wanted and name not in models:
                group = LibertyGroup("cell", [name])
                parse_body(text, match.end(), group)
                models[name] = CellModel(group)
    for name in physical:
        if name not in models:
            models[name] = CellModel(LibertyGroup("physical", [name]))
    missing = sorted(set(wanted) - set(models))
    if missing:
        raise ValueError(f"no Liberty model for {', '.join(missing[:5])}")
    return models


# netlists

CONNECTION = re.compile(r"\.\s*([\w$]+)\s*\(([^()]*)\)")
ITEM = re.compile(r"\\(\S+)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|([A-Za-z_][\w$]*)\s*(?:\[\s*(\d+)\s*\])?")


def odb_name(escaped):
    """The database's spelling of an escaped Verilog name: brackets in it are escaped, once, so that a
    name that is already in that spelling stays as it is."""
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", escaped)


class Netlist:
    def __init__(self, path=None):
        self.path = path
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = []
        self.outputs = []
        self.widths = {}
        if path is None:
            return
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        header = re.search(r"\bmodule\s+\S+\s*\(.*?\)\s*;", text, re.S)
        body = text[header.end():text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            first = statement.split(None, 1)[0]
            if first in ("input", "output", "inout", "wire"):
                self.declare(first, statement[len(first):])
            elif first == "assign":
                raise ValueError(f"{path}: assign statements are not handled")
            else:
                self.instance(statement)

    def declare(self, kind, rest):
        width = re.match(r"\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]", rest)
        if width:
            rest = rest[width.end():]
        for name in (part.strip() for part in rest.split(",")):
            name = odb_name(name[1:].strip()) if name.startswith("\\") else name
            if width:
                high, low = int(width.group(1)), int(width.group(2))
                self.widths[name] = (high, low)
                step = 1 if high >= low else -1
                bits = [f"{name}[{bit}]" for bit in range(low, high + step, step)]
            else:
                bits = [name]
            if kind == "input":
                self.inputs += bits
                for bit in bits:
                    self.driver[bit] = ("", bit)
            elif kind == "output":
                self.outputs += bits
                for bit in bits:
                    self.loads[bit].append(("", bit))

    def bits(self, expression):
        result = []
        for escaped, constant, name, index in ITEM.findall(expression):
            if escaped:
                result.append(odb_name(escaped))
            elif constant:
                result.append("1'b1" if constant[-1] == "1" else "1'b0")
            elif index:
                result.append(f"{name}[{index}]")
            elif name in self.widths:
                high, low = self.widths[name]
                step = -1 if high >= low else 1
                result += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            else:
                result.append(name)
        return result

    def instance(self, statement):
        match = re.match(r"([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"{self.path}: cannot read {statement[:80]!r}")
        master, name, connections = match.groups()
        name = odb_name(name[1:]) if name.startswith("\\") else name
        pins = {}
        for pin, expression in CONNECTION.findall(connections):
            bits = self.bits(expression)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
        self.cells[name] = (master, pins)

    def connect(self, models):
        """Drivers and loads, once the cells' pin directions are known."""
        self.driver = {bit: ("", bit) for bit in self.inputs}
        self.loads = defaultdict(list)
        for bit in self.outputs:
            self.loads[bit].append(("", bit))
        for name, (master, pins) in self.cells.items():
            model = models[master]
            known = set(model.inputs) | set(model.outputs)
            for pin in [pin for pin in pins if pin not in known and f"{pin}[0]" in known]:
                pins[f"{pin}[0]"] = pins.pop(pin)
            for pin, net in pins.items():
                if net.startswith("1'b"):
                    continue
                if pin in model.outputs:
                    if net in self.driver:
                        raise ValueError(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


def word(*parts):
    size = WIDTH // 8
    digest = hashlib.shake_256("/".join(parts).encode()).digest(3 * size + SEGMENTS)
    first, second, third = (int.from_bytes(digest[index * size:(index + 1) * size], "little") for index in range(3))
    weighted = {1: first & second & third, 2: first & second, 4: first, 6: first | second, 7: first | second | third}
    segment = WIDTH // SEGMENTS
    value = 0
    for index, choice in enumerate(digest[3 * size:]):
        bits = weighted[BIASES[choice % len(BIASES)]] >> (index * segment) & ((1 << segment) - 1)
        value |= bits << (index * segment)
    return value


def simulate(netlist, models, held):
    """W-bit signatures of every net from random values at ports, register states and macro outputs."""
    values = {"1'b0": 0, "1'b1": MASK}
    for bit in netlist.inputs:
        values[bit] = (MASK if held[bit] else 0) if bit in held else word("port", bit)
    waiting = {}
    users = defaultdict(list)
    for name, (master, pins) in netlist.cells.items():
        model = models[master]
        if model.kind == "flop":
            state = word("register", name)
            environment = {model.state[0]: state}
            if model.state[1]:
                environment[model.state[1]] = MASK ^ state
            for pin, function in model.functions.items():
                if pin in pins:
                    values[pins[pin]] = function(environment, MASK)
        elif model.kind == "sequential":
            for pin in model.outputs:
                if pin in pins:
                    values[pins[pin]] = word("output", name, pin)
        elif model.kind == "logic":
            inputs = {pins[pin] for pin in model.inputs if pin in pins}
            waiting[name] = len(inputs)
            for net in inputs:
                users[net].append(name)
    for net in netlist.loads:
        if net not in netlist.driver and net not in values:
            values[net] = 0
    ready = [name for name, count in waiting.items() if count == 0]
    pending = {net for net in users if net not in values}
    for net in [net for net in users if net in values]:
        for name in users[net]:
            waiting[name] -= 1
            if waiting[name] == 0:
                ready.append(name)
    while ready:
        name = ready.pop()
        master, pins = netlist.cells[name]
        model = models[master]
        environment = {pin: values.get(pins.get(pin, "1'b0"), 0) for pin in model.inputs}
        for pin, function in model.functions.items():
            net = pins.get(pin)
            if net is None:
                continue
            values[net] = function(environment, MASK)
            if net in pending:
                pending.discard(net)
                for user in users[net]:
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
    unsettled = [name for name, count in waiting.items() if count > 0]
    if unsettled:
        raise ValueError(f"{netlist.path}: {len(unsettled)} gates lie on loops or undriven paths, "
                         f"among them {unsettled[0]}")
    return values


def pin_values(pins, model, values):
    return {pin: values.get(pins.get(pin, "1'b0"), 0) for pin in model.inputs}


def cell_sinks(name, master, pins, model, values):
    """The sink signatures of one register, latch or macro."""
    result = {}
    if model.kind == "flop":
        environment = pin_values(pins, model, values)
        state = word("register", name)
        environment[model.state[0]] = state
        if model.state[1]:
            environment[model.state[1]] = MASK ^ state
        result[("next", name)] = model.next_function(environment, MASK)
        result[("clear", name)] = model.clear_function(environment, MASK)
        result[("preset", name)] = model.preset_function(environment, MASK)
    elif model.kind == "sequential":
        for pin in model.inputs:
            if pin not in model.clocks:
                result[("pin", name, pin)] = values.get(pins.get(pin, "1'b0"), 0)
    return result


def sinks(netlist, models, values, dropped):
    """Signatures of what the logic feeds: next state of each register, macro and latch inputs, outputs."""
    result = {}
    for name, (master, pins) in netlist.cells.items():
        result.update(cell_sinks(name, master, pins, models[master], values))
    for bit in netlist.outputs:
        if not any(bit == pattern or bit.startswith(pattern + "[") for pattern in dropped):
            result[("port", bit)] = values.get(bit, 0)
    return result


# layout positions of the base

def read_positions(path):
    """Cell and port positions of a DEF, in um."""
    cells = {}
    ports = {}
    units = 1000.0
    section = None
    port = None
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("COMPONENTS"):
                    section = "cells"
                elif line.startswith("PINS"):
                    section = "pins"
                elif line.startswith("NETS"):
                    break
                continue
            if line.startswith("END"):
                section = None
                continue
            if section == "cells":
                match = re.match(r"\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED|FIRM|LOCKED|COVER) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    cells[match.group(1)] = (int(match.group(2)) / units, int(match.group(3)) / units)
            else:
                match = re.match(r"\s*- (\S+) ", line)
                if match:
                    port = match.group(1)
                match = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", line)
                if match and port:
                    ports[port] = (int(match.group(1)) / units, int(match.group(2)) / units)
    return cells, ports


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def median(points):
    def middle(values):
        values = sorted(values)
        half = len(values) // 2
        return values[half] if len(values) % 2 else (values[half - 1] + values[half]) / 2
    return (middle(x for x, _ in points), middle(y for _, y in points))


def rare(signature):
    ones = bin(signature).count("1")
    return ones < RARE or ones > WIDTH - RARE


class Patch:
    """The edits that turn the base netlist into the joined one (new), checked against the target netlist."""

    def __init__(self, base, new, models, base_values, new_values, positions, ports, settings):
        self.base = base
        self.new = new
        self.models = models
        self.base_values = base_values
        self.new_values = new_values
        self.positions = positions
        self.port_positions = ports
        self.settings = settings
        self.leaf_slews = {}
        self.hooks = []
        self.cells = {}
        self.nets = set()
        self.connections = {}
        self.deleted = set()
        self.realized = {}
        self.inverted = {}
        self.place = {}
        self.reused = set()
        self.ties = {}
        self.new_registers = []
        self.beside = {}
        self.near = {}
        self.stitches = []
        clock_nets = self.clock_nets(base)
        self.by_signature = defaultdict(list)
        for net, (name, pin) in base.driver.items():
            if net in clock_nets or not base.loads.get(net) and name:
                continue
            signature = base_values.get(net)
            if signature is None:
                continue
            self.by_signature[signature].append(net)

    def clock_nets(self, netlist):
        """Nets that reach a clock pin, through buffers and inverters."""
        marked = set()
        pending = []
        for name, (master, pins) in netlist.cells.items():
            for pin in self.models[master].clocks:
                if pin in pins:
                    pending.append(pins[pin])
        while pending:
            net = pending.pop()
            if net in marked:
                continue
            marked.add(net)
            driver = netlist.driver.get(net)
            if driver and driver[0]:
                master, pins = netlist.cells[driver[0]]
                model = self.models[master]
                if model.kind == "logic":
                    pending += [pins[pin] for pin in model.inputs if pin in pins]
        return marked

    # base nets

    def net_points(self, net):
        points = []
        for name, pin in [self.base.driver.get(net)] + self.base.loads.get(net, []):
            if name is None:
                continue
            if name == "":
                if pin in self.port_positions:
                    points.append(self.port_positions[pin])
            elif name in self.positions:
                points.append(self.positions[name])
        return points

    def nearest(self, candidates, point):
        """The candidate net that passes nearest a point, scan-only nets last."""
        ranked = self.ranked(candidates, point)
        return ranked[0] if ranked else None

    def ranked(self, candidates, point):
        """The candidate nets from the one that passes nearest a point, scan-only nets last."""
        # A gate whose input is rewired computes something else; a register's output keeps its meaning.
        rewired = {name for name, _ in self.connections if self.models[self.base.cells[name][0]].kind == "logic"}
        kept = [net for net in candidates if self.base.driver[net][0] not in rewired]
        def cost(net):
            loads = self.base.loads.get(net, [])
            scan_only = loads and all(pin in ("SCD",) for _, pin in loads)
            points = self.net_points(net)
            reach = min((distance(point, other) for other in points), default=1e9) if point else 0.0
            return (scan_only, reach, net)
        return sorted(kept, key=cost)

    def equal_base(self, signature, point):
        if signature in (0, MASK) or rare(signature):
            return None
        candidates = self.by_signature.get(signature)
        return self.nearest(candidates, point) if candidates else None

    def is_base(self, net):
        return net in self.base.driver or net in self.base.loads

    # new cells

    def add_cell(self, name, master, pins):
        self.cells[name] = (master, pins)
        for net in pins.values():
            if net not in self.base.driver and net not in self.base.loads:
                self.nets.add(net)

    def tie(self, value, point):
        if value not in self.ties:
            name = f"eco_tie_{len(self.ties)}"
            net = f"eco_tie_{'high' if value else 'low'}"
            self.add_cell(name, "sky130_fd_sc_hd__conb_1", {"HI" if value else "LO": net})
            self.ties[value] = net
        return self.ties[value]

    def realize(self, net, point):
        """A base or new net of the patched design that carries the new netlist's net."""
        if net in self.realized:
            return self.realized[net]
        if net in ("1'b0", "1'b1"):
            return self.tie(net == "1'b1", point)
        signature = self.new_values.get(net, 0)
        driver = self.new.driver.get(net)
        if driver is None:
            raise ValueError(f"new net {net} has no driver")
        name, pin = driver
        model = self.models[self.new.cells[name][0]] if name else None
        # Only a tie cell makes a constant: a net that merely never toggled in the simulation is copied.
        if model and model.kind == "logic" and not model.inputs:
            result = self.tie(signature == MASK, point)
            self.realized[net] = result
            return result
        found = self.equal_base(signature, point)
        if found:
            self.realized[net] = found
            self.reused.add(net)
            return found
        # A base net whose value is too rare to match by signature, such as a register's write enable, is
        # taken as it is, so long as the change left it alone.
        if self.is_base(net):
            if self.base_values.get(net) != signature:
                raise ValueError(f"base net {net} feeds the change and takes another value in the joined netlist")
            self.realized[net] = net
            return net
        if name == "":
            raise ValueError(f"port {pin} has no equal net in the base")
        master, pins = self.new.cells[name]
        if model.kind == "flop" and name in self.new_registers:
            result = self.register_output(name, pin)
            self.realized[net] = result
            return result
        if model.kind != "logic":
            raise ValueError(f"new net {net} comes from {name} ({master}) and has no equal in the base")
        # A buffer of the new netlist adds nothing: the timing repair buffers where the layout needs it.
        if model.identity:
            result = self.realize(pins[model.inputs[0]], point)
            self.realized[net] = result
            return result
        complement = None if rare(signature) else self.equal_base(MASK ^ signature, point)
        inputs = [pins[input_pin] for input_pin in model.inputs if input_pin in pins]
        ready = all(input_net in self.realized for input_net in inputs)
        if complement and not ready:
            inverter = f"eco_inv_{len(self.inverted)}"
            result = f"eco_{net}" if not net.startswith("eco_") else net
            self.add_cell(inverter, "sky130_fd_sc_hd__inv_1", {"A": complement, "Y": result})
            self.inverted[inverter] = complement
            self.reused.add(net)
            self.realized[net] = result
            return result
        copy = f"eco_{name}"
        copied = {}
        for output_pin in model.outputs:
            if output_pin in pins:
                copied[output_pin] = f"eco_{pins[output_pin]}"
                self.realized[pins[output_pin]] = copied[output_pin]
        for input_pin in model.inputs:
            if input_pin in pins:
                copied[input_pin] = self.realize(pins[input_pin], point)
        self.add_cell(copy, master, copied)
        return self.realized[net]

    def register_output(self, name, pin):
        net = self.new.cells[name][1][pin]
        return net if net.startswith("eco_") else f"eco_{net}"

    # registers

    def scan_twin(self, master):
        twin = re.sub(r"^sky130_fd_sc_hd__(e?df)", r"sky130_fd_sc_hd__s\1", master)
        return twin if twin in self.models else None

    def functional_pins(self, model):
        return [pin for pin in model.inputs if pin not in model.clocks and pin not in ("SCD", "SCE")]

    def rewire(self, name, pin, net):
        """Points a base cell's pin at a new net."""
        self.connections[(name, pin)] = net

    def add_registers(self):
        """The units' registers, each as the scan twin of its master, and the logic behind their inputs."""
        self.new_registers = sorted(name for name, (master, _) in self.new.cells.items()
                                    if name not in self.base.cells and self.models[master].kind == "flop")
        for name in self.new_registers:
            master, pins = self.new.cells[name]
            skip = fnmatch.fnmatchcase(name, self.settings["scan_skip"])
            twin = master if skip else self.scan_twin(master)
            if twin is None:
                raise ValueError(f"no scan twin for {master} ({name})")
            copied = {}
            for pin in self.models[master].outputs:
                if pin in pins:
                    copied[pin] = self.register_output(name, pin)
                    self.realized[pins[pin]] = copied[pin]
            self.cells[name] = (twin, copied)
            self.nets.update(copied.values())
        for name in self.new_registers:
            master, pins = self.new.cells[name]
            for pin in self.functional_pins(self.models[master]):
                if pin in pins:
                    self.cells[name][1][pin] = self.realize(pins[pin], None)

    # placement of the new cells

    def anchor(self, net):
        """Where a base net starts, unless it spans more than 400 um (a reset or an enable tree), which says
        little about where a new load of it should go."""
        points = self.net_points(net)
        if not points:
            return None
        spread = max(x for x, _ in points) - min(x for x, _ in points) + max(y for _, y in points) - min(y for _, y in points)
        return points[0] if spread <= 400 else None

    def estimate_places(self):
        """Each new gate beside the cells that drive it, taken from the base outwards, so that a patch
        stays with the logic that it reads and its long wires, if any, are its outputs, which the timing
        repair buffers. A new register goes beside the logic that computes its next state, since the
        path into a field that the host writes is a crossing with a bound of its own, and what only new
        registers drive goes beside its loads. A base cell counts three times, so that a gate that reads both
        the base and a new register stays with the base logic."""
        driver_of = {}
        for name, (master, pins) in self.cells.items():
            for pin in self.models[master].outputs:
                if pin in pins:
                    driver_of[pins[pin]] = name
        registers = set(self.new_registers)
        self.place = {}

        # Gates that read new registers alone (an inverter of a new field, say) follow the registers, and
        # the others do not wait for them or count them.
        anchored = set()
        grown = True
        while grown:
            grown = False
            for name, (master, pins) in self.cells.items():
                if name in anchored or name in registers:
                    continue
                nets = [pins[pin] for pin in self.models[master].inputs if pin in pins]
                if any(self.is_base(net) or driver_of.get(net) in anchored for net in nets):
                    anchored.add(name)
                    grown = True
        late = set(self.cells) - anchored

        def inputs(name):
            master, pins = self.cells[name]
            model = self.models[master]
            points = []
            waiting = False
            for pin in model.inputs:
                net = pins.get(pin)
                if net is None or self.is_reset(model, pin) or pin in model.clocks:
                    continue
                if self.is_base(net):
                    point = self.anchor(net)
                    if point:
                        points += [point] * 3
                elif net in driver_of:
                    other = driver_of[net]
                    if other in late and name not in late:
                        continue
                    if other in self.place:
                        points.append(self.place[other])
                    elif other not in registers:
                        waiting = True
            return points, waiting

        pending = [name for name in self.cells if name not in late]
        while pending or registers:
            wave = {}
            for name in pending:
                points, waiting = inputs(name)
                if points and not waiting:
                    wave[name] = median(points)
            if not wave and registers:
                for name in registers:
                    points, _ = inputs(name)
                    if points:
                        wave[name] = median(points)
                registers = {name for name in registers if name not in wave}
                pending += [name for name in late - set(self.new_registers) if name not in pending]
            if not wave:
                for name in pending + sorted(registers):
                    points, _ = inputs(name)
                    outputs = [self.positions[base_name] for (base_name, _), net in self.connections.items()
                               if net in self.cells[name][1].values() and base_name in self.positions]
                    known = points + outputs or list(self.place.values()) or list(self.positions.values())[:1]
                    wave[name] = median(known)
                registers = set()
            self.place.update(wave)
            pending = [name for name in pending if name not in wave]
        for name, peer in self.beside.items():
            self.place[name] = self.positions[peer]
        for name, register in self.near.items():
            self.place[name] = self.positions[register]

        # Gates that read new registers alone then move to the cells that they feed, so that a field read
        # far away crosses the die once, on its register's own output.
        loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin in self.models[master].inputs:
                if pin in pins:
                    loads[pins[pin]].append(name)
        for (name, pin), net in self.connections.items():
            loads[net].append(name)
        for _ in range(4):
            for name in sorted(late - set(self.new_registers)):
                master, pins = self.cells[name]
                points = [self.place.get(load) or self.positions.get(load) for pin in self.models[master].outputs
                          if pin in pins for load in loads.get(pins[pin], [])]
                points = [point for point in points if point]
                if points:
                    self.place[name] = median(points)

    @staticmethod
    def is_reset(model, pin):
        return model.kind == "flop" and (repr(pin) in model.clear or repr(pin) in model.preset)

    def refine_choices(self):
        """Takes, for each reused net, the equal base net that passes nearest the cell that reads it."""
        changed = 0
        resets = defaultdict(int)
        for name, (master, pins) in sorted(self.cells.items()):
            model = self.models[master]
            for pin in model.inputs:
                net = pins.get(pin)
                if net is None or not (net in self.base.driver or net in self.base.loads):
                    continue
                ranked = self.ranked(self.by_signature.get(self.base_values.get(net), []), self.place[name])
                if not ranked:
                    raise ValueError(f"{name} pin {pin}: every base net equal to {net} is rewired")
                best = ranked[0]
                # A branch of the reset tree takes few new loads, since the repair would rebuild the
                # tree above a branch that it finds overloaded.
                if self.is_reset(model, pin):
                    best = next((other for other in ranked if resets[other] < RESET_SHARE), best)
                    resets[best] += 1
                if best != net:
                    pins[pin] = best
                    changed += 1
        for (name, pin), net in list(self.connections.items()):
            if self.is_base(net) and pin != "SCD":
                best = self.nearest(self.by_signature.get(self.base_values.get(net), []), self.positions.get(name))
                if best is None:
                    raise ValueError(f"{name} pin {pin}: every base net equal to {net} is rewired")
                if best != net:
                    self.connections[(name, pin)] = best
                    changed += 1
        return changed

    # clocks and scan of the new registers

    def clock_root(self, netlist, net):
        return self.clock_source(netlist, net)[0]

    def clock_source(self, netlist, net):
        """Root of a clock net and the clock gates on the way to it, by instance name, which the base and the
        new netlist share, since both keep the RTL's names."""
        gates = []
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = netlist.driver.get(net)
            if not driver or not driver[0]:
                break
            master, pins = netlist.cells[driver[0]]
            model = self.models[master]
            inputs = [pin for pin in model.inputs if pin in pins and (pin in model.clocks or model.kind == "logic")]
            if not inputs:
                break
            if model.kind == "sequential":
                gates.append(driver[0])
            net = pins[inputs[0]]
        return net, tuple(gates)

    def hook_registers(self):
        """Clock leaf, scan enable and scan data of each new register, from the nearest register of its clock.
        The peer has the same clock root behind the same clock gates, so that a new register that no gate
        serves never lands on a gated leaf."""
        peers = defaultdict(list)
        for name, (master, pins) in self.base.cells.items():
            model = self.models[master]
            if model.kind == "flop" and model.clocks:
                peers[self.clock_source(self.base, pins.get(next(iter(model.clocks))))].append(name)
        groups = defaultdict(list)
        # Each leaf takes at most LEAF_SHARE new registers: six on one leaf raised the slew at its
        # clock pins to 176 ps at tt, over the 150 ps limit, and two on one leaf still gave 149 ps.
        taken = defaultdict(int)
        for name in self.new_registers:
            master, pins = self.new.cells[name]
            model = self.models[master]
            clock_pin = next(iter(model.clocks))
            scan = "SCE" in self.models[self.cells[name][0]].inputs
            leaf_of = lambda other: self.base.cells[other][1][next(iter(self.models[self.base.cells[other][0]].clocks))]
            candidates = [peer for peer in peers.get(self.clock_source(self.new, pins.get(clock_pin)), [])
                          if peer in self.positions and (not scan or "SCE" in self.base.cells[peer][1])
                          and (not self.leaf_slews or self.leaf_slews.get(leaf_of(peer), LEAF_SLEW + 1) <= LEAF_SLEW)]
            if not candidates:
                raise ValueError(f"no register of the base on a leaf with room shares the clock of {name}")
            candidates.sort(key=lambda other: distance(self.positions[other], self.place[name]))
            peer = next((other for other in candidates if taken[leaf_of(other)] < LEAF_SHARE), candidates[0])
            if name in self.beside:
                peer = self.beside[name]
                if taken[leaf_of(peer)] >= LEAF_SHARE:
                    raise ValueError(f"the clock leaf of {peer} has its share of new registers before {name}")
            else:
                # The register stands among its leaf's flops, so that the leaf gains little wire.
                self.place[name] = self.positions[peer]
            peer_pins = self.base.cells[peer][1]
            base_clock_pin = next(iter(self.models[self.base.cells[peer][0]].clocks))
            self.hooks.append((name, peer_pins[base_clock_pin], self.leaf_slews.get(peer_pins[base_clock_pin])))
            self.cells[name][1][clock_pin] = peer_pins[base_clock_pin]
            taken[peer_pins[base_clock_pin]] += 1
            if "SCE" in self.models[self.cells[name][0]].inputs:
                self.cells[name][1]["SCE"] = peer_pins["SCE"]
                # Each unit's registers go into the chain near them, so that no scan wire crosses the die.
                unit = name.rsplit(".", 1)[0]
                groups[(self.clock_root(self.base, peer_pins[base_clock_pin]), unit)].append(name)
        for (root, _), names in sorted(groups.items()):
            self.stitch(root, names)

    def stitch(self, root, names):
        """Puts a group of new scan flops into one chain, just before the chain flop nearest to them."""
        pattern = self.settings.get("scan_near")
        centre = (sum(self.place[name][0] for name in names) / len(names),
                  sum(self.place[name][1] for name in names) / len(names))
        chain_flops = []
        for name, (master, pins) in self.base.cells.items():
            if "SCD" not in pins or name in self.deleted or name not in self.positions:
                continue
            if pattern and not fnmatch.fnmatchcase(name, pattern):
                continue
            model = self.models[master]
            if self.clock_root(self.base, pins[next(iter(model.clocks))]) == root:
                chain_flops.append(name)
        if not chain_flops:
            raise ValueError(f"no scan flop of the base on {root} to stitch the new registers to")
        anchor = min(chain_flops, key=lambda name: distance(self.positions[name], centre))
        source = self.connections.get((anchor, "SCD"), self.base.cells[anchor][1]["SCD"])
        driver = self.base.driver.get(source)
        point = self.positions.get(driver[0], centre) if driver and driver[0] else centre
        order = []
        left = list(names)
        while left:
            following = min(left, key=lambda name: distance(self.place[name], point))
            left.remove(following)
            order.append(following)
            point = self.place[following]
        for name in order:
            self.cells[name][1]["SCD"] = source
            if "Q" not in self.cells[name][1]:
                self.cells[name][1]["Q"] = f"eco_{name}_scan"
                self.nets.add(self.cells[name][1]["Q"])
            source = self.cells[name][1]["Q"]
        self.rewire(anchor, "SCD", source)
        self.stitches.append((root, anchor, order))

    # dead base logic

    def sweep(self):
        base = self.base
        taken = defaultdict(int)
        for (name, pin), net in self.connections.items():
            old = base.cells[name][1].get(pin)
            if old is not None:
                taken[old] += 1
        added = defaultdict(int)
        for _, pins in self.cells.values():
            for net in pins.values():
                added[net] += 1
        for net in self.connections.values():
            added[net] += 1

        def live(net):
            loads = 0
            for name, pin in base.loads.get(net, []):
                if name == "":
                    return True
                if name in self.deleted or self.models[base.cells[name][0]].kind == "physical":
                    continue
                loads += 1
            return loads - taken[net] + added[net] > 0

        pending = [base.cells[name][1].get(pin) for name, pin in self.connections if name in base.cells]
        pending += [net for name in self.deleted for net in base.cells[name][1].values()]
        while pending:
            net = pending.pop()
            if net is None or live(net):
                continue
            driver = base.driver.get(net)
            if driver and driver[0] and driver[0] not in self.deleted:
                name = driver[0]
                master, pins = base.cells[name]
                model = self.models[master]
                if model.kind == "logic" and not any(live(pins[pin]) for pin in model.outputs if pin in pins):
                    self.deleted.add(name)
                    pending += [pins[pin] for pin in model.inputs if pin in pins]
            for name, pin in base.loads.get(net, []):
                if name and self.models[base.cells[name][0]].kind == "physical" and (not driver or driver[0] in self.deleted):
                    self.deleted.add(name)

    def verify(self, new_sinks, held, dropped):
        """Simulates the base with the edits applied and compares what its logic feeds with the new netlist."""
        patched = Netlist()
        patched.path = "the patched base"
        patched.inputs = self.base.inputs
        patched.outputs = self.base.outputs
        patched.cells = {name: (master, dict(pins)) for name, (master, pins) in self.base.cells.items()
                         if name not in self.deleted}
        for name, (master, pins) in self.cells.items():
            patched.cells[name] = (master, dict(pins))
        for (name, pin), net in self.connections.items():
            patched.cells[name][1][pin] = net
        patched.connect(self.models)
        values = simulate(patched, self.models, held)
        result = sinks(patched, self.models, values, dropped)
        differing = sorted(str(key) for key, signature in new_sinks.items() if result.get(key) != signature)
        if differing:
            raise ValueError(f"the patched base differs from the new netlist at {len(differing)} points, "
                             f"among them {', '.join(differing[:3])}")
        return len(new_sinks)

    # output

    def write(self, path):
        # A netlist reader refuses a cell and a net of one name.
        nets = self.nets | set(self.base.driver) | set(self.base.loads)
        clashes = sorted(name for name in self.cells if name in nets)
        if clashes:
            raise ValueError(f"new cells share their names with nets: {', '.join(clashes[:4])}")
        with open(path, "w") as out:
            out.write("# edits of the functional ECO, written by scripts/eco_patch.py\n")
            for net in sorted(self.nets):
                out.write(f"net {net}\n")
            for name, (master, pins) in sorted(self.cells.items()):
                x, y = self.place[name]
                out.write(f"cell {name} {master} {x:.3f} {y:.3f}\n")
            for name, (master, pins) in sorted(self.cells.items()):
                for pin, net in sorted(pins.items()):
                    out.write(f"connect {name} {pin} {net}\n")
            for (name, pin), net in sorted(self.connections.items()):
                out.write(f"connect {name} {pin} {net}\n")
            for name in sorted(self.deleted):
                out.write(f"delete {name}\n")


class Joins:
    """What a join script sees: queries of the base netlist, the units and the gates that join them. Nets are
    the database's names. A query that finds nothing stops the patch, and so does a register name that matches
    more than one register; a function that several nets carry gives the first of them, and the patch later
    takes the equal net nearest each reader."""

    def __init__(self, base, models, values, units, target):
        self.base = base
        self.models = models
        self.values = values
        self.units = units
        self.target = target
        self.mask = MASK
        self.cells = {}
        self.rewires = {}
        self.besides = {}
        self.nears = {}
        self.by_signature = defaultdict(list)
        for net in base.driver:
            if net in values:
                self.by_signature[values[net]].append(net)
        self.registers = defaultdict(list)
        for name, (master, _) in base.cells.items():
            if models[master].kind == "flop":
                self.registers[name.split("$")[0]].append(name)

    def register(self, name):
        found = self.registers.get(odb_name(name), [])
        if len(found) != 1:
            raise ValueError(f"join: {len(found)} registers of the base are named {name}")
        return found[0]

    def pin(self, register, pin):
        """The base net on one pin of a register."""
        name = self.register(register)
        net = self.base.cells[name][1].get(pin)
        if net is None:
            raise ValueError(f"join: {name} has no pin {pin}")
        return net

    def q(self, register):
        return self.pin(register, "Q")

    def value(self, net):
        return self.values[net]

    def find(self, value, label):
        """The base net that carries a function of register outputs, given as its signature."""
        found = sorted(self.by_signature.get(value, []))
        if not found:
            raise ValueError(f"join: no base net carries {label}")
        return found[0]

    def port(self, name):
        if name not in self.base.inputs:
            raise ValueError(f"join: no input port {name}")
        return name

    def gate(self, name, master, **pins):
        """A join gate join_gate_NAME; its output pin, the first output of the cell, drives the net join_NAME."""
        model = self.models.get(master)
        if model is None:
            raise ValueError(f"join: no Liberty model for {master}")
        output = next(iter(model.outputs))
        net = f"join_{name}"
        self.cells[f"join_gate_{name}"] = (master, {**pins, output: net})
        return net

    def drive(self, register_or_cell, pin, net):
        """A base cell's pin takes a new net."""
        name = register_or_cell if register_or_cell in self.base.cells else self.register(register_or_cell)
        if pin not in self.base.cells[name][1]:
            raise ValueError(f"join: {name} has no pin {pin}")
        self.rewires[(name, pin)] = net

    def move_loads(self, old, net):
        """Every load of a base net takes a new one instead."""
        loads = self.base.loads.get(old, [])
        if not loads or any(not name for name, _ in loads):
            raise ValueError(f"join: {old} has no loads or drives a port")
        for name, pin in loads:
            self.rewires[(name, pin)] = net

    def shared_inputs(self, registers, leave_out=()):
        """Nets that feed the next-state gate of every one of the registers, through buffers."""
        common = None
        for register in registers:
            net = self.pin(register, "D")
            net = self.through_buffers(net)
            master, pins = self.base.cells[self.base.driver[net][0]]
            model = self.models[master]
            inputs = {self.through_buffers(pins[pin]) for pin in model.inputs if pin in pins}
            common = inputs if common is None else common & inputs
        return sorted(common - {self.through_buffers(net) for net in leave_out})

    def through_buffers(self, net):
        while True:
            driver = self.base.driver.get(net)
            if not driver or not driver[0]:
                return net
            master, pins = self.base.cells[driver[0]]
            model = self.models[master]
            if not model.identity:
                return net
            net = pins[model.inputs[0]]

    def unit(self, module, instance, **ports):
        """The cells of one unit's netlist under its instance name, its inputs bound to the given nets (a bus
        from its highest bit down). Its registers take the names that they have in the target netlist, and the
        result maps each output to its nets, also from the highest bit down."""
        unit = self.units[module]
        bound = {}
        for port, nets in ports.items():
            nets = nets if isinstance(nets, list) else [nets]
            bits = unit.bits(port)
            if len(bits) != len(nets):
                raise ValueError(f"join: {module}.{port} has {len(bits)} bits, given {len(nets)}")
            bound.update(zip(bits, nets))
        unbound = [bit for bit in unit.inputs if bit not in bound and unit.loads.get(bit)]
        if unbound:
            raise ValueError(f"join: {module} inputs {', '.join(unbound[:4])} are not bound")
        local = lambda net: bound.get(net) or (net if net.startswith("1'b") else odb_name(f"{instance}.{net}"))
        for name, (master, pins) in unit.cells.items():
            cell = f"{instance}.{name}"
            if self.models[master].kind == "flop":
                cell = self.target_register(f"{odb_name(instance)}.{name.split('$')[0]}")
            self.cells[cell] = (master, {pin: local(net) for pin, net in pins.items()})
        outputs = defaultdict(list)
        for bit in unit.outputs:
            outputs[re.sub(r"\[\d+\]$", "", bit)].append(local(bit))
        return {port: list(reversed(nets)) for port, nets in outputs.items()}

    def beside(self, unit_register, register):
        """A new register takes the clock leaf of a base register and its place."""
        self.besides[self.target_register(odb_name(unit_register))] = self.register(register)

    def near(self, unit_register, register):
        """A new register takes the nearest clock leaf with room to a base register."""
        self.nears[self.target_register(odb_name(unit_register))] = self.register(register)

    def target_register(self, name):
        found = [cell for cell in self.target.cells if cell.split("$")[0] == name]
        if len(found) != 1:
            raise ValueError(f"join: {len(found)} registers of the target netlist are named {name}")
        return found[0]

    def joined(self):
        """The base netlist with the units, the join gates and the new connections."""
        netlist = Netlist()
        netlist.path = "the joined netlist"
        netlist.inputs = self.base.inputs
        netlist.outputs = self.base.outputs
        netlist.cells = {name: (master, dict(pins)) for name, (master, pins) in self.base.cells.items()}
        for name, cell in self.cells.items():
            if name in netlist.cells:
                raise ValueError(f"join: cell {name} is in the base already")
            netlist.cells[name] = cell
        for (name, pin), net in self.rewires.items():
            netlist.cells[name][1][pin] = net
        return netlist


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="netlist of the routed base design")
    parser.add_argument("--base-def", required=True, help="DEF of the routed base design, for cell positions")
    parser.add_argument("--target", required=True, help="netlist synthesized from the whole changed RTL")
    parser.add_argument("--units", nargs="+", required=True, help="unit netlists, as MODULE=PATH")
    parser.add_argument("--joins", required=True, help="Python script with join(eco), which places the units")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--settings", required=True, help="the flow's settings, for scan_skip_pattern")
    parser.add_argument("--held", nargs="*", default=[], help="inputs held constant, as NAME=0 or NAME=1")
    parser.add_argument("--dropped", nargs="*", default=[], help="outputs left out of the comparison")
    parser.add_argument("--scan-near", default="", help="stitch new flops next to flops of this name pattern")
    parser.add_argument("--leaves", help="table of the base's clock leaves and their slew, from flow/eco_leaves.tcl")
    parser.add_argument("--edits", required=True, help="edit list to write")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    skip = settings.get("scan_skip_pattern", "")
    settings = {"scan_skip": skip[0] if isinstance(skip, list) else skip, "scan_near": args.scan_near}
    held = {}
    for pair in args.held:
        name, value = pair.split("=")
        held[name] = int(value)
    unit_paths = dict(pair.split("=", 1) for pair in args.units)

    try:
        base = Netlist(args.base)
        target = Netlist(args.target)
        units = {module: Netlist(path) for module, path in unit_paths.items()}
        masters = {master for netlist in [base, target, *units.values()] for master, _ in netlist.cells.values()}
        masters |= {"sky130_fd_sc_hd__inv_1", "sky130_fd_sc_hd__conb_1"}
        masters |= set(re.findall(r"sky130_fd_sc_hd__\w+", open(args.joins).read()))
        masters |= {master.replace("sky130_fd_sc_hd__", "sky130_fd_sc_hd__s", 1) for master in masters
                    if re.match(r"sky130_fd_sc_hd__e?df", master)}
        # Fill and tap cells have no Liberty model and no signal pins.
        physical = {master for netlist in (base, target) for master, pins in netlist.cells.values() if not pins}
        models = read_liberty(args.liberty, masters, physical)
        base.connect(models)
        target.connect(models)
        for unit in units.values():
            unit.connect(models)
        print(f"eco patch: base {len(base.cells)} cells, target {len(target.cells)} cells")
        base_values = simulate(base, models, held)
        target_values = simulate(target, models, held)
        target_sinks = sinks(target, models, target_values, args.dropped)

        joins = Joins(base, models, base_values, units, target)
        script = {}
        exec(compile(open(args.joins).read(), args.joins, "exec"), script)
        script["join"](joins)
        joined = joins.joined()
        joined.connect(models)
        joined_values = simulate(joined, models, held)

        positions, ports = read_positions(args.base_def)
        patch = Patch(base, joined, models, base_values, joined_values, positions, ports, settings)
        patch.beside = joins.besides
        patch.near = joins.nears
        if args.leaves:
            with open(args.leaves) as table:
                rows = [line.rstrip("\n").split("\t") for line in table][1:]
            patch.leaf_slews = {leaf: float(slew) for leaf, _, slew in rows}
        patch.add_registers()
        for (name, pin), net in sorted(joins.rewires.items()):
            patch.rewire(name, pin, patch.realize(net, positions.get(name)))
        patch.estimate_places()
        for _ in range(3):
            if not patch.refine_choices():
                break
            patch.estimate_places()
        patch.hook_registers()
        patch.sweep()
        checked = patch.verify(target_sinks, held, args.dropped)
        patch.write(args.edits)
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"eco patch: fail: {error}")

    logic = [name for name in patch.cells if name not in patch.new_registers]
    print(f"eco patch: {len(patch.new_registers)} new registers: {' '.join(patch.new_registers)}")
    print(f"eco patch: {len(logic)} gates added ({len(patch.inverted)} inverters for complements), "
          f"{len(patch.reused)} nets of the units taken from the base")
    for unit in sorted({name.rsplit(".", 1)[0] for name in logic if name.startswith("eco_u_")}):
        count = sum(1 for name in logic if name.rsplit(".", 1)[0] == unit)
        flops = sum(1 for name in patch.new_registers if name.startswith(unit[4:] + "."))
        print(f"eco patch: unit {unit[4:]}: {count} gates and {flops} flops")
    joined_gates = sorted(name for name in logic if not name.startswith("eco_u_"))
    print(f"eco patch: {len(joined_gates)} join gates: {' '.join(joined_gates)}")
    print(f"eco patch: {len(patch.connections)} base pins rewired, {len(patch.deleted)} base cells deleted")
    for name, leaf, slew in patch.hooks:
        print(f"eco patch: clock: {name} on {leaf}" + (f", {slew:.4f} ns at tt before" if slew is not None else ""))
    for root, anchor, order in patch.stitches:
        print(f"eco patch: scan: {len(order)} flops on {root} go in before {anchor}")
    print(f"eco patch: the patched base equals the target netlist at all {checked} register, macro and output "
          f"inputs in simulation")
    print(f"eco patch: {len(patch.cells)} cells to add, edits in {args.edits}")


if __name__ == "__main__":
    main()
