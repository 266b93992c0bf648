#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import fnmatch
import os
import re
import shutil
import sys
import tempfile
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef"]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
VERTICAL = {"M1", "M3", "M5", "M7", "M9"}


class Check:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def read_settings(level):
    settings = {}
    with open(os.path.join(ROOT, "flow", f"{level}.mk")) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?([A-Z_]+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_macros(paths):
    macros = {}
    name = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "class": ""}
                elif name and words[0] == "CLASS" and not macros[name]["class"]:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": [],
              "special_layers": set(), "units": 1000, "die": None}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            words = stripped.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    design["die"] = tuple(numbers[:4])
                elif words[0] == "ROW":
                    x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                    design["rows"].append((x, y, x + count * step))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            parse_statement(design, section, statement.strip())
            statement = ""
    return design


def parse_statement(design, section, text):
    if section == "COMPONENTS":
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
        if match:
            design["components"][unescape(match.group(1))] = {
                "master": match.group(2), "x": int(match.group(4)), "y": int(match.group(5)),
                "orient": match.group(6)}
        else:
            match = re.match(r"-\s+(\S+)\s+(\S+)", text)
            design["components"][unescape(match.group(1))] = {"master": match.group(2), "x": None}
    elif section == "PINS":
        name = unescape(text.split()[1])
        layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        net = re.search(r"\+\s+NET\s+(\S+)", text)
        design["pins"][name] = {
            "layers": [layer[0] for layer in layers],
            "x": int(placed.group(1)) if placed else None,
            "y": int(placed.group(2)) if placed else None,
            "net": unescape(net.group(1)) if net else name}
    elif section == "NETS":
        name = unescape(text.split()[1])
        design["nets"][name] = [(unescape(inst), pin)
                                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)]
    elif section == "SPECIALNETS":
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(M\d)\s", text))
    elif section == "BLOCKAGES":
        match = re.search(r"PLACEMENT.*RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if match:
            design["blockages"].append(tuple(int(value) for value in match.groups()))


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def pin_edge(pin, die):
    x, y = pin["x"], pin["y"]
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def core_box(design):
    rows = design["rows"]
    height = 270
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + height)


def cell_area(design, macros, skip_classes=("CORE WELLTAP", "BLOCK")):
    area = 0.0
    for component in design["components"].values():
        macro = macros.get(component["master"])
        if macro is None:
            raise SystemExit(f"check_floorplan: no LEF for {component['master']}")
        if macro["class"] in skip_classes:
            continue
        area += macro["size"][0] * macro["size"][1]
    return area


def check_utilization(check, settings, macros, design):
    core = core_box(design)
    units = design["units"]
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    for component in design["components"].values():
        macro = macros[component["master"]]
        if macro["class"] == "BLOCK":
            core_area -= macro["size"][0] * macro["size"][1]
    area = cell_area(design, macros)
    utilization = 100.0 * area / core_area
    if "CORE_UTILIZATION" in settings:
        target = float(settings["CORE_UTILIZATION"])
        check.result("utilization", abs(utilization - target) <= 2.0,
                     f"{utilization:.1f}% of the core after the scan swap, target {target:.0f}%")
    else:
        check.result("utilization", utilization < 100.0, f"{utilization:.1f}% of the core outside the tiles, no target set")


def check_cells_in_core(check, design, macros):
    core = core_box(design)
    outside = []
    for name, component in design["components"].items():
        macro = macros[component["master"]]
        if macro["class"] == "BLOCK" or component["x"] is None:
            continue
        width = macro["size"][0] * design["units"]
        if component["x"] < core[0] or component["x"] + width > core[2] + 1:
            outside.append(name)
    unplaced = [name for name, component in design["components"].items() if component["x"] is None]
    check.result("placed", not unplaced, f"{len(unplaced)} unplaced cells")
    check.result("cells in core", not outside, f"{len(outside)} cells outside the rows" +
                 (f", first {outside[0]}" if outside else ""))


