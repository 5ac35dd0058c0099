#!/usr/bin/env python3
# ============================================================================
# kit_update.py  Kit views after the foundry's cell and wire update
# ============================================================================

import argparse
import hashlib
import os
import re
import sys
from decimal import Decimal
from pathlib import Path

# ----------------------------------------------------------------------------
# The update
# ----------------------------------------------------------------------------

BANNED_CELLS = ["sg13g2_mux4_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1",
                "sg13g2_a22oi_1", "sg13g2_a221oi_1"]

# Capacitance per unit length, as a factor on each routing layer
FACTORS = {
    "Metal1":    Decimal("1.12"),
    "Metal2":    Decimal("1.12"),
    "Metal3":    Decimal("1.12"),
    "Metal4":    Decimal("1.12"),
    "Metal5":    Decimal("1.12"),
    "TopMetal1": Decimal("1.08"),
    "TopMetal2": Decimal("1.08"),
}

# The platform's set_wire_rc values are averages over its routing layers,
# Metal2 to Metal5, where every signal and clock of the block is routed
WIRE_FACTOR = Decimal("1.12")

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

# ----------------------------------------------------------------------------
# Content of the installed kit
# ----------------------------------------------------------------------------

# The script is written for ihp-sg13g2 0.3.0 as the flow installs it. Any
# other count means another kit, which must be read again before updating.
LIBERTY_CELLS = 84
SET_RC_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SET_RC_WIRES  = ["-signal", "-clock"]

# Capacitance tables and their rows in the extraction rules, by rule layer
RULES_TABLES = {
    1: (13, 136),
    2: (17, 196),
    3: (19, 232),
    4: (19, 231),
    5: (17, 206),
    6: (13, 157),
    7: (7, 84),
}


# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

class KitError(Exception):
    pass


def sources(overrides):
    platform = Path(environment("FLOW_HOME")) / "platforms" / "ihp-sg13g2"
    kit = Path(environment("PDK_ROOT")) / "ihp-sg13g2"
    found = {f"liberty_{corner}": platform / "lib" / f"sg13g2_stdcell_{corner}.lib" for corner in CORNERS}
    found |= {
        "tech_lef":      platform / "lef" / "sg13g2_tech.lef",
        "set_rc":        platform / "setRC.tcl",
        "rules_flow":    platform / "rcx_patterns.rules",
        "rules_signoff": kit / "libs.tech" / "librelane" / "openrcx" / "IHP_rcx_patterns.rules",
    }
    for item in overrides:
        key, _, path = item.partition("=")
        if key not in found or not path:
            raise KitError(f"--source {item}: the key is one of {', '.join(found)}")
        found[key] = Path(path)
    for key, path in found.items():
        if not path.is_file():
            raise KitError(f"source {key} is missing: {path}")
    return found


def environment(name):
    value = os.environ.get(name)
    if not value:
        raise KitError(f"{name} is not set")
    return value


def sha256(data):
    return hashlib.sha256(data.encode() if isinstance(data, str) else data).hexdigest()


# ----------------------------------------------------------------------------
# Numbers
# ----------------------------------------------------------------------------

def scaled(token, factor):
    """The exact product, written in the style of the source token."""
    value = Decimal(token) * factor
    if value == 0:
        return token
    if "e" not in token.lower():
        return format(value.normalize(), "f")
    sign, digits, exponent = value.normalize().as_tuple()
    power = exponent + len(digits) - 1
    mantissa = str(digits[0]) + ("." + "".join(map(str, digits[1:])) if len(digits) > 1 else "")
    letter = "E" if "E" in token else "e"
    return f"{'-' if sign else ''}{mantissa}{letter}{'-' if power < 0 else '+'}{abs(power):02d}"


def check_scaled(old, new, factor, where):
    if Decimal(new) != Decimal(old) * factor:
        raise KitError(f"{where}: {new} is not {old} times {factor}")


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'\s+|\\\r?\n|/\*.*?\*/|"(?:\\.|[^"\\])*"|[{}();:,]|[^\s{}();:,"\\]+', re.S)


class Group:
    def __init__(self, kind, argument, start):
        self.kind, self.argument, self.start, self.end = kind, argument, start, None
        self.attributes, self.children = {}, []


