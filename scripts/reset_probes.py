#!/usr/bin/env python3
"""Probe list of the clock divider and reset registers."""

import argparse
import re
import sys

from netlist import NetlistError, read


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--prefix", action="append", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Find the cells of the named units
    try:
        modules = read([args.netlist])
    except (OSError, NetlistError) as error:
        print(f"FAIL reset probes: cannot run, {error}")
        return 2
    if args.top not in modules:
        print(f"FAIL reset probes: cannot run, no module {args.top} in {args.netlist}")
        return 2
    probes = []
    for cell, name, connections in modules[args.top].instances:
        if cell == "assign":
            continue
        plain = name.lstrip("\\").strip()
        if any(plain.startswith(prefix) for prefix in args.prefix) and re.match(r"^(SDF|DFF|ICG)", cell):
            pins = [pin for pin in ("CLK", "SE", "ENA", "D", "SI", "QN", "Q", "GCLK") if pin in connections]
            probes.append((plain, pins))
    if not probes:
        print(f"FAIL reset probes: no flop or clock gate under {args.prefix}")
        return 1

    # Write a task that prints their pins
    lines = ["// written by scripts/reset_probes.py from " + args.netlist,
             "function automatic void show_probes();"]
    for plain, pins in probes:
        values = ", ".join(f"dut.\\{plain} .{pin}" for pin in pins)
        text = " ".join(f"{pin}=%b" for pin in pins)
        lines.append(f'  $display("  {plain}: {text}", {values});')
    lines.append("endfunction")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{len(probes)} probes written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
