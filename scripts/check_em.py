# ==============================================================================
# check_em.py  Supply grid currents against the kit's DC limits
# ==============================================================================

import argparse
import csv
import json
import math
import sys
from collections import defaultdict


class InputError(Exception):
    pass


# Sign-off's currents file, the shape index's bins, and how far a node may
# lie outside a shape's edge
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BIN_UM         = 10.0
EDGE_UM        = 1e-4


# ------------------------------------------------------------------------------
# Technology LEF
# ------------------------------------------------------------------------------

def tokenize(text):
    words = []
    for line in text.splitlines():
        line = line.split("#", 1)[0]
        words.extend(line.replace(";", " ; ").split())
    return words


def read_lef(path):
    """Layers in their order, each with its type and DC average density."""
    try:
        tokens = tokenize(open(path).read())
    except OSError as error:
        raise InputError(f"technology LEF {path} cannot be read ({error.strerror})")
    layers = []
    alternating = []
    position = 0
    while position < len(tokens):
        word = tokens[position].upper()
        if word == "LAYER" and position + 3 < len(tokens) and tokens[position + 2].upper() == "TYPE":
            name = tokens[position + 1]
            end = position + 2
            while end + 1 < len(tokens) and not (tokens[end].upper() == "END" and tokens[end + 1] == name):
                end += 1
            if end + 1 >= len(tokens):
                raise InputError(f"technology LEF {path}: layer {name} has no END")
            body = tokens[position + 2:end]
            density = None
            for index, token in enumerate(body):
                upper = token.upper()
                if upper == "DCCURRENTDENSITY":
                    if body[index + 1].upper() != "AVERAGE" or body[index + 3] != ";":
                        raise InputError(f"technology LEF {path}: layer {name} has a DCCURRENTDENSITY "
                                         f"form that is not read ({' '.join(body[index:index + 6])})")
                    try:
                        density = float(body[index + 2])
                    except ValueError:
                        raise InputError(f"technology LEF {path}: layer {name} has an unreadable DCCURRENTDENSITY")
                elif upper == "ACCURRENTDENSITY":
                    alternating.append(f"{name} {body[index + 1]}")
            layers.append({"name": name, "type": body[1].upper(), "density": density})
            position = end + 2
        elif word in ("VIA", "VIARULE", "MACRO", "SITE", "NONDEFAULTRULE") and position + 1 < len(tokens):
            name = tokens[position + 1]
            end = position + 2
            while end + 1 < len(tokens) and not (tokens[end].upper() == "END" and tokens[end + 1] == name):
                end += 1
            position = end + 2
        elif word == "UNITS":
            end = tokens.index("END", position)
            if "CURRENT" in (token.upper() for token in tokens[position:end]):
                raise InputError(f"technology LEF {path} sets its own current unit, which is not read")
            position = end + 2
        else:
            position += 1
    if not layers:
        raise InputError(f"technology LEF {path} defines no layer")
    return layers, alternating


def cut_between(layers):
    """The cut layer between each pair of routing layers, lower first."""
    routing = [index for index, layer in enumerate(layers) if layer["type"] == "ROUTING"]
    pairs = {}
    for lower, upper in zip(routing, routing[1:]):
        cuts = [layers[index]["name"] for index in range(lower + 1, upper) if layers[index]["type"] == "CUT"]
        if len(cuts) == 1:
            pairs[(layers[lower]["name"], layers[upper]["name"])] = cuts[0]
    return pairs


# ------------------------------------------------------------------------------
# Layout shapes
# ------------------------------------------------------------------------------

