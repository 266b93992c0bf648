#!/usr/bin/env python3
"""IR drop map of one rail"""

import argparse
import csv
import math
import struct
import sys
import tomllib
import zlib

from ir_map_font import GLYPHS, HEIGHT, draw_text, text_width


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


# Feed points of one pad lie up to 10 um apart, and pads of a rail 70 um or more
GROUP_UM = 12.0

# Bump sites of a placement count up to 5% of its span beyond its edges
WINDOW_MARGIN = 0.05

BAND = (40, 40, 40)
INK = (235, 235, 235)
OWN_BUMP = (255, 255, 255)
OTHER_BUMP = (150, 150, 150)


# Group feed points into sites
def group_sites(feeds):
    groups = []
    for x, y in feeds:
        near = [group for group in groups
                if any(abs(x - gx) <= GROUP_UM and abs(y - gy) <= GROUP_UM for gx, gy in group)]
        merged = [(x, y)]
        for group in near:
            merged.extend(group)
            groups.remove(group)
        groups.append(merged)
    return [(min(gx for gx, _ in group), min(gy for _, gy in group),
             max(gx for gx, _ in group), max(gy for _, gy in group)) for group in groups]


def read_bump_sites(path):
    try:
        with open(path, "rb") as handle:
            table = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise SystemExit(f"ir_map: cannot read bumps {path}: {error}")
    power = table.get("power")
    sources = power.get("sources") if isinstance(power, dict) else None
    if not isinstance(sources, dict):
        raise SystemExit(f"ir_map: {path} has no power.sources")
    sites = {}
    for rail in ("VDD", "VSS"):
        feeds = sources.get(rail)
        if not isinstance(feeds, list) or not feeds:
            raise SystemExit(f"ir_map: {path} has no power.sources.{rail}")
        try:
            sites[rail] = group_sites([(float(x), float(y)) for _, x, y in feeds])
        except (TypeError, ValueError) as error:
            raise SystemExit(f"ir_map: bad entry in power.sources.{rail} of {path}: {error}")
    return sites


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


# Fill a box clipped to the picture
def fill(pixels, left, top, right, bottom, paint):
    for y in range(max(0, top), min(len(pixels), bottom)):
        line = pixels[y]
        for x in range(max(0, left), min(len(line), right)):
            line[x] = paint


def outline(pixels, left, top, right, bottom, paint, thickness):
    fill(pixels, left, top, right, top + thickness, paint)
    fill(pixels, left, bottom - thickness, right, bottom, paint)
    fill(pixels, left, top, left + thickness, bottom, paint)
    fill(pixels, right - thickness, top, right, bottom, paint)


# Edge markers in black to stand out on yellow and green
def draw_marker(pixels, left, top, right, bottom, paint):
    outline(pixels, left - 1, top - 1, right + 1, bottom + 1, (0, 0, 0), 4)
    outline(pixels, left, top, right, bottom, paint, 2)


