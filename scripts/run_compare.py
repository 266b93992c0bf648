"""Compare the figures of two sign-off runs as a table for a run record.

Reads report.json of each run and writes a reStructuredText table of the
figures that an ECO can move: slack of each mode and corner, power, IR drop,
cells and wires. A figure that either run lacks is shown as a dash, and the
script fails if a run has none of the slack figures.
"""

import argparse
import json
import re
import sys

FIGURES = [
    (r"^setup_slack_(func|shift)_(SS|TT|FF)_ns$", "ps", 1000.0, 1),
    (r"^hold_slack_(func|shift)_(SS|TT|FF)_ns$", "ps", 1000.0, 1),
    (r"^power_mw$", "mW", 1.0, 2),
    (r"^ir_drop_pct$", "%", 1.0, 3),
    (r"^placed_cells$", "", 1.0, 0),
    (r"^cell_area_um2$", "um2", 1.0, 1),
    (r"^wire_length_um$", "um", 1.0, 0),
    (r"^vias$", "", 1.0, 0),
    (r"^router_violations$", "", 1.0, 0),
    (r"^drc_violations$", "", 1.0, 0),
    (r"^cells_(added|removed|resized|moved)$", "", 1.0, 0),
    (r"^nets_rerouted$", "", 1.0, 0),
]


def load(path):
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    if not any(name.startswith("setup_slack_") for name in figures):
        raise ValueError(f"{path} has no slack figures")
    return report.get("name", path), figures


def shown(value, scale, digits):
    if value is None:
        return "-"
    return f"{value * scale:,.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="report.json of the run before")
    parser.add_argument("after", help="report.json of the run after")
    parser.add_argument("--labels", nargs=2, default=["Before", "After"])
    args = parser.parse_args()

    try:
        before_name, before = load(args.before)
        after_name, after = load(args.after)
    except (OSError, ValueError) as error:
        print(f"run compare: cannot run, {error}", file=sys.stderr)
        return 2
    rows = []
    for pattern, unit, scale, digits in FIGURES:
        names = sorted({name for name in list(before) + list(after) if re.match(pattern, name)})
        for name in names:
            label = name[:-3] if name.endswith("_ns") else name
            rows.append((f"``{label}``" + (f" ({unit})" if unit else ""),
                         shown(before.get(name), scale, digits), shown(after.get(name), scale, digits)))
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for cells in [("Figure", f"{args.labels[0]} ({before_name})", f"{args.labels[1]} ({after_name})")] + rows:
        print(f"   * - {cells[0]}")
        for cell in cells[1:]:
            print(f"     - {cell}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
