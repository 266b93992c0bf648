#!/usr/bin/env python3
"""Static IR drop of each tile placement from the flat analysis."""

import argparse
import csv
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from bumps import bump_sites, read_grid  # noqa: E402
from ir_flat import ReadError, plain, supply_volts  # noqa: E402


def drops(path, rail, supply):
    """Worst drop of each instance in a voltage table."""
    found = {}
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise ReadError(str(error))
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or header[0] != "Instance" or header[-1] != "Voltage":
            raise ReadError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(header):
                raise ReadError(f"{path}:{number}: unparsed row {row}")
            try:
                volts = float(row[-1])
            except ValueError:
                raise ReadError(f"{path}:{number}: unparsed voltage {row[-1]!r}")
            drop = supply - volts if rail == "VDD" else volts
            name = plain(row[0])
            found[name] = max(found.get(name, drop), drop)
    if not found:
        raise ReadError(f"{path}: no pins")
    return found


def placements(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
        return [(row["instance"], float(row["x_um"]), float(row["y_um"]),
                 float(row["width_um"]), float(row["height_um"])) for row in rows]
    except (OSError, KeyError, ValueError) as error:
        raise ReadError(f"{path}: {error}")


def die_size(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(word) for word in line.replace("(", " ").replace(")", " ").split()[1:5]]
                return (numbers[2] - numbers[0]) / units, (numbers[3] - numbers[1]) / units
    raise ReadError(f"{path}: no die area")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", required=True, help="folder of the flat analysis")
    parser.add_argument("--tile-ir", required=True, help="the tile's own IR run, fed at its pins")
    parser.add_argument("--top-ir", help="the top's IR run with lumped tiles, for the per-placement sum")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--bumps", required=True, help="bump file, whose header gives the pitch and pad")
    parser.add_argument("--power-scale", type=float, required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    args = parser.parse_args()

    # Read the flat solution, the tile's own and the lumped top's
    try:
        supply = supply_volts(f"{args.tile_ir}/VDD.log")
        tiles = placements(f"{args.flat}/placements.tsv")
        width, height = die_size(f"{args.flat}/flat.def")
        pitch, pad = read_grid(args.bumps)
        flat, local, lumped = {}, {}, {}
        for rail in args.rails:
            print(f"reading {args.flat}/{rail}.voltage.csv")
            flat[rail] = drops(f"{args.flat}/{rail}.voltage.csv", rail, supply)
            print(f"reading {args.tile_ir}/{rail}.voltage.csv")
            local[rail] = drops(f"{args.tile_ir}/{rail}.voltage.csv", rail, supply)
            if args.top_ir:
                print(f"reading {args.top_ir}/{rail}.voltage.csv")
                lumped[rail] = drops(f"{args.top_ir}/{rail}.voltage.csv", rail, supply)
    except (ReadError, OSError, ValueError) as error:
        print(f"FAIL ir placements: cannot run, {error}")
        return 2

    bumps = bump_sites(width, height, pitch, pad)

    limit = supply * args.limit_pct / 100.0
    print(f"supply {supply:.3f} V, limit {args.limit_pct}% = {limit * 1000:.1f} mV at {args.power_scale} times "
          f"the analyzed power; drops in mV at the analyzed power unless scaled")
    print(f"{'placement':10} {'rail':4} {'bumps':>5} {'nearest bump dx, dy':>20} {'top':>6} {'tile':>6} "
          f"{'flat':>6} {'scaled':>7} {'scaled %':>8}" + (f" {'sum %':>6}" if lumped else ""))
    worst = None
    failed = 0
    for name, x, y, tile_width, tile_height in tiles:
        centre = (x + tile_width / 2, y + tile_height / 2)
        for rail in args.rails:
            # Split the flat drop of each tile cell into its own drop and the drop at the tile's pins
            prefix = f"{name}/"
            cells = {cell[len(prefix):]: drop for cell, drop in flat[rail].items() if cell.startswith(prefix)}
            if not cells:
                print(f"FAIL ir placements: cannot run, the flat {rail} table has no cell of {name}")
                return 2
            unmatched = [cell for cell in cells if cell not in local[rail]]
            if unmatched:
                print(f"FAIL ir placements: cannot run, {len(unmatched)} cells of {name} are not in the tile's "
                      f"{rail} table, such as {unmatched[0]}")
                return 2
            total = max(cells.values())
            top = max(drop - local[rail][cell] for cell, drop in cells.items())
            tile = max(local[rail].values())

            # Place the rail's bumps against the tile
            over = [bump for bump in bumps[rail] if x <= bump[0] <= x + tile_width and y <= bump[1] <= y + tile_height]
            nearest = min(bumps[rail], key=lambda bump: math.hypot(bump[0] - centre[0], bump[1] - centre[1]))
            offset = f"{nearest[0] - centre[0]:+6.1f}, {nearest[1] - centre[1]:+6.1f} um"

            scaled = total * args.power_scale
            percent = 100.0 * scaled / supply
            line = (f"{name:10} {rail:4} {len(over):5d} {offset:>20} {top * 1000:6.2f} {tile * 1000:6.2f} "
                    f"{total * 1000:6.2f} {scaled * 1000:7.2f} {percent:7.2f}%")
            if lumped:
                if name not in lumped[rail]:
                    print(f"FAIL ir placements: cannot run, the top's {rail} table has no pin of {name}")
                    return 2
                line += f" {100 * (lumped[rail][name] + tile) * args.power_scale / supply:5.2f}%"
            print(line + ("  over" if scaled > limit else ""))
            if scaled > limit:
                failed = 1
            if worst is None or scaled > worst[0]:
                worst = (scaled, percent, name, rail)
    scaled, percent, name, rail = worst
    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict} ir placements: worst {name} {rail} {scaled * 1000:.2f} mV ({percent:.2f}%), "
          f"limit {args.limit_pct}%")
    return failed


if __name__ == "__main__":
    sys.exit(main())
