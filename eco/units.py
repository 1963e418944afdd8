#!/usr/bin/env python3
"""Gate-level netlists of the change order's two units, mapped to cells by hand.

The change order counts cells, not area. Synthesis for area built the history rule from 146 small gates
and 4 flops, while full adders, multiplexers and adder cells with a complemented carry take 80 gates.
scripts/eco_patch.py reads these netlists as it reads a synthesized unit, checks them against the
synthesis of the whole changed RTL, and the ECO's equivalence proof covers them.
"""

import argparse
import os

LIBRARY = "sky130_fd_sc_hd__"


class Module:
    def __init__(self, name, inputs, outputs):
        self.name = name
        self.inputs = inputs
        self.outputs = outputs
        self.wires = []
        self.cells = []

    def wire(self, name):
        self.wires.append(name)
        return name

    def cell(self, master, name, **pins):
        self.cells.append((LIBRARY + master, name, pins))

    def text(self):
        def declare(kind, name, width):
            return f"  {kind} [{width - 1}:0] {name};" if width > 1 else f"  {kind} {name};"

        ports = [name for name, _ in self.inputs + self.outputs]
        lines = [f"module {self.name} ({', '.join(ports)});"]
        lines += [declare("input", name, width) for name, width in self.inputs]
        lines += [declare("output", name, width) for name, width in self.outputs]
        lines += [f"  wire {escape(name)};" for name in self.wires]
        wires = set(self.wires)
        for master, name, pins in self.cells:
            connections = ", ".join(f".{pin}({escape(net) if net in wires else net})" for pin, net in pins.items())
            lines.append(f"  {master} {escape(name)} ({connections});")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"


def escape(name):
    """A Verilog identifier for a name with brackets: escaped, with the closing space."""
    return name if name.replace("_", "a").isalnum() else f"\\{name} "


def history_rule():
    """fail = (k != 0) and |m(y) - m(h)| > m(h) >> (8 - k), with the code k held for each tone.

    The departure d = m(y) - m(h) is a ripple of m(y) + ~m(h) + 1, whose carry out is high when m(y) >=
    m(h). The complemented ones' complement of |d| is then d XOR that carry, and a second ripple takes the
    carry of |d| - L - 1 in complemented form, starting from the same carry. Both ripples alternate adder
    cells with a complemented carry out and a complemented carry in, so that each bit costs one inverting
    stage. The limit L comes from a shift by the low two bits of k (four-way multiplexers) and then by
    four (two-way multiplexers)."""
    unit = Module("pbr_history_rule",
                  [("clk", 1), ("tone_loaded", 1), ("result_taken", 1), ("y_magnitude", 16),
                   ("history_magnitude", 16), ("history_ratio", 3)],
                  [("history_ratio_fail", 1)])
    y = [f"y_magnitude[{bit}]" for bit in range(16)]
    h = [f"history_magnitude[{bit}]" for bit in range(16)]

    # code held for each tone, which selects in the shift
    k = [unit.wire(f"ratio[{bit}]") for bit in range(3)]
    for bit in range(3):
        unit.cell("sedfxtp_2", f"ratio[{bit}]$_DFFE_PP_", CLK="clk", D=f"history_ratio[{bit}]", DE="tone_loaded",
                  Q=k[bit])

    # departure, carry[16] high when m(y) >= m(h)
    departure = [unit.wire(f"departure[{bit}]") for bit in range(16)]
    carry = {bit: unit.wire(f"carry[{bit}]") for bit in range(1, 17)}
    # The carry out of bit 0 is m(y)[0] or not m(h)[0], which is not (m(h)[0] and d[0]). It is taken from d[0]
    # so that bit 0 of m(y), on a critical path of the base, gains one load alone.
    unit.cell("xor2_1", "departure_0", A=y[0], B=h[0], X=departure[0])
    unit.cell("nand2_1", "carry_1", A=h[0], B=departure[0], Y=carry[1])
    for bit in range(1, 16):
        inverse = unit.wire(f"history_inverse[{bit}]")
        unit.cell("inv_1", f"history_inverse_{bit}", A=h[bit], Y=inverse)
        if bit == 15:
            # The last carry drives the fold and the compare, sixteen loads.
            unit.cell("fa_4", "departure_15", A=y[bit], B=inverse, CIN=carry[bit], COUT=carry[16],
                      SUM=departure[bit])
        elif bit % 2:
            unit.cell("fahcon_1", f"departure_{bit}", A=y[bit], B=inverse, CI=carry[bit], COUT_N=carry[bit + 1],
                      SUM=departure[bit])
        else:
            unit.cell("fahcin_1", f"departure_{bit}", A=y[bit], B=inverse, CIN=carry[bit], COUT=carry[bit + 1],
                      SUM=departure[bit])
    # carry[n] is complemented for even n from 2 to 14
    sign_clear = carry[16]

    # |d| folded and complemented from bit 1 on, but for bit 15, which the end of the compare takes as
    # it is
    folded = {bit: unit.wire(f"folded_inverse[{bit}]") for bit in range(1, 15)}
    folded[15] = unit.wire("folded[15]")
    for bit in range(1, 15):
        unit.cell("xor2_2", f"fold_{bit}", A=departure[bit], B=sign_clear, X=folded[bit])
    unit.cell("xnor2_2", "fold_15", A=departure[15], B=sign_clear, Y=folded[15])

    # limit bit i is m(h)[i + 8 - k]; shifted[j] is m(h)[j - (k mod 4)]
    shifted = {j: unit.wire(f"shifted[{j}]") for j in range(4, 19)}
    for j in range(4, 16):
        unit.cell("mux4_1", f"shift_{j}", A0=h[j], A1=h[j - 1], A2=h[j - 2], A3=h[j - 3], S0=k[0], S1=k[1],
                  X=shifted[j])
    # Inputs that k[1] selects only while it is low stand for zeros.
    unit.cell("mux4_1", "shift_16", A0=k[1], A1=h[15], A2=h[14], A3=h[13], S0=k[0], S1=k[1], X=shifted[16])
    unit.cell("mux4_1", "shift_17", A0=k[1], A1=k[1], A2=h[15], A3=h[14], S0=k[0], S1=k[1], X=shifted[17])
    unit.cell("and3_1", "shift_18", A=k[0], B=k[1], C=h[15], X=shifted[18])
    limit = [unit.wire(f"limit[{bit}]") for bit in range(15)]
    for bit in range(11):
        unit.cell("mux2_1", f"limit_{bit}", A0=shifted[bit + 8], A1=shifted[bit + 4], S=k[2], X=limit[bit])
    for bit in range(11, 15):
        unit.cell("and2_1", f"limit_{bit}", A=k[2], B=shifted[bit + 4], X=limit[bit])

    # compare: within[n] is the complemented carry of |d| - L - 1 into bit n, itself complemented for odd n
    within = {}
    # The complemented carry into bit 1 is d[0] and L[0] when m(y) < m(h), else L[0] or not d[0], so the
    # fold of bit 0 and the first carry come down to one inverting multiplexer on the sign.
    below = unit.wire("below")
    above = unit.wire("above")
    within[1] = unit.wire("within[1]")
    unit.cell("and2_1", "compare_below", A=departure[0], B=limit[0], X=below)
    unit.cell("or2b_1", "compare_above", A=limit[0], B_N=departure[0], X=above)
    unit.cell("mux2i_2", "compare_0", A0=below, A1=above, S=sign_clear, Y=within[1])
    for bit in range(1, 15):
        within[bit + 1] = unit.wire(f"within[{bit + 1}]")
        if bit % 2:
            unit.cell("fahcin_1", f"compare_{bit}", A=folded[bit], B=limit[bit], CIN=within[bit],
                      COUT=within[bit + 1])
        else:
            unit.cell("fahcon_1", f"compare_{bit}", A=folded[bit], B=limit[bit], CI=within[bit],
                      COUT_N=within[bit + 1])
    # L[15] is 0, so the carry out of bit 15 is |d|[15] or the carry into it.
    outside = unit.wire("outside")
    unit.cell("o32a_2", "outside_gate", A1=k[0], A2=k[1], A3=k[2], B1=within[15], B2=folded[15], X=outside)

    # The result goes to the verdict in the intake.
    unit.cell("sedfxtp_4", "history_ratio_fail$_DFFE_PP_", CLK="clk", D=outside, DE="result_taken",
              Q="history_ratio_fail")
    return unit


