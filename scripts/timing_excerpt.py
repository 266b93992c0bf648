#!/usr/bin/env python3
"""Worst setup and hold of sign-off and flat timing reports, and clock insertion and skew, as tables."""

import argparse
import json
import re
import sys
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = ["SS", "FF"]


class ReadError(Exception):
    pass


def paths(report, scale, default_type):
    """Yield (type, slack in ps, startpoint, endpoint) from a timing report."""
    try:
        text = Path(report).read_text()
    except OSError as error:
        raise ReadError(str(error))
    start = end = None
    kind = default_type
    found = 0
    for line in text.splitlines():
        if line.startswith("Startpoint:"):
            start = line.split(":", 1)[1].split("(")[0].strip()
            kind = default_type
        elif line.startswith("Endpoint:"):
            end = line.split(":", 1)[1].split("(")[0].strip()
        elif line.startswith("Path Type:"):
            kind = line.split(":", 1)[1].strip()
        elif "slack (" in line:
            match = re.match(r"\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
            if not match or start is None or end is None:
                raise ReadError(f"{report}: cannot read the slack line {line.strip()!r}")
            found += 1
            yield kind, float(match.group(1)) * scale, start, end
            start = end = None
    if not found:
        raise ReadError(f"{report}: no path")


def worst(items, kind):
    chosen = [item for item in items if item[0] == kind]
    if not chosen:
        raise ReadError(f"no {kind} path")
    return min(chosen, key=lambda item: item[1])


def rows_of_run(level, run):
    for mode in MODES:
        for corner in CORNERS:
            folder = Path(run) / "timing" / mode / corner
            setup = worst(list(paths(folder / "setup.rpt", 1000.0, "max")), "max")
            hold = worst(list(paths(folder / "hold.rpt", 1000.0, "min")), "min")
            yield level, mode, corner, setup, hold


def rows_of_flat(folder):
    for mode in MODES:
        for corner in CORNERS:
            items = list(paths(Path(folder) / f"{mode}.{corner}.rpt", 1.0, "max"))
            yield "flat", mode, corner, worst(items, "max"), worst(items, "min")


CLOCK_LINE = re.compile(r"^(\S+) (block|u_tile[0-9]+): ([0-9]+) flops, latency ([0-9.]+) to ([0-9.]+) ps .*, skew ([0-9.]+) ps$")


def clock_rows_of_flat(folder):
    """Yield (clock, scope, corner, flops, earliest, latest, skew) from the flat clock check's logs."""
    for corner in ["SS", "TT", "FF"]:
        log = Path(folder) / f"{corner}.log"
        try:
            text = log.read_text()
        except OSError as error:
            raise ReadError(str(error))
        if f"PASS clock tree {corner}" not in text:
            raise ReadError(f"{log}: no PASS line")
        tiles = []
        found = 0
        for line in text.splitlines():
            match = CLOCK_LINE.match(line)
            if not match:
                continue
            found += 1
            clock, scope, flops, early, late, skew = match.groups()
            row = (clock, scope, corner, int(flops), float(early), float(late), float(skew))
            if scope == "block":
                yield row
            else:
                tiles.append(row)
        if not found:
            raise ReadError(f"{log}: no clock line")
        if tiles:
            late = max(tiles, key=lambda row: row[5])
            worst_skew = max(row[6] for row in tiles)
            yield (late[0], "each tile", corner, late[3], min(row[4] for row in tiles), late[5], worst_skew)


def clock_row_of_run(level, run):
    """Return the sign-off run's mean clock arrival and skew at SS, in ps."""
    report = Path(run) / "report.json"
    try:
        figures = json.loads(report.read_text())["figures"]
        return level, 1000.0 * figures["clock_latency_ns"], 1000.0 * figures["clock_skew_ns"]
    except (OSError, ValueError, KeyError) as error:
        raise ReadError(f"{report}: cannot read the clock figures ({error})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", action="append", default=[], metavar="LEVEL=FOLDER",
                        help="a whole sign-off run of a level")
    parser.add_argument("--flat", help="the flat timing check's report folder")
    parser.add_argument("--clock", help="the flat clock tree check's log folder")
    parser.add_argument("--title", default="Worst setup and hold")
    parser.add_argument("--source", default="", help="the runs and commit, for the file's first lines")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    rows = []
    clock_rows = []
    run_clocks = []
    try:
        for entry in args.run:
            level, _, run = entry.partition("=")
            rows.extend(rows_of_run(level, run))
            run_clocks.append(clock_row_of_run(level, run))
        if args.flat:
            rows.extend(rows_of_flat(args.flat))
        if args.clock:
            clock_rows.extend(clock_rows_of_flat(args.clock))
    except ReadError as error:
        print(f"FAIL timing excerpt: {error}")
        return 1
    if not rows:
        print("FAIL timing excerpt: no report given")
        return 1

    lines = [args.title, "=" * len(args.title), "",
             f"Generated by ``scripts/timing_excerpt.py`` from {args.source or 'the reports named on its command line'}.",
             "Slacks are in ps, at the worst path of each check.", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - Level", "     - Mode", "     - Corner", "     - Setup", "     - Worst setup path",
             "     - Hold", "     - Worst hold path"]
    for level, mode, corner, setup, hold in rows:
        lines += [f"   * - {level}", f"     - {mode}", f"     - {corner}",
                  f"     - {setup[1]:+.1f}", f"     - ``{setup[2]}`` to ``{setup[3]}``",
                  f"     - {hold[1]:+.1f}", f"     - ``{hold[2]}`` to ``{hold[3]}``"]
        print(f"{level} {mode} {corner}: setup {setup[1]:+.1f} ps, hold {hold[1]:+.1f} ps")

    # Insertion delay and skew
    lines += ["", "Clock tree", "----------", "",
              "The sign-off runs give the mean clock arrival at the registers and the skew at SS, in ps:", "",
              ".. list-table::", "   :header-rows: 1", "",
              "   * - Level", "     - Mean arrival", "     - Skew"]
    for level, mean, skew in run_clocks:
        lines += [f"   * - {level}", f"     - {mean:.1f}", f"     - {skew:.1f}"]
        print(f"{level} clock: mean arrival {mean:.1f} ps, skew {skew:.1f} ps")
    if clock_rows:
        lines += ["", "The flat clock tree check gives the arrival at every register of the top and its tiles, in ps:", "",
                  ".. list-table::", "   :header-rows: 1", "",
                  "   * - Clock", "     - Registers", "     - Corner", "     - Earliest", "     - Latest (insertion)",
                  "     - Skew"]
        for clock, scope, corner, flops, early, late, skew in clock_rows:
            where = f"all {flops}" if scope == "block" else f"{flops} in each tile, the worst tile"
            lines += [f"   * - ``{clock}``", f"     - {where}",
                      f"     - {corner}", f"     - {early:.1f}", f"     - {late:.1f}", f"     - {skew:.1f}"]
            print(f"flat {clock} {scope} {corner}: insertion {late:.1f} ps, skew {skew:.1f} ps")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"timing excerpt: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
