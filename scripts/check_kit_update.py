#!/usr/bin/env python3
# ============================================================================
# check_kit_update.py  Updated kit views against the installed originals
# ============================================================================

import argparse
import os
import re
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

# ----------------------------------------------------------------------------
# The foundry's update
# ----------------------------------------------------------------------------

BANNED_CELLS = ["sg13g2_mux4_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1",
                "sg13g2_a22oi_1", "sg13g2_a221oi_1"]

CAPACITANCE_FACTORS = {
    "Metal1":    Decimal("1.12"),
    "Metal2":    Decimal("1.12"),
    "Metal3":    Decimal("1.12"),
    "Metal4":    Decimal("1.12"),
    "Metal5":    Decimal("1.12"),
    "TopMetal1": Decimal("1.08"),
    "TopMetal2": Decimal("1.08"),
}

# The platform's set_wire_rc figures are averages over Metal2 to Metal5, so
# they take the factor of those layers
WIRE_FACTOR = Decimal("1.12")

# A printed-precision allowance is not used: a value written with two digits
# (1.1e-10 for 1.12e-10) would then pass at the wrong factor
RELATIVE_TOLERANCE = Decimal("1e-6")

# Stdcell corners that the flow reads
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]


class Report:
    def __init__(self):
        self.faults = []
        self.counts = {}
        self.rule = set()

    def fault(self, message):
        self.faults.append(message)

    def count(self, key, number=1):
        self.counts[key] = self.counts.get(key, 0) + number


def originals(overrides):
    platform = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "ihp-sg13g2"
    kit = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2"
    found = {f"liberty_{corner}": platform / "lib" / f"sg13g2_stdcell_{corner}.lib" for corner in CORNERS}
    found |= {
        "tech_lef":      platform / "lef" / "sg13g2_tech.lef",
        "set_rc":        platform / "setRC.tcl",
        "rules":         kit / "libs.tech" / "librelane" / "openrcx" / "IHP_rcx_patterns.rules",
        "rules_flow":    platform / "rcx_patterns.rules",
    }
    for item in overrides:
        key, _, path = item.partition("=")
        if key not in found or not path:
            sys.exit(f"check_kit_update: --original {item}: the key is one of {', '.join(found)}")
        found[key] = Path(path)
    return found


def decimal(token):
    try:
        value = Decimal(token)
    except InvalidOperation:
        return None
    return value if value.is_finite() else None


def check_factor(report, where, old, new, factor):
    old_value, new_value = decimal(old), decimal(new)
    if old_value is None or new_value is None:
        report.fault(f"{where}: unparsed value {old if old_value is None else new}")
        return
    expected = old_value * factor
    if abs(new_value - expected) > RELATIVE_TOLERANCE * abs(expected):
        ratio = f"x{(new_value / old_value):.6f}" if old_value else "from zero"
        report.fault(f"{where}: capacitance {new} is not {old} x{factor} ({ratio})")
    report.count("scaled")


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'\s+|\\\r?\n|/\*.*?\*/|"(?:\\.|[^"\\])*"|[{}();:,]|[^\s{}();:,"\\]+', re.S)


class Group:
    def __init__(self, kind, name, start):
        self.kind, self.name, self.start, self.end = kind, name, start, None
        self.attributes, self.groups = {}, []


def read_liberty(path):
    """The library group with every group's span, or a message."""
    text = path.read_text()
    tokens, position = [], 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            return text, f"{path}:{text.count(chr(10), 0, position) + 1}: unreadable Liberty"
        word = match.group()
        if not (word.isspace() or word.startswith("/*") or word.startswith("\\")):
            tokens.append((word, match.start()))
        position = match.end()

    root = Group("file", "", 0)
    stack, index = [root], 0
    while index < len(tokens):
        word, start = tokens[index]
        following = tokens[index + 1][0] if index + 1 < len(tokens) else None
        if word == "}":
            if len(stack) == 1:
                return text, f"{path}: unbalanced brace at offset {start}"
            stack[-1].end = start + 1
            stack.pop()
            index += 1
        elif following == ":":
            end = index + 2
            while end < len(tokens) and tokens[end][0] != ";":
                end += 1
            if end == len(tokens):
                return text, f"{path}: attribute {word} has no end"
            stack[-1].attributes[word] = " ".join(token for token, _ in tokens[index + 2:end]).strip('"')
            index = end + 1
        elif following == "(":
            end = index + 2
            while end < len(tokens) and tokens[end][0] != ")":
                end += 1
            if end + 1 >= len(tokens):
                return text, f"{path}: statement {word} has no end"
            argument = "".join(token for token, _ in tokens[index + 2:end]).strip('"')
            if tokens[end + 1][0] == "{":
                group = Group(word, argument, start)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            elif tokens[end + 1][0] == ";":
                index = end + 2
            else:
                index = end + 1
        else:
            return text, f"{path}:{text.count(chr(10), 0, start) + 1}: unparsed Liberty near {word}"
    if len(stack) != 1 or len(root.groups) != 1 or root.groups[0].kind != "library":
        return text, f"{path}: not one library group"
    return text, root.groups[0]


