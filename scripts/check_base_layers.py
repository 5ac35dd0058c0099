#!/usr/bin/env python3
# ============================================================================
# check_base_layers.py  Base layers of two GDS files compared
# ============================================================================

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

# A layer is a core layer when at least this share of the kit's cells draws it
CORE_SHARE = 0.5


class Fatal(Exception):
    pass


def readable(path, what):
    if not os.path.isfile(path):
        raise Fatal(f"no {what} {path}")
    return path


# ----------------------------------------------------------------------------
# Kit layers
# ----------------------------------------------------------------------------

# The metal stack is the first routing layer of the technology LEF and every
# routing and cut layer after it. Every other layer number of the kit's layer
# properties is a base layer, in each of its datatypes. MIM and the
# passivation lie above Metal1 but are not in the stack, so they are compared
# as well.

def metal_stack_names(tech_lef):
    layers = re.findall(r"^\s*LAYER\s+(\S+)\s*\n\s*TYPE\s+(\w+)\s*;",
                        open(readable(tech_lef, "technology LEF")).read(), re.MULTILINE)
    kinds = [kind.upper() for _, kind in layers]
    if "ROUTING" not in kinds:
        raise Fatal(f"{tech_lef}: no routing layer")
    first = kinds.index("ROUTING")
    return [name for name, kind in layers[first:] if kind.upper() in ("ROUTING", "CUT")]


def stream_layer_numbers(layer_map):
    """GDS layer numbers by name, from the rows of the kit's stream layer map."""
    numbers = {}
    for line in open(readable(layer_map, "layer map")):
        fields = line.split()
        if len(fields) == 4 and not fields[0].startswith("#") and fields[2].isdigit() and fields[3].isdigit():
            numbers.setdefault(fields[0], set()).add(int(fields[2]))
    if not numbers:
        raise Fatal(f"{layer_map}: no layer rows")
    return numbers


def layer_names(properties):
    """Name and purpose (Activ.drawing) by layer and datatype, from the kit's
    KLayout layer properties."""
    try:
        root = ElementTree.parse(readable(properties, "layer properties file")).getroot()
    except ElementTree.ParseError as error:
        raise Fatal(f"{properties}: {error}")
    names = {}
    for entry in root.iter("properties"):
        source = re.fullmatch(r"\s*(\d+)/(\d+)\s*", entry.findtext("source") or "")
        name = entry.findtext("name")
        if source and name:
            names.setdefault((int(source.group(1)), int(source.group(2))), name.strip())
    if not names:
        raise Fatal(f"{properties}: no layers")
    return names


def metal_layer_numbers(stack, stream_numbers, names):
    """GDS layer numbers of the metal stack. The layer map and the layer
    properties must agree on each."""
    numbers = {}
    for name in stack:
        mapped = stream_numbers.get(name)
        if not mapped or len(mapped) != 1:
            raise Fatal(f"the layer map gives {name} {'no' if not mapped else 'more than one'} GDS layer number")
        number = next(iter(mapped))
        if names.get((number, 0), "").split(".")[0] != name:
            raise Fatal(f"the layer properties do not name {number}/0 {name}")
        numbers[name] = number
    return numbers


def core_layers(cell_gds, base):
    """Base layers that the kit's standard cells draw in at least CORE_SHARE
    of their cells."""
    layout = db.Layout()
    layout.read(readable(cell_gds, "standard-cell GDS"))
    cells = [cell for cell in layout.each_cell() if not cell.is_empty()]
    drawn = Counter()
    for cell in cells:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if (info.layer, info.datatype) in base and polygon_count(cell.shapes(index)):
                drawn[(info.layer, info.datatype)] += 1
    core = sorted(layer for layer, count in drawn.items() if count >= CORE_SHARE * len(cells))
    if not core:
        raise Fatal(f"{cell_gds}: no base layer is drawn in most cells")
    return core


def polygon_count(shapes):
    return sum(1 for _ in shapes.each(db.Shapes.SAll & ~db.Shapes.STexts))


# ----------------------------------------------------------------------------
# GDS files
# ----------------------------------------------------------------------------

def read_gds(path):
    layout = db.Layout()
    try:
        layout.read(readable(path, "GDS file"))
    except RuntimeError as error:
        raise Fatal(f"{path}: {str(error).splitlines()[0]}")
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        raise Fatal(f"{path}: {len(tops)} top cells ({', '.join(tops[:4])}), not one")
    return layout


