#!/usr/bin/env python3
# ============================================================================
# check_eco.py  Banned cells, ECO share, frozen macros and spares
# ============================================================================

import argparse
import os
import re
import sys
import time
from pathlib import Path

from check_kit_update import BANNED_CELLS, cell_groups, read_liberty

SRAM_MACROS = ["RM_IHPSG13_1P_512x16_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"]
MACRO_PATTERN = re.compile(r"RM_IHPSG13_1P_\w+")

# Fill and decap are left out of the ECO share
FILL_PATTERN = re.compile(r"sg13g2_(fill|decap)_\d+")

# LEF classes of cells without logic
PHYSICAL_CLASSES = re.compile(r"CORE (SPACER|ANTENNACELL|WELLTAP)|ENDCAP.*")

SHARE_LIMIT_PCT = 5.0
EXAMPLES = 5


class Check:
    def __init__(self, name):
        self.name, self.faults, self.started = name, [], time.monotonic()

    def fault(self, message):
        self.faults.append(message)

    def finish(self, summary):
        for message in self.faults:
            print(f"FAULT: {message}")
        verdict = "PASS" if not self.faults else f"FAIL, {len(self.faults)} fault{'s' if len(self.faults) > 1 else ''}"
        print(f"{self.name}: {verdict}: {summary} ({time.monotonic() - self.started:.1f} s)")
        return 1 if self.faults else 0


def grouped(number):
    return f"{number:,}"


def examples(names):
    names = sorted(names)
    shown = ", ".join(names[:EXAMPLES])
    return shown + (f" and {grouped(len(names) - EXAMPLES)} more" if len(names) > EXAMPLES else "")


def instances(number):
    return f"{grouped(number)} instance{'s' if number != 1 else ''}"


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def clauses(tokens):
    """The '+' clauses of a statement, each a token list."""
    found, current = [], []
    for token in tokens:
        if token == "+":
            if current:
                found.append(current)
            current = []
        else:
            current.append(token)
    if current:
        found.append(current)
    return found


class Component:
    __slots__ = ("name", "master", "status", "location", "orientation")

    def __init__(self, tokens, where):
        if len(tokens) < 3 or tokens[0] != "-":
            raise ValueError(f"{where}: unparsed component '{' '.join(tokens)}'")
        self.name, self.master = unescape(tokens[1]), tokens[2]
        self.status, self.location, self.orientation = "UNPLACED", None, None
        for clause in clauses(tokens[3:]):
            if clause[0] in ("PLACED", "FIXED", "COVER"):
                if len(clause) != 6 or clause[1] != "(" or clause[4] != ")":
                    raise ValueError(f"{where}: unparsed placement of {self.name}: {' '.join(clause)}")
                self.status, self.location, self.orientation = clause[0], (int(clause[2]), int(clause[3])), clause[5]
            elif clause[0] == "UNPLACED":
                self.status = "UNPLACED"

    def place(self):
        if self.location is None:
            return self.status
        return f"{self.status} ( {self.location[0]} {self.location[1]} ) {self.orientation}"


class Pin:
    def __init__(self, tokens, where):
        if len(tokens) < 2 or tokens[0] != "-":
            raise ValueError(f"{where}: unparsed pin '{' '.join(tokens[:8])}'")
        self.name = unescape(tokens[1])
        self.fields = {"connection": [], "shapes": [], "placement": []}
        for clause in clauses(tokens[2:]):
            text = " ".join(clause)
            if clause[0] in ("LAYER", "POLYGON", "VIA", "PORT"):
                self.fields["shapes"].append(text)
            elif clause[0] in ("PLACED", "FIXED", "COVER"):
                self.fields["placement"].append(text)
            else:
                self.fields["connection"].append(text)