def check_tile_pins(check, settings, design):
    die = design["die"]
    pins = design["pins"]
    vertical = settings["PIN_LAYERS_VERTICAL"].split()
    horizontal = settings["PIN_LAYERS_HORIZONTAL"].split()
    width = die[2] - die[0]
    sides = [("south", settings["PIN_SOUTH"].split(), vertical),
             ("north", settings["PIN_NORTH"].split(), vertical),
             ("west", settings["PIN_WEST"].split(), horizontal)]
    for side, patterns, layers in sides:
        names = [name for name in pins if matches(name, patterns)]
        wrong = [name for name in names if pin_edge(pins[name], die) != side]
        bad_layer = [name for name in names if not set(pins[name]["layers"]) <= set(layers)]
        check.result(f"pins {side}", names and not wrong and not bad_layer,
                     f"{len(names)} pins, {len(wrong)} on another edge, {len(bad_layer)} off {'/'.join(layers)}" +
                     (f", first {(wrong + bad_layer)[0]}" if wrong or bad_layer else ""))

    # Core order along the south edge, core 0 at the west end
    groups = core_groups([name for name in pins if matches(name, settings["PIN_SOUTH"].split())], 4)
    misplaced = [name for core, names in groups.items() for name in names
                 if not core * width / 4 <= pins[name]["x"] - die[0] <= (core + 1) * width / 4]
    check.result("core order", not misplaced, f"{len(misplaced)} core pins outside their quarter of the edge")

    clock = pins[settings["PIN_CLOCK"]]
    centred = abs(clock["x"] - (die[0] + die[2]) / 2) <= 0.05 * width
    check.result("clock pin", pin_edge(clock, die) == "north" and centred,
                 f"{settings['PIN_CLOCK']} at ({clock['x'] / design['units']:.2f}, {clock['y'] / design['units']:.2f})")


