#!/usr/bin/env python3
"""Cell classes of a sign-off run"""

import argparse
import csv
import fnmatch
import json
import os
import re
import sys
import time
from collections import Counter, defaultdict

CLASSES = ["registers", "clock gates", "clock tree", "hold buffers", "port buffers", "timing-repair buffers",
           "scan", "logic", "taps and fill", "hardened tiles"]
PHYSICAL = {"taps and fill", "hardened tiles"}

# Try the rules in order: class, sub-kind, field, pattern
RULES = [
    ("taps and fill", "taps", "cell", r"TAPCELL"),
    ("taps and fill", "fill", "cell", r"(FILLER|DECAP)"),
    ("registers", "", "cell", r"(SDF|DFF|ASYNC|DHL|DLL)"),
    ("clock gates", "", "cell", r"ICG"),
    ("clock tree", "clkbuf, clkload", "name", r"(clkbuf|clkload)"),
    ("clock tree", "block trunk and balance", "name", r"clock_(trunk|half|column|tile|tap|gates|delay)"),
    ("hold buffers", "", "name", r"hold\d"),
    ("port buffers", "", "name", r"(input|output)\d+$"),
    ("timing-repair buffers", "rebuffer", "name", r"rebuffer\d"),
    ("timing-repair buffers", "split", "name", r"split\d"),
    ("timing-repair buffers", "wire", "name", r"wire\d"),
    ("timing-repair buffers", "max_length", "name", r"max_length\d"),
    ("timing-repair buffers", "max_cap", "name", r"max_cap\d"),
    ("timing-repair buffers", "load_slew", "name", r"load_slew\d"),
    ("scan", "", "name", r"scan_en"),
    ("logic", "synthesized", "name", r"_\d+_$"),
    ("logic", "rebuilt (remap)", "name", r"remap\d"),
    ("logic", "tie cells", "cell", r"TIE(HI|LO)"),
]
FALLBACK = ("logic", "unrecognised")
SUB_KINDS = list(dict.fromkeys([(kind, sub_kind) for kind, sub_kind, _, _ in RULES if sub_kind] + [FALLBACK]))

TILE_GROUPS = [
    ("core inputs", ["core_req_valid*", "core_req_data*", "core_wb_ready*"]),
    ("core outputs", ["core_req_ready*", "core_wb_valid*", "core_wb_data*"]),
    ("strip inputs", ["rst_n", "return_*", "config_*", "table_*"]),
    ("strip outputs", ["issue_*", "event_*", "held_slots*"]),
    ("alloc", ["alloc_*"]),
    ("scan ports", ["scan_in*", "scan_out*"]),
]
BLOCK_PORTS = ["core_*", "acc_*", "axil_*"]

# Name the pins of a tile and the ports of the block for the repeater table
PIN_GROUPS = [
    ("core inputs", ["core_req_valid*", "core_req_data*", "core_wb_ready*"]),
    ("core outputs", ["core_req_ready*", "core_wb_valid*", "core_wb_data*"]),
    ("issue_*", ["issue_*"]),
    ("event_*", ["event_*", "held_slots*"]),
    ("alloc_request", ["alloc_request*"]),
    ("alloc_grant", ["alloc_grant*"]),
    ("return_*", ["return_*"]),
    ("config_*", ["config_*"]),
    ("table_*", ["table_*"]),
    ("scan_in", ["scan_in*"]),
    ("scan_out", ["scan_out*"]),
    ("scan_en", ["scan_en"]),
    ("rst_n", ["rst_n"]),
    ("clk", ["clk"]),
]
PORT_GROUPS = [
    ("core_*", ["core_*"]),
    ("acc_req_*", ["acc_req_*"]),
    ("acc_rsp_*", ["acc_rsp_*"]),
    ("axil_*", ["axil_*"]),
    ("scan_*", ["scan_*"]),
    ("rst_n", ["rst_n"]),
    ("clk", ["clk"]),
]
REPEATERS = ["timing-repair buffers", "port buffers"]

