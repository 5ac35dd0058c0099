#!/usr/bin/env python3
# ============================================================================
# crosstalk_report.py  Crosstalk slack of one level against its target
# ============================================================================

import argparse
import hashlib
import json
import os
import sys
from collections import defaultdict

CALIBRATION_NS = 0.010
PORT_OFFSET_NS = 0.200
LISTED         = 10

# The net table: its session, the aggressors shown for each net, and the
# marks of a likely cause
NETS_MODE      = "func"
NETS_CORNER    = "slow_1p08V_125C"
AGGRESSORS     = 3
SLOWED_NS      = 0.300
FAR_UM         = 250.0
BUS_RUN_UM     = 50.0
DETOUR_RATIO   = 1.3


def fail(message):
    print(f"CROSSTALK FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Path classes
# ----------------------------------------------------------------------------

def is_port(name):
    return "/" not in name


def path_class(start, end):
    if is_port(start) or is_port(end):
        return "port"
    if end.endswith("/RESET_B") or "reset_sync" in start:
        return "reset"
    if end.endswith("/GATE") or end.endswith("/SCE") and "u_gate" in end:
        return "clock gate"
    if end.endswith("/SCD"):
        return "scan"
    if any(unit in name for name in (start, end) for unit in ("u_regs.", "u_axil_slave.")):
        return "register file"
    if "u_lane_array.stage_" in start or "u_lane_feed.feed_" in start:
        return "broadcast"
    if "u_lane_array" in start and "symbol" in start or "u_lane_feed.feed_symbol" in start:
        return "sample shift"
    return "other"


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

def read_session(path, mode, corner):
    if not os.path.exists(path):
        fail(f"{mode} {corner} has no table ({path}): its session failed or did not run")
    session = {"setup": {}, "hold": {}, "late": [], "early": []}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "worst" and len(fields) == 7:
                    if fields[1] != mode or fields[2] != corner:
                        fail(f"{path} holds {fields[1]} {fields[2]}, not {mode} {corner}")
                    session["worst"] = [float(value) for value in fields[3:7]]
                elif kind == "coupling" and len(fields) == 3:
                    session["coupled"] = int(fields[1])
                elif kind == "endpoint" and len(fields) == 6:
                    session[fields[1]][fields[2]] = (float(fields[3]), float(fields[4]), fields[5])
                elif kind == "net" and len(fields) == 8:
                    session[fields[1]].append((fields[2], float(fields[3]), fields[4], fields[5], fields[6], fields[7]))
                else:
                    fail(f"{path} line {number} is not understood: {line.strip()}")
            except ValueError:
                fail(f"{path} line {number} holds a value that is not a number: {line.strip()}")
    for key in ("worst", "coupled"):
        if key not in session:
            fail(f"{path} has no {key} line")
    if session["coupled"] == 0:
        fail(f"{mode} {corner}: the parasitics hold no coupling capacitance")
    for side in ("setup", "hold", "late", "early"):
        if not session[side]:
            fail(f"{path} lists no {side} entries")
    return session


# ----------------------------------------------------------------------------
# Routed neighbours of the slowed nets
# ----------------------------------------------------------------------------

def read_nets(path, session):
    """The table of scripts/crosstalk_nets.tcl, checked against its session."""
    if not os.path.exists(path):
        fail(f"{NETS_MODE} {NETS_CORNER} has no net table ({path}): its session failed or did not run")
    table = {"layers": {}, "victims": {}, "neighbours": {}, "rules": [], "rule_nets": None}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "layer" and len(fields) == 5:
                    table["layers"][fields[1]] = [float(value) for value in fields[2:5]]
                elif kind == "victim" and len(fields) == 12:
                    layers = {}
                    for item in fields[10].split():
                        layer, _, length = item.partition("=")
                        layers[layer] = float(length)
                    table["victims"][fields[1]] = {
                        "change": float(fields[2]), "driver": fields[3], "cell": fields[4], "loads": int(fields[5]),
                        "wire": float(fields[6]), "span": float(fields[7]), "reach": float(fields[8]),
                        "coupled": float(fields[9]), "layers": layers, "rule": fields[11]}
                    table["neighbours"][fields[1]] = {}
                elif kind == "neighbour" and len(fields) == 7:
                    if fields[1] not in table["victims"]:
                        fail(f"{path} line {number} names a net that has no victim line: {fields[1]}")
                    runs = table["neighbours"][fields[1]].setdefault(fields[2], [])
                    runs.append((fields[3], float(fields[4]), float(fields[5]), float(fields[6])))
                elif kind == "rule" and len(fields) == 10:
                    wanted = None if fields[4] == "none" else float(fields[4])
                    closest = None if fields[9] == "none" else float(fields[9])
                    table["rules"].append((fields[1], fields[2], fields[3], wanted, float(fields[5]), float(fields[6]),
                                           int(fields[7]), float(fields[8]), closest))
                elif kind == "rules" and len(fields) == 2:
                    table["rule_nets"] = int(fields[1])
                else:
                    fail(f"{path} line {number} is not understood: {line.strip()}")
            except ValueError:
                fail(f"{path} line {number} holds a value that is not a number: {line.strip()}")
    if table["rule_nets"] is None:
        fail(f"{path} has no rules line")
    if not table["layers"]:
        fail(f"{path} has no layer lines")
    expected = []
    for net, change, *_ in session["late"]:
        if net not in expected:
            expected.append(net)
    expected = expected[:LISTED]
    if list(table["victims"]) != expected:
        fail(f"{path} lists {len(table['victims'])} nets that are not the {LISTED} most slowed of "
             f"{NETS_MODE} {NETS_CORNER}: it was written from another table")
    return table


def unescape(name):
    return name.replace("\\", "")


def read_coupling(path, nets):
    """Coupling capacitance of each net to every other net, in fF."""
    if not os.path.exists(path):
        fail(f"no parasitics {path} for the net table")
    names = {}
    pin_nets = {}
    raw = {net: [] for net in nets}
    totals = {}
    scale = None
    current = None
    section = None
    with open(path) as file:
        for line in file:
            fields = line.split()
            if not fields:
                continue
            head = fields[0]
            if head.startswith("*"):
                if head == "*C_UNIT":
                    scale = float(fields[1]) * {"PF": 1000.0, "FF": 1.0}[fields[2].upper()]
                elif head == "*NAME_MAP":
                    section = "names"
                elif head == "*D_NET":
                    current = unescape(names.get(fields[1], fields[1]))
                    section = None
                    if current in raw:
                        totals[current] = float(fields[2])
                elif head in ("*CONN", "*CAP", "*RES"):
                    section = head
                elif head == "*END":
                    current = None
                    section = None
                elif section == "names" and len(fields) == 2:
                    names[head] = fields[1]
                elif section == "*CONN" and head == "*I":
                    pin_nets[fields[1]] = current
                continue
            if section == "*CAP" and current in raw and len(fields) == 4:
                raw[current].append((fields[1], fields[2], float(fields[3])))
    if scale is None:
        fail(f"{path} has no *C_UNIT")

    def node_net(node):
        if node in pin_nets:
            return pin_nets[node]
        stem = node.rsplit(":", 1)[0] if node.startswith("*") else node
        return unescape(names.get(stem, stem))

    coupling = {}
    for net, entries in raw.items():
        if net not in totals:
            fail(f"{path} has no parasitics of {net}")
        others = defaultdict(float)
        for first, second, value in entries:
            one, two = node_net(first), node_net(second)
            other = two if one == net else one
            others[other] += value * scale
        coupling[net] = (totals[net] * scale, dict(others))
    return coupling


def net_table(table, coupling, spef):
    lines = [f"{NETS_MODE} {NETS_CORNER}: {LISTED} nets most slowed, as routed"]
    lines.append(f"Coupling capacitance from {spef}.")
    lines.append("Runs beside each aggressor are taken from the routed database, on one layer within 1 um,")
    lines.append("with the gap between the wires' edges. Coupled um is the net's wire with another net on")
    lines.append(f"the next track. Marks: far (a load over {FAR_UM:.0f} um from the driver), weak (a drive-1 "
                 f"cell), bus (over {BUS_RUN_UM:.0f} um")
    lines.append(f"beside one aggressor on one layer), detour (wire over {DETOUR_RATIO} times the pins' span).")
    lines.append("")
    lines.append(f"  {'change':>6} {'net':<34} {'driver cell':<18} {'loads':>5} {'wire um':>8} {'reach um':>8} "
                 f"{'coupled um':>10} {'cap fF':>7} {'coupled fF':>10}  marks")
    slowed = 0
    for net, victim in table["victims"].items():
        total, others = coupling[net]
        marks = []
        if victim["reach"] > FAR_UM:
            marks.append("far")
        if victim["cell"].endswith("_1"):
            marks.append("weak")
        runs = table["neighbours"][net]
        longest = max((run[1] for items in runs.values() for run in items), default=0.0)
        if longest > BUS_RUN_UM:
            marks.append("bus")
        if victim["span"] > 0 and victim["wire"] > DETOUR_RATIO * victim["span"]:
            marks.append("detour")
        if victim["change"] > SLOWED_NS:
            slowed += 1
        lines.append(f"  {victim['change']:6.3f} {net:<34} {victim['cell']:<18} {victim['loads']:>5} "
                     f"{victim['wire']:8.1f} {victim['reach']:8.1f} {victim['coupled']:10.1f} {total:7.2f} "
                     f"{sum(others.values()):10.2f}  {' '.join(marks)}")
        lines.append(f"         driven by {victim['driver']}; wire by layer "
                     + ", ".join(f"{layer} {length:.1f}" for layer, length in victim["layers"].items())
                     + ("" if victim["rule"] == "none" else f"; rule {victim['rule']}"))
        for other, value in sorted(others.items(), key=lambda item: -item[1])[:AGGRESSORS]:
            beside = runs.get(other, [])
            where = ", ".join(f"{layer} {length:.1f} um at {gap:.3f}" for layer, length, gap, _ in
                              sorted(beside, key=lambda run: -run[1])) or "no parallel run within 1 um"
            lines.append(f"         {value:6.2f} fF  {other}: {where}")
    lines.append(f"NETS: {slowed} of {LISTED} nets slowed by more than {SLOWED_NS:.3f} ns")
    lines.append("")

    # Each non-default rule, by layer, over every net that has it
    lines.append("Non-default rules as routed: wire of the nets that have a rule, and the runs of other")
    lines.append("nets' wire beside it closer than the rule's spacing")
    lines.append(f"  {'rule':<12} {'layer':<8} {'nets':>5} {'spacing':>8} {'default':>8} {'wire um':>9} "
                 f"{'closer runs':>11} {'closer um':>9} {'closest':>8} {'kept':>7}")
    grouped = defaultdict(lambda: [set(), None, 0.0, 0.0, 0, 0.0, None])
    for net, rule, layer, wanted, default, wire, runs, closer, closest in table["rules"]:
        entry = grouped[(rule, layer)]
        entry[0].add(net)
        entry[1] = wanted
        entry[2] = default
        entry[3] += wire
        entry[4] += runs
        entry[5] += closer
        if closest is not None:
            entry[6] = closest if entry[6] is None else min(entry[6], closest)
    for (rule, layer), (nets, wanted, default, wire, runs, closer, closest) in sorted(grouped.items()):
        wanted_text = f"{wanted:.3f}" if wanted is not None else "none"
        closest_text = f"{closest:.3f}" if closest is not None else "none"
        kept = f"{100.0 * (1.0 - closer / wire):6.1f}%" if wire > 0 and wanted is not None else "    n/a"
        lines.append(f"  {rule:<12} {layer:<8} {len(nets):>5} {wanted_text:>8} {default:8.3f} {wire:9.1f} "
                     f"{runs:>11} {closer:9.1f} {closest_text:>8} {kept:>7}")
    lines.append(f"RULES: {table['rule_nets']} nets have a non-default rule")
    lines.append("")
    return lines


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--sessions", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--nets", required=True, help="table of scripts/crosstalk_nets.tcl")
    parser.add_argument("--nets-spef", required=True, help="parasitics of the net table's corner")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    modes = args.modes.split()
    corners = args.corners.split()

    # Every mode at every corner
    sessions = {}
    for mode in modes:
        for corner in corners:
            sessions[mode, corner] = read_session(os.path.join(args.sessions, f"{mode}_{corner}.tsv"), mode, corner)

    # Routed neighbours of the nets most slowed
    if (NETS_MODE, NETS_CORNER) not in sessions:
        fail(f"the net table needs the {NETS_MODE} {NETS_CORNER} session")
    nets = read_nets(args.nets, sessions[NETS_MODE, NETS_CORNER])
    coupling = read_coupling(args.nets_spef, list(nets["victims"]))

    # Sign-off run of this layout
    report_path = os.path.join(args.run, "report.json")
    if not os.path.exists(report_path):
        fail(f"no sign-off run in {args.run}")
    with open(report_path) as file:
        signoff = json.load(file)
    with open(args.layout, "rb") as file:
        layout_hash = hashlib.sha256(file.read()).hexdigest()
    run_hash = signoff.get("inputs", {}).get(args.layout)
    if run_hash != layout_hash:
        fail(f"the sign-off run in {args.run} is not of {args.layout} (its hash {run_hash}, the file's {layout_hash})")
    figures = signoff.get("figures", {})

    lines = []
    problems = []
    lines.append(f"Crosstalk of {args.level}, on the parasitics of the sign-off run {args.run}")
    lines.append("Slack in ns. Off: coupling grounded at its extracted value, as sign-off times it.")
    lines.append("On: coupled neighbours switching within their timing windows (the router's coupling factor 2).")
    lines.append("")

    # Worst slack by mode and corner

    lines.append(f"{'mode':6} {'corner':16} {'setup off':>10} {'setup on':>10} {'change':>8} "
                 f"{'hold off':>10} {'hold on':>10} {'change':>8}")
    for (mode, corner), session in sessions.items():
        setup_off, hold_off, setup_on, hold_on = session["worst"]
        lines.append(f"{mode:6} {corner:16} {setup_off:10.3f} {setup_on:10.3f} {setup_on - setup_off:8.3f} "
                     f"{hold_off:10.3f} {hold_on:10.3f} {hold_on - hold_off:8.3f}")
        if setup_on < 0:
            problems.append(f"{mode} {corner} setup {setup_on:.3f}")
        if hold_on < 0:
            problems.append(f"{mode} {corner} hold {hold_on:.3f}")
    lines.append("")

    # Calibration against sign-off
    lines.append("Calibration: the sessions without crosstalk against sign-off's slack")
    for (mode, corner), session in sessions.items():
        for side, value in (("setup", session["worst"][0]), ("hold", session["worst"][1])):
            key = f"{side}_slack_{mode}_{corner}_ns"
            if key not in figures:
                fail(f"the sign-off run gives no {key}")
            difference = value - figures[key]
            ends = session[side]
            worst_end = min(ends, key=lambda pin: ends[pin][0])
            kind = path_class(ends[worst_end][2], worst_end)
            verdict = "within 10 ps"
            if abs(difference) > CALIBRATION_NS:
                if kind == "port" and abs(difference) <= PORT_OFFSET_NS:
                    verdict = "port path: the router's timer takes the reference register's early clock arrival"
                else:
                    verdict = "OFF"
                    problems.append(f"calibration of {mode} {corner} {side}: {difference * 1000:+.1f} ps on a {kind} path")
            lines.append(f"CALIBRATION {mode} {corner} {side}: {value:.4f} against sign-off's {figures[key]:.4f} "
                         f"({difference * 1000:+.1f} ps), worst end {worst_end} ({kind}): {verdict}")
    lines.append("")

    # Endpoints and nets with the largest change
    for (mode, corner), session in sessions.items():
        for side in ("setup", "hold"):
            ends = session[side]
            ranked = sorted(ends.items(), key=lambda item: item[1][1] - item[1][0])[:LISTED]
            lines.append(f"{mode} {corner}: {LISTED} {side} endpoints with the largest loss")
            for pin, (before, after, start) in ranked:
                lines.append(f"  {after - before:7.3f} {before:8.3f} {after:8.3f}  {path_class(start, pin):13} {pin}  from {start}")
        for side, label in (("late", "slowed"), ("early", "sped up")):
            lines.append(f"{mode} {corner}: {LISTED} nets most {label}")
            for net, change, driver, load, start, end in session[side][:LISTED]:
                kind = path_class(start, end) if start and end else "untimed"
                lines.append(f"  {change:7.3f}  {kind:13} {net}  driven by {driver}")
        lines.append("")

    # Memory test paths: the broadcast from mbist_ctrl to the macros' BIST
    # pins, and the compare from read_data_q to mbist_ctrl's mismatch bits
    lines.append("Memory test paths, worst slack with crosstalk (off in brackets)")
    for (mode, corner), session in sessions.items():
        if mode != "func":
            continue
        for label, match in (("broadcast", lambda pin: "/A_BIST_" in pin),
                             ("compare", lambda pin: "u_mbist_ctrl.mismatch_q" in pin)):
            for side in ("setup", "hold"):
                ends = {pin: entry for pin, entry in session[side].items() if match(pin)}
                if not ends:
                    fail(f"{mode} {corner}: no {label} endpoint of the memory test in the {side} table")
                worst = min(ends, key=lambda pin: ends[pin][1])
                before, after, start = ends[worst]
                lines.append(f"BIST {label} {mode} {corner} {side}: {after:.3f} ({before:.3f}), "
                             f"{len(ends)} endpoints, worst {worst} from {start}")
    lines.append("")

    lines += net_table(nets, coupling, args.nets_spef)

    if problems:
        lines.append("CROSSTALK FAIL: " + "; ".join(problems))
    else:
        lines.append(f"CROSSTALK PASS: {args.level}, {len(modes)} modes at {len(corners)} corners, "
                     f"no negative slack with crosstalk")
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if line.startswith(("CALIBRATION", "BIST", "NETS:", "RULES:", "CROSSTALK"))))
    head = [line for line in lines[4:5 + len(sessions)]]
    print("\n".join(head))
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
