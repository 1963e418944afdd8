"""Reads a flat gate-level netlist as written by the layout flow, cells and their single-bit nets."""

import re

TOKEN = re.compile(r"\\(\S+)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+)|(\S)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "LO", "HI", "SUM", "COUT", "Z", "dout0", "dout1"}
PASS_CELL = re.compile(
    r"^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*|inv|bufinv|clkinv|clkinvlp)_\d+$")
INVERTING_CELL = re.compile(r"^sky130_fd_sc_hd__(inv|bufinv|clkinv|clkinvlp)_\d+$")
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__s(e)?df")
FLOP_RESET_PINS = ("RESET_B", "SET_B")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\d+$")


class NetlistError(Exception):
    pass


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.driver = {}
        self.loads = {}

    def add_driver(self, net, source):
        if net in self.driver:
            raise NetlistError(f"net {net} has two drivers, {self.driver[net]} and {source}")
        self.driver[net] = source

    def pass_input(self, source):
        """The input net of a buffer, inverter or assign that drives a net, with 1 for an inversion."""
        if source[0] == "assign":
            return source[1], 0
        name, pin = source
        cell = self.cells[name][0]
        if pin in ("X", "Y") and PASS_CELL.match(cell):
            return self.cells[name][1].get("A"), 1 if INVERTING_CELL.match(cell) else 0
        return None, 0


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, constant, word, number, mark = match.groups()
        if escaped is not None:
            yield "id", escaped
        elif constant is not None:
            yield "const", constant
        elif word is not None:
            yield "id", word
        elif number is not None:
            yield "num", number
        else:
            yield "mark", mark


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    stream = list(tokens(text))
    netlist = Netlist()
    position = 0

    def take(kind=None, value=None):
        nonlocal position
        if position >= len(stream):
            raise NetlistError(f"{path}: ends early")
        token = stream[position]
        if (kind and token[0] != kind) or (value and token[1] != value):
            raise NetlistError(f"{path}: expected {value or kind} at token {position}, found {token[1]}")
        position += 1
        return token[1]

    def peek():
        return stream[position][1] if position < len(stream) else None

    def expression():
        """One connection: a list of single-bit names or constants, None for a bit that is not a net."""
        if peek() == "{":
            take()
            bits = []
            while peek() != "}":
                bits += expression()
                if peek() == ",":
                    take()
            take(value="}")
            return bits
        if peek() == ")":
            return []
        kind, value = stream[position]
        take()
        if kind == "const":
            return [value]
        if peek() == "[":
            take()
            high = take("num")
            if peek() == ":":
                take()
                low = take("num")
                step = 1 if int(high) >= int(low) else -1
                take(value="]")
                return [f"{value}[{bit}]" for bit in range(int(high), int(low) - step, -step)]
            take(value="]")
            return [f"{value}[{high}]"]
        if value in netlist.widths:
            high, low = netlist.widths[value]
            step = 1 if high >= low else -1
            return [f"{value}[{bit}]" for bit in range(high, low - step, -step)]
        return [value]

    take(value="module")
    netlist.module = take("id")
    while take() != ";":
        pass
    while True:
        word = take()
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            width = None
            if peek() == "[":
                take()
                high = int(take("num"))
                take(value=":")
                low = int(take("num"))
                take(value="]")
                width = (high, low)
            names = []
            while peek() != ";":
                names.append(take("id"))
                if peek() == ",":
                    take()
            take(value=";")
            if width is not None:
                netlist.widths.update((name, width) for name in names)
            if word != "wire":
                for name in names:
                    netlist.ports[name] = (word, width)
                    bits = [name] if width is None else [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
                    for bit in bits:
                        if word == "input":
                            netlist.add_driver(bit, ("port", bit))
                        else:
                            netlist.loads.setdefault(bit, []).append(("port", bit))
            continue
        if word == "assign":
            left = expression()
            take(value="=")
            right = expression()
            take(value=";")
            if len(left) != len(right):
                raise NetlistError(f"{path}: assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                netlist.add_driver(target, ("assign", source))
                netlist.loads.setdefault(source, []).append(("assign", target))
            continue
        cell = word
        name = take("id")
        take(value="(")
        pins = {}
        while peek() != ")":
            take(value=".")
            pin = take("id")
            take(value="(")
            bits = expression()
            take(value=")")
            if peek() == ",":
                take()
            for bit in bits:
                if "'" in bit:
                    continue
                if pin in OUTPUT_PINS:
                    netlist.add_driver(bit, (name, pin))
                else:
                    netlist.loads.setdefault(bit, []).append((name, pin))
            if len(bits) == 1:
                pins[pin] = bits[0]
        take(value=")")
        take(value=";")
        if name in netlist.cells:
            raise NetlistError(f"{path}: two cells named {name}")
        netlist.cells[name] = (cell, pins)
    return netlist
