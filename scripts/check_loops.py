# ==============================================================================
# check_loops.py  Wire loops of routed signal nets in a DEF
# ==============================================================================

import argparse
import sys
from collections import defaultdict


class ParseError(Exception):
    pass


# ------------------------------------------------------------------------------
# LEF: routing layers, vias and pin shapes
# ------------------------------------------------------------------------------

def read_lef(path, library):
    tokens = tokenize(open(path).read())
    position = 0
    while position < len(tokens):
        word = tokens[position].upper()
        if word == "LAYER" and position + 3 < len(tokens) and tokens[position + 2].upper() == "TYPE":
            name, kind = tokens[position + 1], tokens[position + 3]
            if kind == "ROUTING" and name not in library["layers"]:
                library["layers"].append(name)
            position += 4
        elif word == "VIA" and tokens[position + 2] != ";":
            name = tokens[position + 1]
            end = position + 2
            while not (tokens[end].upper() == "END" and tokens[end + 1] == name):
                end += 1
            layers = [tokens[index + 1] for index in range(position, end) if tokens[index].upper() == "LAYER"]
            library["vias"][name] = layers
            position = end + 2
        elif word == "PROPERTYDEFINITIONS":
            position = tokens.index("PROPERTYDEFINITIONS", position + 1) + 1
        elif word == "MACRO":
            position = read_macro(tokens, position, library)
        else:
            position += 1


def read_macro(tokens, position, library):
    name = tokens[position + 1]
    macro = {"size": (0, 0), "origin": (0, 0), "pins": {}}
    position += 2
    while not (tokens[position] == "END" and tokens[position + 1] == name):
        word = tokens[position]
        if word == "SIZE":
            macro["size"] = (microns(tokens[position + 1]), microns(tokens[position + 3]))
            position += 4
        elif word == "ORIGIN":
            macro["origin"] = (microns(tokens[position + 1]), microns(tokens[position + 2]))
            position += 3
        elif word == "PIN":
            pin = tokens[position + 1]
            shapes = []
            layer = None
            position += 2
            while not (tokens[position] == "END" and tokens[position + 1] == pin):
                if tokens[position] == "LAYER":
                    layer = tokens[position + 1]
                    position += 2
                elif tokens[position] == "RECT":
                    values = tokens[position + 1:position + 5]
                    if values[0] == "MASK":
                        values = tokens[position + 3:position + 7]
                        position += 2
                    shapes.append((layer, tuple(microns(value) for value in values)))
                    position += 5
                elif tokens[position] == "POLYGON":
                    raise ParseError(f"macro {name} pin {pin}: POLYGON shapes are not read")
                else:
                    position += 1
            macro["pins"][pin] = shapes
            position += 2
        else:
            position += 1
    library["macros"][name] = macro
    return position + 2


def via_pair(layers, routing):
    """Bottom and top routing layer of a via."""
    joined = sorted((routing.index(name), name) for name in layers if name in routing)
    if len(joined) != 2:
        raise ParseError(f"via of layers {layers} does not join two routing layers")
    return joined[0][1], joined[1][1]


def microns(text):
    return round(float(text) * 1000)


def tokenize(text):
    words = []
    for line in text.splitlines():
        line = line.split("#", 1)[0]
        words.extend(line.replace(";", " ; ").split())
    return words


# ------------------------------------------------------------------------------
# Orientation
# ------------------------------------------------------------------------------

ROTATIONS = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def turn_rect(rect, orientation):
    turn = ROTATIONS[orientation]
    x1, y1 = turn(rect[0], rect[1])
    x2, y2 = turn(rect[2], rect[3])
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def place_macro_rect(rect, macro, location, orientation):
    origin_x, origin_y = macro["origin"]
    width, height = macro["size"]
    shifted = (rect[0] + origin_x, rect[1] + origin_y, rect[2] + origin_x, rect[3] + origin_y)
    outline = turn_rect((0, 0, width, height), orientation)
    turned = turn_rect(shifted, orientation)
    dx, dy = location[0] - outline[0], location[1] - outline[1]
    return (turned[0] + dx, turned[1] + dy, turned[2] + dx, turned[3] + dy)


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def statements(path):
    """Yield (section, tokens) for every statement of the sections that matter."""
    section = None
    current = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS", "VIAS"):
                    section = words[0]
                elif words[0] == "UNITS" and words[3] != "1000":
                    raise ParseError(f"DEF units of {words[3]} per micron, 1000 expected")
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section and not current:
                section = None
                continue
            for word in words:
                if word == ";":
                    yield section, current
                    current = []
                elif word.endswith(";") and section != "NETS":
                    current.append(word[:-1])
                    yield section, current
                    current = []
                else:
                    current.append(word)
    if section is not None:
        raise ParseError(f"section {section} has no end")