BUFFER_CELL = re.compile(r"(BUF|HB|INV|CKINV)")
BUFFER_NAME = re.compile(r"(hold|input|output|load_slew|rebuffer|max_length|max_cap|split|wire)\d")
REGISTER_CELL = re.compile(r"(SDF|DFF|ASYNC|DHL|DLL)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


class ReadError(Exception):
    pass


class Tally:
    def __init__(self):
        self.cells = 0
        self.area = 0.0
        self.milliwatts = 0.0

    def add(self, area, milliwatts):
        self.cells += 1
        self.area += area
        self.milliwatts += milliwatts

    def merge(self, other):
        self.cells += other.cells
        self.area += other.area
        self.milliwatts += other.milliwatts


class Repeated:
    def __init__(self):
        self.tally = Tally()
        self.nets = set()
        self.ports = 0
        self.main = 0
        self.loads = 0


def leaf(name):
    return name.rsplit(".", 1)[-1]


def prefix(name):
    match = re.match(r"[A-Za-z]+(?:_[A-Za-z]+)*", leaf(name))
    return match.group(0) if match else re.sub(r"\d+", "N", leaf(name))


def classify(name, master, macros):
    if master in macros:
        return "hardened tiles", ""
    for kind, sub_kind, field, pattern in RULES:
        if re.match(pattern, master if field == "cell" else leaf(name)):
            return kind, sub_kind
    return FALLBACK


def read_lefs(paths):
    """Area of each macro in um2, and the direction of each pin or bus."""
    areas = {}
    directions = defaultdict(dict)
    for path in paths:
        print(f"reading {path}")
        try:
            handle = open(path)
        except OSError as error:
            raise ReadError(str(error))
        macro = pin = None
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif macro and words[0] == "SIZE" and len(words) >= 4:
                    areas[macro] = float(words[1]) * float(words[3])
                elif macro and words[0] == "PIN":
                    pin = words[1].split("[")[0]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
    if not areas:
        raise ReadError(f"no macro sizes in {' '.join(paths)}")
    return areas, directions


def read_components(path):
    """Instance -> master of the placed and fixed components of a DEF."""
    print(f"reading {path}")
    lines = []
    try:
        with open(path) as handle:
            for line in handle:
                if lines or line.startswith("COMPONENTS"):
                    lines.append(line)
                    if line.startswith("END COMPONENTS"):
                        break
    except OSError as error:
        raise ReadError(str(error))
    if not lines or not lines[-1].startswith("END COMPONENTS"):
        raise ReadError(f"{path}: no complete COMPONENTS section")
    declared = int(lines[0].split()[1])
    components = {}
    unplaced = 0
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)([^;]*);", "".join(lines[1:-1])):
        name, master, rest = match.groups()
        if re.search(r"\+\s*(PLACED|FIXED|COVER)", rest):
            components[name.replace("\\", "")] = master
        else:
            unplaced += 1
    if len(components) + unplaced != declared:
        raise ReadError(f"{path}: {declared} components declared, {len(components) + unplaced} read")
    print(f"  {len(components)} placed components, {unplaced} unplaced")
    return components


def read_power(path):
    """Instance -> (cell, total watts) from the power check's table."""
    print(f"reading {path}")
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    power = {}
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle, delimiter="\t")
            header = next(reader, None)
            if header != columns:
                raise ReadError(f"{path}: unexpected header {header}")
            for number, row in enumerate(reader, start=2):
                if len(row) != len(columns):
                    raise ReadError(f"{path}:{number}: {len(row)} columns instead of {len(columns)}")
                try:
                    power[row[0].replace("\\", "")] = (row[1], float(row[5]))
                except ValueError:
                    raise ReadError(f"{path}:{number}: unparsed power {row[5]!r}")
    except OSError as error:
        raise ReadError(str(error))
    if not power:
        raise ReadError(f"{path}: no instances")
    print(f"  {len(power)} instances")
    return power