class Def:
    """Die area, components and pins of a DEF, read up to the end of its pins."""

    def __init__(self, path):
        self.path, self.die, self.units = Path(path), None, None
        self.components, self.pins = {}, {}
        declared = {}
        section, statement = None, []
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "DIEAREA":
                        self.die = " ".join(words[1:])
                    elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        self.units = int(words[3])
                    elif words[0] in ("COMPONENTS", "PINS") and len(words) == 3:
                        section, declared[words[0]] = words[0], int(words[1])
                    continue
                if words[:2] == ["END", section]:
                    if statement:
                        raise ValueError(f"{path}:{number}: {section} ends inside a statement")
                    if section == "PINS":
                        break
                    section = None
                    continue
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                statement.pop()
                where = f"{path}:{number}"
                if section == "COMPONENTS":
                    component = Component(statement, where)
                    if component.name in self.components:
                        raise ValueError(f"{where}: component {component.name} appears twice")
                    self.components[component.name] = component
                else:
                    pin = Pin(statement, where)
                    if pin.name in self.pins:
                        raise ValueError(f"{where}: pin {pin.name} appears twice")
                    self.pins[pin.name] = pin
                statement = []
            else:
                raise ValueError(f"{path}: no end of the PINS section")
        if self.die is None or self.units is None:
            raise ValueError(f"{path}: no DIEAREA or UNITS before the components")
        if declared.get("COMPONENTS") != len(self.components):
            raise ValueError(f"{path}: {len(self.components)} components, "
                             f"where the header declares {declared.get('COMPONENTS')}")
        if declared.get("PINS") != len(self.pins):
            raise ValueError(f"{path}: {len(self.pins)} pins, where the header declares {declared.get('PINS')}")

    def placed(self):
        """Components without fill and decap."""
        return {name: component for name, component in self.components.items()
                if not FILL_PATTERN.fullmatch(component.master)}


# ----------------------------------------------------------------------------
# Verilog netlist
# ----------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][\w?]+|\d+|.", re.S)
VERILOG_SKIPPED = {"input", "output", "inout", "wire", "reg", "tri", "wand", "wor", "supply0", "supply1",
                   "assign", "parameter", "localparam", "specparam", "defparam", "genvar", "integer"}


def read_netlist(path):
    """Instance name to master of every cell in a structural netlist."""
    text = Path(path).read_text()
    instances, modules, statement = {}, set(), []
    for match in VERILOG_TOKEN.finditer(text):
        token = match.group()
        if token[0].isspace() or token.startswith("//") or token.startswith("/*"):
            continue
        if token == "endmodule":
            if statement:
                raise ValueError(f"{path}: endmodule inside a statement")
            continue
        if token != ";":
            statement.append(token)
            continue
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            modules.add(unescape(statement[1].lstrip("\\")))
        elif head not in VERILOG_SKIPPED:
            index = 1
            if len(statement) > 1 and statement[1] == "#":
                depth, index = 0, 2
                while index < len(statement):
                    depth += {"(": 1, ")": -1}.get(statement[index], 0)
                    index += 1
                    if depth == 0:
                        break
            if index + 1 >= len(statement) or statement[index + 1] != "(" or statement[-1] != ")":
                line = text.count("\n", 0, match.start()) + 1
                raise ValueError(f"{path}:{line}: unparsed statement '{' '.join(statement[:6])}'")
            name = statement[index][1:] if statement[index].startswith("\\") else statement[index]
            if name in instances:
                raise ValueError(f"{path}: instance {name} appears twice")
            instances[name] = head
        statement = []
    if statement:
        raise ValueError(f"{path}: the netlist ends inside a statement")
    return {name: master for name, master in instances.items() if master not in modules}


# ----------------------------------------------------------------------------
# Banned cells
# ----------------------------------------------------------------------------

def physical_cells(path):
    cells, macro = set(), None
    for line in Path(path).read_text().splitlines():
        words = line.split("#", 1)[0].split()
        if words[:1] == ["MACRO"] and len(words) > 1:
            macro = words[1]
        elif words[:1] == ["CLASS"] and macro and PHYSICAL_CLASSES.fullmatch(" ".join(words[1:]).rstrip(" ;")):
            cells.add(macro)
    return cells