def core_groups(names, cores):
    width = {}
    for name in names:
        base, index = re.match(r"(.*)\[(\d+)\]$", name).groups()
        width[base] = max(width.get(base, 0), int(index) + 1)
    groups = {core: [] for core in range(cores)}
    for name in names:
        base, index = re.match(r"(.*)\[(\d+)\]$", name).groups()
        groups[int(index) * cores // width[base]].append(name)
    return groups


def tiles_of(design):
    tiles = {}
    for name, component in design["components"].items():
        match = re.fullmatch(r"u_tile(\d)", name)
        if match and component["master"] == "hdu_tile":
            tiles[int(match.group(1))] = component
    return tiles


def check_top_floorplan(check, settings, macros, design):
    units = design["units"]
    tiles = tiles_of(design)
    check.result("tiles", sorted(tiles) == list(range(8)), f"{len(tiles)} tiles placed")
    if len(tiles) != 8:
        return
    tile_width, tile_height = (value * units for value in macros["hdu_tile"]["size"])

    # North row mirrored about the x axis, west to east, above the south row
    wrong = [f"u_tile{index}" for index, tile in tiles.items()
             if tile["orient"] != ("FS" if index < 4 else "N")]
    check.result("tile orientation", not wrong, "u_tile0-3 MX (DEF FS), u_tile4-7 R0 (DEF N)" +
                 (f", wrong: {' '.join(wrong)}" if wrong else ""))
    rows_ok = all(tiles[index]["y"] == tiles[0]["y"] for index in range(4)) and \
        all(tiles[index]["y"] == tiles[4]["y"] for index in range(4, 8)) and tiles[0]["y"] > tiles[4]["y"]
    order_ok = all(tiles[index]["x"] < tiles[index + 1]["x"] for index in (0, 1, 2, 4, 5, 6))
    check.result("tile rows", rows_ok and order_ok, "tiles 0-3 north and 4-7 south, each row west to east")

    # Channels and their keep-outs
    channels = []
    for first in (0, 1, 2, 4, 5, 6):
        left = tiles[first]["x"] + tile_width
        right = tiles[first + 1]["x"]
        channels.append((left, tiles[first]["y"], right, tiles[first]["y"] + tile_height))
    widths = [(channel[2] - channel[0]) / units for channel in channels]
    check.result("channels", all(0 < width <= 10.0 for width in widths),
                 "widths " + " ".join(f"{width:.2f}" for width in widths) + " um, at most 10")
    covered = [any(block[0] <= channel[0] and block[2] >= channel[2] and block[1] <= channel[1]
                   and block[3] >= channel[3] for block in design["blockages"]) for channel in channels]
    intruders = []
    for name, component in design["components"].items():
        macro = macros[component["master"]]
        if macro["class"] == "BLOCK" or component["x"] is None:
            continue
        width, height = (value * units for value in macro["size"])
        for channel in channels:
            if component["x"] < channel[2] and component["x"] + width > channel[0] and \
                    component["y"] < channel[3] and component["y"] + height > channel[1]:
                intruders.append(name)
    check.result("keep-outs", all(covered) and not intruders,
                 f"{sum(covered)} of {len(channels)} channels blocked, {len(intruders)} cells inside" +
                 (f", first {intruders[0]}" if intruders else ""))


def check_top_pins(check, settings, macros, design):
    die = design["die"]
    pins = design["pins"]
    units = design["units"]
    tiles = tiles_of(design)
    tile_width = macros["hdu_tile"]["size"][0] * units
    vertical = settings["PIN_LAYERS_VERTICAL"].split()
    horizontal = settings["PIN_LAYERS_HORIZONTAL"].split()

    # Core ports above or below the tile that serves them
    names = [name for name in pins if matches(name, settings["PIN_CORES"].split())]
    wrong = []
    for core, group in core_groups(names, 32).items():
        tile = tiles[core // 4]
        side = "north" if core < 16 else "south"
        for name in group:
            pin = pins[name]
            if pin_edge(pin, die) != side or not tile["x"] <= pin["x"] <= tile["x"] + tile_width \
                    or not set(pin["layers"]) <= set(vertical):
                wrong.append(name)
    check.result("pins cores", names and not wrong,
                 f"{len(names)} pins, {len(wrong)} away from their tile's edge" + (f", first {wrong[0]}" if wrong else ""))

    for side, key in (("east", "PIN_EAST"), ("west", "PIN_WEST")):
        names = [name for name in pins if matches(name, settings[key].split())]
        wrong = [name for name in names if pin_edge(pins[name], die) != side
                 or not set(pins[name]["layers"]) <= set(horizontal)]
        check.result(f"pins {side}", names and not wrong,
                     f"{len(names)} pins, {len(wrong)} misplaced" + (f", first {wrong[0]}" if wrong else ""))

    corner = 10 * units
    clock = pins[settings["PIN_CLOCK"]]
    check.result("clock pin", clock["x"] - die[0] <= corner and clock["y"] - die[1] <= corner,
                 f"{settings['PIN_CLOCK']} at ({clock['x'] / units:.2f}, {clock['y'] / units:.2f}), southwest corner")
    reset = pins[settings["PIN_RESET"]]
    check.result("reset pin", pin_edge(reset, die) == "west" and reset["y"] - die[1] <= 2 * corner,
                 f"{settings['PIN_RESET']} at ({reset['x'] / units:.2f}, {reset['y'] / units:.2f})")


def check_scan(check, settings, macros, design):
    components = design["components"]
    nets = design["nets"]
    pin_net = {pin: data["net"] for pin, data in design["pins"].items()}
    flops = {name for name, component in components.items() if component["master"].startswith("SDF")}
    plain = [name for name, component in components.items() if re.match(r"DFF[HL]QN", component["master"])]
    check.result("scan swap", not plain and flops, f"{len(flops)} scan flops, {len(plain)} flops left unswapped")

    # Follow each chain from scan_in to scan_out, through repair buffers
    output_net = {}
    scan_input = {}
    buffer_loads = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            master = components.get(inst, {}).get("master", "")
            if pin in ("QN", "Y") and (pin == "QN" or re.match(r"(BUF|INV|HB)", master)):
                output_net[inst] = net
            elif pin == "SI":
                scan_input.setdefault(net, []).append(inst)
            elif pin == "A" and re.match(r"(BUF|INV|HB)", master):
                buffer_loads.setdefault(net, []).append(inst)

    def next_flops(net):
        found = list(scan_input.get(net, []))
        for buffer in buffer_loads.get(net, []):
            if buffer in output_net:
                found += next_flops(output_net[buffer])
        return found

    def reaches(net, end_net):
        if net == end_net:
            return True
        return any(buffer in output_net and reaches(output_net[buffer], end_net)
                   for buffer in buffer_loads.get(net, []))

    first = int(settings["SCAN_FIRST_PORT"])
    count = int(settings["SCAN_CHAINS"])
    no_end = settings.get("SCAN_NO_CHAIN_END", "").split()
    on_chain = set()
    chains_ok = True
    for index in range(first, first + count):
        net = pin_net.get(f"scan_in[{index}]")
        end_net = pin_net.get(f"scan_out[{index}]")
        length = 0
        last = None
        closed = False
        while net is not None:
            loads = next_flops(net)
            if not loads and reaches(net, end_net):
                closed = length > 0
                break
            if len(loads) != 1 or loads[0] in on_chain:
                break
            last = loads[0]
            on_chain.add(last)
            length += 1
            net = output_net.get(last)
        bad_end = last is not None and matches(last, no_end)
        chains_ok = chains_ok and closed and not bad_end
        check.result(f"chain {index}", closed and not bad_end,
                     f"{length} flops" + ("" if closed else ", does not reach scan_out") +
                     (f", ends on {last}" if bad_end else ""))
    missing = flops - on_chain
    check.result("chains", chains_ok and not missing,
                 f"{count} chains hold {len(on_chain)} of {len(flops)} flops" +
                 (f", first missing {sorted(missing)[0]}" if missing else ""))

    # Buffer tree on scan_en, followed through every buffer and inverter from the port. The
    # fanout limit holds on every net of a level that builds its own tree, elsewhere only at
    # the port, since repair rebuffers the rest.
    limit = int(settings["SCAN_EN_MAX_FANOUT"])
    designed = bool(settings.get("SCAN_ENABLE_TCL"))
    enable_pins = {(name, "SE") for name in flops}
    enable_pins |= {(name, "SE") for name, component in components.items() if component["master"].startswith("ICG")}
    enable_pins |= {(name, "scan_en") for name, component in components.items()
                    if macros[component["master"]]["class"] == "BLOCK"}
    driven_by = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if pin == "Y" and re.match(r"(BUF|INV|HB)", components.get(inst, {}).get("master", "")):
                driven_by[inst] = net
    reached = set()
    inverted = []
    other = []
    buffers = 0
    widest = 0
    depth = 0
    level = [(pin_net["scan_en"], False)] if "scan_en" in pin_net else []
    while level:
        following = []
        for net, odd in level:
            loads = [(inst, pin) for inst, pin in nets.get(net, [])
                     if inst != "PIN" and not (pin == "Y" and driven_by.get(inst) == net)]
            if designed or depth == 0:
                widest = max(widest, len(loads))
            for inst, pin in loads:
                if pin == "A" and inst in driven_by:
                    buffers += 1
                    following.append((driven_by[inst], odd != components[inst]["master"].startswith("INV")))
                elif (inst, pin) in enable_pins:
                    reached.add((inst, pin))
                    if odd:
                        inverted.append(f"{inst}/{pin}")
                else:
                    other.append(f"{inst}/{pin}")
        level = following
        depth += 1
    missing = enable_pins - reached
    check.result("scan_en tree", widest <= limit and not missing and not other and not inverted,
                 f"{buffers} buffers in {depth} levels reach {len(reached)} of {len(enable_pins)} enable pins, "
                 f"widest {'net' if designed else 'port net'} {widest} loads, limit {limit}" +
                 (f", first missing {'/'.join(sorted(missing)[0])}" if missing else "") +
                 (f", {len(inverted)} inverted, first {inverted[0]}" if inverted else "") +
                 (f", {len(other)} other pins, first {other[0]}" if other else ""))


def check_layers(check, settings, level, design):
    with open(os.path.join(ROOT, "signoff", f"{level}.limits.toml"), "rb") as handle:
        routing = tomllib.load(handle)["routing"]
    top, supply = settings["MAX_ROUTING_LAYER"], settings["MAX_SUPPLY_LAYER"]
    check.result("routing layers", top == routing["top_layer"] and supply == routing["top_supply_layer"],
                 f"signals to {top}, supply to {supply}; limits {routing['top_layer']} and {routing['top_supply_layer']}")
    highest = LAYERS.index(top)
    above = [name for name, pin in design["pins"].items() if pin["net"] not in ("VDD", "VSS")
             and any(LAYERS.index(layer) > highest for layer in pin["layers"])]
    check.result("pin layers", not above, f"{len(above)} signal pins above {top}")
    supply_top = max((LAYERS.index(layer) for layer in design["special_layers"]), default=-1)
    check.result("grid layers", supply_top == LAYERS.index(supply),
                 f"grid reaches {LAYERS[supply_top] if supply_top >= 0 else 'nothing'}, expected {supply}")


def run_checks(level, build, placed_def, floorplan_def):
    settings = read_settings(level)
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(kit, name) for name in KIT_LEFS]
    if level == "hdu_top":
        tile_results = os.environ.get("TILE_RESULTS", os.path.join(ROOT, "build", "hdu_tile"))
        lefs.append(os.path.join(tile_results, "hdu_tile.lef"))
    for path in lefs + [placed_def, floorplan_def]:
        if not os.path.exists(path):
            print(f"FAIL inputs: {path} is missing")
            return 1
    macros = read_lef_macros(lefs)
    check = Check()
    print(f"check_floorplan: {level}, {placed_def}")

    check_utilization(check, settings, macros, read_def(floorplan_def))
    design = read_def(placed_def)
    check_cells_in_core(check, design, macros)
    if level == "hdu_top":
        check_top_floorplan(check, settings, macros, design)
        check_top_pins(check, settings, macros, design)
    else:
        check_tile_pins(check, settings, design)
    check_scan(check, settings, macros, design)
    check_layers(check, settings, level, design)

    print(f"check_floorplan: {level} {'failed' if check.failures else 'passed'}, {check.failures} failures")
    return 1 if check.failures else 0


def move_pin(path, name, edge, die):
    escaped = re.escape(name.replace("[", "\\[").replace("]", "\\]")) + "|" + re.escape(name)
    with open(path) as handle:
        text = handle.read()
    pattern = re.compile(r"(-\s+(?:" + escaped + r")\s+\+\s+NET[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)\s+(-?\d+)(\s*\)\s+)(\S+)")
    match = pattern.search(text)
    if not match:
        raise SystemExit(f"check_floorplan: pin {name} not found in {path}")
    x, y = int(match.group(2)), int(match.group(3))
    place = {"north": (x, die[3], "S"), "south": (x, die[1], "N"),
             "west": (die[0], y, "E"), "east": (die[2], y, "W")}[edge]
    text = text[:match.start(2)] + f"{place[0]} {place[1]}" + match.group(4) + place[2] + text[match.end(5):]
    with open(path, "w") as handle:
        handle.write(text)


def net_statement(text, name):
    match = re.search(r"^\s*-\s+" + re.escape(name) + r"\s[^;]*;", text, re.MULTILINE)
    if not match:
        raise SystemExit(f"check_floorplan: net {name} not found")
    return match


def disconnect(path, inst, pin):
    with open(path) as handle:
        text = handle.read()
    nets = text.index("\nNETS ")
    pattern = re.compile(r"\(\s*" + re.escape(inst) + r"\s+" + re.escape(pin) + r"\s*\)\s*")
    match = pattern.search(text, nets)
    if not match:
        raise SystemExit(f"check_floorplan: pin {inst}/{pin} not found in {path}")
    with open(path, "w") as handle:
        handle.write(text[:match.start()] + text[match.end():])


def merge_loads(path, source, target):
    with open(path) as handle:
        text = handle.read()
    nets = text.index("\nNETS ")
    source_match = net_statement(text[nets:], source)
    statement = source_match.group(0)
    loads = [load for load in re.findall(r"\(\s*\S+\s+\S+\s*\)", statement) if not re.search(r"\sY\s*\)$", load)]
    kept = statement
    for load in loads:
        kept = kept.replace(load, "", 1)
    text = text[:nets + source_match.start()] + kept + text[nets + source_match.end():]
    target_match = net_statement(text[nets:], target)
    head = re.match(r"\s*-\s+\S+", target_match.group(0)).group(0)
    start = nets + target_match.start() + len(head)
    text = text[:start] + " " + " ".join(loads) + text[start:]
    with open(path, "w") as handle:
        handle.write(text)


def run_case(case_path, build, stage):
    with open(case_path, "rb") as handle:
        case = tomllib.load(handle)
    level = case["level"]
    build = build or os.path.join(ROOT, "build", level)
    print(f"check_floorplan: case {case_path}, expecting {case['expect']}")
    with tempfile.TemporaryDirectory(prefix="check_floorplan_") as scratch:
        placed = os.path.join(scratch, f"{stage}.def")
        floorplan = os.path.join(scratch, "3_scan_swap.def")
        shutil.copy(os.path.join(build, f"{stage}.def"), placed)
        shutil.copy(os.path.join(build, "3_scan_swap.def"), floorplan)
        die = read_def(placed)["die"]
        for edit in case.get("move_pin", []):
            print(f"check_floorplan: moving {edit['name']} to the {edit['edge']} edge")
            move_pin(placed, edit["name"], edit["edge"], die)
        for edit in case.get("disconnect", []):
            print(f"check_floorplan: disconnecting {edit['inst']}/{edit['pin']}")
            disconnect(placed, edit["inst"], edit["pin"])
        for edit in case.get("merge_loads", []):
            print(f"check_floorplan: moving the loads of {edit['source']} to {edit['target']}")
            merge_loads(placed, edit["source"], edit["target"])
        status = run_checks(level, build, placed, floorplan)
    seen = "fail" if status else "pass"
    print(f"check_floorplan: case {'met' if seen == case['expect'] else 'missed'}, the check gave {seen}")
    return 0 if seen == case["expect"] else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["hdu_tile", "hdu_top"])
    parser.add_argument("--build", help="stage results, by default build/LEVEL")
    parser.add_argument("--case", help="a case from tests/cases, run on a copy of the placed DEF")
    parser.add_argument("--stage", default="5_scan_stitch", help="the last stage before the clock tree")
    args = parser.parse_args()
    if args.case:
        sys.exit(run_case(args.case, args.build, args.stage))
    if not args.level:
        parser.error("give --level or --case")
    build = args.build or os.path.join(ROOT, "build", args.level)
    sys.exit(run_checks(args.level, build, os.path.join(build, f"{args.stage}.def"),
                        os.path.join(build, "3_scan_swap.def")))


if __name__ == "__main__":
    main()
