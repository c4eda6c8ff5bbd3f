"""Copy a netlist with the flops of one register holding their state, so that they never leave X"""

import sys

from netlist_cells import instances


def main():
    if len(sys.argv) != 4:
        print("usage: hold_register.py NETLIST COPY REGISTER")
        return 2
    source, copy, register = sys.argv[1:]
    with open(source) as netlist:
        text = netlist.read()

    # Each flop gets its D pin from an inverter on its own QN, which removes its reset and every load.
    pieces = []
    position = 0
    held = 0
    for match, cell, name, pins in instances(text):
        if not name.lstrip("\\").startswith(register + "[") and name.lstrip("\\") != register:
            continue
        if "D" not in pins or "QN" not in pins:
            continue
        body = match.group(0)
        net = "four_state_hold_%d" % held
        start = body.index(".D(")
        end = body.index(")", body.index(pins["D"], start) + len(pins["D"]))
        body = body[:start] + ".D(" + net + body[end:]
        pieces.append(text[position:match.start()])
        pieces.append("  wire %s;\n" % net)
        pieces.append(body)
        pieces.append("\n  INVx1_ASAP7_75t_R four_state_hold_inverter_%d (.A(%s ), .Y(%s));" % (held, pins["QN"], net))
        position = match.end()
        held += 1
        print("hold_register: %s %s held" % (cell, name))
    pieces.append(text[position:])

    if held == 0:
        print("hold_register: no flop of %s found in %s" % (register, source))
        return 1
    with open(copy, "w") as output:
        output.write("".join(pieces))
    print("hold_register: %d flops held in %s" % (held, copy))
    return 0


if __name__ == "__main__":
    sys.exit(main())