def read_component(tokens, library, places):
    name, master = tokens[1], tokens[2]
    for index, word in enumerate(tokens):
        if word in ("PLACED", "FIXED", "COVER"):
            location = (int(tokens[index + 2]), int(tokens[index + 3]))
            orientation = tokens[index + 5]
            break
    else:
        return
    if master not in library["macros"]:
        raise ParseError(f"component {name}: master {master} is in no LEF given")
    places[name] = (library["macros"][master], location, orientation)


def read_pin(tokens, block_pins):
    net = tokens[tokens.index("NET") + 1]
    shapes = []
    location = None
    orientation = "N"
    index = 0
    while index < len(tokens):
        if tokens[index] == "LAYER":
            layer = tokens[index + 1]
            values = [int(tokens[index + offset]) for offset in (3, 4, 7, 8)]
            shapes.append((layer, tuple(values)))
            index += 10
        elif tokens[index] in ("PLACED", "FIXED", "COVER"):
            location = (int(tokens[index + 2]), int(tokens[index + 3]))
            orientation = tokens[index + 5]
            index += 6
        else:
            index += 1
    if location is None:
        return
    placed = []
    for layer, rect in shapes:
        turned = turn_rect(rect, orientation)
        placed.append((layer, (turned[0] + location[0], turned[1] + location[1],
                               turned[2] + location[0], turned[3] + location[1])))
    block_pins[net].append((f"PIN {tokens[1]}", placed))


def read_net(tokens, vias):
    """Net name, its terminals and its wires as (layer, points, via) paths."""
    name = tokens[1]
    terminals = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        terminals.append((tokens[index + 1], tokens[index + 2]))
        index += 4
    paths = []
    while index < len(tokens):
        word = tokens[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD") and index + 1 < len(tokens):
            index = read_path(tokens, index + 1, paths, vias)
        else:
            index += 1
    return name, terminals, paths


def read_path(tokens, index, paths, vias):
    """One wire statement; a via inside it carries the wire on to its other layer."""
    layer = tokens[index]
    index += 1
    points = []
    via = None
    last = None
    while index < len(tokens) and tokens[index] not in ("NEW", "+"):
        word = tokens[index]
        if word == "(":
            if via is not None:
                paths.append((layer, points, via))
                layer = other_layer(vias[via], layer)
                points = [last]
                via = None
            x = last[0] if tokens[index + 1] == "*" else int(tokens[index + 1])
            y = last[1] if tokens[index + 2] == "*" else int(tokens[index + 2])
            last = (x, y)
            points.append(last)
            index = tokens.index(")", index) + 1
        elif word == "RECT":
            index = tokens.index(")", index) + 1
        elif word == "TAPER":
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif word in vias and via is None and points:
            via = word
            index += 1
        else:
            raise ParseError(f"unread word {word!r} in the wire on {layer}")
    paths.append((layer, points, via))
    return index


def other_layer(pair, layer):
    if layer not in pair:
        raise ParseError(f"via of layers {pair} placed on {layer}")
    return pair[1] if pair[0] == layer else pair[0]


# ------------------------------------------------------------------------------
# Loops
# ------------------------------------------------------------------------------

class Sets:
    def __init__(self):
        self.parent = {}

    def find(self, node):
        self.parent.setdefault(node, node)
        while self.parent[node] != node:
            self.parent[node] = self.parent[self.parent[node]]
            node = self.parent[node]
        return node

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return False
        self.parent[first] = second
        return True


def inside(point, rect):
    return rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]


def covered(segment, rects):
    """True where the segment's centre line lies wholly in the union of rects."""
    (x1, y1), (x2, y2) = segment
    if x1 == x2:
        low, high = sorted((y1, y2))
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= x1 <= r[2])
    else:
        low, high = sorted((x1, x2))
        spans = sorted((r[0], r[2]) for r in rects if r[1] <= y1 <= r[3])
    reach = low
    for start, end in spans:
        if start > reach:
            break
        reach = max(reach, end)
    return reach >= high


def split_segments(segments, stops):
    """Cut each straight segment at every stop and crossing on its layer."""
    pieces = set()
    for (x1, y1), (x2, y2) in segments:
        cuts = {(x1, y1), (x2, y2)}
        for point in stops:
            if min(x1, x2) <= point[0] <= max(x1, x2) and min(y1, y2) <= point[1] <= max(y1, y2):
                cuts.add(point)
        for (u1, v1), (u2, v2) in segments:
            if x1 == x2 and v1 == v2 and min(u1, u2) <= x1 <= max(u1, u2) and min(y1, y2) <= v1 <= max(y1, y2):
                cuts.add((x1, v1))
            if y1 == y2 and u1 == u2 and min(v1, v2) <= y1 <= max(v1, v2) and min(x1, x2) <= u1 <= max(x1, x2):
                cuts.add((u1, y1))
        ordered = sorted(cuts)
        for first, second in zip(ordered, ordered[1:]):
            pieces.add((first, second))
    return pieces