def cell_groups(library):
    return {group.name: group for group in library.groups if group.kind == "cell"}


def frame(text, library):
    """The library's text outside its cells, with whitespace runs closed up."""
    pieces, position = [], 0
    for group in sorted(cell_groups(library).values(), key=lambda group: group.start):
        pieces.append(text[position:group.start])
        position = group.end
    pieces.append(text[position:])
    return " ".join(" ".join(pieces).split())


# Output functions
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z_0-9\[\]\.]*|[01]|[!'*&+|^()])")


def parse_function(text):
    """An expression tree: ("var", name), ("const", bit), ("not", x), ("and"|"or"|"xor", [x, ...])."""
    tokens, position = [], 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise ValueError(f"unparsed function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def operand():
        word = peek()
        if word is None:
            raise ValueError(f"unparsed function {text!r}")
        if word == "!":
            take()
            node = ("not", operand())
        elif word == "(":
            take()
            node = disjunction()
            if take() != ")":
                raise ValueError(f"unparsed function {text!r}")
        elif word in ("0", "1"):
            node = ("const", take())
        elif re.fullmatch(r"[A-Za-z_].*", word):
            node = ("var", take())
        else:
            raise ValueError(f"unparsed function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        terms = [operand()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(operand())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("or", terms)

    tree = disjunction()
    if index != len(tokens):
        raise ValueError(f"unparsed function {text!r}")
    return tree


def and_or_invert_inputs(tree):
    """Input count of an AND-OR-invert function, None for any other function."""
    if tree[0] != "not" or tree[1][0] != "or":
        return None
    names, widest = [], 0
    for term in tree[1][1]:
        literals = term[1] if term[0] == "and" else [term]
        if any(literal[0] != "var" for literal in literals):
            return None
        names.extend(literal[1] for literal in literals)
        widest = max(widest, len(literals))
    if widest < 2 or len(set(names)) != len(names):
        return None
    return len(names)


def drive_family(name):
    match = re.fullmatch(r"(.*)_(\d+)", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def check_rule(report, path, library):
    """Every single-drive AND-OR-invert cell of four inputs or more is banned."""
    cells = cell_groups(library)
    families = {}
    for name in cells:
        family, drive = drive_family(name)
        families.setdefault(family, set()).add(drive)
    covered = []
    for name, cell in sorted(cells.items()):
        outputs = [pin for pin in cell.groups if pin.kind == "pin" and pin.attributes.get("direction") == "output"]
        functions = []
        for pin in outputs:
            if "function" in pin.attributes:
                try:
                    functions.append(parse_function(pin.attributes["function"]))
                except ValueError as error:
                    report.fault(f"{path.name}: cell {name} pin {pin.name}: {error}")
                    return covered
        if len(outputs) != 1 or len(functions) != 1:
            continue
        inputs = and_or_invert_inputs(functions[0])
        if inputs is not None and inputs >= 4 and len(families[drive_family(name)[0]]) == 1:
            covered.append(name)
            if name not in BANNED_CELLS:
                report.fault(f"{path.name}: {name} is a single-drive AND-OR-invert cell of {inputs} inputs "
                             f"and is not banned")
    if not covered:
        report.fault(f"{path.name}: no single-drive AND-OR-invert cell of four inputs or more is found, "
                     f"so the rule is not checked")
    return covered


def check_liberty(report, original_path, updated_path):
    name = updated_path.name
    text, library = read_liberty(original_path)
    if isinstance(library, str):
        report.fault(library)
        return
    new_text, new_library = read_liberty(updated_path)
    if isinstance(new_library, str):
        report.fault(new_library)
        return
    covered = check_rule(report, original_path, library)

    cells, new_cells = cell_groups(library), cell_groups(new_library)
    for banned in BANNED_CELLS:
        if banned not in cells:
            report.fault(f"{original_path.name}: banned cell {banned} is not in the original, "
                         f"so the kit is not the one expected")
        if banned in new_cells:
            report.fault(f"{name}: banned cell {banned} is still in the updated Liberty")
    for cell, group in cells.items():
        if cell in BANNED_CELLS:
            continue
        if cell not in new_cells:
            report.fault(f"{name}: cell {cell} is missing from the updated Liberty")
        elif text[group.start:group.end] != new_text[new_cells[cell].start:new_cells[cell].end]:
            report.fault(f"{name}: cell {cell} differs from the original")
        else:
            report.count("cells")
    for cell in new_cells:
        if cell not in cells:
            report.fault(f"{name}: cell {cell} is not in the original")
    if frame(text, library) != frame(new_text, new_library):
        report.fault(f"{name}: the library outside its cells differs from the original")
    report.count("corners")
    report.rule.update(covered)


# ----------------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------------

LEF_TOKEN = re.compile(r"#[^\n]*|;|[^\s;]+")


def lef_statements(text):
    """(enclosing layer or None, tokens) of each statement, a comment being one."""
    statements, current, layer = [], [], None
    for line in text.splitlines():
        code, hash_sign, comment = line.partition("#")
        words = code.split()
        opening = re.fullmatch(r"LAYER\s+(\S+)", code.strip())
        closing = re.fullmatch(r"END\s+(\S+)", code.strip())
        if opening and layer is None and not current:
            statements.append((None, words))
            layer = opening.group(1)
        elif closing and not current:
            if closing.group(1) == layer:
                layer = None
            statements.append((layer, words))
        else:
            for word in LEF_TOKEN.findall(code):
                current.append(word)
                if word == ";":
                    statements.append((layer, current))
                    current = []
        if hash_sign:
            statements.append((layer, ["#" + comment]))
    if current:
        statements.append((layer, current))
    return statements


def check_lef(report, original_path, updated_path):
    old = lef_statements(original_path.read_text())
    new = lef_statements(updated_path.read_text())
    name = updated_path.name
    if len(old) != len(new):
        report.fault(f"{name}: {len(new)} statements, where the original has {len(old)}")
        return
    scaled = {}
    for (layer, words), (new_layer, new_words) in zip(old, new):
        where = f"{name} layer {layer}" if layer else name
        capacitance = any("CAPACITANCE" in word.upper() for word in words)
        if layer != new_layer or len(words) != len(new_words) or not capacitance and words != new_words:
            report.fault(f"{where}: statement '{' '.join(new_words)}' differs from '{' '.join(words)}'")
            continue
        if not capacitance:
            continue
        if layer not in CAPACITANCE_FACTORS:
            report.fault(f"{where}: capacitance '{' '.join(words)}' on a layer without a factor")
            continue
        for word, new_word in zip(words, new_words):
            if decimal(word) is None and word != new_word:
                report.fault(f"{where}: statement '{' '.join(new_words)}' differs from '{' '.join(words)}'")
            elif decimal(word) is not None:
                check_factor(report, f"{where} {words[0]}", word, new_word, CAPACITANCE_FACTORS[layer])
                scaled[layer] = scaled.get(layer, 0) + 1
    for layer in CAPACITANCE_FACTORS:
        if not scaled.get(layer):
            report.fault(f"{name}: layer {layer} has no capacitance value")
    report.count("LEF", sum(scaled.values()))


# ----------------------------------------------------------------------------
# Layer RC of the flow
# ----------------------------------------------------------------------------

def check_set_rc(report, original_path, updated_path):
    old = original_path.read_text().splitlines()
    new = updated_path.read_text().splitlines()
    name = updated_path.name
    if len(old) != len(new):
        report.fault(f"{name}: {len(new)} lines, where the original has {len(old)}")
        return
    layers = set()
    for number, (line, new_line) in enumerate(zip(old, new), 1):
        code, comment = (line.split("#", 1) + [""])[:2]
        new_code, new_comment = (new_line.split("#", 1) + [""])[:2]
        words, new_words = code.split(), new_code.split()
        where = f"{name}:{number}"
        if comment != new_comment or len(words) != len(new_words):
            report.fault(f"{where}: '{new_line.strip()}' differs from '{line.strip()}'")
            continue
        if "-capacitance" not in words:
            if "capacitance" in code.lower():
                report.fault(f"{where}: unparsed line names a capacitance")
            elif words != new_words:
                report.fault(f"{where}: '{new_line.strip()}' differs from '{line.strip()}'")
            continue
        if words[0] == "set_layer_rc" and "-layer" in words:
            layer = words[words.index("-layer") + 1]
            factor = CAPACITANCE_FACTORS.get(layer)
            layers.add(layer)
        elif words[0] == "set_wire_rc" and "-layer" not in words:
            layer, factor = "wire", WIRE_FACTOR
        else:
            report.fault(f"{where}: unparsed line '{line.strip()}'")
            continue
        if factor is None:
            report.fault(f"{where}: capacitance on layer {layer}, which has no factor")
            continue
        position = words.index("-capacitance") + 1
        if position >= len(words):
            report.fault(f"{where}: -capacitance without a value")
            continue
        for index, (word, new_word) in enumerate(zip(words, new_words)):
            if index == position:
                check_factor(report, f"{where} {layer}", word, new_word, factor)
                report.count("layer RC")
            elif word != new_word:
                report.fault(f"{where}: {words[index - 1] if index else 'command'} {new_word} differs from {word}")
    for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
        if layer not in layers:
            report.fault(f"{name}: no set_layer_rc capacitance for {layer}")


# ----------------------------------------------------------------------------
# Extraction rules
# ----------------------------------------------------------------------------

# Rows are distance, coupling, fringe and resistance in the capacitance
# tables. A RESOVER row holds two distances, a third column that is zero or,
# in a table's last row, the first distance again, and the resistance.
RULES_HEADER = re.compile(r"Metal (\d+) ([A-Z]+)( \d+)?( UNDER \d+)?")
RULES_COUNT = re.compile(r"DIST count (\d+) width (\S+)")


def routing_order(path):
    """Routing layer names of a technology LEF, bottom up."""
    names = []
    for layer, words in lef_statements(path.read_text()):
        if layer and words == ["TYPE", "ROUTING", ";"]:
            names.append(layer)
    return names


def check_rules(report, original_path, updated_path, layers):
    old = original_path.read_text().split("\n")
    new = updated_path.read_text().split("\n")
    name = updated_path.name
    if len(old) != len(new):
        report.fault(f"{name}: {len(new)} lines, where the original has {len(old)}")
        return
    layer, family, rows_left, tables = None, None, 0, {}
    for number, (line, new_line) in enumerate(zip(old, new), 1):
        where = f"{name}:{number}"
        if rows_left:
            rows_left -= 1
            fields, new_fields = line.split(), new_line.split()
            if len(fields) != 4 or len(new_fields) != 4 or any(decimal(word) is None for word in fields + new_fields):
                report.fault(f"{where}: unparsed row '{new_line.strip()}'")
                continue
            if fields[0] != new_fields[0] or fields[3] != new_fields[3]:
                report.fault(f"{where}: distance or resistance '{new_line.strip()}' differs from '{line.strip()}'")
            if family == "RESOVER":
                if fields[1] != new_fields[1]:
                    report.fault(f"{where}: RESOVER distance '{new_line.strip()}' differs from '{line.strip()}'")
                if decimal(fields[2]) not in (0, decimal(fields[0])) or fields[2] != new_fields[2]:
                    report.fault(f"{where}: RESOVER row '{new_line.strip()}' has a third column that is "
                                 f"neither zero nor its first distance, unchanged")
                report.count("resistance rows")
                continue
            factor = CAPACITANCE_FACTORS[layers[layer - 1]]
            check_factor(report, f"{where} {layers[layer - 1]} {family} coupling", fields[1], new_fields[1], factor)
            check_factor(report, f"{where} {layers[layer - 1]} {family} fringe", fields[2], new_fields[2], factor)
            tables[layers[layer - 1]] = tables.get(layers[layer - 1], 0) + 1
            continue
        if line != new_line:
            report.fault(f"{where}: '{new_line.strip()}' differs from '{line.strip()}'")
            continue
        header = RULES_HEADER.fullmatch(line.strip())
        count = RULES_COUNT.fullmatch(line.strip())
        if header:
            layer, family = int(header.group(1)), header.group(2)
            if not 1 <= layer <= len(layers):
                report.fault(f"{where}: rule layer {layer} is not a routing layer of the technology LEF")
                layer = None
            elif layers[layer - 1] not in CAPACITANCE_FACTORS:
                report.fault(f"{where}: rule layer {layer} ({layers[layer - 1]}) has no factor")
                layer = None
        elif count:
            if layer is None:
                report.fault(f"{where}: a table without a layer")
                return
            rows_left = int(count.group(1))
        elif line.strip() and not re.fullmatch(r"Extraction Rules for OpenRCX|DIAGMODEL (ON|OFF)|LayerCount \d+"
                                               r"|DensityRate [\d\s.]+|DensityModel \d+|END DensityModel \d+"
                                               r"|WIDTH Table \d+ entries:[\d\s.]*|END DIST", line.strip()):
            report.fault(f"{where}: unparsed line '{line.strip()}'")
    if rows_left:
        report.fault(f"{name}: the last table ends early")
    for layer_name in CAPACITANCE_FACTORS:
        if not tables.get(layer_name):
            report.fault(f"{name}: no capacitance row for {layer_name}")
    report.count("capacitance rows", sum(tables.values()))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compare the updated kit views with the installed kit's originals.")
    parser.add_argument("updated", help="folder that the kit update wrote")
    parser.add_argument("--original", action="append", default=[], metavar="KEY=PATH",
                        help="take one original from PATH in place of the kit's")
    arguments = parser.parse_args()
    updated = Path(arguments.updated)
    found = originals(arguments.original)
    report = Report()

    missing = [str(path) for path in found.values() if not path.is_file()]
    wanted = [updated / "lib" / found[f"liberty_{corner}"].name for corner in CORNERS]
    wanted += [updated / "lef" / "sg13g2_tech.lef", updated / "setRC.tcl", updated / "IHP_rcx_patterns.rules"]
    missing += [str(path) for path in wanted if not path.is_file()]
    for path in missing:
        report.fault(f"file {path} is missing")

    if not missing:
        if found["rules"].read_bytes() != found["rules_flow"].read_bytes():
            report.fault(f"the kit's rules {found['rules']} and the flow's {found['rules_flow']} differ")
        extra = sorted(path.name for path in (updated / "lib").glob("*") if path not in wanted)
        for name in extra:
            report.fault(f"lib/{name} is not a corner of the flow, so it is not checked")
        for corner in CORNERS:
            original = found[f"liberty_{corner}"]
            check_liberty(report, original, updated / "lib" / original.name)
        check_lef(report, found["tech_lef"], updated / "lef" / "sg13g2_tech.lef")
        check_set_rc(report, found["set_rc"], updated / "setRC.tcl")
        layers = routing_order(found["tech_lef"])
        if len(layers) != len(CAPACITANCE_FACTORS):
            report.fault(f"{found['tech_lef']}: routing layers {' '.join(layers)}, "
                         f"where {len(CAPACITANCE_FACTORS)} are expected")
        else:
            check_rules(report, found["rules"], updated / "IHP_rcx_patterns.rules", layers)

    for message in report.faults:
        print(f"FAULT: {message}")
    counts = report.counts
    faults = len(report.faults)
    verdict = "PASS" if not faults else f"FAIL, {faults} fault{'s' if faults > 1 else ''}"
    print(f"Kit update: {verdict}: Liberty {counts.get('corners', 0)} corners, "
          f"{counts.get('cells', 0)} cells kept unchanged; {counts.get('scaled', 0)} capacitance values checked "
          f"({counts.get('LEF', 0)} LEF, {counts.get('layer RC', 0)} layer RC, "
          f"{counts.get('capacitance rows', 0)} rule rows); {counts.get('resistance rows', 0)} resistance rows "
          f"unchanged; single-drive AND-OR-invert of four inputs or more: {' '.join(sorted(report.rule)) or 'none'}")
    return 1 if report.faults else 0


if __name__ == "__main__":
    sys.exit(main())
