#!/usr/bin/env python3
# ============================================================================
# kit_update_bad_views.py  Wrong copies of the updated kit views
# ============================================================================

import argparse
import re
import shutil
import sys
from decimal import Decimal
from pathlib import Path


def replace_once(path, pattern, replacement):
    text = path.read_text()
    new, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1 or new == text:
        sys.exit(f"kit_update_bad_views: no match for {pattern} in {path}")
    path.write_text(new)


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

# First Metal2 coupling row that is not zero, at 1.10 in place of 1.12
def wrong_factor(out, original):
    path = out / "IHP_rcx_patterns.rules"
    lines = path.read_text().split("\n")
    old_lines = original["rules"].read_text().split("\n")
    layer = None
    for index, line in enumerate(lines):
        header = re.fullmatch(r"Metal (\d+) (\w+).*", line.strip())
        if header:
            layer = (int(header.group(1)), header.group(2))
            continue
        fields = line.split()
        if layer and layer[0] == 2 and layer[1] != "RESOVER" and len(fields) == 4 and Decimal(fields[1]) != 0:
            fields[1] = format((Decimal(old_lines[index].split()[1]) * Decimal("1.10")).normalize(), "f")
            lines[index] = " ".join(fields)
            path.write_text("\n".join(lines))
            print(f"line {index + 1}: {lines[index]}")
            return
    sys.exit("kit_update_bad_views: no Metal2 coupling row")


# The original sg13g2_a22oi_1 put back into the fast corner
def banned_left(out, original):
    source = original["liberty_fast"].read_text()
    start = re.search(r"^[ \t]*cell\s*\(\s*\"?sg13g2_a22oi_1\"?\s*\)", source, re.M)
    after = re.search(r"^[ \t]*cell\s*\(", source[start.end():], re.M)
    if not start or not after:
        sys.exit("kit_update_bad_views: sg13g2_a22oi_1 is not in the fast Liberty")
    cell = source[start.start():start.end() + after.start()]
    path = out / "lib" / original["liberty_fast"].name
    replace_once(path, r"^(?=[ \t]*cell\s*\(\s*\"?sg13g2_and2_1\"?\s*\))", cell.replace("\\", "\\\\"))


# Metal4 resistance scaled along with its capacitance
def resistance_scaled(out, original):
    replace_once(out / "setRC.tcl", r"(-layer Metal4 -resistance )6\.31424E-04", r"\g<1>7.0719488E-04")


# A TopMetal2 edge capacitance that is no number
def unparsed_value(out, original):
    replace_once(out / "lef" / "sg13g2_tech.lef", r"^(\s*EDGECAPACITANCE\s+)4\.5144E-05", r"\g<1>4.5144E-05pF")


# An original slow Liberty in which sg13g2_nand4_1, which has one drive
# strength, reads as an AND-OR-invert cell of four inputs
def rule_gap(out, original):
    path = out / "original" / original["liberty_slow"].name
    path.parent.mkdir()
    shutil.copy(original["liberty_slow"], path)
    text = path.read_text()
    start = re.search(r"^[ \t]*cell\s*\(\s*\"?sg13g2_nand4_1\"?\s*\)", text, re.M)
    if not start:
        sys.exit("kit_update_bad_views: sg13g2_nand4_1 is not in the slow Liberty")
    function = re.compile(r'function : "!\(A\*B\*C\*D\)"')
    match = function.search(text, start.end())
    if not match:
        sys.exit("kit_update_bad_views: no function of sg13g2_nand4_1")
    path.write_text(text[:match.start()] + 'function : "!((A*B)+(C*D))"' + text[match.end():])


CASES = {
    "wrong_factor":      wrong_factor,
    "banned_left":       banned_left,
    "resistance_scaled": resistance_scaled,
    "unparsed_value":    unparsed_value,
    "rule_gap":          rule_gap,
}


def main():
    parser = argparse.ArgumentParser(description="Write a wrong copy of the updated kit views.")
    parser.add_argument("case", choices=CASES)
    parser.add_argument("good", help="folder that the kit update wrote")
    parser.add_argument("out", help="folder for the wrong copy")
    parser.add_argument("--liberty", required=True, help="the kit's stdcell Liberty folder")
    parser.add_argument("--rules", required=True, help="the kit's extraction rules")
    arguments = parser.parse_args()
    out = Path(arguments.out)
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(arguments.good, out)
    liberty = Path(arguments.liberty)
    CASES[arguments.case](out, {"liberty_fast": liberty / "sg13g2_stdcell_fast_1p32V_m40C.lib",
                                "liberty_slow": liberty / "sg13g2_stdcell_slow_1p08V_125C.lib",
                                "rules": Path(arguments.rules)})


if __name__ == "__main__":
    main()