def net_loops(paths, pins, library):
    """Edges of the net's metal that close a ring, as (layer, point, pin)."""
    layers = library["layers"]
    segments = defaultdict(list)
    stops = defaultdict(set)
    via_edges = []
    for layer, points, via in paths:
        if layer not in layers:
            raise ParseError(f"wire on {layer}, which is no routing layer")
        for first, second in zip(points, points[1:]):
            if first[0] != second[0] and first[1] != second[1]:
                raise ParseError(f"diagonal wire on {layer} at {first}")
            if first != second:
                segments[layer].append((first, second))
        for point in points:
            stops[layer].add(point)
        if via is not None:
            routed = library["vias"][via]
            point = points[-1]
            for name in routed:
                stops[name].add(point)
            via_edges.append(((routed[0], point), (routed[1], point)))

    # A point on a pin's metal is that pin
    def node(layer, point):
        for pin_name, shapes in pins:
            for shape_layer, rect in shapes:
                if shape_layer == layer and inside(point, rect):
                    return ("pin", pin_name)
        return (layer, point)

    edges = []
    for layer in layers:
        for first, second in sorted(split_segments(segments[layer], stops[layer])):
            start, end = node(layer, first), node(layer, second)
            if start != end:
                edges.append((start, end, layer, first))
                continue
            rects = [rect for pin_name, shapes in pins if ("pin", pin_name) == start
                     for shape_layer, rect in shapes if shape_layer == layer]
            if not covered((first, second), rects):
                edges.append((start, end, layer, first))
    for (bottom, point), (top, _) in via_edges:
        start, end = node(bottom, point), node(top, point)
        if start != end:
            edges.append((start, end, bottom, point))

    # An edge between two nodes that the tree already joins closes a ring,
    # and the tree's path between them names the pins on it
    sets = Sets()
    tree = defaultdict(list)
    loops = []
    for start, end, layer, point in edges:
        if start != end and sets.join(start, end):
            tree[start].append(end)
            tree[end].append(start)
            continue
        ring = tree_path(tree, start, end)
        loops.append((layer, point, sorted(entry[1] for entry in ring if entry[0] == "pin")))
    return loops


def tree_path(tree, start, end):
    previous = {start: None}
    queue = [start]
    for current in queue:
        if current == end:
            break
        for neighbour in tree[current]:
            if neighbour not in previous:
                previous[neighbour] = current
                queue.append(neighbour)
    path = []
    current = end if end in previous else None
    while current is not None:
        path.append(current)
        current = previous[current]
    return path


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="List the wire loops of the routed signal nets of a DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cells'")
    parser.add_argument("def_file")
    args = parser.parse_args()

    library = {"layers": [], "vias": {}, "macros": {}}
    places = {}
    block_pins = defaultdict(list)
    wired = 0
    found = []
    try:
        for path in args.lef:
            read_lef(path, library)
        library["vias"] = {name: via_pair(layers, library["layers"]) for name, layers in library["vias"].items()
                           if any(layer in library["layers"] for layer in layers)}
        for section, tokens in statements(args.def_file):
            if section == "VIAS":
                if "LAYERS" not in tokens:
                    raise ParseError(f"via {tokens[1]} has no LAYERS")
                start = tokens.index("LAYERS") + 1
                library["vias"][tokens[1]] = via_pair(tokens[start:start + 3], library["layers"])
            elif section == "COMPONENTS":
                read_component(tokens, library, places)
            elif section == "PINS":
                read_pin(tokens, block_pins)
            elif section == "NETS":
                name, terminals, paths = read_net(tokens, library["vias"])
                if not paths:
                    continue
                wired += 1
                pins = list(block_pins[name])
                for instance, pin in terminals:
                    if instance == "PIN":
                        continue
                    if instance not in places:
                        raise ParseError(f"net {name}: instance {instance} is not placed")
                    macro, location, orientation = places[instance]
                    if pin not in macro["pins"]:
                        raise ParseError(f"net {name}: {instance} has no pin {pin}")
                    shapes = [(layer, place_macro_rect(rect, macro, location, orientation))
                              for layer, rect in macro["pins"][pin]]
                    pins.append((f"{instance}/{pin}", shapes))
                for layer, point, ring_pins in net_loops(paths, pins, library):
                    found.append((name, layer, point, ring_pins))
    except (ParseError, ValueError, IndexError, KeyError) as error:
        sys.exit(f"LOOPS: cannot read the design: {error}")

    if wired == 0:
        sys.exit("LOOPS: the DEF holds no routed net")
    for name, layer, point, ring_pins in found:
        through = f" through {' '.join(ring_pins)}" if ring_pins else " in wire alone"
        print(f"Loop {name} {layer} ({point[0] / 1000:.2f}, {point[1] / 1000:.2f}){through}")
    print(f"LOOPS: {len(found)} loops on {len({entry[0] for entry in found})} of {wired} routed nets")
    if found:
        sys.exit(1)
    print("LOOPS PASS")


if __name__ == "__main__":
    main()