def liberty_tokens(text, path):
    tokens, position = [], 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise KitError(f"{path}: unreadable Liberty at line {text.count(chr(10), 0, position) + 1}")
        word = match.group()
        if not (word.isspace() or word.startswith("/*") or word.startswith("\\")):
            tokens.append((word, position))
        position = match.end()
    return tokens


def parse_liberty(text, path):
    """The library group, with the spans of its groups."""
    tokens = liberty_tokens(text, path)
    if not tokens:
        raise KitError(f"{path}: empty Liberty")
    index = 0

    def fault(at):
        line = text.count("\n", 0, tokens[min(at, len(tokens) - 1)][1]) + 1
        raise KitError(f"{path}: unparsed Liberty at line {line}")

    def body(group):
        nonlocal index
        while index < len(tokens) and tokens[index][0] != "}":
            name, start = tokens[index]
            index += 1
            if index < len(tokens) and tokens[index][0] == ":":
                value = []
                index += 1
                while index < len(tokens) and tokens[index][0] != ";":
                    value.append(tokens[index][0])
                    index += 1
                if index == len(tokens):
                    fault(index)
                index += 1
                group.attributes[name] = " ".join(value).strip('"')
            elif index < len(tokens) and tokens[index][0] == "(":
                argument = []
                index += 1
                while index < len(tokens) and tokens[index][0] != ")":
                    argument.append(tokens[index][0])
                    index += 1
                if index == len(tokens):
                    fault(index)
                index += 1
                if index < len(tokens) and tokens[index][0] == "{":
                    index += 1
                    child = Group(name, "".join(argument).strip('"'), start)
                    body(child)
                    if index == len(tokens):
                        fault(index)
                    child.end = tokens[index][1] + 1
                    index += 1
                    group.children.append(child)
                elif index < len(tokens) and tokens[index][0] == ";":
                    index += 1
            else:
                fault(index)

    root = Group("file", "", 0)
    body(root)
    if index != len(tokens) or len(root.children) != 1 or root.children[0].kind != "library":
        fault(index)
    return root.children[0]


def cells_of(library):
    return {group.argument: group for group in library.children if group.kind == "cell"}


def and_or_invert(cell):
    """True for a single-output cell whose function is an inverted sum of two or more products, one of them of two inputs or more."""
    outputs = [pin for pin in cell.children if pin.kind == "pin" and pin.attributes.get("direction") == "output"]
    if len(outputs) != 1 or "function" not in outputs[0].attributes:
        return False
    function = outputs[0].attributes["function"].replace(" ", "")
    match = re.fullmatch(r"!\((.*)\)", function)
    if not match or not balanced(match.group(1)):
        return False
    terms = re.split(r"\+", match.group(1))
    if len(terms) < 2 or any(re.search(r"[()!^]", term.strip("()")) for term in terms):
        return False
    return any(len(term.strip("()").split("*")) >= 2 for term in terms)


def balanced(expression):
    depth = 0
    for character in expression:
        depth += {"(": 1, ")": -1}.get(character, 0)
        if depth < 0:
            return False
    return depth == 0


def input_count(cell):
    return sum(1 for pin in cell.children if pin.kind == "pin" and pin.attributes.get("direction") == "input")