def layer_indexes(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def has_texts(top, index):
    if index is None:
        return False
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    return not shapes.at_end()


def micron(layout, box):
    dbu = layout.dbu
    return f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f}) um"


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def compare(before, after, base_names, metal_numbers, core, threads):
    store = db.DeepShapeStore()
    store.threads = threads
    tops = {"before": before.top_cell(), "after": after.top_cell()}
    indexes = {"before": layer_indexes(before), "after": layer_indexes(after)}

    def region(side, layer):
        index = indexes[side].get(layer)
        if index is None:
            return db.Region()
        return db.Region(tops[side].begin_shapes_rec(index), store)

    # Layers of the files that the kit does not name are compared too
    candidates = {layer for side in indexes for layer in indexes[side] if layer[0] not in metal_numbers}
    width = max(len(base_names.get(layer, "unnamed")) for layer in candidates | set(core))

    def label(layer):
        return f"{base_names.get(layer, 'unnamed'):<{width}}  {layer[0]:>3}/{layer[1]:<3}"

    differing, first, compared = [], None, set()
    for layer in sorted(candidates):
        regions = {side: region(side, layer) for side in tops}
        present = [side for side in tops if not regions[side].is_empty()]

        # Texts make no mask, so a layer that holds texts alone is only listed
        if not present:
            if any(has_texts(tops[side], indexes[side].get(layer)) for side in tops):
                print(f"{label(layer)}  texts only, not compared")
            continue
        compared.add(layer)

        # Booleans run on the integer database grid and merge each side
        # first, so the XOR is empty exactly when both files cover the same
        # area on the layer. Deep mode keeps the hierarchy and gives the same
        # result as a flat XOR of the top cells.
        if len(present) == 1:
            extent = regions[present[0]].bbox()
            result = f"drawn in {present[0]} only, at {micron(before, extent)}"
        else:
            difference = regions["before"] ^ regions["after"]
            if difference.is_empty():
                print(f"{label(layer)}  equal")
                continue
            extent = difference.bbox()
            count = difference.count()
            result = f"differs in {count} polygon{'s' if count != 1 else ''}, at {micron(before, extent)}"
        print(f"{label(layer)}  {result}")
        differing.append(layer)
        if first is None:
            first = f"{base_names.get(layer, 'unnamed')} {layer[0]}/{layer[1]} at {micron(before, extent)}"

    missing = [layer for layer in core if layer not in compared]
    for layer in missing:
        print(f"{label(layer)}  core layer drawn in neither file")
    return compared, differing, first, missing


def main():
    parser = argparse.ArgumentParser(description="Compare every layer below the metal stack of two GDS files")
    parser.add_argument("before", help="GDS before the metal-only ECO")
    parser.add_argument("after", help="GDS after it")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, whose routing and cut layers form the metal stack")
    parser.add_argument("--layer-map", required=True, help="the kit's stream layer map (sg13g2.map)")
    parser.add_argument("--layer-properties", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--cell-gds", required=True, help="the kit's standard-cell GDS, for the core layers")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    started = time.monotonic()

    try:
        # Layer rule
        stack = metal_stack_names(args.tech_lef)
        names = layer_names(args.layer_properties)
        metal_numbers = metal_layer_numbers(stack, stream_layer_numbers(args.layer_map), names)
        base_names = {layer: name for layer, name in names.items() if layer[0] not in metal_numbers.values()}
        if not base_names:
            raise Fatal(f"{args.layer_properties}: no layer outside the metal stack")
        core = core_layers(args.cell_gds, base_names)
        print("Metal stack, not compared: " + ", ".join(f"{name} {number}" for name, number in metal_numbers.items()))
        print(f"Base layers: {len(base_names)} of the layer properties, core layers: "
              + ", ".join(f"{base_names[layer]} {layer[0]}/{layer[1]}" for layer in core))

        # Files
        before = read_gds(args.before)
        after = read_gds(args.after)
        if before.dbu != after.dbu:
            raise Fatal(f"database units differ: {before.dbu} and {after.dbu} um")
        print(f"Before: {args.before} (top cell {before.top_cell().name})")
        print(f"After:  {args.after} (top cell {after.top_cell().name})")

        compared, differing, first, missing = compare(before, after, base_names, set(metal_numbers.values()),
                                                      core, args.threads)
    except Fatal as error:
        print(f"BASE LAYERS FAIL: {error}")
        return 1
    except RuntimeError as error:
        print(f"BASE LAYERS FAIL: KLayout stopped: {str(error).splitlines()[0]}")
        return 1

    elapsed = f"{time.monotonic() - started:.1f} s"
    if missing:
        print(f"BASE LAYERS FAIL: {len(missing)} core layers drawn in neither file, such as "
              f"{base_names[missing[0]]} {missing[0][0]}/{missing[0][1]} ({elapsed})")
        return 1
    if differing:
        verb = "differs" if len(differing) == 1 else "differ"
        print(f"BASE LAYERS FAIL: {len(differing)} of {len(compared)} layers {verb}, first {first} ({elapsed})")
        return 1
    print(f"BASE LAYERS PASS: {len(compared)} layers equal ({elapsed})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