class Grid:
    """Rectangles binned by area, for point queries."""

    def __init__(self):
        self.bins = defaultdict(list)

    def add(self, rect, item):
        for column in range(int(rect[0] // BIN_UM), int(rect[2] // BIN_UM) + 1):
            for row in range(int(rect[1] // BIN_UM), int(rect[3] // BIN_UM) + 1):
                self.bins[(column, row)].append((rect, item))

    def at(self, x, y):
        return [item for rect, item in self.bins.get((int(x // BIN_UM), int(y // BIN_UM)), ())
                if inside(rect, x, y)]


def inside(rect, x, y):
    return rect[0] - EDGE_UM <= x <= rect[2] + EDGE_UM and rect[1] - EDGE_UM <= y <= rect[3] + EDGE_UM


def touching(first, second):
    return (first[0] <= second[2] + EDGE_UM and second[0] <= first[2] + EDGE_UM and
            first[1] <= second[3] + EDGE_UM and second[1] <= first[3] + EDGE_UM)


def read_shapes(path):
    try:
        stream = open(path)
    except OSError as error:
        raise InputError(f"layout shapes {path} cannot be read ({error.strerror})")
    units = None
    shapes = defaultdict(Grid)
    vias = defaultdict(Grid)
    macros = defaultdict(list)
    counts = defaultdict(int)
    for number, line in enumerate(stream, 1):
        fields = line.rstrip("\n").split("\t")
        if line.startswith("#"):
            if "database units of" in line:
                units = float(line.split("database units of")[1].split()[0])
            continue
        if units is None:
            raise InputError(f"{path}: no database units before line {number}")
        kind = fields[0]
        try:
            if kind in ("wire", "pin", "macro", "cell") and len(fields) == 8:
                rect = tuple(int(value) / units for value in fields[3:7])
                shape = {"kind": kind, "net": fields[1], "layer": fields[2], "rect": rect, "owner": fields[7]}
                shapes[(fields[1], fields[2])].add(rect, shape)
                if kind == "macro":
                    instance, terminal = fields[7].rsplit("/", 1)
                    macros[instance].append(shape)
            elif kind == "via" and len(fields) == 17:
                via = {"net": fields[1], "cut": fields[2], "x": int(fields[3]) / units, "y": int(fields[4]) / units,
                       "cuts": int(fields[5]), "name": fields[16],
                       "bottom": fields[6], "bottom_rect": tuple(int(value) / units for value in fields[7:11]),
                       "top": fields[11], "top_rect": tuple(int(value) / units for value in fields[12:16])}
                if via["cuts"] < 1:
                    raise InputError(f"{path} line {number}: via {via['name']} has no cut")
                for rect in (via["bottom_rect"], via["top_rect"]):
                    vias[(fields[1], fields[2])].add(rect, via)
            else:
                raise InputError(f"{path} line {number}: not a shape ({line.strip()[:60]})")
        except ValueError:
            raise InputError(f"{path} line {number}: unreadable number ({line.strip()[:60]})")
        counts[kind] += 1
    if not counts.get("wire") or not counts.get("via"):
        raise InputError(f"{path} holds no supply wire or via")
    return shapes, vias, macros, counts


# ------------------------------------------------------------------------------
# Sign-off currents
# ------------------------------------------------------------------------------

def read_currents(path):
    rows = []
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise InputError(f"currents {path} cannot be read ({error.strerror})")
    reader = csv.reader(stream)
    header = next(reader, None)
    if header != CURRENT_HEADER:
        raise InputError(f"{path}: header is {header}, not the IR solver's")
    for number, fields in enumerate(reader, 2):
        if len(fields) != 7:
            raise InputError(f"{path} line {number}: {len(fields)} fields, not 7")
        try:
            values = [float(fields[index]) for index in (1, 2, 4, 5, 6)]
        except ValueError:
            raise InputError(f"{path} line {number}: unreadable number")
        if not all(math.isfinite(value) for value in values):
            raise InputError(f"{path} line {number}: a figure is not finite")
        rows.append((fields[0], values[0], values[1], fields[3], values[2], values[3], abs(values[4])))
    if not rows:
        raise InputError(f"{path} holds no rows")
    return rows


def read_macro_power(run, macros):
    """Each macro's power in a run's instance table, or None without one."""
    path = f"{run}/power/instances.tsv"
    try:
        stream = open(path)
    except OSError:
        return None
    power = {}
    for line in stream:
        fields = line.rstrip("\n").split("\t")
        if fields[0] in macros:
            try:
                power[fields[0]] = float(fields[5]) * 1e3
            except (IndexError, ValueError):
                raise InputError(f"{path}: unreadable row of {fields[0]}")
    return power


def read_power(run):
    path = f"{run}/report.json"
    try:
        figures = json.load(open(path))["figures"]
        return float(figures["power_mw"])
    except OSError as error:
        raise InputError(f"{path} cannot be read ({error.strerror})")
    except (ValueError, KeyError, TypeError):
        raise InputError(f"{path} gives no power_mw figure")


def read_corner(run):
    """The corner named by the power check's total, or None in an extract."""
    try:
        items = json.load(open(f"{run}/report.json"))["checks"]["power"]["items"]
    except (OSError, ValueError, KeyError, TypeError):
        return None
    for item in items:
        if item.get("name") == "total":
            words = item.get("text", "").replace(",", " ").split()
            if "corner" in words and words.index("corner") + 1 < len(words):
                return words[words.index("corner") + 1]
    return None


# ------------------------------------------------------------------------------
# Cell and SRAM views
# ------------------------------------------------------------------------------

ELECTROMIGRATION_WORDS = ("accurrentdensity", "dccurrentdensity", "electromigration", "em_max_toggle_rate",
                          "em_temp_degradation_factor", "em_lut_template")


def read_views(paths):
    """Cell and SRAM views that hold any electromigration data."""
    holding = []
    for path in paths:
        try:
            text = open(path, errors="replace").read().lower()
        except OSError as error:
            raise InputError(f"view {path} cannot be read ({error.strerror})")
        words = [word for word in ELECTROMIGRATION_WORDS if word in text]
        if words:
            holding.append(f"{path} ({', '.join(words)})")
    return holding


# ------------------------------------------------------------------------------
# Rows onto shapes
# ------------------------------------------------------------------------------

def wire_width(rect, first, second):
    """Width of a rectangle across a segment, the narrower side if diagonal."""
    if abs(first[1] - second[1]) <= EDGE_UM:
        return rect[3] - rect[1]
    if abs(first[0] - second[0]) <= EDGE_UM:
        return rect[2] - rect[0]
    return min(rect[2] - rect[0], rect[3] - rect[1])


def match_segment(net, layer, first, second, shapes):
    """Shape class, width and owner of a segment on one layer.

    A segment inside one grid shape takes that shape's width, the narrowest
    if several hold it. The solver also meshes each cell's own pin shapes
    with the rails, across cells and at an angle, so a segment that no one
    grid shape holds is matched to touching shapes at its two ends and takes
    the narrowest side of any shape at either end.
    """
    grid = shapes.get((net, layer))
    if grid is None:
        return None
    at_first = grid.at(*first)
    both = [shape for shape in at_first if shape["kind"] != "cell" and inside(shape["rect"], *second)]
    if both:
        widths = [(wire_width(shape["rect"], first, second), shape) for shape in both]
        width, shape = min(widths, key=lambda pair: pair[0])
        kind = "macro pin" if shape["kind"] == "macro" else "grid"
        return kind, width, shape["owner"]
    at_second = grid.at(*second)
    for one in at_first:
        for other in at_second:
            if one is other or touching(one["rect"], other["rect"]):
                width = min(min(shape["rect"][2] - shape["rect"][0], shape["rect"][3] - shape["rect"][1])
                            for shape in at_first + at_second)
                cells = [shape for shape in (one, other) if shape["kind"] == "cell"]
                return ("cell pin" if cells else "grid"), width, (cells[0] if cells else one)["owner"]
    return None


def match_via(net, cut, lower, upper, lower_layer, upper_layer, shapes, vias):
    """The via array of a row between two layers.

    The solver may move a via's node along its wire to a node of its own
    mesh, outside the array's landing, at either end or both. A node must
    therefore lie in the array's landing or on a shape of the net that
    touches it. Arrays with both nodes in their landings come first, then
    those with one, then the nearest.
    """
    grid = vias.get((net, cut))
    if grid is None:
        return None, 0
    nearby = {}
    for x, y in (lower, upper):
        for dx in (-BIN_UM, 0.0, BIN_UM):
            for dy in (-BIN_UM, 0.0, BIN_UM):
                for rect, via in grid.bins.get((int((x + dx) // BIN_UM), int((y + dy) // BIN_UM)), ()):
                    nearby[id(via)] = via
    lower_shapes = [shape["rect"] for shape in shapes[(net, lower_layer)].at(*lower)]
    upper_shapes = [shape["rect"] for shape in shapes[(net, upper_layer)].at(*upper)]
    found = []
    for via in nearby.values():
        low = inside(via["bottom_rect"], *lower)
        high = inside(via["top_rect"], *upper)
        low_on = low or any(touching(rect, via["bottom_rect"]) for rect in lower_shapes)
        high_on = high or any(touching(rect, via["top_rect"]) for rect in upper_shapes)
        if low_on and high_on:
            distance = math.hypot(via["x"] - (lower[0] + upper[0]) / 2, via["y"] - (lower[1] + upper[1]) / 2)
            found.append((2 - low - high, distance, via))
    if not found:
        return None, 0
    best = min(found, key=lambda item: item[:2])
    ties = [item for item in found if item[0] == best[0] and abs(item[1] - best[1]) <= EDGE_UM]
    return best[2], len(ties)


class Row:
    """One judged segment or via of the currents file."""

    __slots__ = ("net", "shape_class", "layer", "kind", "amperes", "limit_ma", "size", "x", "y", "owner",
                 "via", "ends")

    def __init__(self, **fields):
        for key, value in fields.items():
            setattr(self, key, value)

    def ratio(self, scale):
        return self.amperes * scale * 1e3 / self.limit_ma


def judge(net, rows, layers, pairs, shapes, vias):
    """Every row matched to its shape and limit, and the rows that match none."""
    density = {layer["name"]: layer["density"] for layer in layers}
    order = [layer["name"] for layer in layers]
    judged = []
    unmatched = []
    shared = 0
    for layer0, x0, y0, layer1, x1, y1, amperes in rows:
        first, second = (x0, y0), (x1, y1)
        if layer0 not in density or layer1 not in density:
            unknown = layer0 if layer0 not in density else layer1
            raise InputError(f"layer {unknown} of the {net} currents is not in the technology LEF")
        if layer0 == layer1:
            found = match_segment(net, layer0, first, second, shapes)
            if found is None:
                unmatched.append((layer0, x0, y0, layer1, x1, y1))
                continue
            kind, width, owner = found
            if width <= 0:
                raise InputError(f"a {net} {layer0} row at ({x0:.3f}, {y0:.3f}) lies on a shape of no width")
            judged.append(Row(net=net, shape_class=f"{layer0} {kind}", layer=layer0, kind=kind, amperes=amperes,
                              limit_ma=density[layer0] * width if density[layer0] is not None else None,
                              size=f"{width:.2f} um", x=(x0 + x1) / 2, y=(y0 + y1) / 2, owner=owner,
                              via=None, ends=(first, second)))
            continue
        if order.index(layer0) > order.index(layer1):
            layer0, layer1, first, second = layer1, layer0, second, first
        cut = pairs.get((layer0, layer1))
        if cut is None:
            raise InputError(f"a {net} row joins {layer0} and {layer1}, which share no single cut layer")
        via, choices = match_via(net, cut, first, second, layer0, layer1, shapes, vias)
        if via is None:
            unmatched.append((layer0, *first, layer1, *second))
            continue
        if choices > 1:
            shared += 1
        judged.append(Row(net=net, shape_class=f"{cut} {via['name']}", layer=cut, kind="via", amperes=amperes,
                          limit_ma=density[cut] * via["cuts"] if density[cut] is not None else None,
                          size=f"{via['cuts']} cuts", x=via["x"], y=via["y"], owner=via["name"], via=via,
                          ends=(first, second)))
    return judged, unmatched, shared


def judge_run(run, nets, layers, pairs, shapes, vias):
    judged = []
    matched = []
    for net in nets:
        rows = read_currents(f"{run}/ir/{net}.current.csv")
        net_judged, unmatched, shared = judge(net, rows, layers, pairs, shapes, vias)
        if unmatched:
            sample = "; ".join(f"{row[0]} ({row[1]:.3f}, {row[2]:.3f}) to {row[3]} ({row[4]:.3f}, {row[5]:.3f})"
                               for row in unmatched[:3])
            raise InputError(f"{len(unmatched)} of {len(rows)} {net} rows of {run} match no shape, such as {sample}")
        matched.append(f"{net} {len(net_judged)} of {len(rows)}"
                       + (f" ({shared} vias tied with another array)" if shared else ""))
        judged += net_judged
    missing = {row.layer for row in judged if row.limit_ma is None}
    if missing:
        named = " ".join(layer["name"] for layer in layers if layer["name"] in missing)
        raise InputError(f"the technology LEF gives no DCCURRENTDENSITY for {named}, which the grid uses")
    return judged, matched


# ------------------------------------------------------------------------------
# SRAM supply pins
# ------------------------------------------------------------------------------

def macro_pins(judged, macros, scale):
    """Current into each macro terminal and the worst feeds of its pins.

    The solver draws a terminal's current at nodes of its pin straps that no
    via lands on. The currents file gives no sign, so the sum of the rows at
    those nodes is an upper bound that equals the terminal's current where
    both neighbours flow into the node.
    """
    terminals = {}
    for instance, pins in macros.items():
        outline = (min(pin["rect"][0] for pin in pins), min(pin["rect"][1] for pin in pins),
                   max(pin["rect"][2] for pin in pins), max(pin["rect"][3] for pin in pins))
        for pin in pins:
            terminal = terminals.setdefault(pin["owner"], {"net": pin["net"], "layer": pin["layer"], "rects": [],
                                                           "outline": outline, "sink": 0.0, "nodes": set(),
                                                           "via": None, "strap": None, "stripe": None,
                                                           "stripe_layers": set()})
            terminal["rects"].append(pin["rect"])
    pin_layers = {terminal["layer"] for terminal in terminals.values()}

    # Vias on the pins
    via_ends = set()
    for row in judged:
        if row.kind != "via":
            continue
        via_ends.update((row.via["bottom"], round(x, 4), round(y, 4)) for x, y in row.ends)
        if row.via["bottom"] not in pin_layers:
            continue
        for terminal in terminals.values():
            if terminal["net"] == row.net and terminal["layer"] == row.via["bottom"] and \
                    any(touching(rect, row.via["bottom_rect"]) for rect in terminal["rects"]):
                keep_worst(terminal, "via", row, scale)
                terminal["stripe_layers"].add(row.via["top"])

    # Pin straps and the stripes over them
    stripe_layers = set().union(*(terminal["stripe_layers"] for terminal in terminals.values()))
    for row in judged:
        if row.kind == "macro pin" and row.owner in terminals:
            terminal = terminals[row.owner]
            keep_worst(terminal, "strap", row, scale)
            for x, y in row.ends:
                if (terminal["layer"], round(x, 4), round(y, 4)) not in via_ends:
                    terminal["sink"] += row.amperes * scale
                    terminal["nodes"].add((round(x, 4), round(y, 4)))
        elif row.kind == "grid" and row.layer in stripe_layers:
            for terminal in terminals.values():
                if terminal["net"] == row.net and row.layer in terminal["stripe_layers"] and \
                        inside(terminal["outline"], row.x, row.y):
                    keep_worst(terminal, "stripe", row, scale)
    return terminals


def keep_worst(terminal, key, row, scale):
    if terminal[key] is None or row.ratio(scale) > terminal[key].ratio(scale):
        terminal[key] = row


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

LAYER_ORDER = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1",
               "TopMetal1", "TopVia2", "TopMetal2"]


def rule(title, character="-"):
    return [character * 78, title, character * 78]


def header(args, layers, alternating, holding, counts, cases):
    lines = rule(f"EM check of the supply grid{': ' + args.title if args.title else ''}", "=")
    lines.append(f"Technology LEF  {args.lef}")
    lines.append(f"Layout shapes   {args.shapes} ({counts['wire']} wires, {counts['via']} vias, "
                 f"{counts.get('pin', 0)} block pin, {counts.get('macro', 0)} macro pin and "
                 f"{counts.get('cell', 0)} cell pin shapes)")
    for name, run, power, scale in cases:
        how = f"currents of {run} times {scale:.3f}" if scale != 1.0 else f"currents of {run}"
        corner = read_corner(run) or "a corner that the run does not name"
        lines.append(f"{name:<15} {power:.3f} mW at {corner}, {how}")
    lines.append("")
    lines.append("The technology LEF gives one DC average density per layer, in mA per um of")
    lines.append("width on routing layers and in mA per cut on cut layers. Only the supply nets")
    lines.append("carry DC, and only they are judged.")
    if alternating:
        lines.append(f"It also gives ACCURRENTDENSITY ({', '.join(alternating)}), which is not judged.")
    else:
        lines.append("It gives no ACCURRENTDENSITY (RMS or PEAK) for signal and clock nets.")
    if not args.views:
        lines.append("No cell or SRAM view was searched for electromigration data.")
    elif holding:
        lines.append("Electromigration data that is not judged stands in:")
        lines += [f"  {view}" for view in holding]
    else:
        lines.append(f"The {len(args.views)} cell and SRAM LEF and Liberty files read hold no electromigration")
        lines.append("data either.")
    if not alternating and not holding:
        lines.append("Signal and clock nets are therefore not checked.")
    lines.append("A via array's current is taken as shared evenly by its cuts.")
    lines.append("")
    lines.append("The LEF names no temperature for its densities. The kit's process specification")
    lines.append("(SG13G2 Process Specification, section 2.15 and note A.v) gives the same figures")
    lines.append("for under 0.01% failures in 11 years at 105 C, and no derating to other")
    lines.append("temperatures, so they are used as they stand at every corner. For lines under")
    lines.append("0.36 um (Metal1) or 0.3 um (Metal2 to Metal5) wide it allows 0.36 and 0.6 mA,")
    lines.append("more than the density gives them, and the density is kept.")
    lines.append("")
    lines.append("Limits of the technology LEF (mA per um of width, or per cut):")
    for layer in layers:
        if layer["type"] not in ("ROUTING", "CUT"):
            continue
        density = f"{layer['density']:g}" if layer["density"] is not None else "none"
        lines.append(f"  {layer['name']:<10} {layer['type'].lower():<8} {density:>6}")
    return lines


def report_case(name, power, scale, run, judged, matched, layers, macros, macro_power):
    lines = [""] + rule(f"{name.capitalize()} at {power:.3f} mW")
    lines.append(f"Rows matched to shapes: {', '.join(matched)}")
    if scale != 1.0:
        lines.append(f"Currents of the workload scaled by {scale:.3f}, on the assumption that the")
        lines.append("window draws its power with the workload's spatial distribution.")
    lines.append("")
    lines.append(f"{'shapes':<38} {'net':<4} {'rows':>6} {'ratio':>7} {'mA':>8} {'limit mA':>9} "
                 f"{'size':>9} {'x um':>8} {'y um':>8}")
    classes = defaultdict(list)
    for row in judged:
        classes[(row.shape_class, row.net)].append(row)
    order = {layer: index for index, layer in enumerate(LAYER_ORDER)}
    for (shape_class, net), rows in sorted(classes.items(), key=lambda item: (order.get(item[1][0].layer, 99),
                                                                              item[0])):
        top = max(rows, key=lambda row: row.amperes / row.limit_ma)
        lines.append(f"{shape_class:<38} {net:<4} {len(rows):>6} {top.ratio(scale):>7.4f} "
                     f"{top.amperes * scale * 1e3:>8.4f} {top.limit_ma:>9.3f} {top.size:>9} {top.x:>8.2f} "
                     f"{top.y:>8.2f}")
    used = {row.layer for row in judged}
    unused = [layer["name"] for layer in layers if layer["type"] in ("ROUTING", "CUT") and layer["name"] not in used]
    if unused:
        lines.append(f"No row lies on {' '.join(unused)}.")
    lines.append("")
    lines.append("SRAM supply pins: current into each terminal, its instance's power in the")
    lines.append("run, and the worst ratio of the vias on its pins, of its own pin straps and")
    lines.append("of the stripes over it that the vias reach:")
    lines.append(f"  {'terminal':<30} {'nodes':>5} {'mA':>7} {'inst mW':>8} {'via':>7} {'strap':>7} {'stripe':>7}"
                 f"  worst via at")
    terminals = macro_pins(judged, macros, scale)
    for terminal_name in sorted(terminals):
        terminal = terminals[terminal_name]
        if not terminal["nodes"]:
            lines.append(f"  {terminal_name:<30} not in the currents")
            continue
        instance = terminal_name.rsplit("/", 1)[0]
        if macro_power is None:
            power_text = "no table"
        elif instance in macro_power:
            power_text = f"{macro_power[instance] * scale:.4f}"
        else:
            power_text = "none"
        figures = [f"{terminal[key].ratio(scale):>7.4f}" if terminal[key] else f"{'none':>7}"
                   for key in ("via", "strap", "stripe")]
        where = f"({terminal['via'].x:.2f}, {terminal['via'].y:.2f})" if terminal["via"] else ""
        lines.append(f"  {terminal_name:<30} {len(terminal['nodes']):>5} {terminal['sink'] * 1e3:>7.4f} "
                     f"{power_text:>8} {' '.join(figures)}  {where}")
    return lines


def verdict(results):
    over = {}
    count = 0
    top = None
    for name, scale, judged in results:
        count += len(judged)
        for row in judged:
            ratio = row.ratio(scale)
            if top is None or ratio > top[0]:
                top = (ratio, name, row)
            if ratio > 1.0:
                key = (name, row.layer, row.net)
                worst_ratio, worst_row, number = over.get(key, (0.0, None, 0))
                if ratio > worst_ratio:
                    worst_ratio, worst_row = ratio, row
                over[key] = (worst_ratio, worst_row, number + 1)
    if over:
        rows = sum(item[2] for item in over.values())
        worst_first = sorted(over.items(), key=lambda item: -item[1][0])
        named = "; ".join(f"{layer} {net} ratio {ratio:.2f} at ({row.x:.2f}, {row.y:.2f}) ({name})"
                          for (name, layer, net), (ratio, row, number) in worst_first[:8])
        return f"EM FAIL: {rows} rows over their limit: {named}"
    ratio, name, row = top
    cases = f"{len(results)} cases" if len(results) > 1 else "1 case"
    return (f"EM PASS: {count} rows of {cases} within their limits, worst ratio {ratio:.4f} "
            f"on {row.layer} {row.net} at ({row.x:.2f}, {row.y:.2f}) ({name})")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Judge sign-off's supply currents against the LEF's DC limits")
    parser.add_argument("--lef", required=True, help="technology LEF with the DC current densities")
    parser.add_argument("--shapes", required=True, help="supply shapes written by flow/em_shapes.tcl")
    parser.add_argument("--run", required=True, help="sign-off run folder with report.json and ir/")
    parser.add_argument("--run-name", default="workload", help="what the run's case is called")
    parser.add_argument("--nets", default="VDD,VSS")
    parser.add_argument("--scaled", action="append", default=[], metavar="NAME=MW",
                        help="also judge the run's currents scaled to this power")
    parser.add_argument("--window", action="append", default=[], metavar="NAME=RUN",
                        help="also judge the currents of another run on the same layout")
    parser.add_argument("--corner", action="append", default=[], metavar="NAME=CORNER",
                        help="the corner at which a case's run must have been made")
    parser.add_argument("--views", nargs="*", default=[], help="cell and SRAM LEF and Liberty files")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    lines = []
    try:
        layers, alternating = read_lef(args.lef)
        pairs = cut_between(layers)
        shapes, vias, macros, counts = read_shapes(args.shapes)
        holding = read_views(args.views)
        power = read_power(args.run)
        cases = [(args.run_name, args.run, power, 1.0)]
        for item in args.window:
            name, _, run = item.partition("=")
            cases.append((name, run, read_power(run), 1.0))
        for item in args.scaled:
            name, _, value = item.partition("=")
            try:
                cases.append((name, args.run, float(value), float(value) / power))
            except ValueError:
                raise InputError(f"--scaled {item} gives no power in mW")
        for item in args.corner:
            name, _, wanted = item.partition("=")
            runs_named = [run for case_name, run, _, _ in cases if case_name == name]
            if not runs_named:
                raise InputError(f"--corner {item} names no case")
            found = read_corner(runs_named[0])
            if found != wanted:
                raise InputError(f"the {name} run {runs_named[0]} was made at {found or 'a corner that it does not name'}, "
                                 f"not {wanted}")
        lines += header(args, layers, alternating, holding, counts, cases)
        runs = {}
        results = []
        for name, run, case_power, scale in cases:
            if run not in runs:
                runs[run] = judge_run(run, args.nets.split(","), layers, pairs, shapes, vias)
            judged, matched = runs[run]
            lines += report_case(name, case_power, scale, run, judged, matched, layers, macros,
                                 read_macro_power(run, macros))
            results.append((name, scale, judged))
        lines.append("")
        lines.append(verdict(results))
    except InputError as error:
        lines.append(f"EM FAIL: {error}")
        print("\n".join(lines))
        return 1
    print("\n".join(lines))
    return 0 if lines[-1].startswith("EM PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