# Place four or three tick labels
def place_ticks(scale_mv, left, right, text_scale):
    for count in (4, 3):
        ticks = []
        for index in range(count):
            label = f"{scale_mv * index / (count - 1):.2f} mV"
            position = round(left + (right - 1 - left) * index / (count - 1))
            size = text_width(label, text_scale)
            start = min(max(position - size // 2, left), right - size)
            ticks.append((position, start, label))
        ends = [(start, start + text_width(label, text_scale)) for _, start, label in ticks]
        if all(ends[index][1] + 6 * text_scale <= ends[index + 1][0] for index in range(count - 1)):
            return ticks
    return None


def legend_width(legend, text_scale):
    swatches = sum(14 * text_scale for paint, _ in legend if paint)
    return swatches + sum(text_width(text, text_scale) for _, text in legend) + 18 * text_scale * (len(legend) - 1)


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
    parser.add_argument("--title", default="", help="title line above the map; the rail by default")
    parser.add_argument("--bumps", metavar="TOML",
                        help="bump table of the top whose power sources are marked; without it the map "
                             "is taken as a block fed at its supply pins")
    arguments = parser.parse_args()
    title = arguments.title or arguments.rail
    unknown = sorted(set(title) - set(GLYPHS))
    if unknown:
        raise SystemExit(f"ir_map: the title holds characters without a glyph: {''.join(unknown)!r}")
    other = "VSS" if arguments.rail == "VDD" else "VDD"
    sites = read_bump_sites(arguments.bumps) if arguments.bumps else None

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
        pixels.extend(list(line) for _ in range(arguments.bin))
    width *= arguments.bin
    height *= arguments.bin

    # Keep sites over the window
    shown = {}
    if sites is not None:
        margin_x = WINDOW_MARGIN * span_x
        margin_y = WINDOW_MARGIN * span_y
        for rail, boxes in sites.items():
            shown[rail] = [box for box in boxes
                           if x_low - margin_x <= (box[0] + box[2]) / 2 <= x_high + margin_x
                           and y_low - margin_y <= (box[1] + box[3]) / 2 <= y_high + margin_y]
        if not shown[arguments.rail]:
            raise SystemExit(f"ir_map: no {arguments.rail} bump site of {arguments.bumps} lies in the map window "
                             f"x {x_low:.1f}..{x_high:.1f} um, y {y_low:.1f}..{y_high:.1f} um "
                             f"({len(sites[arguments.rail])} in all)")

    # Frame each site's feed points
    # Use the feeds, not a 16 um square around them: they lie on the rail's own straps, 2.5 um to one
    # side of the pad centre. Draw the map's own rail last to keep it on top.
    for rail, paint in ((other, OTHER_BUMP), (arguments.rail, OWN_BUMP)):
        for box_left, box_bottom, box_right, box_top in shown.get(rail, []):
            left = math.floor((box_left - x_low) / span_x * width) - 3
            right = math.ceil((box_right - x_low) / span_x * width) + 4
            top = math.floor((y_high - box_top) / span_y * height) - 3
            bottom = math.ceil((y_high - box_bottom) / span_y * height) + 4
            draw_marker(pixels, left, top, right, bottom, paint)

    # Fit the text scale
    pad = 6
    if sites is None:
        legend = [(None, "fed at its supply pins; no bumps")]
    else:
        legend = [(OWN_BUMP, f"{arguments.rail} bump sites"), (OTHER_BUMP, f"{other} bump sites")]
    for text_scale in (2, 1):
        ticks = place_ticks(scale * 1000, pad, width - pad, text_scale)
        if ticks and max(text_width(title, text_scale), legend_width(legend, text_scale)) <= width - 2 * pad:
            break
    else:
        raise SystemExit(f"ir_map: the title, scale and legend do not fit a picture {width} px wide")

    # Lay out both bands
    title_height = 2 * pad + HEIGHT * text_scale
    bar_top = pad
    bar_bottom = bar_top + 12
    label_top = bar_bottom + 6
    legend_top = label_top + HEIGHT * text_scale + pad
    band_height = legend_top + HEIGHT * text_scale + pad
    top_band = [[BAND] * width for _ in range(title_height)]
    bottom_band = [[BAND] * width for _ in range(band_height)]

    # Draw title, bar, ticks, legend
    draw_text(top_band, pad, pad, title, text_scale, INK)
    for x in range(pad, width - pad):
        fill(bottom_band, x, bar_top, x + 1, bar_bottom, colour((x - pad) / (width - 2 * pad - 1)))
    for position, start, label in ticks:
        left = min(max(position - text_scale // 2, pad), width - pad - text_scale)
        fill(bottom_band, left, bar_bottom, left + text_scale, bar_bottom + 4, INK)
        draw_text(bottom_band, start, label_top, label, text_scale, INK)
    x = pad
    for paint, text in legend:
        if paint:
            draw_marker(bottom_band, x + 1, legend_top, x + 7 * text_scale, legend_top + 7 * text_scale - 1, paint)
            x += 14 * text_scale
        draw_text(bottom_band, x, legend_top, text, text_scale, INK)
        x += text_width(text, text_scale) + 18 * text_scale
    picture = top_band + pixels + bottom_band

    write_png(arguments.output, width, len(picture), picture)
    drawn = sum(len(boxes) for boxes in shown.values())
    print(f"ir_map: {arguments.rail} worst drop {worst * 1000:.2f} mV "
          f"({100 * worst / arguments.supply:.3f}% of {arguments.supply} V), "
          f"red at {scale * 1000:.2f} mV, {len(points)} points, {drawn} bump sites, "
          f"{width} x {len(picture)} px -> {arguments.output}")


if __name__ == "__main__":
    sys.exit(main())