def read_figures(path):
    print(f"reading {path}")
    try:
        with open(path) as handle:
            figures = json.load(handle).get("figures", {})
    except (OSError, ValueError, AttributeError) as error:
        raise ReadError(f"{path}: {error}")
    needed = ["placed_cells", "cell_area_um2", "power_mw", "macro_power_mw"]
    missing = [key for key in needed if not isinstance(figures.get(key), (int, float))]
    if missing:
        raise ReadError(f"{path}: no figure {', '.join(missing)}")
    return figures


def bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [bit for part in expression[1:-1].split(",") for bit in bits(part)]
    match = re.fullmatch(r"\\?([\w$.]+)\s*\[(\d+):(\d+)\]", expression)
    if match:
        name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    if not expression or re.match(r"\d*'[bhd]", expression):
        return []
    return [expression.replace("\\", "").replace(" ", "")]


class Netlist:
    """Buffer chains, scan-in pins and macro pins of a flat netlist."""

    def __init__(self, path, macros):
        print(f"reading {path}")
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise ReadError(str(error))
        header = re.search(r"module\s+(\S+)\s*\((.*?)\);", text, re.S)
        if not header:
            raise ReadError(f"{path}: no module header")
        self.top = header.group(1)
        self.ports = {}
        for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[\d+:\d+\]\s*)?([^;]+);", text, re.M):
            for name in match.group(2).split(","):
                self.ports[name.strip()] = match.group(1)
        if not self.ports:
            raise ReadError(f"{path}: no port declarations")

        # Collect the connections of each instance
        self.masters = {}
        self.buffers = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.scan_inputs = []
        self.macro_pins = []
        self.connections = []
        nets = set()
        statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);[ \t]*$", re.M | re.S)
        connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
        for match in statement.finditer(text):
            master, name, body = match.groups()
            if master in KEYWORDS:
                continue
            name = name.replace("\\", "")
            self.masters[name] = master
            pins = {pin: bits(expression) for pin, expression in connection.findall(body)}
            for pin, pin_nets in pins.items():
                nets.update(pin_nets)
                self.connections.extend((name, pin, net) for net in pin_nets)
            if BUFFER_CELL.match(master) or BUFFER_NAME.match(name):
                source, sink = pins.get("A", []), pins.get("Y", [])
                if len(source) == 1 and len(sink) == 1:
                    self.buffers[name] = (source[0], sink[0])
                    self.driver[sink[0]] = name
                    self.loads[source[0]].append(name)
            if master.startswith("SDF"):
                self.scan_inputs.extend(pins.get("SI", []))
            if master in macros:
                for pin, pin_nets in pins.items():
                    self.macro_pins.extend((name, pin, net) for net in pin_nets)
        if not self.masters:
            raise ReadError(f"{path}: no instances")

        # Group the nets of each port
        self.port_nets = defaultdict(list)
        for net in nets:
            base = net.split("[")[0]
            if base in self.ports:
                self.port_nets[base].append(net)
        print(f"  {len(self.masters)} instances, {len(self.buffers)} buffers and inverters, "
              f"{len(self.ports)} ports, {len(self.macro_pins)} macro pin bits")

    def walk(self, nets, forward):
        """Buffers on the chains that leave these nets (forward) or end on them (backward)."""
        found = set()
        todo = list(nets)
        while todo:
            net = todo.pop()
            if forward:
                steps = [(name, self.buffers[name][1]) for name in self.loads.get(net, ())]
            else:
                name = self.driver.get(net)
                steps = [(name, self.buffers[name][0])] if name else []
            for name, other in steps:
                if name not in found:
                    found.add(name)
                    todo.append(other)
        return found

    def ports_like(self, patterns):
        return [port for port in self.ports if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns)]

    def port_chains(self, ports):
        found = set()
        for port in ports:
            found |= self.walk(self.port_nets.get(port, []), self.ports[port] == "input")
        return found

    def pin_chains(self, pins, directions):
        found = set()
        for instance, pin, net in self.macro_pins:
            if pin in pins:
                found |= self.walk([net], directions[self.masters[instance]].get(pin) == "OUTPUT")
        return found

    def connect(self, directions):
        """Driver and loads of each net, leaving out the buffers and inverters that walk() steps through."""
        self.sources = {}
        self.sinks = defaultdict(list)
        for port, direction in self.ports.items():
            for net in self.port_nets.get(port, []):
                if direction == "input":
                    self.sources[net] = ("port", port)
                else:
                    self.sinks[net].append(("port", port))
        for name, pin, net in self.connections:
            if name in self.buffers:
                continue
            direction = directions.get(self.masters[name], {}).get(pin)
            if direction == "OUTPUT":
                self.sources[net] = (name, pin)
            elif direction == "INPUT":
                self.sinks[net].append((name, pin))

    def origin(self, net):
        """First net back from this one that no buffer or inverter drives."""
        seen = set()
        while net in self.driver and net not in seen:
            seen.add(net)
            net = self.buffers[self.driver[net]][0]
        return net


