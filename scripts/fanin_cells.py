"""Count the cells in the fan-in cones of a netlist's registers.

Walks back from each matching register's D pin to registers, clock gates and
ports, and counts each combinational cell once. It sizes an ECO that would
copy the changed registers' cones from a new synthesis.
"""

import argparse
import re
import sys

import netlist

OUTPUTS = ("Y", "QN", "Q", "CON", "SN", "GCLK", "L", "H")
STOPS = ("DFF", "SDF", "ICG")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--registers", required=True, help="regular expression on register instance names")
    args = parser.parse_args()

    modules = netlist.read([args.netlist])
    if args.top not in modules:
        print(f"fanin cells: no module {args.top} in {args.netlist}")
        return 2
    drivers = {}
    cells = {}
    for kind, name, pins in modules[args.top].instances:
        if kind == "assign":
            continue
        cells[name] = (kind, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name

    cone = set()
    pending = []
    registers = [name for name, (kind, pins) in cells.items() if re.search(args.registers, name) and "D" in pins]
    if not registers:
        print(f"fanin cells: no register matches {args.registers}")
        return 2
    for name in registers:
        pending.append(cells[name][1]["D"])
    while pending:
        net = pending.pop()
        name = drivers.get(net)
        if name is None or name in cone or cells[name][0].startswith(STOPS):
            continue
        cone.add(name)
        pending.extend(net for pin, net in cells[name][1].items() if pin not in OUTPUTS)
    print(f"fanin cells: {len(registers)} registers, {len(cone)} cells in their fan-in cones")
    return 0


if __name__ == "__main__":
    sys.exit(main())
