#!/usr/bin/env python3
"""Regions of worst static drop and the cells, bumps and straps under them."""

import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from bumps import bump_sites, read_grid  # noqa: E402
from ir_flat import ReadError, plain, read_def  # noqa: E402

CLASSES = [
    ("clock tree", r"^(clkbuf_|clock_|clk)"),
    ("hold buffers", r"^hold\d"),
    ("slew and load buffers", r"^(load_slew|wire|max_cap|max_length)\d"),
    ("timing repair buffers", r"^(rebuffer|split|remap)\d"),
    ("port buffers", r"^(input|output)\d"),
    ("FIFO", r"^g_port\["),
    ("column registers", r"^g_column\["),
    ("return lanes", r"^g_return\["),
    ("register file", r"^u_register_file\."),
    ("allocator", r"^u_allocator\."),
    ("event counters", r"^u_event_counters\."),
    ("reset and divider", r"^u_(reset_control|clock_divider)\."),
]
PHYSICAL = r"^(FILLER|DECAP|TAPCELL)"


def classify(name, master):
    """Class of a cell; a tile's cells are classed as the tile's own."""
    prefix = ""
    if "/" in name:
        tile, name = name.split("/", 1)
        prefix = "tile "
    if re.match(PHYSICAL, master):
        return prefix + "fill, decap and taps"
    if master.startswith("ICG"):
        return prefix + "clock tree"
    for label, pattern in CLASSES:
        if re.match(pattern, name):
            kind = "registers" if re.match(r"^(SDF|DFF)", master) else "logic"
            if label in ("FIFO", "column registers", "return lanes"):
                return f"{prefix}{label} {kind}"
            return prefix + label
    if re.match(r"^(SDF|DFF)", master):
        return prefix + "other registers"
    return prefix + "other logic"


def read_drops(path, rail, supply):
    drops = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        for row in reader:
            try:
                volts = float(row["Voltage"])
                x = float(row["X location"])
                y = float(row["Y location"])
            except (KeyError, ValueError):
                raise ReadError(f"{path}: unparsed row {row}")
            drop = supply - volts if rail == "VDD" else volts
            name = plain(row["Instance"])
            if name not in drops or drop > drops[name][0]:
                drops[name] = (drop, x, y)
    if not drops:
        raise ReadError(f"{path}: no pins")
    return drops


def read_power(path):
    power = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        for row in reader:
            if row and row[0] == "instance":
                continue
            try:
                power[plain(row[0])] = float(row[-1])
            except (IndexError, ValueError):
                raise ReadError(f"{path}: unparsed row {row}")
    return power


def straps(wires, units):
    """Straps of one net as (layer, x or y in um, vertical)."""
    found = []
    for shape in wires:
        match = re.match(r"(M\d)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+"
                         r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)", shape)
        if not match:
            continue
        layer, _, x1, y1, x2, y2 = match.groups()
        if x2 == "*" or x2 == x1:
            found.append((layer, int(x1) / units, True, int(y1) / units, (int(y1) if y2 == "*" else int(y2)) / units))
        else:
            found.append((layer, int(y1) / units, False, int(x1) / units, int(x2) / units))
    return found