def tile_places(netlist):
    """Places of the tile's hold buffers: its pad per port group, in order."""
    places = []
    taken = set()
    for group, patterns in TILE_GROUPS:
        for pattern in patterns:
            ports = [port for port in netlist.ports_like([pattern]) if port not in taken]
            taken.update(ports)
            places.append((group, pattern, netlist.port_chains(ports)))
    others = sorted(set(netlist.ports) - taken)
    places.append(("other ports", " ".join(others) or "none", netlist.port_chains(others)))
    return places, ("inside the tile", "")


def top_places(netlist, directions):
    """Places of the block's hold buffers: scan paths, tile pins and own ports, in order."""
    places = []

    # Walk back from the scan-in pins and the scan ports
    scan_outs = netlist.ports_like(["scan_out*"])
    scan_ins = netlist.ports_like(["scan_in*"])
    places.append(("scan paths", "flop scan-in pins (SI)", netlist.walk(netlist.scan_inputs, False)))
    places.append(("scan paths", "scan_out ports", netlist.port_chains(scan_outs)))
    places.append(("scan paths", "scan_in ports", netlist.port_chains(scan_ins)))

    # Walk both ways from the tile pins
    pins = {pin for _, pin, _ in netlist.macro_pins}
    claimed = set()
    for group, patterns in TILE_GROUPS:
        for pattern in patterns:
            matched = {pin for pin in pins if fnmatch.fnmatchcase(pin, pattern)} - claimed
            claimed |= matched
            places.append((f"tile pins, {group}", pattern, netlist.pin_chains(matched, directions)))
    others = sorted(pins - claimed)
    places.append(("tile pins, other", " ".join(others) or "none", netlist.pin_chains(set(others), directions)))

    # Walk from the block's own ports
    taken = set(scan_outs + scan_ins)
    for pattern in BLOCK_PORTS:
        ports = [port for port in netlist.ports_like([pattern]) if port not in taken]
        taken.update(ports)
        places.append(("block ports", pattern, netlist.port_chains(ports)))
    others = sorted(set(netlist.ports) - taken)
    places.append(("block ports", "other: " + (" ".join(others) or "none"), netlist.port_chains(others)))
    return places, ("in the strip", "")


def assign_places(places, rest, holds):
    """Hold buffer -> its first place, and the count of those that lie on chains of two groups."""
    owner = {}
    overlaps = Counter()
    for group, sub_group, found in places:
        for name in found & holds:
            if name not in owner:
                owner[name] = (group, sub_group)
            elif owner[name][0] != group:
                overlaps[(owner[name][0], group)] += 1
    for name in holds - set(owner):
        owner[name] = rest
    return owner, overlaps


def group(pin, groups):
    base = pin.split("[")[0]
    for label, patterns in groups:
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
            return label
    return base


def unit(name):
    """Module path of an instance up to its first unit, without the generate indices."""
    path = []
    for level in name.split(".")[:-1]:
        path.append(re.sub(r"\[\d+\]", "", level))
        if path[-1].startswith("u_"):
            break
    return ".".join(path)


