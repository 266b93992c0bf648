#!/usr/bin/env python3
"""Flat supply network of the top with every tile's own grid and cells."""

import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ir_sum import ReadError, supply_volts  # noqa: E402

MIRROR_X = {"N": "FS", "FS": "N", "FN": "S", "S": "FN"}
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(-?\d+)?\s*\)")


def cell_heights(lefs):
    heights = {}
    for path in lefs:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    heights[macro] = float(words[3])
    if not heights:
        raise ReadError(f"no cell sizes in {' '.join(lefs)}")
    return heights


def sections(path):
    """Yield (section, statement) for the DEF sections that the supply network needs."""
    keep = {"VIAS", "COMPONENTS", "SPECIALNETS"}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in keep:
                    section = words[0]
                elif words[0] in ("UNITS", "DIEAREA", "DESIGN"):
                    yield "HEADER", line.strip()
                elif words[0] == "NETS":
                    # Skip the signal nets, which hold most of the file
                    for line in handle:
                        if line.startswith("END NETS"):
                            break
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                yield section, " ".join(statement)
                statement = []


def read_def(path):
    design = {"vias": [], "components": [], "wires": {"VDD": [], "VSS": []}}
    try:
        for section, text in sections(path):
            if section == "HEADER":
                words = text.split()
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                    design["die"] = numbers[:4]
                continue
            if section == "VIAS":
                design["vias"].append(text)
            elif section == "COMPONENTS":
                match = re.match(r"-\s+(\S+)\s+(\S+).*\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                if not match:
                    raise ReadError(f"{path}: unplaced or unparsed component: {text[:120]}")
                name, master, status, x, y, orient = match.groups()
                design["components"].append((name, master, status, int(x), int(y), orient))
            elif section == "SPECIALNETS":
                net = re.match(r"-\s+(\S+)", text).group(1)
                if net not in design["wires"]:
                    continue
                for shape in re.split(r"\s(?:\+\s+ROUTED|NEW)\s", " " + text.rstrip(" ;"))[1:]:
                    design["wires"][net].append(shape.strip())
    except OSError as error:
        raise ReadError(str(error))
    if "units" not in design or "die" not in design:
        raise ReadError(f"{path}: no units or die area")
    for net, shapes in design["wires"].items():
        if not shapes:
            raise ReadError(f"{path}: no routing on supply net {net}")
    return design


# Drop the DEF escapes, since the power tables name cells without them
def plain(name):
    return name.replace("\\", "")


def via_name(text):
    return re.match(r"-\s+(\S+)", text).group(1)


def move_shape(shape, move, rename):
    """Move the points of one special wire shape, and rename its via."""
    def point(match):
        x, y, extension = match.groups()
        new_x, new_y = move(None if x == "*" else int(x), None if y == "*" else int(y))
        text = f"( {'*' if new_x is None else new_x} {'*' if new_y is None else new_y}"
        return text + (f" {extension} )" if extension else " )")

    moved = POINT.sub(point, shape)
    last = moved.split()[-1]
    if last in rename:
        moved = moved[: -len(last)] + rename[last]
    return moved


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-run", required=True, help="the top's sign-off run (layout, power)")
    parser.add_argument("--tile-run", required=True, help="the tile's sign-off run (layout, power)")
    parser.add_argument("--bumps", required=True, help="bump feed points of the top")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the cells' heights")
    parser.add_argument("--macro", default="hdu_tile")
    parser.add_argument("--source-size", type=float, default=1.6, help="side of a feed point's pin, um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        heights = cell_heights(args.lef)
        print(f"reading {args.top_run}/layout/final.def")
        top = read_def(f"{args.top_run}/layout/final.def")
        print(f"reading {args.tile_run}/layout/final.def")
        tile = read_def(f"{args.tile_run}/layout/final.def")
        if top["units"] != tile["units"]:
            raise ReadError(f"the levels' DEF units differ ({top['units']} and {tile['units']})")
        units = top["units"]
        sources = read_sources(args.bumps)
        top_power = read_power(f"{args.top_run}/power/instances.tsv")
        supply = supply_volts(f"{args.tile_run}/ir/VDD.log")
        tile_power = read_power(f"{args.tile_run}/power/instances.tsv")
    except (ReadError, OSError, ValueError) as error:
        print(f"FAIL ir flat: cannot run, {error}")
        return 2

    placements = [component for component in top["components"] if component[1] == args.macro]
    if not placements:
        print(f"FAIL ir flat: cannot run, the top has no instance of {args.macro}")
        return 2
    tile_height = tile["die"][3] - tile["die"][1]
    tile_width = tile["die"][2] - tile["die"][0]

    # Rename the tile's vias, whose names may clash with the top's
    rename = {via_name(text): "tile_" + via_name(text) for text in tile["vias"]}
    vias = list(top["vias"]) + [text.replace(via_name(text), rename[via_name(text)], 1) for text in tile["vias"]]

    # Place each tile's cells and grid where its instance stands
    components = [component for component in top["components"] if component[1] != args.macro]
    wires = {net: list(shapes) for net, shapes in top["wires"].items()}
    power = [(name, watts) for name, watts in top_power.items() if name not in {p[0] for p in placements}]
    missing = [name for name, *_ in components if plain(name) not in top_power]
    for name, _, _, origin_x, origin_y, orient in placements:
        if orient not in ("N", "FS"):
            print(f"FAIL ir flat: cannot run, {name} has orientation {orient}; only N and FS are handled")
            return 2
        mirrored = orient == "FS"

        def move(x, y, origin_x=origin_x, origin_y=origin_y, mirrored=mirrored):
            new_x = None if x is None else origin_x + x - tile["die"][0]
            if y is None:
                return new_x, None
            new_y = origin_y + (tile["die"][3] - y if mirrored else y - tile["die"][1])
            return new_x, new_y

        for cell, master, status, x, y, cell_orient in tile["components"]:
            if master not in heights:
                print(f"FAIL ir flat: cannot run, no LEF size for {master}")
                return 2
            new_x, new_y = move(x, y)
            if mirrored:
                new_y -= round(heights[master] * units)
                cell_orient = MIRROR_X[cell_orient]
            components.append((f"{name}/{cell}", master, status, new_x, new_y, cell_orient))
            if plain(cell) not in tile_power:
                missing.append(f"{name}/{cell}")
            power.append((f"{name}/{plain(cell)}", tile_power.get(plain(cell), 0.0)))
        for net in wires:
            wires[net].extend(move_shape(shape, move, rename) for shape in tile["wires"][net])
        print(f"ir flat: {name} at ({origin_x / units:.3f} {origin_y / units:.3f}) {orient}, "
              f"{len(tile['components'])} cells, {tile_width / units:.3f} x {tile_height / units:.3f} um")
    if missing:
        print(f"FAIL ir flat: cannot run, {len(missing)} cells have no power, such as {', '.join(missing[:3])}")
        return 2

    os.makedirs(args.out, exist_ok=True)
    write_def(f"{args.out}/flat.def", top, units, vias, components, wires, sources, args.source_size)
    with open(f"{args.out}/power.tsv", "w") as handle:
        for name, watts in power:
            handle.write(f"{name}\t{watts:.6e}\n")
    with open(f"{args.out}/supply.txt", "w") as handle:
        handle.write(f"{supply}\n")
    with open(f"{args.out}/placements.tsv", "w") as handle:
        handle.write("instance\tx_um\ty_um\twidth_um\theight_um\torient\n")
        for name, _, _, x, y, orient in placements:
            handle.write(f"{name}\t{x / units:.3f}\t{y / units:.3f}\t{tile_width / units:.3f}\t"
                         f"{tile_height / units:.3f}\t{orient}\n")
    total = sum(watts for _, watts in power)
    print(f"ir flat: {len(components)} cells, {total * 1000:.2f} mW, "
          f"{sum(len(points) for points in sources.values())} feed points -> {args.out}/flat.def")
    return 0


def read_sources(path):
    """Feed points of each net from the bump file."""
    sources = {}
    net = None
    with open(path) as handle:
        for line in handle:
            start = re.match(r"sources\.(\w+)\s*=", line)
            if start:
                net = start.group(1)
                sources[net] = []
                continue
            point = re.match(r'\s*\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]', line)
            if point and net:
                sources[net].append((point.group(1), float(point.group(2)), float(point.group(3))))
    for net in ("VDD", "VSS"):
        if not sources.get(net):
            raise ReadError(f"{path}: no feed points for {net}")
    return sources


def read_power(path):
    power = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None or header[0] != "instance" or header[-1] != "total_w":
            raise ReadError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(header):
                raise ReadError(f"{path}:{number}: unparsed row {row}")
            power[row[0].replace("\\", "")] = float(row[-1])
    return power


def write_def(path, top, units, vias, components, wires, sources, size):
    half = round(size * units / 2)
    die = top["die"]
    with open(path, "w") as handle:
        handle.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN hdu_flat ;\n")
        handle.write(f"UNITS DISTANCE MICRONS {units} ;\nDIEAREA ( {die[0]} {die[1]} ) ( {die[2]} {die[3]} ) ;\n")
        handle.write(f"VIAS {len(vias)} ;\n")
        for text in vias:
            handle.write(f"    {text}\n")
        handle.write("END VIAS\n")
        handle.write(f"COMPONENTS {len(components)} ;\n")
        for name, master, status, x, y, orient in components:
            handle.write(f"    - {name} {master} + {status} ( {x} {y} ) {orient} ;\n")
        handle.write("END COMPONENTS\n")

        # Make each bump feed point a pin of its net
        pins = [(net, layer, x, y) for net, points in sources.items() for layer, x, y in points]
        handle.write(f"PINS {len(pins)} ;\n")
        for index, (net, layer, x, y) in enumerate(pins):
            use = "POWER" if net == "VDD" else "GROUND"
            handle.write(f"    - {net}_bump{index} + NET {net} + SPECIAL + DIRECTION INOUT + USE {use}\n"
                         f"      + PORT + LAYER {layer} ( {-half} {-half} ) ( {half} {half} ) "
                         f"+ FIXED ( {round(x * units)} {round(y * units)} ) N ;\n")
        handle.write("END PINS\n")
        handle.write(f"SPECIALNETS {len(wires)} ;\n")
        for net, shapes in wires.items():
            use = "POWER" if net == "VDD" else "GROUND"
            handle.write(f"    - {net} ( * {net} ) + USE {use}\n      + ROUTED {shapes[0]}\n")
            for shape in shapes[1:]:
                handle.write(f"      NEW {shape}\n")
            handle.write("      ;\n")
        handle.write("END SPECIALNETS\nEND DESIGN\n")


if __name__ == "__main__":
    sys.exit(main())