def update_liberty(path):
    text = path.read_text()
    library = parse_liberty(text, path)
    cells = cells_of(library)
    if len(cells) != LIBERTY_CELLS:
        raise KitError(f"{path}: {len(cells)} cells, where the kit has {LIBERTY_CELLS}")
    missing = [name for name in BANNED_CELLS if name not in cells]
    if missing:
        raise KitError(f"{path}: banned cell {missing[0]} is not found")

    # The rule on AND-OR-invert cells, read from the cells' functions
    covered = sorted(name for name, cell in cells.items()
                     if and_or_invert(cell) and input_count(cell) >= 4 and name.endswith("_1"))
    if not covered:
        raise KitError(f"{path}: no AND-OR-invert cell of four inputs or more is found, so the rule can't be checked")
    unlisted = [name for name in covered if name not in BANNED_CELLS]
    if unlisted:
        raise KitError(f"{path}: the rule on AND-OR-invert cells also covers {', '.join(unlisted)}")

    # Each banned cell goes with its whole lines
    pieces, position = [], 0
    for group in sorted((cells[name] for name in BANNED_CELLS), key=lambda group: group.start):
        line_start = text.rfind("\n", 0, group.start) + 1
        line_end = text.find("\n", group.end)
        line_end = len(text) if line_end < 0 else line_end + 1
        if text[line_start:group.start].strip() or text[group.end:line_end].strip():
            raise KitError(f"{path}: cell {group.argument} shares a line with other statements")
        pieces.append(text[position:line_start])
        position = line_end
    pieces.append(text[position:])
    updated = "".join(pieces)

    # Check of the result
    kept = cells_of(parse_liberty(updated, f"{path.name} (updated)"))
    if list(kept) != [name for name in cells if name not in BANNED_CELLS]:
        raise KitError(f"{path}: the updated Liberty does not hold exactly the allowed cells")
    for name, group in kept.items():
        if updated[group.start:group.end] != text[cells[name].start:cells[name].end]:
            raise KitError(f"{path}: cell {name} changed in the update")
    changes = [f"removed {' '.join(BANNED_CELLS)}",
               f"AND-OR-invert cells of four inputs or more at single drive: {' '.join(covered)}",
               f"cells {len(cells)} before, {len(kept)} after"]
    return updated, changes


# ----------------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------------

LEF_LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", re.M | re.S)
LEF_CAPACITANCE = re.compile(r"^(\s*CAPACITANCE\s+CPERSQDIST\s+)(\S+)(\s*;)", re.M)
LEF_EDGE = re.compile(r"^(\s*EDGECAPACITANCE\s+)(\S+)(\s*;)", re.M)


def uncommented(text):
    return re.sub(r"#[^\n]*", lambda match: " " * len(match.group()), text)


def routing_layers(text):
    """(name, body span, width) of each routing layer, in stack order."""
    layers = []
    for match in LEF_LAYER.finditer(uncommented(text)):
        body = match.group(2)
        if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            width = re.search(r"^\s*WIDTH\s+(\S+)\s*;", body, re.M)
            layers.append((match.group(1), match.span(2), Decimal(width.group(1)) if width else None))
    return layers


def update_lef(path):
    text = path.read_text()
    clean = uncommented(text)
    layers = routing_layers(text)
    names = [name for name, _, _ in layers]
    for name in FACTORS:
        if name not in names:
            raise KitError(f"layer {name} is not in {path}")
    extra = [name for name in names if name not in FACTORS]
    if extra:
        raise KitError(f"{path}: routing layer {extra[0]} has no factor in the update")

    # Two figures a layer, found in the uncommented text
    edits, changes = [], []
    for name, (start, end), _ in layers:
        factor = FACTORS[name]
        found = []
        for label, pattern in (("CPERSQDIST", LEF_CAPACITANCE), ("EDGECAPACITANCE", LEF_EDGE)):
            matches = list(pattern.finditer(clean, start, end))
            if len(matches) != 1:
                raise KitError(f"layer {name} in {path} has {len(matches)} {label} statements, where one is expected")
            match = matches[0]
            new = scaled(match.group(2), factor)
            edits.append((match.start(2), match.end(2), new))
            found.append(f"{label} {match.group(2)} -> {new}")
        changes.append(f"{name:<10} x{factor}  " + "  ".join(found))

    # No capacitance outside the layers' two statements
    statements = len(re.findall(r"\b(?:EDGE)?CAPACITANCE\b", clean))
    if statements != 2 * len(FACTORS) or len(edits) != 2 * len(FACTORS):
        raise KitError(f"{path}: {statements} capacitance statements, where {2 * len(FACTORS)} are expected")

    updated = text
    for start, end, new in sorted(edits, reverse=True):
        updated = updated[:start] + new + updated[end:]

    # Check of the result
    for (name, (start, end), _), (new_name, (new_start, new_end), _) in zip(layers, routing_layers(updated)):
        for pattern in (LEF_CAPACITANCE, LEF_EDGE):
            old = pattern.search(clean, start, end).group(2)
            new = pattern.search(uncommented(updated), new_start, new_end).group(2)
            check_scaled(old, new, FACTORS[name], f"{path.name} layer {name}")
    masked = [re.sub(r"(CPERSQDIST|EDGECAPACITANCE)\s+\S+", r"\1", body) for body in (text, updated)]
    if masked[0] != masked[1]:
        raise KitError(f"{path}: the update changed more than the capacitance")
    return updated, changes, layers


