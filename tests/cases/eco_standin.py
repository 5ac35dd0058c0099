#!/usr/bin/env python3
# ============================================================================
# eco_standin.py  ECO-like final.def and final.v of known changes
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

# Changes beyond the banned cells, by count
RESIZED = 200
MOVED = 100
REMOVED = 10
ADDED = 300
SWAPPED_IN_PLACE = 5

# A banned cell becomes NAME_eco_a, and an a221oi also NAME_eco_b and
# NAME_eco_c, on the banned cell's place. A few a22oi keep their names and take the first
# replacement's master. The stand-in is for the ECO checks alone, so overlaps,
# connections and the sections after PINS are left out.
SWAP = {
    "sg13g2_a22oi_1":  ["sg13g2_a21oi_1"],
    "sg13g2_a221oi_1": ["sg13g2_nor3_1", "sg13g2_and2_1", "sg13g2_and2_1"],
}
COMPONENT = re.compile(r"    - (\S+) (\S+) (.*)")
PLACEMENT = re.compile(r"(.*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \S+ ;)")
STATEMENT = re.compile(r" (\S+) (\\\S+ |\S+) \(")


def verilog_name(name):
    return "\\" + name + " " if re.search(r"[^\w$]", name) else name


def main():
    parser = argparse.ArgumentParser(description="Write an ECO-like stand-in from a frozen level.")
    parser.add_argument("frozen", help="build folder of the frozen level")
    parser.add_argument("out", help="folder for final.def and final.v")
    arguments = parser.parse_args()
    frozen, out = Path(arguments.frozen), Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # Components and the changes chosen from them
    lines = (frozen / "final.def").read_text().split("\n")
    start = lines.index(next(line for line in lines if line.startswith("COMPONENTS ")))
    end = lines.index("END COMPONENTS")
    pins_end = lines.index("END PINS")
    components = []
    for line in lines[start + 1:end]:
        match = COMPONENT.fullmatch(line)
        if not match:
            sys.exit(f"eco_standin: unparsed component '{line}'")
        components.append(match.groups())
    unescaped = [(re.sub(r"\\(.)", r"\1", name), master, rest) for name, master, rest in components]
    resize = {name for name, master, _ in unescaped if master == "sg13g2_inv_1"}
    resize = set(sorted(resize)[:RESIZED])
    move = set(sorted(name for name, master, _ in unescaped if master == "sg13g2_buf_1")[:MOVED])
    remove = set(sorted(name for name, master, _ in unescaped if master == "sg13g2_nand2_1")[:REMOVED])
    in_place = set(sorted(name for name, master, _ in unescaped if master == "sg13g2_a22oi_1")[:SWAPPED_IN_PLACE])

    # final.def
    written, swaps = [], {}
    for (name, master, rest), (escaped, _, _) in zip(unescaped, components):
        if name in in_place:
            written.append(f"    - {escaped} {SWAP[master][0]} {rest}")
        elif master in SWAP:
            swaps[name] = SWAP[master]
            for suffix, replacement in zip("abc", SWAP[master]):
                written.append(f"    - {escaped}_eco_{suffix} {replacement} {rest}")
        elif name in remove:
            continue
        elif name in resize:
            written.append(f"    - {escaped} sg13g2_inv_2 {rest}")
        elif name in move:
            placement = PLACEMENT.fullmatch(rest)
            if not placement:
                sys.exit(f"eco_standin: unparsed placement of {name}")
            head, x, y, tail = placement.groups()
            written.append(f"    - {escaped} {master} {head}{int(x) + 480} {y}{tail}")
        else:
            written.append(f"    - {escaped} {master} {rest}")
    for index in range(ADDED):
        written.append(f"    - eco_hold_{index} sg13g2_dlygate4sd1_1 + PLACED ( 600000 600600 ) N ;")
    text = lines[:start] + [f"COMPONENTS {len(written)} ;"] + written + lines[end:pins_end + 1] + ["", "END DESIGN", ""]
    (out / "final.def").write_text("\n".join(text))

    # final.v, statement by statement
    netlist, skipping = [], False
    for line in (frozen / "final.v").read_text().split("\n"):
        if skipping:
            skipping = not line.rstrip().endswith(");")
            continue
        match = STATEMENT.match(line)
        name = match.group(2).strip().lstrip("\\") if match else None
        if name in in_place:
            netlist.append(line.replace(f" {match.group(1)} ", f" {SWAP[match.group(1)][0]} ", 1))
        elif name in swaps:
            first = swaps[name][0]
            netlist.append(line.replace(f" {match.group(1)} {match.group(2)}",
                                        f" {first} {verilog_name(name + '_eco_a')}", 1))
            for suffix, replacement in zip("bc", swaps[name][1:]):
                netlist.insert(len(netlist) - 1, f" {replacement} {verilog_name(name + '_eco_' + suffix)} ();")
        elif name in remove:
            skipping = not line.rstrip().endswith(");")
        elif name in resize:
            netlist.append(line.replace(f" {match.group(1)} ", " sg13g2_inv_2 ", 1))
        elif line == "endmodule":
            netlist.extend(f" sg13g2_dlygate4sd1_1 eco_hold_{index} ();" for index in range(ADDED))
            netlist.append(line)
        else:
            netlist.append(line)
    (out / "final.v").write_text("\n".join(netlist))
    print(f"eco_standin: {len(swaps)} banned cells replaced, {len(in_place)} swapped in place, "
          f"{len(resize)} resized, {len(move)} moved, {len(remove)} removed, {ADDED} added, in {out}")


if __name__ == "__main__":
    main()
