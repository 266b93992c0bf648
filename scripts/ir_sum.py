#!/usr/bin/env python3
"""Static IR drop of each tile placement, summed over both levels."""

import argparse
import csv
import re
import sys


class ReadError(Exception):
    pass


def supply_volts(log):
    try:
        with open(log) as handle:
            text = handle.read()
    except OSError as error:
        raise ReadError(str(error))
    match = re.search(r"Supply voltage\s*:\s*([-+0-9.eE]+)\s*V", text)
    if not match:
        raise ReadError(f"{log}: no supply voltage line")
    return float(match.group(1))


def voltages(path):
    """Yield (instance, terminal, volts) from a sign-off voltage table."""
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
                yield row[0], row[1], float(row[-1])
            except ValueError:
                raise ReadError(f"{path}:{number}: unparsed voltage {row[-1]!r}")


def drop(rail, volts, supply):
    return supply - volts if rail == "VDD" else volts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-ir", required=True)
    parser.add_argument("--tile-ir", required=True)
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--power-scale", type=float, required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    args = parser.parse_args()

    # Read the supply and each level's worst drops
    try:
        supply = supply_volts(f"{args.top_ir}/VDD.log")
        tile_supply = supply_volts(f"{args.tile_ir}/VDD.log")
        if abs(supply - tile_supply) > 1e-6:
            raise ReadError(f"the levels were analyzed at {supply} V and {tile_supply} V")
        tile_worst = {}
        top_worst = {}
        for rail in args.rails:
            print(f"reading {args.tile_ir}/{rail}.voltage.csv")
            tile_worst[rail] = max(drop(rail, volts, supply)
                                   for _, _, volts in voltages(f"{args.tile_ir}/{rail}.voltage.csv"))
            print(f"reading {args.top_ir}/{rail}.voltage.csv")
            for instance, terminal, volts in voltages(f"{args.top_ir}/{rail}.voltage.csv"):
                if instance in args.instances and terminal == rail:
                    key = (instance, rail)
                    top_worst[key] = max(top_worst.get(key, 0.0), drop(rail, volts, supply))
    except (ReadError, ValueError) as error:
        print(f"FAIL ir sum: cannot run, {error}")
        return 2

    # Sum the levels at each placement and scale to the limit's power
    missing = [f"{instance} {rail}" for instance in args.instances for rail in args.rails
               if (instance, rail) not in top_worst]
    if missing:
        print(f"FAIL ir sum: cannot run, the top's table has no {rail} pin of {', '.join(missing)}")
        return 2
    limit = supply * args.limit_pct / 100.0
    print(f"supply {supply:.3f} V, limit {args.limit_pct}% = {limit * 1000:.1f} mV at {args.power_scale} times the analyzed power")
    print(f"{'placement':10} {'rail':4} {'top mV':>8} {'tile mV':>8} {'sum mV':>8} {'scaled mV':>10} {'scaled %':>9}")
    worst = None
    failed = 0
    for instance in args.instances:
        for rail in args.rails:
            top = top_worst[(instance, rail)]
            total = top + tile_worst[rail]
            scaled = total * args.power_scale
            percent = 100.0 * scaled / supply
            flag = "" if scaled <= limit else "  over"
            print(f"{instance:10} {rail:4} {top * 1000:8.2f} {tile_worst[rail] * 1000:8.2f} "
                  f"{total * 1000:8.2f} {scaled * 1000:10.2f} {percent:8.2f}%{flag}")
            if scaled > limit:
                failed = 1
            if worst is None or scaled > worst[0]:
                worst = (scaled, percent, instance, rail)
    scaled, percent, instance, rail = worst
    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict} ir sum: worst {instance} {rail} {scaled * 1000:.2f} mV ({percent:.2f}%), limit {args.limit_pct}%")
    return failed


if __name__ == "__main__":
    sys.exit(main())