# ----------------------------------------------------------------------------
# Layer RC of the flow
# ----------------------------------------------------------------------------

def option(words, name):
    return words[words.index(name) + 1] if name in words and words.index(name) + 1 < len(words) else None


def update_set_rc(path):
    lines = path.read_text().splitlines(keepends=True)
    layers, wires, changes, updated = [], [], [], []
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words or words[0] not in ("set_layer_rc", "set_wire_rc"):
            if words and "capacitance" in line:
                raise KitError(f"{path}:{number}: unparsed line names a capacitance")
            updated.append(line)
            continue
        capacitance = option(words, "-capacitance")
        layer = option(words, "-layer")
        if words[0] == "set_layer_rc" and option(words, "-via"):
            if capacitance is not None:
                raise KitError(f"{path}:{number}: a via with a capacitance")
            updated.append(line)
            continue
        if capacitance is None or any(word in words for word in ("-layers", "-h_capacitance", "-v_capacitance")):
            raise KitError(f"{path}:{number}: unparsed line")
        if words[0] == "set_layer_rc":
            if layer not in FACTORS:
                raise KitError(f"{path}:{number}: layer {layer} has no factor in the update")
            factor, label = FACTORS[layer], layer
            layers.append(layer)
        else:
            kinds = [word for word in words if word in SET_RC_WIRES]
            if len(kinds) != 1:
                raise KitError(f"{path}:{number}: set_wire_rc for other than one of {' '.join(SET_RC_WIRES)}")
            factor = FACTORS[layer] if layer else WIRE_FACTOR
            label = f"wire {kinds[0]}" + (f" on {layer}" if layer else "")
            wires.append(kinds[0])
        new = scaled(capacitance, factor)
        head, _, tail = line.partition("-capacitance")
        tail = re.sub(r"^(\s+)" + re.escape(capacitance), lambda match: match.group(1) + new, tail, count=1)
        updated.append(head + "-capacitance" + tail)
        check_scaled(capacitance, option(updated[-1].split(), "-capacitance"), factor, f"{path.name}:{number}")
        changes.append(f"{label:<14} x{factor}  -capacitance {capacitance} -> {new}")
    for name in SET_RC_LAYERS:
        if name not in layers:
            raise KitError(f"layer {name} is not in {path}")
    for kind in SET_RC_WIRES:
        if kind not in wires:
            raise KitError(f"set_wire_rc {kind} is not in {path}")
    if sorted(layers) != sorted(SET_RC_LAYERS) or sorted(wires) != sorted(SET_RC_WIRES):
        raise KitError(f"{path}: {len(layers)} layers and {len(wires)} wires, where "
                       f"{len(SET_RC_LAYERS)} and {len(SET_RC_WIRES)} are expected")
    return "".join(updated), changes


# ----------------------------------------------------------------------------
# Extraction rules
# ----------------------------------------------------------------------------

# Lines outside the tables
RULES_FRAME = re.compile(r"Extraction Rules for OpenRCX|DIAGMODEL (ON|OFF)|LayerCount \d+|DensityRate .*"
                         r"|DensityModel \d+|END DensityModel \d+|WIDTH Table \d+ entries:.*"
                         r"|Metal \d+ (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)( .*)?|")
RULES_NUMBER = r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?"


