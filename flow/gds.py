"""Stream a routed DEF to GDS with the cells' own layouts"""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the cells")
    args = parser.parse_args()

    # Read the DEF with the platform's layer map, cells as empty references
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    # Give the LEF files as absolute paths, since the reader takes others
    # from the DEF's folder and makes empty macros of what it cannot find
    missing = [path for path in args.lef if not os.path.isfile(path)]
    if missing:
        print(f"error: no LEF {', '.join(missing)}")
        return 1
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.macro_resolution_mode = 2
    layout = db.Layout()
    print(f"reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.top_cell()
    wanted = {layout.cell(index).name for index in top.called_cells()}

    # Fill the cells from their GDS, keeping the first layout of a name
    for path in args.cells:
        print(f"reading {path}")
        cell_options = db.LoadLayoutOptions()
        cell_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
        before = {cell.name for cell in layout.each_cell() if not cell.is_empty()}
        layout.read(path, cell_options)
        filled = {cell.name for cell in layout.each_cell() if not cell.is_empty()} - before
        print(f"  {len(filled & wanted)} cells of the design filled")

    # Draw the design's pin shapes on their metal too, since the map puts pins
    # on a datatype of their own and wires that end at a pin would read as open
    copied = 0
    for info in layout.layer_infos():
        if info.datatype != 251:
            continue
        shapes = top.shapes(layout.layer(info))
        top.shapes(layout.layer(info.layer, 0)).insert(shapes)
        copied += shapes.size()
    print(f"copied {copied} pin shapes to drawing layers")

    # Refuse a layout with cells that have no geometry
    empty = sorted(layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty())
    if empty:
        print(f"error: {len(empty)} cells have no layout, such as {', '.join(empty[:5])}")
        return 1

    # Drop cells that the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    # Write without timestamps, so that the same layout always gives the same file, since the
    # top's sign-off takes a tile's power only from a tile run on the same GDS
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.gds_file, options)
    print(f"wrote {args.gds_file}: top cell {top.name}, {len(wanted)} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
