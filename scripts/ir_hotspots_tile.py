#!/usr/bin/env python3
"""Hot spots of a sign-off IR run"""

import argparse
import csv
import fnmatch
import re
import sys
from collections import defaultdict

CLASSES = ["clock buffer", "clock gate", "register", "hold pad", "hold buffer", "port buffer",
           "repair buffer", "logic", "tap and fill"]


class ReadError(Exception):
    pass


def cell_class(instance, cell, pad=frozenset()):
    if instance in pad:
        return "hold pad"
    if re.match(r"(FILLER|DECAP|TAPCELL)", cell):
        return "tap and fill"
    if instance.startswith("clkbuf") or instance.startswith("clkload"):
        return "clock buffer"
    if cell.startswith("ICG"):
        return "clock gate"
    if re.match(r"(SDF|DFF|DHL|DLL)", cell):
        return "register"
    if re.match(r"hold\d", instance):
        return "hold buffer"
    if re.match(r"(input|output)\d", instance):
        return "port buffer"
    if re.match(r"(rebuffer|split|max_length|wire|remap)\d", instance):
        return "repair buffer"
    return "logic"


def read_pad(path, patterns):
    """Hold buffers on the buffer chains of the padded ports of a netlist."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReadError(str(error))
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        raise ReadError(f"{path}: no module header")
    ports = [name.strip() for name in header.group(1).split(",")]
    padded = {name for name in ports if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)}
    if not padded:
        raise ReadError(f"{path}: no port matches {' '.join(patterns)}")

    # Connect each net to the buffers on it
    buffers = defaultdict(list)
    cells = {}
    for match in re.finditer(r"^\s*(BUF\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        nets = [net.strip() for net in re.findall(r"\.\w+\(([^)]*)\)", body)]
        cells[name.replace("\\", "")] = nets
        for net in nets:
            buffers[net].append(name.replace("\\", ""))
    if not cells:
        raise ReadError(f"{path}: no buffers")

    # Walk the chains from each padded port
    pad = set()
    seen = set()
    todo = [net for net in buffers if net.split("[")[0] in padded]
    while todo:
        net = todo.pop()
        for name in buffers[net]:
            if name in seen:
                continue
            seen.add(name)
            if re.match(r"hold\d", name):
                pad.add(name)
            todo.extend(other for other in cells[name] if other != net)
    return pad


def read_rows(path, header_start):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise ReadError(str(error))
    with handle:
        reader = csv.reader(handle, delimiter="\t" if path.endswith(".tsv") else ",")
        header = next(reader, None)
        if not header or header[0] != header_start:
            raise ReadError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(header):
                raise ReadError(f"{path}:{number}: unparsed row {row}")
            yield number, row


def read_power(path):
    """Instance -> (cell, watts) from the power check's table."""
    power = {}
    for number, row in read_rows(path, "instance"):
        try:
            power[row[0]] = (row[1], float(row[5]))
        except ValueError:
            raise ReadError(f"{path}:{number}: unparsed power {row[5]!r}")
    if not power:
        raise ReadError(f"{path}: no instances")
    return power


def read_drops(path, rail, supply):
    """Instance -> (x, y, drop in V), the worst pin of each instance."""
    drops = {}
    for number, row in read_rows(path, "Instance"):
        try:
            x, y, volts = float(row[3]), float(row[4]), float(row[5])
        except ValueError:
            raise ReadError(f"{path}:{number}: unparsed row {row}")
        drop = supply - volts if rail == "VDD" else volts
        name = row[0].replace("\\", "")
        if name not in drops or drop > drops[name][2]:
            drops[name] = (x, y, drop)
    if not drops:
        raise ReadError(f"{path}: no pins")
    return drops