def rules_tables(text, path):
    """Each table as (layer, family, width, first row line, rows), with the file's lines."""
    lines = text.split("\n")
    tables, header, index = [], None, 0
    layer_count = None
    while index < len(lines):
        line = lines[index].strip()
        count = re.fullmatch(r"DIST count (\d+) width (\S+)", line)
        if count:
            if header is None:
                raise KitError(f"{path}:{index + 1}: a table without a layer")
            rows = int(count.group(1))
            body = lines[index + 1:index + 1 + rows]
            if len(body) != rows or index + 1 + rows >= len(lines) or lines[index + 1 + rows].strip() != "END DIST":
                raise KitError(f"{path}:{index + 1}: table of {rows} rows does not end after them")
            for offset, row in enumerate(body):
                if not re.fullmatch(rf"\s*{RULES_NUMBER}(\s+{RULES_NUMBER}){{3}}\s*", row):
                    raise KitError(f"{path}:{index + 2 + offset}: unparsed row")
            tables.append((header[0], header[1], Decimal(count.group(2)), index + 1, rows))
            index += rows + 2
            continue
        if not RULES_FRAME.fullmatch(line):
            raise KitError(f"{path}:{index + 1}: unparsed line")
        named = re.fullmatch(r"Metal (\d+) (\w+).*", line)
        if named:
            header = (int(named.group(1)), named.group(2))
        counted = re.fullmatch(r"LayerCount (\d+)", line)
        if counted:
            layer_count = int(counted.group(1))
        index += 1
    if layer_count is None:
        raise KitError(f"{path}: no LayerCount")
    return lines, tables, layer_count


def update_rules(path, layers):
    text = path.read_text()
    lines, tables, layer_count = rules_tables(text, path)

    # Rule layers count up the routing stack, and each table's width is its layer's
    if layer_count != len(layers):
        raise KitError(f"{path}: {layer_count} layers, where the technology LEF routes on {len(layers)}")
    names = {index: name for index, (name, _, _) in enumerate(layers, 1)}
    widths = {index: width for index, (_, _, width) in enumerate(layers, 1)}
    for layer, family, width, first, _ in tables:
        if layer not in names:
            raise KitError(f"{path}:{first}: layer {layer} is not in the stack")
        if width != widths[layer]:
            raise KitError(f"{path}:{first}: width {width} is not the width {widths[layer]} of {names[layer]}")

    # Columns are distance, coupling, fringe and resistance. RESOVER tables
    # hold resistance and distances only, so they stay as they are.
    updated = list(lines)
    summary = {}
    for layer, family, _, first, rows in tables:
        if family == "RESOVER":
            continue
        factor = FACTORS[names[layer]]
        tally = summary.setdefault(layer, [0, 0, 0, Decimal(0), Decimal(0), Decimal(0), Decimal(0)])
        tally[0] += 1
        tally[1] += rows
        for index in range(first, first + rows):
            fields = re.split(r"(\s+)", lines[index].strip())
            distance, coupling, fringe, resistance = fields[0], fields[2], fields[4], fields[6]
            new_coupling, new_fringe = scaled(coupling, factor), scaled(fringe, factor)
            fields[2], fields[4] = new_coupling, new_fringe
            updated[index] = lines[index][:len(lines[index]) - len(lines[index].lstrip())] + "".join(fields)
            tally[2] += sum(1 for value in (coupling, fringe) if Decimal(value) != 0)
            tally[3] += Decimal(coupling)
            tally[4] += Decimal(new_coupling)
            tally[5] += Decimal(fringe)
            tally[6] += Decimal(new_fringe)
    output = "\n".join(updated)

    # Counts against the kit's
    for index, name in names.items():
        found = tuple(summary.get(index, [0, 0])[:2])
        if index not in RULES_TABLES:
            raise KitError(f"{path}: layer {index} ({name}) is not expected in the rules")
        if found != RULES_TABLES[index]:
            raise KitError(f"{path}: layer {index} ({name}) has {found[0]} capacitance tables of {found[1]} rows, "
                           f"where {RULES_TABLES[index][0]} of {RULES_TABLES[index][1]} are expected")
    for index in RULES_TABLES:
        if index not in names:
            raise KitError(f"{path}: layer {index} is not in the rules")

    # Check of the result, row by row
    new_lines, new_tables, _ = rules_tables(output, f"{path.name} (updated)")
    if len(new_lines) != len(lines) or [table[:2] + table[3:] for table in new_tables] != [table[:2] + table[3:] for table in tables]:
        raise KitError(f"{path}: the updated rules differ in shape")
    scaled_rows = set()
    for layer, family, _, first, rows in tables:
        if family == "RESOVER":
            continue
        for index in range(first, first + rows):
            old, new = lines[index].split(), new_lines[index].split()
            if old[0] != new[0] or old[3] != new[3]:
                raise KitError(f"{path}:{index + 1}: distance or resistance changed")
            check_scaled(old[1], new[1], FACTORS[names[layer]], f"{path.name}:{index + 1}")
            check_scaled(old[2], new[2], FACTORS[names[layer]], f"{path.name}:{index + 1}")
            scaled_rows.add(index)
    for index, (old, new) in enumerate(zip(lines, new_lines)):
        if index not in scaled_rows and old != new:
            raise KitError(f"{path}:{index + 1}: a line outside the capacitance tables changed")

    changes = []
    for index in sorted(summary):
        tables_found, rows, nonzero, coupling, new_coupling, fringe, new_fringe = summary[index]
        sums = [format(value.normalize(), "f") for value in (coupling, new_coupling, fringe, new_fringe)]
        changes.append(f"{names[index]:<10} x{FACTORS[names[index]]}  {tables_found} tables, {rows} rows, "
                       f"{2 * rows} figures ({nonzero} not zero); coupling sum {sums[0]} -> {sums[1]}, "
                       f"fringe sum {sums[2]} -> {sums[3]}")
    changes.append("RESOVER tables unchanged (resistance and distances only)")
    return output, changes


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def inside(path, folder):
    return path == folder or folder in path.parents


