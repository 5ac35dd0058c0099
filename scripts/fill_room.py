# ==============================================================================
# fill_room.py  Room left for metal fill in each density window
# ==============================================================================

import argparse
import sys

import klayout.db as db

# Distance of fill to metal in the kit's filler (um). Its pattern has squares
# of 2 + d um at a pitch of 2 + 2d um.
LAYERS = {
    "Metal1": ((8, 0),  1.5),
    "Metal2": ((10, 0), 1.5),
    "Metal3": ((30, 0), 2.0),
    "Metal4": ((50, 0), 2.0),
    "Metal5": ((67, 0), 2.0),
}


def windows(width, height, size, step):
    """Origins of the kit's density windows: a stepped grid plus strips along the top and right edges."""
    xs = list(range(0, int(width - size) + 1, int(step))) or [0]
    ys = list(range(0, int(height - size) + 1, int(step))) or [0]
    if width > xs[-1] + size:
        xs.append(width - size)
    if height > ys[-1] + size:
        ys.append(height - size)
    return [(x, y) for y in ys for x in xs]


def main():
    parser = argparse.ArgumentParser(description="Metal density and the room left for fill, window by window")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--distance", type=float, help="fill to metal on every layer (um), in place of the kit filler's")
    parser.add_argument("--window", type=float, default=800.0)
    parser.add_argument("--macro", action="append", default=[], help="cells whose outline takes no fill")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"FILL: the GDS holds no cell {args.top}")
    dbu = layout.dbu
    outline = top.bbox()

    # Macros take no fill on any layer, since their own metal fills them
    blocked = db.Region()
    for instance in top.each_inst():
        if instance.cell.name in args.macro:
            blocked.insert(instance.bbox())
    if args.macro and blocked.is_empty():
        sys.exit(f"FILL: none of {args.macro} is placed in {args.top}")
    blocked.merge()

    size = round(args.window / dbu)
    origins = windows(outline.width(), outline.height(), size, size // 2)
    print(f"{'Layer':<8} {'Window (um)':<22} {'Metal %':>8} {'Room %':>8} {'Filled %':>9}")
    for name, ((number, datatype), distance) in LAYERS.items():
        distance = args.distance or distance
        keep_out = round(distance / dbu)
        pattern = ((2 + distance) / (2 + 2 * distance)) ** 2
        index = layout.find_layer(number, datatype)
        if index is None:
            sys.exit(f"FILL: no layer {number}/{datatype}")
        metal = db.Region(top.begin_shapes_rec(index))
        metal.merge()
        taken = (metal.sized(keep_out) + blocked).merged()
        for x, y in origins:
            box = db.Box(x, y, x + size, y + size) & outline
            area = box.area()
            window = db.Region(box)
            metal_share = (metal & window).area() / area
            room = (window - taken).area() / area
            filled = metal_share + room * pattern
            label = f"({x * dbu:.0f}, {y * dbu:.0f})"
            print(f"{name:<8} {label:<22} {100 * metal_share:8.2f} {100 * room:8.2f} {100 * filled:9.2f}")


if __name__ == "__main__":
    main()
