#!/usr/bin/env python3
"""Hold pad of each tile port group from flat timing"""

import argparse
import csv
import fnmatch
import re
import sys
from pathlib import Path

# Port groups in the order of the tile's SDC, with the direction of their pins
GROUPS = [
    ("core_inputs", "input", ["core_req_valid*", "core_req_data*", "core_wb_ready*"]),
    ("core_outputs", "output", ["core_req_ready*", "core_wb_valid*", "core_wb_data*"]),
    ("reset", "input", ["rst_n"]),
    ("return", "input", ["return_*"]),
    ("config", "input", ["config_*"]),
    ("table", "input", ["table_*"]),
    ("issue", "output", ["issue_*"]),
    ("event", "output", ["event_*", "held_slots*"]),
]
BEGIN = "# Begin of the generated hold pad"
END = "# End of the generated hold pad"


def group_of(pin):
    for name, _, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(pin, pattern) for pattern in patterns):
            return name
    return None


def read_margins(sdc):
    """Hold pad that the layout was built with, from the SDC's generated block."""
    text = sdc.read_text()
    block = re.search(re.escape(BEGIN) + r".*?\n(.*?)" + re.escape(END), text, re.S)
    if not block:
        raise SystemExit(f"pad_sizes: {sdc} has no generated hold pad block")
    margins = dict(re.findall(r"^set hold_pad\((\w+)\) ([\d.]+)", block.group(1), re.M))
    missing = [name for name, _, _ in GROUPS if name not in margins]
    if missing:
        raise SystemExit(f"pad_sizes: {sdc} gives no hold pad for {' '.join(missing)}")
    return {name: float(value) for name, value in margins.items()}


def read_report(path):
    """Rows of one corner and mode of scripts/pad_need.tcl."""
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        raise SystemExit(f"pad_sizes: cannot read {path}: {error}")
    if not rows:
        raise SystemExit(f"pad_sizes: {path} holds no pins")
    for row in rows:
        if row.get("slack_ps") in (None, "", "untimed"):
            raise SystemExit(f"pad_sizes: {path}: pin {row.get('tile')}/{row.get('pin')} is not timed")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="pad_need.tcl reports, one for each corner and mode")
    parser.add_argument("--sdc", type=Path, required=True, help="the tile's SDC with the generated block")
    parser.add_argument("--target", type=float, default=8.0, help="flat hold slack to keep, in ps")
    parser.add_argument("--source", required=True, help="the runs that the reports were timed on")
    parser.add_argument("--write", action="store_true", help="write the new block into the SDC")
    arguments = parser.parse_args()
    built = read_margins(arguments.sdc)

    # Take each pin's slack without its pad. Where that misses the target, the pad must grow
    # from what it is by the shortfall, since the tile pads a pin to its margin.
    needed = {name: 0.0 for name, _, _ in GROUPS}
    worst = {name: None for name, _, _ in GROUPS}
    least = {name: None for name, _, _ in GROUPS}
    for path in arguments.reports:
        print(f"pad_sizes: reading {path}")
        for row in read_report(path):
            name = group_of(row["pin"])
            if name is None:
                continue
            slack = float(row["slack_ps"])
            bare = slack - float(row["pad_ps"])
            if least[name] is None or slack < least[name]:
                least[name] = slack
            if worst[name] is None or bare < worst[name][0]:
                worst[name] = (bare, slack, f"{row['tile']}/{row['pin']}", Path(path).name)
            if bare < arguments.target:
                needed[name] = max(needed[name], built[name] - (slack - arguments.target))

    # Round up to whole ps
    lines = []
    for name, direction, patterns in GROUPS:
        if worst[name] is None:
            raise SystemExit(f"pad_sizes: no pin of group {name} in the reports")
        margin = float(max(0, int(-(-needed[name] // 1))))
        bare, slack, pin, report = worst[name]
        print(f"pad_sizes: {name:<13} built {built[name]:5.1f} ps, worst {least[name]:6.1f} ps, "
              f"worst without pad {bare:6.1f} ps at {pin} ({report}), pad {margin:4.1f} ps")
        lines.append(f"set hold_pad({name}) {margin:g}")

    block = (f"{BEGIN}, written by scripts/pad_sizes.py from the flat hold of {arguments.source}\n"
             f"# Each group is padded until its worst flat path keeps {arguments.target:g} ps of hold\n"
             + "\n".join(lines) + f"\n{END}")
    if arguments.write:
        text = arguments.sdc.read_text()
        text = re.sub(re.escape(BEGIN) + r".*?" + re.escape(END), lambda match: block, text, flags=re.S)
        arguments.sdc.write_text(text)
        print(f"pad_sizes: written into {arguments.sdc}")
    else:
        print(block)


if __name__ == "__main__":
    sys.exit(main())