def check_banned(arguments):
    check = Check("ECO banned cells")
    eco = Path(arguments.eco)
    text, library = read_liberty(Path(arguments.liberty))
    if isinstance(library, str):
        check.fault(library)
        return check.finish("the updated Liberty is not read")
    allowed = set(cell_groups(library)) | physical_cells(arguments.cell_lef) | set(SRAM_MACROS)
    if not physical_cells(arguments.cell_lef):
        check.fault(f"{arguments.cell_lef}: no physical-only cell is found")

    views = {}
    design = Def(eco / "final.def")
    views["final.def"] = {name: component.master for name, component in design.components.items()}
    views["final.v"] = read_netlist(eco / "final.v")

    banned_count = {}
    for view, cells in views.items():
        by_master = {}
        for name, master in cells.items():
            by_master.setdefault(master, []).append(name)
        for master in BANNED_CELLS:
            if master in by_master:
                names = by_master[master]
                banned_count[view] = banned_count.get(view, 0) + len(names)
                check.fault(f"{view}: {instances(len(names))} of banned cell {master} ({examples(names)})")
        for master, names in sorted(by_master.items()):
            if master not in allowed and master not in BANNED_CELLS:
                check.fault(f"{view}: master {master} of {instances(len(names))} ({examples(names)}) is in "
                            f"neither the updated slow Liberty, the kit's physical-only cells nor the SRAM macros")

    # The two views must hold the same cells, fill and decap aside
    logic = [{name: master for name, master in cells.items() if not FILL_PATTERN.fullmatch(master)}
             for cells in views.values()]
    only_def = [name for name in logic[0] if name not in logic[1]]
    only_netlist = [name for name in logic[1] if name not in logic[0]]
    other = [name for name in logic[0] if name in logic[1] and logic[0][name] != logic[1][name]]
    if only_def or only_netlist or other:
        check.fault(f"final.v and final.def hold other cells: {grouped(len(only_def))} only in final.def "
                    f"({examples(only_def)}), {grouped(len(only_netlist))} only in final.v ({examples(only_netlist)}), "
                    f"{grouped(len(other))} of other masters ({examples(other)})")
    return check.finish(f"banned instances {grouped(banned_count.get('final.def', 0))} in final.def "
                        f"({grouped(len(views['final.def']))} components), {grouped(banned_count.get('final.v', 0))} "
                        f"in final.v ({grouped(len(views['final.v']))} cells); every master checked against "
                        f"{Path(arguments.liberty).name}")


# ----------------------------------------------------------------------------
# ECO share
# ----------------------------------------------------------------------------

# A banned instance NAME is replaced by its output gate NAME_eco_a and one
# or two helpers, NAME_eco_b and NAME_eco_c
REPLACEMENT = re.compile(r"(.+)_eco_[abc]")


def check_share(arguments):
    check = Check("ECO share")
    frozen_design, eco_design = Def(Path(arguments.frozen) / "final.def"), Def(Path(arguments.eco) / "final.def")
    frozen, eco = frozen_design.placed(), eco_design.placed()

    banned = {name for name, component in frozen.items() if component.master in BANNED_CELLS}
    replacements = {}
    for name in eco:
        match = REPLACEMENT.fullmatch(name)
        if name not in frozen and match and match.group(1) in banned:
            replacements[name] = match.group(1)

    removed = [name for name in frozen if name not in eco and name not in banned]
    added = [name for name in eco if name not in frozen and name not in replacements]
    resized = [name for name in frozen if name in eco and name not in banned
               and eco[name].master != frozen[name].master]
    moved = [name for name in frozen if name in eco and name not in banned
             and eco[name].master == frozen[name].master
             and (eco[name].location, eco[name].orientation) != (frozen[name].location, frozen[name].orientation)]
    swapped = [name for name in banned if name in eco and eco[name].master != frozen[name].master]
    kept = [name for name in banned if name in eco and eco[name].master == frozen[name].master]

    changed = len(removed) + len(added) + len(resized) + len(moved)
    share = 100.0 * changed / len(frozen) if frozen else 100.0
    if not frozen:
        check.fault(f"{frozen_design.path}: no placed instance")
    if share > SHARE_LIMIT_PCT:
        check.fault(f"ECO share {share:.2f}% ({grouped(changed)} of {grouped(len(frozen))} placed instances) "
                    f"is above {SHARE_LIMIT_PCT}%")

    if arguments.list:
        with open(arguments.list, "w") as listing:
            for kind, names in (("removed", removed), ("added", added), ("resized", resized), ("moved", moved)):
                for name in sorted(names):
                    before = frozen[name] if name in frozen else None
                    after = eco[name] if name in eco else None
                    listing.write(f"{kind:<8} {name}  {before.master + ' ' + before.place() if before else '-'}  "
                                  f"{after.master + ' ' + after.place() if after else '-'}\n")

    by_suffix = [sum(1 for name in replacements if name.endswith(suffix)) for suffix in ("_eco_a", "_eco_b", "_eco_c")]
    return check.finish(
        f"share {share:.2f}% = {grouped(changed)} changed of {grouped(len(frozen))} frozen placed instances "
        f"(removed {grouped(len(removed))}, added {grouped(len(added))}, resized {grouped(len(resized))}, "
        f"moved {grouped(len(moved))}); not counted: {grouped(len(banned))} banned instances "
        f"({grouped(len(swapped))} swapped in place, {grouped(len(banned) - len(swapped) - len(kept))} removed, "
        f"{grouped(len(kept))} unchanged) and {grouped(len(replacements))} replacements "
        f"({grouped(by_suffix[0])} _eco_a, {grouped(by_suffix[1])} _eco_b, {grouped(by_suffix[2])} _eco_c), "
        f"fill and decap")


# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

def check_macros(arguments):
    check = Check("ECO macros")
    frozen_design, eco_design = Def(Path(arguments.frozen) / "final.def"), Def(Path(arguments.eco) / "final.def")
    frozen, eco = ({name: component for name, component in design.components.items()
                    if MACRO_PATTERN.fullmatch(component.master)} for design in (frozen_design, eco_design))
    if not frozen:
        check.fault(f"{frozen_design.path}: no macro")
    for name in sorted(frozen):
        if name not in eco:
            check.fault(f"macro {name} ({frozen[name].master}) is missing from the ECO")
        elif (eco[name].master, eco[name].place()) != (frozen[name].master, frozen[name].place()):
            check.fault(f"macro {name} is {eco[name].master} {eco[name].place()}, "
                        f"frozen {frozen[name].master} {frozen[name].place()}")
    for name in sorted(eco):
        if name not in frozen:
            check.fault(f"macro {name} ({eco[name].master}) is not in the frozen level")

    return check.finish(f"{len(eco)} macros against {len(frozen)} frozen")


# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

SPARE_PREFIX = "spare_"


def check_spares(arguments):
    check = Check("ECO spares")
    frozen_design, eco_design = Def(Path(arguments.frozen) / "final.def"), Def(Path(arguments.eco) / "final.def")
    frozen, eco = ({name: component for name, component in design.components.items()
                    if name.startswith(SPARE_PREFIX)} for design in (frozen_design, eco_design))
    if not frozen:
        check.fault(f"{frozen_design.path}: no spare cell")
    changed = 0
    for name in sorted(frozen):
        if name not in eco:
            check.fault(f"spare {name} ({frozen[name].master}) is missing from the ECO")
            changed += 1
        elif (eco[name].master, eco[name].place()) != (frozen[name].master, frozen[name].place()):
            check.fault(f"spare {name} is {eco[name].master} {eco[name].place()}, "
                        f"frozen {frozen[name].master} {frozen[name].place()}")
            changed += 1
        elif frozen[name].status != "FIXED":
            check.fault(f"spare {name} is {frozen[name].status}, not FIXED")
    for name in sorted(eco):
        if name not in frozen:
            check.fault(f"spare {name} ({eco[name].master}) is not in the frozen level")
    return check.finish(f"{len(eco)} spare cells against {len(frozen)} frozen, {changed} changed")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    platform = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "ihp-sg13g2"
    parser = argparse.ArgumentParser(description="Checks of the ECO level against the frozen level.")
    parser.add_argument("check", choices=("banned", "share", "macros", "spares"))
    parser.add_argument("--eco", required=True, help="build folder of the ECO level")
    parser.add_argument("--frozen", help="build folder of the frozen level")
    parser.add_argument("--liberty", default="build/kit_update/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
                        help="updated slow stdcell Liberty")
    parser.add_argument("--cell-lef", default=str(platform / "lef" / "sg13g2_stdcell.lef"),
                        help="the kit's stdcell LEF, for physical-only cells")
    parser.add_argument("--list", help="file for the changed instances of the ECO share")
    arguments = parser.parse_args()
    if arguments.check != "banned" and not arguments.frozen:
        parser.error(f"{arguments.check} needs --frozen")
    check, name = {"banned": (check_banned, "ECO banned cells"), "share": (check_share, "ECO share"),
                   "macros": (check_macros, "ECO macros"), "spares": (check_spares, "ECO spares")}[arguments.check]
    try:
        return check(arguments)
    except (OSError, ValueError) as error:
        print(f"FAULT: {error}")
        print(f"{name}: FAIL, the check could not run")
        return 1


if __name__ == "__main__":
    sys.exit(main())
