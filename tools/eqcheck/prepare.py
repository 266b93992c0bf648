#!/usr/bin/env python3
"""Equivalence job setup"""

import argparse
import gzip
import re
import shutil
import sys
from pathlib import Path


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def drop_output_port(text, top, port):
    """Turn an output of the top module into a plain wire."""
    module = re.search(r"\bmodule\s+\\?%s\b.*?\bendmodule\b" % re.escape(top), text, re.S)
    if not module:
        sys.exit(f"prepare: module {top} not found in the netlist")
    body = module.group(0)
    header_end = body.index(";")
    header = body[:header_end]
    rest = body[header_end:]

    # Remove the port from the header list
    names = re.search(r"\((.*)\)", header, re.S)
    ports = [name.strip() for name in names.group(1).split(",")]
    if port not in ports:
        sys.exit(f"prepare: port {port} not in the header of {top}")
    ports.remove(port)
    header = header[: names.start(1)] + ", ".join(ports) + header[names.end(1):]

    # Declare it as a wire instead
    rest, count = re.subn(r"\boutput(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), r"wire\1%s;" % port, rest)
    if count != 1:
        sys.exit(f"prepare: no single output declaration of {port}")
    return text[: module.start()] + header + rest + text[module.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--stages", type=Path)
    parser.add_argument("--lib", action="append", default=[], type=Path)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--ignore-cell", action="append", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600)
    args = parser.parse_args()

    inputs = args.work / "in"
    inputs.mkdir(parents=True, exist_ok=True)
    if not (inputs / "ref.v").exists():
        sys.exit("prepare: write in/ref.v first")

    # Copy the netlist without the removed outputs
    print(f"prepare: netlist {args.netlist}")
    text = read_text(args.netlist)
    for port in args.remove_port:
        text = drop_output_port(text, args.top, port)
    (inputs / "net.v").write_text(text)

    # Unpack the libraries
    libraries = []
    for library in args.lib:
        name = library.name[:-3] if library.suffix == ".gz" else library.name
        (inputs / name).write_text(read_text(library))
        libraries.append(f"in/{name}")

    # Copy the synthesis stages as hints
    hints = []
    if args.stages:
        shutil.copytree(args.stages, inputs / "stages", dirs_exist_ok=True)
        hints.append("in/stages")

    # Write the job
    boxes = "in/ref.v.boxes"
    golden = ["in/ref.v"] + ([boxes] if (args.work / boxes).exists() else [])
    candidate = ["in/net.v"] + ([boxes] if (args.work / boxes).exists() else [])
    constants = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.constant))
    lines = [
        "input_paths:",
        f"  - {golden}",
        f"  - {candidate}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {libraries}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {args.clock}",
        f"hints: {hints}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if constants:
        lines.append(f"constants: {{{constants}}}")
    if args.ignore_cell:
        lines.append(f"ignored_cells: {args.ignore_cell}")
    (args.work / "job.yaml").write_text("\n".join(lines) + "\n")
    print(f"prepare: wrote {args.work / 'job.yaml'}")


if __name__ == "__main__":
    main()
