"""Name the cell behind each given output port of a netlist, through buffers and inverters"""

import re
import sys

from netlist_cells import OUTPUT_PINS, assignments, instances

PASSING = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_75t_")


def main():
    if len(sys.argv) < 3:
        print("usage: trace_driver.py NETLIST PORT...")
        return 2
    with open(sys.argv[1]) as netlist:
        text = netlist.read()

    drivers = {}
    for _, cell, name, pins in instances(text):
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (cell, name, pins)
    aliases = assignments(text)
    if not drivers:
        print("trace_driver: no cell instances found in " + sys.argv[1])
        return 1

    status = 0
    for port in sys.argv[2:]:
        net = port
        passed = []
        while True:
            if net in aliases:
                net = aliases[net]
                continue
            if net not in drivers:
                print("trace_driver: %s is driven by no cell (net %s)" % (port, net))
                status = 1
                break
            cell, name, pins = drivers[net]
            if PASSING.match(cell) and "A" in pins and len(passed) < 64:
                passed.append(cell)
                net = pins["A"]
                continue
            inverting = sum(1 for item in passed if item.startswith("INV"))
            print("trace_driver: %s <- %s %s through %d buffers and %d inverters" %
                  (port, cell, name, len(passed) - inverting, inverting))
            break
    return status


if __name__ == "__main__":
    sys.exit(main())
