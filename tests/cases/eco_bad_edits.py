#!/usr/bin/env python3
# ============================================================================
# eco_bad_edits.py  Small wrong edits of an ECO's final views
# ============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"(    - )(\S+) (\S+) (.*)")
STATEMENT = re.compile(r" (\S+) (\\\S+ |\S+) \(")
PLACEMENT = re.compile(r"(.*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \S+ ;?)")


def sections(lines, name):
    start = lines.index(next(line for line in lines if line.startswith(f"{name} ")))
    return start + 1, lines.index(f"END {name}")


def fail(message):
    sys.exit(f"eco_bad_edits: {message}")


def edit_netlist(lines, name, master, new_name=None):
    for index, line in enumerate(lines):
        match = STATEMENT.match(line)
        if match and match.group(2).strip().lstrip("\\") == name:
            old = f" {match.group(1)} {match.group(2)}"
            lines[index] = line.replace(old, f" {master} {new_name or match.group(2)}", 1)
            return
    fail(f"instance {name} is not in final.v")


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

# Every replacement renamed to a plain name, so each counts as added
def plain_names(definition, netlist):
    start, end = sections(definition, "COMPONENTS")
    renamed = 0
    for index in range(start, end):
        match = COMPONENT.fullmatch(definition[index])
        if match and re.search(r"_eco_[abc]$", match.group(2)):
            name = f"{match.group(2)[:-6]}_fix_{match.group(2)[-1]}"
            definition[index] = f"{match.group(1)}{name} {match.group(3)} {match.group(4)}"
            renamed += 1
    if not renamed:
        fail("no replacement named NAME_eco_a, NAME_eco_b or NAME_eco_c")
    return True, False


# u_hist0.u_macro one site to the east
def macro_moved(definition, netlist):
    start, end = sections(definition, "COMPONENTS")
    for index in range(start, end):
        match = COMPONENT.fullmatch(definition[index])
        if match and match.group(2) == "u_hist0.u_macro":
            head, x, y, tail = PLACEMENT.fullmatch(definition[index]).groups()
            definition[index] = f"{head}{int(x) + 480} {y}{tail}"
            return True, False
    fail("no macro u_hist0.u_macro")


# The first replacement NAME_eco_a turned back into an a22oi called NAME
def banned_left(definition, netlist):
    start, end = sections(definition, "COMPONENTS")
    for index in range(start, end):
        match = COMPONENT.fullmatch(definition[index])
        if match and match.group(2).endswith("_eco_a"):
            name = match.group(2)[:-6]
            definition[index] = f"{match.group(1)}{name} sg13g2_a22oi_1 {match.group(4)}"
            plain = re.sub(r"\\(.)", r"\1", name)
            new_name = "\\" + plain + " " if re.search(r"[^\w$]", plain) else plain
            edit_netlist(netlist, plain + "_eco_a", "sg13g2_a22oi_1", new_name)
            print(f"eco_bad_edits: {name}_eco_a is {name}, sg13g2_a22oi_1")
            return True, True
    fail("no replacement named NAME_eco_a")


# One inverter of a size that the kit lacks
def unknown_master(definition, netlist):
    start, end = sections(definition, "COMPONENTS")
    for index in range(start, end):
        match = COMPONENT.fullmatch(definition[index])
        if match and match.group(3) == "sg13g2_inv_1":
            definition[index] = f"{match.group(1)}{match.group(2)} sg13g2_inv_3 {match.group(4)}"
            edit_netlist(netlist, re.sub(r"\\(.)", r"\1", match.group(2)), "sg13g2_inv_3")
            return True, True
    fail("no sg13g2_inv_1")


# The first spare inverter one site to the east
def spare_moved(definition, netlist):
    start, end = sections(definition, "COMPONENTS")
    for index in range(start, end):
        match = COMPONENT.fullmatch(definition[index])
        if match and match.group(2).startswith("spare_") and match.group(3) == "sg13g2_inv_1":
            head, x, y, tail = PLACEMENT.fullmatch(definition[index]).groups()
            definition[index] = f"{head}{int(x) + 480} {y}{tail}"
            print(f"eco_bad_edits: {match.group(2)} moved by one site")
            return True, False
    fail("no spare sg13g2_inv_1")


CASES = {
    "plain_names":    plain_names,
    "macro_moved":    macro_moved,
    "banned_left":    banned_left,
    "unknown_master": unknown_master,
    "spare_moved":    spare_moved,
}


def main():
    parser = argparse.ArgumentParser(description="Write a wrong copy of an ECO's final.def and final.v.")
    parser.add_argument("case", choices=CASES)
    parser.add_argument("eco", help="build folder of the ECO level")
    parser.add_argument("out", help="folder for the copy")
    arguments = parser.parse_args()
    eco, out = Path(arguments.eco), Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    definition = (eco / "final.def").read_text().split("\n")
    netlist = (eco / "final.v").read_text().split("\n")
    def_edited, netlist_edited = CASES[arguments.case](definition, netlist)

    # An unedited view is linked, not copied
    for name, lines, edited in (("final.def", definition, def_edited), ("final.v", netlist, netlist_edited)):
        target = out / name
        if target.exists() or target.is_symlink():
            target.unlink()
        if edited:
            target.write_text("\n".join(lines))
        else:
            os.symlink((eco / name).resolve(), target)


if __name__ == "__main__":
    main()
