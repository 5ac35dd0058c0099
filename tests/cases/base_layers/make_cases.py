#!/usr/bin/env python3
# ============================================================================
# make_cases.py  Generates the GDS cases of the base-layer check
# ============================================================================

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

TOP = "base_layers_case"

# Cells by row, with the free sites left after each
ROWS = [
    [("sg13g2_inv_1", 2), ("sg13g2_nand2_1", 0), ("sg13g2_dfrbp_1", 0), ("sg13g2_antennanp", 0),
     ("sg13g2_buf_1", 0)],
    [("sg13g2_nor2_1", 0), ("sg13g2_inv_1", 2), ("sg13g2_a21oi_1", 0), ("sg13g2_tielo", 0)],
]

MOVED_CELL = ("sg13g2_inv_1", 0)
RESIZED_CELL = ("sg13g2_inv_1", 1)
RESIZED_TO = "sg13g2_inv_2"
REMOVED_CELL = ("sg13g2_antennanp", 0)
EDITED_CELL = "sg13g2_nand2_1"
EDITED_LAYER = "Cont.drawing"


def layer_numbers(properties):
    numbers = {}
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        source = re.fullmatch(r"(\d+)/(\d+)", (entry.findtext("source") or "").strip())
        if source and entry.findtext("name"):
            numbers.setdefault(entry.findtext("name").strip(), (int(source.group(1)), int(source.group(2))))
    return numbers


def cell_sizes(lef):
    text = open(lef).read()
    sizes = dict((name, (float(width), float(height))) for name, width, height in
                 re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.MULTILINE | re.DOTALL))
    site = re.search(r"^SITE\s+\S+\s.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.MULTILINE | re.DOTALL)
    return sizes, float(site.group(1)), float(site.group(2))


class Case:
    """One layout of placed kit cells, with its metal drawn in the top cell."""

    def __init__(self, args):
        self.layout = db.Layout()
        self.layout.read(args.cell_gds)
        self.top = self.layout.create_cell(TOP)
        self.layers = layer_numbers(args.layer_properties)
        self.sizes, self.site, self.row_height = cell_sizes(args.cell_lef)
        self.placed = {}

    def shapes(self, name):
        return self.top.shapes(self.layout.layer(*self.layers[name]))

    # Rows of cells, the odd rows flipped as the placer leaves them. Each
    # placed cell is kept by its name and occurrence.
    def place_rows(self):
        for row, cells in enumerate(ROWS):
            x = 0.0
            for name, free_sites in cells:
                if row % 2:
                    trans = db.DTrans(db.DTrans.M0, x, (row + 1) * self.row_height)
                else:
                    trans = db.DTrans(x, row * self.row_height)
                occurrence = sum(1 for key in self.placed if key[0] == name)
                self.placed[(name, occurrence)] = self.top.insert(
                    db.DCellInstArray(self.layout.cell(name).cell_index(), trans))
                x += self.sizes[name][0] + free_sites * self.site

    # Wires above the cells. The changed set has one Metal2 track moved, one
    # Via1 taken out, a new label and a Metal3 strap added.
    def draw_wires(self, changed):
        for track in (3, 9, 15, 21):
            x = (track + (1 if changed and track == 9 else 0)) * self.site
            self.shapes("Metal2.drawing").insert(db.DBox(x - 0.1, 0.0, x + 0.1, 2 * self.row_height))
            if not (changed and track == 15):
                self.shapes("Via1.drawing").insert(db.DBox(x - 0.095, 1.8, x + 0.095, 1.99))
                self.shapes("Metal1.drawing").insert(db.DBox(x - 0.145, 1.75, x + 0.145, 2.04))
        self.shapes("Metal1.text").insert(db.DText("net_b" if changed else "net_a", 3 * self.site, 1.895))

        if changed:
            y = 1.5 * self.row_height
            left, right = 3 * self.site, 21 * self.site
            self.shapes("Metal3.drawing").insert(db.DBox(left - 0.1, y - 0.1, right + 0.1, y + 0.1))
            for x in (left, right):
                self.shapes("Via2.drawing").insert(db.DBox(x - 0.095, y - 0.095, x + 0.095, y + 0.095))

    # Library cells left unplaced would stand as further top cells
    def write(self, path):
        unplaced = [cell.cell_index() for cell in self.layout.top_cells() if cell.name != TOP]
        for index in unplaced:
            self.layout.prune_cell(index, -1)
        self.layout.write(path)
        print(f"make_cases: wrote {path}")


def main():
    parser = argparse.ArgumentParser(description="Write the GDS cases of the base-layer check")
    parser.add_argument("--cell-gds", required=True, help="the kit's standard-cell GDS")
    parser.add_argument("--cell-lef", required=True, help="the kit's standard-cell LEF, for sizes and the site")
    parser.add_argument("--layer-properties", required=True, help="the kit's KLayout layer properties")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    def case(changed):
        layout = Case(args)
        layout.place_rows()
        layout.draw_wires(changed)
        return layout

    # Before the ECO, and after it with changed metal alone
    case(False).write(os.path.join(args.out, "before.gds"))
    case(True).write(os.path.join(args.out, "after.gds"))

    # One cell moved right by one site
    moved = case(True)
    moved.placed[MOVED_CELL].transform(db.DTrans(moved.site, 0.0))
    moved.write(os.path.join(args.out, "moved.gds"))

    # One cell swapped for a larger one at the same place
    resized = case(True)
    resized.placed[RESIZED_CELL].cell_index = resized.layout.cell(RESIZED_TO).cell_index()
    resized.write(os.path.join(args.out, "resized.gds"))

    # One cell removed
    removed = case(True)
    removed.placed[REMOVED_CELL].delete()
    removed.write(os.path.join(args.out, "removed.gds"))

    # A library cell's own layout changed under the same name. The kit draws
    # some contacts twice, so the shape taken out is one that no other covers.
    edited = case(True)
    shapes = edited.layout.cell(EDITED_CELL).shapes(edited.layout.layer(*edited.layers[EDITED_LAYER]))
    polygons = [shape.polygon for shape in shapes.each()]
    single = next(index for index, polygon in enumerate(polygons)
                  if not (db.Region(polygon) - db.Region(polygons[:index] + polygons[index + 1:])).is_empty())
    shapes.erase(list(shapes.each())[single])
    edited.write(os.path.join(args.out, "cell_edited.gds"))

    # Metal without any cell
    wires = Case(args)
    wires.draw_wires(False)
    wires.write(os.path.join(args.out, "wires_only.gds"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