def history_fields():
    """AMP.history_ratio and STATUS.history_rejects: the count is a ripple of half adders whose carry out
    is high only when a reject meets a full count, which holds the count at 255."""
    unit = Module("pbr_history_fields",
                  [("clk", 1), ("rst_n", 1), ("amp_write", 1), ("amp_wdata", 4), ("history_reject", 1)],
                  [("history_ratio", 3), ("history_rejects", 8)])

    clear = unit.wire("history_clear")
    unit.cell("and2_1", "history_clear_and", A="amp_write", B="amp_wdata[3]", X=clear)

    for bit in range(3):
        field = f"history_ratio[{bit}]"
        written = unit.wire(f"ratio_next[{bit}]")
        unit.cell("mux2_1", f"ratio_next_{bit}", A0=field, A1=f"amp_wdata[{bit}]", S="amp_write", X=written)
        # The code goes to the rule in the checker.
        unit.cell("sdfrtp_4", f"{field}$_DFFE_PN0P_", CLK="clk", D=written, RESET_B="rst_n", Q=field)

    count = [f"history_rejects[{bit}]" for bit in range(8)]
    carry = ["history_reject"] + [unit.wire(f"count_carry[{bit}]") for bit in range(1, 9)]
    total = [unit.wire(f"count_sum[{bit}]") for bit in range(8)]
    for bit in range(8):
        unit.cell("ha_1", f"count_sum_{bit}", A=count[bit], B=carry[bit], COUT=carry[bit + 1], SUM=total[bit])
    full = carry[8]
    for bit in range(8):
        kept = unit.wire(f"count_kept[{bit}]")
        unit.cell("o21ba_1", f"count_kept_{bit}", A1=total[bit], A2=full, B1_N=clear, X=kept)
        following = kept
        if bit == 0:
            # A clear in the cycle of a reject leaves that reject counted.
            following = unit.wire("count_next[0]")
            unit.cell("a21o_1", "count_next_0", A1=clear, A2="history_reject", B1=kept, X=following)
        unit.cell("sdfrtp_1", f"{count[bit]}$_DFFE_PN0P_", CLK="clk", D=following, RESET_B="rst_n", Q=count[bit])
    return unit


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="folder for pbr_history_rule.v and pbr_history_fields.v")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for unit in (history_rule(), history_fields()):
        with open(os.path.join(args.out, f"{unit.name}.v"), "w") as out:
            out.write(f"// {unit.name}, written by eco/units.py\n")
            out.write(unit.text())
        gates = sum(1 for master, _, _ in unit.cells if "df" not in master)
        print(f"eco units: {unit.name}: {gates} gates and {len(unit.cells) - gates} flops")


if __name__ == "__main__":
    main()