def regions(drops, bin_um, share):
    """Connected groups of bins whose worst drop is within the share of the rail's worst."""
    worst = max(drop for drop, _, _ in drops.values())
    bins = defaultdict(float)
    for drop, x, y in drops.values():
        key = (int(x // bin_um), int(y // bin_um))
        bins[key] = max(bins[key], drop)
    hot = {key for key, drop in bins.items() if drop >= share * worst}
    groups = []
    while hot:
        stack = [hot.pop()]
        group = set(stack)
        while stack:
            column, row = stack.pop()
            for step_x in (-1, 0, 1):
                for step_y in (-1, 0, 1):
                    neighbour = (column + step_x, row + step_y)
                    if neighbour in hot:
                        hot.remove(neighbour)
                        group.add(neighbour)
                        stack.append(neighbour)
        groups.append(group)
    return sorted(groups, key=lambda group: -max(bins[key] for key in group)), bins, worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--voltages", required=True, help="folder with RAIL.voltage.csv")
    parser.add_argument("--def", dest="def_file", required=True, help="layout DEF, for cells and straps")
    parser.add_argument("--power", required=True, help="power per instance, tab separated, watts last")
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--bin", type=float, default=10.0, help="bin side in um")
    parser.add_argument("--share", type=float, default=0.9, help="share of the worst drop that counts as hot")
    parser.add_argument("--regions", type=int, default=3)
    parser.add_argument("--skip", default="hdu_tile", help="macro whose instances are left out")
    args = parser.parse_args()

    try:
        print(f"reading {args.def_file}")
        design = read_def(args.def_file)
        units = design["units"]
        masters = {plain(name): master for name, master, *_ in design["components"]}
        power = read_power(args.power)
        pitch, pad = read_grid(args.bumps)
        die = design["die"]
        sites = bump_sites((die[2] - die[0]) / units, (die[3] - die[1]) / units, pitch, pad)
        rails = {}
        for rail in args.rails:
            print(f"reading {args.voltages}/{rail}.voltage.csv")
            rails[rail] = read_drops(f"{args.voltages}/{rail}.voltage.csv", rail, args.supply)
    except (ReadError, OSError, ValueError) as error:
        print(f"FAIL ir hotspots: cannot run, {error}")
        return 2

    for rail, drops in rails.items():
        # Leave out the nodes at which the top's analysis lumps a tile's current
        lumped = {name: drops.pop(name) for name in list(drops) if masters.get(name) == args.skip}
        groups, bins, worst = regions(drops, args.bin, args.share)
        print(f"\n{rail}: worst drop {worst * 1000:.2f} mV ({100 * worst / args.supply:.2f}%), "
              f"{len(groups)} regions within {100 * args.share:.0f}% of it, {args.bin:g} um bins")
        if lumped:
            name = max(lumped, key=lambda name: lumped[name][0])
            print(f"  {len(lumped)} {args.skip} instances are single nodes, left out; the worst is {name} at "
                  f"{lumped[name][0] * 1000:.2f} mV ({lumped[name][1]:.1f} {lumped[name][2]:.1f})")
        rail_straps = straps(design["wires"][rail], units)
        bumps = sites[rail]
        for number, group in enumerate(groups[: args.regions], start=1):
            low_x = min(column for column, _ in group) * args.bin
            high_x = (max(column for column, _ in group) + 1) * args.bin
            low_y = min(row for _, row in group) * args.bin
            high_y = (max(row for _, row in group) + 1) * args.bin
            inside = [name for name, (_, x, y) in drops.items() if low_x <= x < high_x and low_y <= y < high_y]
            peak_name = max(inside, key=lambda name: drops[name][0])
            peak, peak_x, peak_y = drops[peak_name]
            print(f"  region {number}: x {low_x:.0f} to {high_x:.0f} um, y {low_y:.0f} to {high_y:.0f} um, "
                  f"peak {peak * 1000:.2f} mV at ({peak_x:.1f} {peak_y:.1f}) on {peak_name}")

            # Sum the cells in the region by class
            totals = defaultdict(lambda: [0, 0.0])
            for name in inside:
                master = masters.get(name)
                if master is None or master == args.skip:
                    continue
                label = classify(name, master)
                totals[label][0] += 1
                totals[label][1] += power.get(name, 0.0)
            area = (high_x - low_x) * (high_y - low_y)
            region_power = sum(watts for _, watts in totals.values())
            print(f"    cells: {sum(count for count, _ in totals.values())}, {region_power * 1000:.3f} mW, "
                  f"{region_power * 1e3 / area * 1e4:.2f} mW per 100 x 100 um")
            for label, (count, watts) in sorted(totals.items(), key=lambda item: -item[1][1]):
                if watts <= 0:
                    continue
                print(f"      {label:32} {count:6d} cells {watts * 1000:8.3f} mW "
                      f"{100 * watts / max(region_power, 1e-30):5.1f}%")

            # Name the nearest feeds of the rail
            nearest = sorted(bumps, key=lambda bump: math.hypot(bump[0] - peak_x, bump[1] - peak_y))[:2]
            for bump_x, bump_y in nearest:
                print(f"    {rail} bump at ({bump_x:.1f} {bump_y:.1f}), "
                      f"{math.hypot(bump_x - peak_x, bump_y - peak_y):.1f} um from the peak")
            for layer in ("M7", "M8", "M9"):
                crossing = [strap for strap in rail_straps if strap[0] == layer and
                            ((strap[2] and low_x <= strap[1] <= high_x and strap[3] <= high_y and strap[4] >= low_y) or
                             (not strap[2] and low_y <= strap[1] <= high_y and strap[3] <= high_x and strap[4] >= low_x))]
                along = [strap for strap in rail_straps if strap[0] == layer]
                if not along:
                    continue
                closest = min(along, key=lambda strap: abs(strap[1] - (peak_x if strap[2] else peak_y)))
                print(f"    {layer}: {len(crossing)} {rail} straps cross the region; nearest to the peak at "
                      f"{'x' if closest[2] else 'y'} = {closest[1]:.2f} um, "
                      f"{abs(closest[1] - (peak_x if closest[2] else peak_y)):.2f} um away")
    return 0


if __name__ == "__main__":
    sys.exit(main())