class Ends:
    """Names of the sources and loads of the nets that buffers repeat."""

    def __init__(self, netlist, macros):
        self.netlist = netlist
        self.macros = macros
        self.port_groups = PORT_GROUPS if netlist.macro_pins else PIN_GROUPS
        self.reach = {}

    def source(self, net):
        driver = self.netlist.sources.get(self.netlist.origin(net))
        if driver is None:
            return "undriven"
        name, pin = driver
        if name == "port":
            return f"port {group(pin, self.port_groups)}"
        master = self.netlist.masters[name]
        if master in self.macros:
            return f"tile {group(pin, PIN_GROUPS)}"
        if unit(name):
            return unit(name)
        return "top-level registers" if REGISTER_CELL.match(master) else "unnamed logic"

    def load(self, sink):
        name, pin = sink
        if name == "port":
            return f"port {group(pin, self.port_groups)}"
        master = self.netlist.masters[name]
        if master in self.macros:
            return f"tile {group(pin, PIN_GROUPS)}"
        if REGISTER_CELL.match(master) and pin == "SI":
            kind = "scan-in"
        elif REGISTER_CELL.match(master):
            kind = "registers"
        elif master.startswith("ICG"):
            kind = "clock gates"
        else:
            return f"logic {unit(name)}" if unit(name) else "unnamed logic"
        return f"{kind} {unit(name) or 'top level'}"

    def loads(self, buffer):
        """Load kinds at the ends of the buffer tree that starts at this buffer."""
        netlist = self.netlist
        stack = [buffer]
        entered = set()
        while stack:
            name = stack[-1]
            if name in self.reach:
                stack.pop()
                continue
            net = netlist.buffers[name][1]
            if name not in entered:
                entered.add(name)
                stack.extend(other for other in netlist.loads.get(net, ()) if other not in entered)
                continue
            stack.pop()
            tally = Counter(self.load(sink) for sink in netlist.sinks.get(net, ()))
            for other in netlist.loads.get(net, ()):
                tally.update(self.reach.get(other, {}))
            self.reach[name] = tally
        return self.reach[buffer]


def trace_repeaters(netlist, macros, areas, power):
    """Rows of repair and port buffers by (source, main load), their sums per class, and those without power.

    The buffers come from final.v rather than final.def, so that the class table checks the netlist."""
    repeaters = {name: master for name, master in netlist.masters.items()
                 if classify(name, master, macros)[0] in REPEATERS}
    print(f"tracing {len(repeaters)} repair and port buffers of final.v to their sources and loads")
    ends = Ends(netlist, macros)
    repeated = defaultdict(Repeated)
    by_class = defaultdict(Tally)
    unpowered = []
    for name, master in repeaters.items():
        if master not in areas:
            raise ReadError(f"no LEF gives the size of {master}, the cell of {name} in final.v")
        if name not in power:
            unpowered.append(name)
        milliwatts = power.get(name, ("", 0.0))[1] * 1e3

        # Name the source and the main load
        if name in netlist.buffers:
            source_net = netlist.buffers[name][0]
            loads = ends.loads(name)
            main, count = min(loads.items(), key=lambda item: (-item[1], item[0])) if loads else ("no load", 0)
            row = repeated[(ends.source(source_net), main)]
            row.nets.add(netlist.origin(source_net))
            row.main += count
            row.loads += sum(loads.values())
        else:
            row = repeated[("no single input and output", "-")]

        # Count it in its row and class
        kind = classify(name, master, macros)[0]
        row.tally.add(areas[master], milliwatts)
        row.ports += kind == "port buffers"
        by_class[kind].add(areas[master], milliwatts)
    return repeated, by_class, unpowered


def share(part, whole):
    return f"{100 * part / whole:.1f}%" if whole else "-"


def print_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print(" ".join(str(cell).ljust(widths[0]) if column == 0 else str(cell).rjust(widths[column])
                       for column, cell in enumerate(row)))


