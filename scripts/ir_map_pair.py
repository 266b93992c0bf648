#!/usr/bin/env python3
"""IR drop maps of one rail before and after a change, on one colour scale"""

import argparse
import os
import subprocess
import sys

from ir_map import read_points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="NET.voltage.csv of the run before")
    parser.add_argument("after", help="NET.voltage.csv of the run after")
    parser.add_argument("before_png")
    parser.add_argument("after_png")
    parser.add_argument("--rail", choices=["VDD", "VSS"], required=True)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--width", type=int, default=300)
    parser.add_argument("--bin", type=int, default=6)
    arguments = parser.parse_args()

    # Take the worse of the two maps as full red
    worst = 0.0
    for path in (arguments.before, arguments.after):
        points = read_points(path, arguments.rail, arguments.supply)
        worst = max(worst, max(drop for _, _, drop in points))
    if worst <= 0:
        raise SystemExit(f"ir_map_pair: no drop on {arguments.rail}")
    print(f"ir_map_pair: {arguments.rail} red at {worst * 1000:.2f} mV for both maps")

    # Draw both maps at that scale
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "ir_map.py")
    for source, picture in ((arguments.before, arguments.before_png), (arguments.after, arguments.after_png)):
        command = [sys.executable, script, source, picture, "--rail", arguments.rail,
                   "--supply", str(arguments.supply), "--width", str(arguments.width),
                   "--bin", str(arguments.bin), "--scale-mv", f"{worst * 1000:.4f}"]
        result = subprocess.run(command)
        if result.returncode != 0:
            raise SystemExit(f"ir_map_pair: ir_map.py failed on {source}")


if __name__ == "__main__":
    sys.exit(main())
