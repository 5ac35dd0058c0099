# ==============================================================================
# gds.py  Final GDS from the routed DEF and the cells' layouts
# ==============================================================================

import argparse
import os
import sys

import klayout.db as db


def read_def(path, technology, lefs):
    """The routed design, with each cell as its LEF abstract and the vias drawn."""
    tech = db.Technology()
    tech.load(technology)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    # The layer map is named relative to the technology file
    if config.map_file and not os.path.isabs(config.map_file):
        config.map_file = os.path.join(os.path.dirname(os.path.abspath(technology)), config.map_file)
    layout = db.Layout()
    layout.read(path, options)
    return layout


def merge(layout, top_name, libraries):
    """Replace every placed cell's abstract by its layout from the libraries."""
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"gds: the DEF holds no cell {top_name}")
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()

    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    for library in libraries:
        layout.read(library, options)

    empty = sorted(name for name in placed if layout.cell(name).bbox().empty())
    if empty:
        sys.exit(f"gds: {len(empty)} placed cells have no layout, such as {empty[0]}")
    return placed


def main():
    parser = argparse.ArgumentParser(description="Merge a routed DEF with its cells' GDS")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the DEF layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cells'")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells and macros")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = read_def(args.def_file, args.tech, args.lef)
    placed = merge(layout, args.top, args.gds)

    # Only the design's own tree is written, without the libraries' unused cells
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(layout.cell(args.top))
    result.write(args.out)
    print(f"GDS: {args.top} with {len(placed)} kinds of placed cells and vias, "
          f"{result.cells()} cells in all, written to {args.out}")


if __name__ == "__main__":
    main()
