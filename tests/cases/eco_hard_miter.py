#!/usr/bin/env python3
# Two netlists of one registered array multiplier whose product registers are equal but hard to
# prove so: the start netlist adds the partial products row by row over the bits of b, the new
# netlist over the bits of a. The miter of a middle product bit is the commutativity of a
# multiplication, which a SAT solver decides only slowly, and no inner net of one adder matches
# one of the other, so the netlist patch has no cut point to help it.
# Usage: eco_hard_miter.py WIDTH START_NETLIST NEW_NETLIST

import sys

AND = "AND2x2_ASAP7_75t_R"
XOR = "XOR2x2_ASAP7_75t_R"
OR = "OR2x2_ASAP7_75t_R"
INV = "INVx1_ASAP7_75t_R"
TIE = "TIELOx1_ASAP7_75t_R"
FLOP = "DFFHQNx1_ASAP7_75t_R"


def netlist(width, swap):
    cells = []
    wires = []
    count = [0]

    def cell(master, pins):
        name = f"_{len(cells) + 100}_"
        cells.append(f"  {master} {name} ({', '.join(f'.{pin}({net})' for pin, net in pins)});")

    def wire():
        count[0] += 1
        name = f"w{count[0]}"
        wires.append(name)
        return name

    def gate(master, left, right):
        out = wire()
        cell(master, [("A", left), ("B", right), ("Y", out)])
        return out

    zero = wire()
    cell(TIE, [("L", zero)])
    first, second = ("b", "a") if swap else ("a", "b")
    # sum of the rows first[...] & second[row], each shifted by its row
    total = [zero] * (2 * width)
    for row in range(width):
        carry = zero
        for column in range(width):
            bit = row + column
            product = gate(AND, f"{first}{column}", f"{second}{row}")
            if row == 0:
                total[bit] = product
                continue
            # full adder of the running sum, the partial product and the carry
            running = total[bit]
            half = gate(XOR, running, product)
            total[bit] = gate(XOR, half, carry)
            carry = gate(OR, gate(AND, running, product), gate(AND, half, carry))
        if row > 0:
            total[row + width] = carry

    # a register on every product bit, its output inverted to a port
    for bit in range(2 * width):
        qn = f"qn{bit}"
        wires.append(qn)
        cells.append(f"  {FLOP} \\p_reg[{bit}]$_DFF_P_  (.CLK(clk_core), .D({total[bit]}), .QN({qn}));")
        cell(INV, [("A", qn), ("Y", f"p{bit}")])
    inputs = ["clk_core"] + [f"a{bit}" for bit in range(width)] + [f"b{bit}" for bit in range(width)]
    outputs = [f"p{bit}" for bit in range(2 * width)]
    lines = [f"module mult ({', '.join(inputs + outputs)});"]
    lines += [f"  input {name};" for name in inputs]
    lines += [f"  output {name};" for name in outputs]
    lines.append(f"  wire {', '.join(wires)};")
    lines += cells
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: eco_hard_miter.py WIDTH START_NETLIST NEW_NETLIST")
    width = int(sys.argv[1])
    for path, swap in ((sys.argv[2], False), (sys.argv[3], True)):
        with open(path, "w") as stream:
            stream.write(netlist(width, swap))


if __name__ == "__main__":
    main()
