"""Draw the cells around an ECO's new cells, with the new ones marked.

Reads the placed components of a DEF and the cells' sizes from LEF, frames
the new cells with a margin, and writes a PNG in which new cells are red,
the registers that they feed or read are blue, fill is dark and every other
cell is grey.
"""

import argparse
import re
import sys

from ir_map import fill, write_png
from ir_map_font import draw_text

NEW = (220, 40, 40)
REGISTER = (40, 90, 220)
CELL = (170, 170, 170)
FILLER = (70, 70, 70)
BACKGROUND = (30, 30, 30)
TEXT = (255, 255, 255)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_components(path):
    units = 1000.0
    components = []
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = float(match.group(1))
    for statement in text.split(";"):
        if re.search(r"^\s*COMPONENTS\s+\d+", statement, re.M):
            inside = True
            statement = statement.split("\n", 2)[-1]
        if re.search(r"^\s*END COMPONENTS", statement, re.M):
            break
        if not inside:
            continue
        found = pattern.search(statement.replace("\n", " "))
        if found:
            name, master, x, y, orientation = found.groups()
            components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orientation))
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--new", required=True, help="regular expression on the new cells' names")
    parser.add_argument("--registers", default="^$", help="regular expression on registers to show in blue")
    parser.add_argument("--margin", type=float, default=8.0, help="um around the new cells")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--title", default="", help="title, in which {new} stands for the count of new cells")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    components = read_components(args.def_file)
    new = [item for item in components if re.search(args.new, item[0])]
    if not new:
        print(f"eco picture: no component matches {args.new} in {args.def_file}")
        return 2
    missing = sorted({item[1] for item in components if item[1] not in sizes})
    if missing:
        print(f"eco picture: no LEF size for {', '.join(missing[:5])}")
        return 2
    left = min(x for _, _, x, _, _ in new) - args.margin
    bottom = min(y for _, _, _, y, _ in new) - args.margin
    right = max(x + sizes[master][0] for _, master, x, _, _ in new) + args.margin
    top = max(y + sizes[master][1] for _, master, _, y, _ in new) + args.margin
    scale = args.width / (right - left)
    banner = 50
    height = int((top - bottom) * scale) + banner
    pixels = [[BACKGROUND] * args.width for _ in range(height)]

    def box(x, y, master):
        width, tall = sizes[master]
        return (int((x - left) * scale), banner + int((top - y - tall) * scale),
                int((x + width - left) * scale) - 1, banner + int((top - y) * scale) - 1)

    counts = {"new": 0, "registers": 0, "other": 0}
    for name, master, x, y, _ in components:
        if x + sizes[master][0] < left or x > right or y + sizes[master][1] < bottom or y > top:
            continue
        if re.search(args.new, name):
            continue
        if re.match(r"^(FILLER|DECAP|TAPCELL)", master):
            paint = FILLER
        elif re.search(args.registers, name):
            paint = REGISTER
            counts["registers"] += 1
        else:
            paint = CELL
            counts["other"] += 1
        x0, y0, x1, y1 = box(x, y, master)
        fill(pixels, x0, y0, x1, y1, paint)
    # Draw the new cells two pixels wider on each side, so that they stand out at this scale
    for name, master, x, y, _ in new:
        x0, y0, x1, y1 = box(x, y, master)
        fill(pixels, x0 - 2, y0 - 2, x1 + 2, y1 + 2, NEW)
        counts["new"] += 1
    title = (args.title or "{new} new cells").replace("{new}", str(counts["new"]))
    draw_text(pixels, 8, 6, title, 2, TEXT)
    legend = "red: new   blue: registers   grey: other cells   dark: fill"
    draw_text(pixels, 8, 28, legend, 2, TEXT)
    write_png(args.output, args.width, height, pixels)
    print(f"eco picture: {args.output}, {counts['new']} new cells, {counts['registers']} registers and "
          f"{counts['other']} other cells within {left:.1f} {bottom:.1f} {right:.1f} {top:.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
