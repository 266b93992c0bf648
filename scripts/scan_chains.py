#!/usr/bin/env python3
"""Scan chain trace through the final netlists."""

import argparse
import re
import sys

from netlist import NetlistError, read

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def bits(expression, declared):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = [part.strip() for part in expression[1:-1].split(",")]
        return [bit for part in parts for bit in bits(part, declared)]
    match = re.match(r"^([A-Za-z_][\w$]*)\[(\d+):(\d+)\]$", expression)
    if match:
        name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    if expression in declared and declared[expression] > 1:
        width = declared[expression]
        return [f"{expression}[{index}]" for index in range(width - 1, -1, -1)]
    return [expression.rstrip()]


class Design:
    def __init__(self, modules, top):
        self.parent = {}
        self.loads = {}
        self.cells = {}
        self.modules = modules
        self.flatten(top, "")

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def flatten(self, name, prefix):
        module = self.modules[name]
        declared = {port: width for port, (_, width) in module.ports.items()}
        for cell, instance, connections in module.instances:
            if cell == "assign":
                left, right = [side.strip() for side in connections.split("=", 1)]
                for a, b in zip(bits(left, declared), bits(right, declared)):
                    self.join(prefix + a, prefix + b)
                continue
            path = prefix + instance.lstrip("\\").rstrip()
            if cell in self.modules:
                child = self.modules[cell]
                for pin, expression in connections.items():
                    width = child.ports[pin][1]
                    inner = [pin] if width == 1 else [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]
                    outer = bits(expression, declared)
                    if expression.strip() == "":
                        continue
                    if len(outer) != len(inner):
                        raise NetlistError(f"{path}.{pin}: {len(outer)} bits for a port of {len(inner)}")
                    for a, b in zip(inner, outer):
                        self.join(f"{path}/{a}", prefix + b)
                self.flatten(cell, path + "/")
                continue
            self.cells[path] = (cell, {pin: prefix + net for pin, net in connections.items() if net})

    def index_loads(self):
        for path, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS:
                    self.loads.setdefault(self.find(net), []).append((path, pin))

    def next_stage(self, net, ends):
        """Follow buffers and inverters from a net to the next scan input or chain end."""
        found = []
        frontier = [(self.find(net), 0, [])]
        while frontier:
            current, inversions, route = frontier.pop()
            if current in ends:
                found.append(("end", ends[current], inversions, route))
            for path, pin in self.loads.get(current, []):
                cell, pins = self.cells[path]
                if cell.startswith("SDF") and pin == "SI":
                    found.append(("flop", path, inversions, route))
                elif re.match(r"^(BUF|HB)", cell) and pin == "A":
                    frontier.append((self.find(pins["Y"]), inversions, route + [path]))
                elif cell.startswith("INV") and pin == "A":
                    frontier.append((self.find(pins["Y"]), inversions + 1, route + [path]))
        return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--case", help="lines of chain, length change and polarity change to apply to the table")
    args = parser.parse_args()

    # Flatten the levels into one net graph
    for path in args.netlist:
        print(f"reading {path}")
    try:
        modules = read(args.netlist)
        if args.top not in modules:
            raise NetlistError(f"no module {args.top}")
        design = Design(modules, args.top)
    except (OSError, NetlistError) as error:
        print(f"FAIL scan trace: cannot run, {error}")
        return 2
    design.index_loads()
    flops = sum(1 for cell, _ in design.cells.values() if cell.startswith("SDF"))
    print(f"{len(design.cells)} cells, {flops} scan flops")

    # Walk each chain from its input port to its output port
    ends = {design.find(f"scan_out[{index}]"): index for index in range(args.chains)}
    table = []
    failed = 0
    visited = set()
    for index in range(args.chains):
        net = f"scan_in[{index}]"
        length = 0
        inversions = 0
        while True:
            stages = design.next_stage(net, ends)
            if len(stages) != 1:
                where = f"after {length} flops" if length else "at its input"
                print(f"FAIL scan chain {index}: {len(stages)} continuations {where} ({[stage[1] for stage in stages][:4]})")
                failed = 1
                break
            kind, target, route_inversions, _ = stages[0]
            inversions += route_inversions
            if kind == "end":
                if target != index:
                    print(f"FAIL scan chain {index}: ends at scan_out[{target}]")
                    failed = 1
                break
            if target in visited:
                print(f"FAIL scan chain {index}: {target} is already in a chain")
                failed = 1
                break
            visited.add(target)
            length += 1
            inversions += 1
            cell, pins = design.cells[target]
            if "QN" not in pins and "Q" not in pins:
                print(f"FAIL scan chain {index}: {target} ({cell}) has no output")
                failed = 1
                break
            if "Q" in pins:
                inversions -= 1
            net = pins.get("QN", pins.get("Q"))
        table.append((index, length, inversions % 2))
        print(f"chain {index:2d}: {length:5d} flops, {'inverting' if inversions % 2 else 'not inverting'}")

    # Misstate chains on purpose for a bad case
    if args.case:
        with open(args.case) as handle:
            for line in handle:
                words = line.split("#")[0].split()
                if not words:
                    continue
                chain, change, flip = (int(word) for word in words)
                index, length, inverted = table[chain]
                table[chain] = (index, length + change, inverted ^ flip)
                print(f"case: chain {chain} taken as {length + change} flops, polarity flipped {flip}")

    # Write the table for the shift simulation
    with open(args.table, "w") as handle:
        handle.write(f"// written by scripts/scan_chains.py from {' '.join(args.netlist)}\n")
        for index, length, inverted in table:
            handle.write(f"{length * 2 + inverted:x}\n")
    print(f"table written to {args.table}")
    if len(visited) != flops:
        print(f"FAIL scan trace: {flops - len(visited)} scan flops are in no chain")
        failed = 1
    if failed:
        print("FAIL scan trace")
        return 1
    print(f"PASS scan trace: {args.chains} chains, {len(visited)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
