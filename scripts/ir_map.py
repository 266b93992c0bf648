#!/usr/bin/env python3
"""IR drop map of one rail"""

import argparse
import csv
import struct
import sys
import zlib


def read_points(path, rail, supply, prefix=""):
    points = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        for row in reader:
            if not row.get("Instance", "").startswith(prefix):
                continue
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (KeyError, ValueError) as error:
                raise SystemExit(f"ir_map: cannot read {path}: {error}")
            drop = supply - volts if rail == "VDD" else volts
            points.append((x, y, drop))
    if not points:
        raise SystemExit(f"ir_map: {path} holds no points{' of ' + prefix if prefix else ''}")
    return points


# Map 0..1 to blue, green, yellow, red
def colour(value):
    stops = [(0.0, (20, 40, 160)), (0.33, (30, 170, 90)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    value = min(max(value, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", help="NET.voltage.csv of a sign-off run")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--rail", choices=["VDD", "VSS"], required=True)
    parser.add_argument("--supply", type=float, default=0.7, help="supply in volts")
    parser.add_argument("--width", type=int, default=400, help="picture width in pixels")
    parser.add_argument("--scale-mv", type=float, default=0.0, help="drop at full red; 0 takes the worst")
    parser.add_argument("--shared", nargs="+", default=[], metavar="CSV",
                        help="other voltage tables of the rail to be compared on the same scale: red at the worst of all")
    parser.add_argument("--prefix", default="", help="only instances whose names start with this, such as u_tile3/")
    parser.add_argument("--bin", type=int, default=4, help="pixels a side of one bin")
    arguments = parser.parse_args()

    # Bin the worst drop of each pixel
    points = read_points(arguments.voltages, arguments.rail, arguments.supply, arguments.prefix)
    x_low = min(p[0] for p in points)
    x_high = max(p[0] for p in points)
    y_low = min(p[1] for p in points)
    y_high = max(p[1] for p in points)
    span_x = max(x_high - x_low, 1e-6)
    span_y = max(y_high - y_low, 1e-6)
    width = max(1, arguments.width // arguments.bin)
    height = max(1, round(width * span_y / span_x))
    grid = [[None] * width for _ in range(height)]
    for x, y, drop in points:
        column = min(width - 1, int((x - x_low) / span_x * width))
        row = min(height - 1, int((y_high - y) / span_y * height))
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop

    # Colour against the scale, empty pixels dark
    worst = max(p[2] for p in points)
    shared = [max(p[2] for p in read_points(path, arguments.rail, arguments.supply, arguments.prefix))
              for path in arguments.shared]
    scale = arguments.scale_mv / 1000.0 if arguments.scale_mv > 0 else max([worst] + shared)
    pixels = []
    for row in grid:
        line = []
        for drop in row:
            line.extend([(0, 0, 0) if drop is None else colour(drop / scale)] * arguments.bin)
        pixels.extend([line] * arguments.bin)
    width *= arguments.bin
    height *= arguments.bin
    write_png(arguments.output, width, height, pixels)
    print(f"ir_map: {arguments.rail} worst drop {worst * 1000:.2f} mV "
          f"({100 * worst / arguments.supply:.3f}% of {arguments.supply} V), "
          f"red at {scale * 1000:.2f} mV, {len(points)} points, {width} x {height} px -> {arguments.output}")


if __name__ == "__main__":
    sys.exit(main())
