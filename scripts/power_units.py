#!/usr/bin/env python3
# ============================================================================
# power_units.py  Sign-off power by group and by unit
# ============================================================================
"""Power of a sign-off run by group and by unit.

Flops and clock gates count to the unit in their instance names. A clock
buffer's name ends in the net at its tree's root: clk and axi_aclk are the
free trees, and any other root is a clock gate's output, found in the final
netlist, so its buffers count to the gate's unit.
"""

import argparse
import csv
import json
import re
import sys
from collections import defaultdict

FLOP_CELL = re.compile(r"^sg13g2_s?dfr|^sg13g2_dfrbp|^sg13g2_sdfbb")
GATE_CELL = re.compile(r"^sg13g2_s?lgcp")
FREE_ROOTS = ("clk", "axi_aclk")
GROUPS = ("clock", "sequential", "combinational", "macro", "leakage")


class InputError(Exception):
    pass


def read_instances(path):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise InputError(f"{path}: header {header} is not {expected}")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(expected):
                raise InputError(f"{path}:{number}: {len(fields)} fields, not {len(expected)}")
            try:
                total = float(fields[5])
            except ValueError:
                raise InputError(f"{path}:{number}: total_w '{fields[5]}' is no number")
            rows.append((fields[0].replace("\\", ""), fields[1], total))
    if not rows:
        raise InputError(f"{path}: no instance")
    return rows


def read_netlist_instances(path):
    text = open(path).read()
    return {match.group(1) for match in re.finditer(r"^\s*(?:sg13g2|RM_IHPSG13)\w*\s+\\?(\S+)\s*\(", text, re.M)}


def read_gate_outputs(path):
    text = open(path).read()
    outputs = {}
    for match in re.finditer(r"sg13g2_s?lgcp\w*\s+\\?(\S+)\s*\((.*?)\);", text, re.S):
        gclk = re.search(r"\.GCLK\(\\?([^\s)]+)\s*\)", match.group(2))
        if not gclk:
            raise InputError(f"{path}: clock gate {match.group(1)} has no GCLK net")
        outputs[gclk.group(1)] = match.group(1)
    return outputs


def gate_unit(gate):
    parts = gate.split(".")
    while parts and (parts[-1] == "u_cell" or parts[-1].startswith("u_gate") or parts[-1].startswith("gen_")):
        parts.pop()
    units = [p for p in parts if p.startswith("u_") and p != "u_macro"]
    return ".".join(units[:2]) if units else "(top)"


def flop_unit(name):
    parts = name.split(".")[:-1]
    units = [p for p in parts if p.startswith("u_") and p != "u_macro"]
    return ".".join(units[:2]) if units else "(top)"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--report", required=True, help="report.json of the same run")
    parser.add_argument("--netlist", required=True, help="final Verilog netlist of the layout")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    try:
        rows = read_instances(args.instances)
        gate_outputs = read_gate_outputs(args.netlist)
        instances = read_netlist_instances(args.netlist)
        report = json.load(open(args.report))
        figures = report.get("figures", {})
        for key in ["power_mw"] + [f"{group}_power_mw" for group in GROUPS]:
            if key not in figures:
                raise InputError(f"{args.report}: no figure {key}")

        units = defaultdict(lambda: defaultdict(float))
        total = 0.0
        for name, cell, watts in rows:
            total += watts
            counted = FLOP_CELL.match(cell) or GATE_CELL.match(cell) or name.startswith("clkbuf_")
            if counted and name not in instances:
                raise InputError(f"{name} is not in {args.netlist}: the netlist is not the power run's")
            if FLOP_CELL.match(cell):
                unit = flop_unit(name)
                units[unit]["flops"] += 1
                units[unit]["flop_mw"] += watts * 1e3
            elif GATE_CELL.match(cell):
                unit = gate_unit(name)
                units[unit]["gates"] += 1
                units[unit]["gate_mw"] += watts * 1e3
            elif name.startswith("clkbuf_"):
                roots = [net for net in list(FREE_ROOTS) + list(gate_outputs) if name.endswith("_" + net)]
                net = max(roots, key=len) if roots else ""
                if net in FREE_ROOTS:
                    unit = f"({net} tree)"
                elif net in gate_outputs:
                    unit = gate_unit(gate_outputs[net])
                else:
                    raise InputError(f"clock buffer {name}: its name ends in neither a free clock nor a gate output")
                units[unit]["buffers"] += 1
                units[unit]["buffer_mw"] += watts * 1e3
            elif cell.startswith("RM_IHPSG13"):
                unit = flop_unit(name)
                units[unit]["macro_mw"] += watts * 1e3
            else:
                units["(logic)"]["other_mw"] += watts * 1e3

        if abs(total * 1e3 - figures["power_mw"]) > 0.005 * figures["power_mw"]:
            raise InputError(f"instances add up to {total * 1e3:.3f} mW, the report says {figures['power_mw']:.3f}")
    except (InputError, OSError, json.JSONDecodeError) as error:
        print(f"POWER UNITS FAIL: {error}")
        return 1

    if args.title:
        print(args.title)
    print(f"power_mw {figures['power_mw']:.2f}")
    for group in GROUPS:
        print(f"{group}_power_mw {figures[group + '_power_mw']:.2f}")
    print()
    print(f"{'unit':34s} {'flops':>6s} {'flop mW':>8s} {'gates':>5s} {'buffers':>7s} {'buffer mW':>9s} {'macro mW':>8s} {'sum mW':>7s}")
    order = sorted(units, key=lambda unit: -sum(v for k, v in units[unit].items() if k.endswith("_mw")))
    for unit in order:
        values = units[unit]
        unit_sum = sum(v for k, v in values.items() if k.endswith("_mw"))
        print(f"{unit:34s} {int(values['flops']):6d} {values['flop_mw']:8.3f} {int(values['gates']):5d} "
              f"{int(values['buffers']):7d} {values['buffer_mw']:9.3f} {values['macro_mw']:8.3f} {unit_sum:7.3f}")
    print(f"{'sum':34s} {'':6s} {'':8s} {'':5s} {'':7s} {'':9s} {'':8s} {total * 1e3:7.3f}")
    print("POWER UNITS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
