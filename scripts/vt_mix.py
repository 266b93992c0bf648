#!/usr/bin/env python3
"""Threshold voltage mix of a final netlist."""

import argparse
import re
import sys

from netlist import NetlistError, read

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    args = parser.parse_args()

    # Count the level's own cells by flavour
    print(f"reading {args.netlist}")
    try:
        modules = read([args.netlist])
    except (OSError, NetlistError) as error:
        print(f"FAIL vt mix {args.top}: cannot run, {error}")
        return 2
    if args.top not in modules:
        print(f"FAIL vt mix {args.top}: cannot run, no module {args.top} in {args.netlist}")
        return 2
    counts = {}
    others = {}
    for cell, name, _ in modules[args.top].instances:
        if cell == "assign" or PHYSICAL.match(cell):
            continue
        match = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", cell)
        if match:
            flavour = FLAVOURS[match.group(1)]
            counts[flavour] = counts.get(flavour, 0) + 1
        else:
            others[cell] = others.get(cell, 0) + 1

    # Leave hardened blocks out, since each is counted at its own level
    unknown = {cell: count for cell, count in others.items() if cell not in modules and cell != "hdu_tile"}
    if unknown:
        print(f"FAIL vt mix {args.top}: cannot run, cells of no known flavour: {unknown}")
        return 2
    for cell, count in others.items():
        print(f"{count} instances of {cell} left to their own level")
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL vt mix {args.top}: cannot run, no kit cells")
        return 2
    for flavour in ("RVT", "LVT", "SLVT", "SRAM"):
        count = counts.get(flavour, 0)
        print(f"{flavour:5} {count:7d} {100.0 * count / total:6.2f}%")
    share = 100.0 * counts.get("SLVT", 0) / total
    verdict = "PASS" if share <= args.limit_pct else "FAIL"
    print(f"{verdict} vt mix {args.top}: SLVT {share:.2f}% of {total} cells, limit {args.limit_pct}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