def report_run(run, arguments):
    start = time.time()
    figures = read_figures(f"{run}/report.json")
    components = read_components(f"{run}/layout/final.def")
    power = read_power(f"{run}/power/instances.tsv")
    cell_lefs = arguments.cell_lefs or [
        f"{os.environ.get('FLOW_HOME', '')}/platforms/asap7/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef"
        for flavour in ("R", "L", "SL")]
    areas, cell_directions = read_lefs(cell_lefs)
    macros, directions = read_lefs([arguments.macro_lef]) if arguments.macro_lef else ({}, {})
    areas.update(macros)
    unsized = sorted({master for master in components.values() if master not in areas})
    if unsized:
        raise ReadError(f"no LEF gives the size of {len(unsized)} masters, first {unsized[0]}")
    macro_milliwatts = None
    if arguments.macro_run and any(master in macros for master in components.values()):
        macro_milliwatts = read_figures(f"{arguments.macro_run}/report.json")["power_mw"]
    netlist = Netlist(f"{run}/layout/final.v", macros)
    failures = []

    # Match the power table to the layout
    no_power = [name for name in components if name not in power]
    not_placed = [name for name in power if name not in components]
    other_cell = [name for name in components if name in power and power[name][0] != components[name]]
    if no_power:
        failures.append(f"{len(no_power)} components of final.def have no row in instances.tsv, first {no_power[0]}")
    if not_placed:
        failures.append(f"{len(not_placed)} rows of instances.tsv are no component of final.def, first {not_placed[0]}")
    if other_cell:
        failures.append(f"{len(other_cell)} instances have another cell in instances.tsv, first {other_cell[0]}")

    # Sum cells, area and power per class
    totals = defaultdict(Tally)
    kinds = defaultdict(Tally)
    unknown = Counter()
    examples = {}
    holds = {}
    silent_macros = 0
    for name, master in components.items():
        kind, sub_kind = classify(name, master, macros)
        milliwatts = power.get(name, ("", 0.0))[1] * 1e3
        # The block's power table gives each tile 0 W, and power_mw adds the power of the tile's own run
        # instead, so each silent tile takes that figure here.
        if kind == "hardened tiles" and milliwatts == 0:
            silent_macros += 1
            milliwatts = macro_milliwatts or 0.0
        totals[kind].add(areas[master], milliwatts)
        kinds[(kind, sub_kind)].add(areas[master], milliwatts)
        if (kind, sub_kind) == FALLBACK:
            unknown[prefix(name)] += 1
            examples.setdefault(prefix(name), f"{name} ({master})")
        if kind == "hold buffers":
            holds[name] = (areas[master], milliwatts)

    # Print the class table
    standard = [kind for kind in CLASSES if kind not in PHYSICAL]
    cells = sum(totals[kind].cells for kind in standard)
    area = sum(totals[kind].area for kind in standard)
    standard_milliwatts = sum(totals[kind].milliwatts for kind in standard)
    milliwatts = sum(totals[kind].milliwatts for kind in CLASSES)
    print()
    print(f"== {netlist.top}: cell classes of {run}")
    print("shares of cells and area are of the standard cells, as placed_cells and cell_area_um2 count them "
          "(no taps, fill or hardened tiles);")
    print("shares of power are of power_mw, which counts every instance, the hardened tiles included")
    rows = []
    for kind in CLASSES:
        if kind == "hardened tiles" and not totals[kind].cells:
            continue
        tally = totals[kind]
        physical = kind in PHYSICAL
        rows.append([kind, tally.cells, "-" if physical else share(tally.cells, cells), f"{tally.area:.3f}",
                     "-" if physical else share(tally.area, area), f"{tally.milliwatts:.3f}",
                     share(tally.milliwatts, milliwatts)])
        for parent, sub_kind in SUB_KINDS:
            tally = kinds.get((parent, sub_kind), Tally())
            if parent == kind and (tally.cells or parent == "timing-repair buffers"):
                rows.append([f"  {sub_kind}", tally.cells, "", f"{tally.area:.3f}", "", f"{tally.milliwatts:.3f}",
                             share(tally.milliwatts, milliwatts)])
        if kind == "logic":
            rows.append(["standard cells", cells, share(cells, cells), f"{area:.3f}", share(area, area),
                         f"{standard_milliwatts:.3f}", share(standard_milliwatts, milliwatts)])
    all_area = sum(tally.area for tally in totals.values())
    rows.append(["all components", len(components), "", f"{all_area:.3f}", "", f"{milliwatts:.3f}",
                 share(milliwatts, milliwatts)])
    print_table(["class", "cells", "share", "area um2", "share", "power mW", "share"], rows)

    # Say where the tiles' power comes from
    if silent_macros and macro_milliwatts is not None:
        print(f"instances.tsv gives the {silent_macros} hardened tiles no power; each counts with the "
              f"{macro_milliwatts:.3f} mW of power_mw in {arguments.macro_run}/report.json")
    elif silent_macros:
        print(f"instances.tsv gives the {silent_macros} hardened tiles no power, and no --macro-run names the "
              f"tile's own run to take it from")

    # Name the prefixes that no rule knows
    print()
    if unknown:
        print("unrecognised prefixes, put into logic because no class rule matched their name or cell:")
        for name, count in unknown.most_common():
            print(f"  {name:<24} {count:>6}  such as {examples[name]}")
    else:
        print("unrecognised prefixes: none, every instance matched a class rule")

    # Check the sums against the run's figures
    print()
    print(f"cross-check with {run}/report.json:")
    tiles = totals["hardened tiles"]
    fill = totals["taps and fill"]
    checks = [
        ("placed_cells", cells, figures["placed_cells"], 0.5, "{:.0f}",
         f"standard cells; leaves out taps and fill ({fill.cells}) and hardened tiles ({tiles.cells})"),
        ("cell_area_um2", area, figures["cell_area_um2"], 0.01, "{:.3f}",
         f"standard cells; leaves out taps and fill ({fill.area:.3f}) and hardened tiles ({tiles.area:.3f})"),
        ("power_mw", milliwatts, figures["power_mw"], 0.001, "{:.3f}", "every instance, hardened tiles included"),
        ("macro_power_mw", tiles.milliwatts, figures["macro_power_mw"], 0.001, "{:.3f}", "hardened tiles"),
    ]
    if isinstance(figures.get("macro_area_um2"), (int, float)):
        checks.append(("macro_area_um2", tiles.area, figures["macro_area_um2"], 0.01, "{:.3f}", "hardened tiles"))
    for key, found, figure, tolerance, form, meaning in checks:
        agree = abs(found - figure) <= tolerance + 1e-6 * abs(figure)
        print(f"  {key:<15} figure {form.format(figure):>12}  classes {form.format(found):>12}  "
              f"{'agree' if agree else 'DISAGREE'}  ({meaning})")
        if not agree:
            failures.append(f"{key} is {form.format(figure)} in report.json, but the classes sum to "
                            f"{form.format(found)}")

    # Sort the hold buffers by place
    places, rest = top_places(netlist, directions) if netlist.macro_pins else tile_places(netlist)
    owner, overlaps = assign_places(places, rest, set(holds))
    by_place = defaultdict(Tally)
    by_group = defaultdict(Tally)
    for name, (hold_area, hold_milliwatts) in holds.items():
        by_place[owner[name]].add(hold_area, hold_milliwatts)
        by_group[owner[name][0]].add(hold_area, hold_milliwatts)
    print()
    print(f"== {netlist.top}: hold buffers by place")
    rows = []
    for group, sub_group in [(group, sub_group) for group, sub_group, _ in places] + [rest]:
        if not any(row[0] == group for row in rows):
            tally = by_group[group]
            rows.append([group, tally.cells, share(tally.cells, len(holds)), f"{tally.area:.3f}",
                         f"{tally.milliwatts:.3f}"])
        if sub_group:
            tally = by_place[(group, sub_group)]
            rows.append([f"  {sub_group}", tally.cells, "", f"{tally.area:.3f}", f"{tally.milliwatts:.3f}"])
    hold_totals = totals["hold buffers"]
    rows.append(["all hold buffers", hold_totals.cells, share(hold_totals.cells, len(holds)),
                 f"{hold_totals.area:.3f}", f"{hold_totals.milliwatts:.3f}"])
    print_table(["place", "cells", "share", "area um2", "power mW"], rows)
    for (first, second), count in sorted(overlaps.items()):
        print(f"{count} hold buffers lie on chains of both {first} and {second}; they count under {first}")
    missing = [name for name in holds if name not in netlist.masters]
    if missing:
        print(f"{len(missing)} hold buffers are not in final.v, so no chain finds them; first {missing[0]}")

    # Sort the repair and port buffers by the net they repeat
    print()
    netlist.connect({**cell_directions, **directions})
    repeated, by_class, unpowered = trace_repeaters(netlist, macros, areas, power)
    print()
    print(f"== {netlist.top}: repair and port buffers by the net they repeat")
    print("source: first driver back through buffers and inverters; main load: the load kind that most of the "
          "buffer's tree reaches;")
    print("nets: distinct source nets; main share: loads of the main kind among all loads that the row's buffers reach")
    rows = []
    for (source, main), row in sorted(repeated.items(), key=lambda item: (-item[1].tally.milliwatts, item[0])):
        tally = row.tally
        rows.append([source, main, len(row.nets), tally.cells, row.ports, f"{tally.area:.3f}",
                     f"{tally.milliwatts:.3f}", share(row.main, row.loads)])
    rows_total = Tally()
    for row in repeated.values():
        rows_total.merge(row.tally)
    nets = len(set().union(*(row.nets for row in repeated.values())))
    rows.append(["all repair and port buffers", "", nets, rows_total.cells,
                 sum(row.ports for row in repeated.values()), f"{rows_total.area:.3f}",
                 f"{rows_total.milliwatts:.3f}", ""])
    print_table(["source", "main load", "nets", "cells", "port", "area um2", "power mW", "main share"], rows)
    if unpowered:
        print(f"{len(unpowered)} of these buffers have no row in instances.tsv and count with 0 mW; "
              f"first {unpowered[0]}")

    # Check the rows against the class table
    print()
    print("cross-check with the class table, whose classes come from final.def:")
    class_total = Tally()
    for kind in REPEATERS:
        class_total.merge(totals[kind])
    checks = [(kind, by_class[kind], totals[kind]) for kind in REPEATERS]
    checks.append(("both classes", rows_total, class_total))
    for kind, found, figure in checks:
        agree = (found.cells == figure.cells and abs(found.area - figure.area) <= 0.001
                 and abs(found.milliwatts - figure.milliwatts) <= 0.001)
        print(f"  {kind:<21}  class table {figure.cells:>6} cells {figure.area:>9.3f} um2 {figure.milliwatts:>7.3f} mW"
              f"  rows {found.cells:>6} cells {found.area:>9.3f} um2 {found.milliwatts:>7.3f} mW"
              f"  {'agree' if agree else 'DISAGREE'}")
        if not agree:
            failures.append(f"the repeater rows of {kind} sum to {found.cells} cells, {found.area:.3f} um2 and "
                            f"{found.milliwatts:.3f} mW, but the class table has {figure.cells} cells, "
                            f"{figure.area:.3f} um2 and {figure.milliwatts:.3f} mW")

    # Give the verdict
    print()
    for failure in failures:
        print(f"FAIL {netlist.top}: {failure}")
    if not failures:
        print(f"PASS {netlist.top}: the classes sum to the figures of report.json")
    print(f"{netlist.top}: done in {time.time() - start:.1f} s")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="folders of sign-off runs")
    parser.add_argument("--macro-lef", help="LEF of the hardened tile, for a level that places it")
    parser.add_argument("--macro-run", help="sign-off run of the hardened tile, whose power_mw each tile takes "
                                            "when instances.tsv gives it none")
    parser.add_argument("--cell-lefs", nargs="+", help="standard cell LEFs, by default the kit's R, L and SL ones")
    arguments = parser.parse_args()
    if arguments.macro_run:
        arguments.macro_run = arguments.macro_run.rstrip("/")

    # Report each run, keeping the worst status
    status = 0
    for run in arguments.runs:
        try:
            status = max(status, report_run(run.rstrip("/"), arguments))
        except ReadError as error:
            print(f"FAIL {run}: cannot read, {error}")
            status = 2
    return status


if __name__ == "__main__":
    sys.exit(main())