def main():
    parser = argparse.ArgumentParser(description="Write the kit's views after the foundry's update.")
    parser.add_argument("--out", default="build/kit_update", help="output folder, outside the repository")
    parser.add_argument("--source", action="append", default=[], metavar="KEY=PATH",
                        help="take one source from PATH in place of the kit's")
    arguments = parser.parse_args()

    found = sources(arguments.source)
    out = Path(arguments.out).resolve()
    # The build folder is ignored by the repository, so a clean checkout's own
    # build/ serves as well as the link to a cache that a work area has
    repository = Path(__file__).resolve().parent.parent
    if inside(out, repository) and not inside(out, repository / "build"):
        raise KitError(f"output folder {out} lies inside the repository and outside its build folder")
    for folder, what in ((Path(environment("PDK_ROOT")).resolve(), "the installed kit"),
                         (Path(environment("FLOW_HOME")).resolve(), "the installed flow")):
        if inside(out, folder):
            raise KitError(f"output folder {out} lies inside {what}")

    # Flow and sign-off must extract with the same rules
    if found["rules_flow"].read_bytes() != found["rules_signoff"].read_bytes():
        raise KitError(f"the flow's rules {found['rules_flow']} and sign-off's {found['rules_signoff']} differ")

    # Updated views, all made before any is written
    outputs = []
    for corner in CORNERS:
        source = found[f"liberty_{corner}"]
        text, changes = update_liberty(source)
        outputs.append((f"lib/{source.name}", [source], text, changes))
    text, changes, layers = update_lef(found["tech_lef"])
    outputs.append(("lef/sg13g2_tech.lef", [found["tech_lef"]], text, changes))
    text, changes = update_set_rc(found["set_rc"])
    outputs.append(("setRC.tcl", [found["set_rc"]], text, changes))

    # Sign-off spreads nominal rules to its max and min corners only under
    # this file name, so the name is kept
    text, changes = update_rules(found["rules_signoff"], layers)
    outputs.append(("IHP_rcx_patterns.rules", [found["rules_signoff"], found["rules_flow"]], text, changes))

    # Files and manifest
    manifest = ["Kit update of ihp-sg13g2, written by scripts/kit_update.py",
                f"Banned cells: {' '.join(BANNED_CELLS)}",
                "Capacitance factors: " + ", ".join(f"{name} {factor}" for name, factor in FACTORS.items()),
                ""]
    for name, source_paths, text, changes in outputs:
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(text)
        if sha256(target.read_bytes()) != sha256(text):
            raise KitError(f"{target} was not written whole")
        manifest.append(name)
        for source in source_paths:
            manifest.append(f"  source  {source}  sha256 {sha256(source.read_bytes())}")
        manifest.append(f"  output  sha256 {sha256(text)}")
        manifest.extend(f"  {line}" for line in changes)
        manifest.append("")
    (out / "manifest.txt").write_text("\n".join(manifest))
    print("\n".join(manifest))
    print(f"kit_update: wrote {len(outputs)} views and manifest.txt to {out}")


if __name__ == "__main__":
    try:
        main()
    except KitError as error:
        print(f"kit_update: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