def read_straps(path, rail):
    """Supply stripes of one net from a DEF: {layer: [(x1, y1, x2, y2, width)]} in um."""
    straps = defaultdict(list)
    scale = None
    in_nets = False
    net = None
    with open(path) as handle:
        for line in handle:
            if scale is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    scale = float(match.group(1))
                continue
            if line.startswith("SPECIALNETS"):
                in_nets = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not in_nets:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = match.group(1)
                continue
            if net != rail:
                continue
            match = re.search(r"(M\d+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
            if match:
                layer, width, x1, y1, x2, y2 = match.groups()
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                straps[layer].append(tuple(float(v) / scale for v in (x1, y1, x2, y2, width)))
    if scale is None or not straps:
        raise ReadError(f"{path}: no stripes of {rail}")
    return straps


def read_pins(path, rail):
    """Pin shapes of one supply net from a DEF: {layer: [(x1, y1, x2, y2, width)]} in um."""
    pins = defaultdict(list)
    scale = None
    inside = False
    shapes = []
    with open(path) as handle:
        for line in handle:
            if scale is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    scale = float(match.group(1))
                continue
            if line.startswith("END PINS"):
                break
            match = re.match(r"\s*- (\S+) \+ NET (\S+)", line)
            if match:
                inside = match.group(2) == rail
                shapes = []
                continue
            if not inside:
                continue
            match = re.search(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                shapes.append((match.group(1), *(float(v) for v in match.groups()[1:])))
                continue
            match = re.search(r"(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N\b", line)
            if match:
                x, y = (float(v) for v in match.groups())
                for layer, x1, y1, x2, y2 in shapes:
                    width = min(x2 - x1, y2 - y1)
                    if x2 - x1 >= y2 - y1:
                        pins[layer].append(((x + x1) / scale, (y + (y1 + y2) / 2) / scale,
                                            (x + x2) / scale, (y + (y1 + y2) / 2) / scale, width / scale))
                    else:
                        pins[layer].append(((x + (x1 + x2) / 2) / scale, (y + y1) / scale,
                                            (x + (x1 + x2) / 2) / scale, (y + y2) / scale, width / scale))
                shapes = []
    if scale is None or not pins:
        raise ReadError(f"{path}: no pin shapes of {rail}")
    return pins


def nearest(straps, layer, x, y):
    """Distance to the nearest stripe of a layer, and its offset across the stripe."""
    best = None
    for x1, y1, x2, y2, width in straps.get(layer, []):
        if y1 == y2 and min(x1, x2) <= x <= max(x1, x2):
            distance, place = abs(y - y1), y1
        elif x1 == x2 and min(y1, y2) <= y <= max(y1, y2):
            distance, place = abs(x - x1), x1
        else:
            continue
        if best is None or distance < best[0]:
            best = (distance, place)
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="folder of a sign-off run with power and ir")
    parser.add_argument("def_file", metavar="def", help="the layout's DEF, for the straps")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--window", type=float, default=2.7, help="side of a window in um")
    parser.add_argument("--regions", type=int, default=8, help="windows to list per rail")
    parser.add_argument("--share", type=float, default=0.8,
                        help="a pin is hot at this share of the rail's worst drop")
    parser.add_argument("--netlist", help="the layout's netlist, to tell the hold pad from other hold buffers")
    parser.add_argument("--pad-ports", nargs="+", default=[],
                        help="port patterns whose buffer chains make up the hold pad")
    parser.add_argument("--output", help="text report to write as well")
    arguments = parser.parse_args()
    lines = []

    def say(text=""):
        print(text)
        lines.append(text)

    try:
        power = read_power(f"{arguments.run}/power/instances.tsv")
        pad = read_pad(arguments.netlist, arguments.pad_ports) if arguments.netlist else frozenset()
    except ReadError as error:
        raise SystemExit(f"ir_hotspots: {error}")
    if arguments.netlist and not pad:
        raise SystemExit("ir_hotspots: no hold buffer lies on a padded port's chain")

    # Sum the power of each class over the tile
    total = sum(watts for _, watts in power.values())
    by_class = defaultdict(lambda: [0, 0.0])
    for name, (cell, watts) in power.items():
        entry = by_class[cell_class(name, cell, pad)]
        entry[0] += 1
        entry[1] += watts
    say(f"power {total * 1e3:.3f} mW over {len(power)} instances")
    say(f"{'class':<14} {'cells':>7} {'mW':>8} {'share':>6}")
    for name in CLASSES:
        count, watts = by_class.get(name, (0, 0.0))
        say(f"{name:<14} {count:>7} {watts * 1e3:>8.3f} {100 * watts / total:>5.1f}%")

    for rail in ("VDD", "VSS"):
        try:
            drops = read_drops(f"{arguments.run}/ir/{rail}.voltage.csv", rail, arguments.supply)
            straps = read_straps(arguments.def_file, rail)
            pins = read_pins(arguments.def_file, rail)
        except (ReadError, OSError) as error:
            raise SystemExit(f"ir_hotspots: {error}")
        missing = [name for name in drops if name not in power]
        if missing:
            raise SystemExit(f"ir_hotspots: {len(missing)} pins of {rail} have no power, first {missing[0]}")
        worst = max(drop for _, _, drop in drops.values())
        say()
        say(f"== {rail}: worst drop {worst * 1e3:.3f} mV ({100 * worst / arguments.supply:.3f}%)")

        # Collect the instances of each window
        windows = defaultdict(list)
        for name, (x, y, drop) in drops.items():
            key = (int(x // arguments.window), int(y // arguments.window))
            windows[key].append(name)
        ranked = sorted(windows, key=lambda key: -max(drops[name][2] for name in windows[key]))

        # Classify the hot pins of the whole rail
        hot = [name for name, (_, _, drop) in drops.items() if drop >= arguments.share * worst]
        hot_classes = defaultdict(int)
        for name in hot:
            hot_classes[cell_class(name, power[name][0], pad)] += 1
        say(f"{len(hot)} instances at {100 * arguments.share:.0f}% of the worst drop or more: " +
            ", ".join(f"{name} {hot_classes[name]}" for name in CLASSES if hot_classes.get(name)))

        say(f"{'window (um)':<24} {'mV':>6} {'uW':>7} {'clock':>5} {'pad':>4} {'hold':>4} {'reg':>4} "
            f"{'other':>5}  M5 strap       M6 strap       M6 pin         worst instance")
        window_power = defaultdict(float)
        for key in ranked[:arguments.regions]:
            names = windows[key]
            x_low, y_low = key[0] * arguments.window, key[1] * arguments.window
            counts = defaultdict(int)
            watts = 0.0
            for name in names:
                cell, instance_watts = power[name]
                kind = cell_class(name, cell, pad)
                if kind != "tap and fill":
                    counts[kind] += 1
                watts += instance_watts
                window_power[kind] += instance_watts
            clock = counts["clock buffer"] + counts["clock gate"]
            other = sum(counts.values()) - clock - counts["hold pad"] - counts["hold buffer"] - counts["register"]
            worst_name = max(names, key=lambda name: drops[name][2])
            x, y, drop = drops[worst_name]
            strap = nearest(straps, "M5", x, y)
            upper = nearest(straps, "M6", x, y)
            pin = nearest(pins, "M6", x, y)
            strap_text = f"x {strap[1]:6.2f} ({strap[0]:.2f})" if strap else "none"
            upper_text = f"y {upper[1]:6.2f} ({upper[0]:.2f})" if upper else "none"
            pin_text = f"y {pin[1]:6.2f} ({pin[0]:.2f})" if pin else "none"
            say(f"{x_low:6.1f}-{x_low + arguments.window:5.1f}, {y_low:5.1f}-{y_low + arguments.window:5.1f} "
                f"{drop * 1e3:6.3f} {watts * 1e6:7.1f} {clock:>5} {counts['hold pad']:>4} {counts['hold buffer']:>4} "
                f"{counts['register']:>4} {other:>5}  {strap_text}  {upper_text}  {pin_text}  "
                f"{worst_name} {power[worst_name][0]}")

        # Share of each class in the power of these windows
        total_window = sum(window_power.values())
        say(f"power of these windows {total_window * 1e6:.1f} uW: " + ", ".join(
            f"{name} {100 * window_power[name] / total_window:.1f}%" for name in CLASSES if window_power.get(name)))

    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
