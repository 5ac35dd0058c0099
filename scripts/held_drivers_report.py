#!/usr/bin/env python3
# ============================================================================
# held_drivers_report.py  Held long-net drivers and their crosstalk change
# ============================================================================

import argparse
import statistics
import sys

LISTED = 10


def fail(message):
    print(f"HELD DRIVERS FAIL: {message}")
    sys.exit(1)


def read_table(path, header):
    try:
        with open(path) as file:
            lines = [line.rstrip("\n").split("\t") for line in file]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0] != header:
        fail(f"{path} does not start with the header {' '.join(header)}")
    rows = lines[1:]
    for number, fields in enumerate(rows, 2):
        if len(fields) != len(header):
            fail(f"{path} line {number} is not understood: {' '.join(fields)}")
    return rows


# Late change of each listed net's own stage and from its register to the
# loads of its buffer tree, None where the layout lacks the net
def read_changes(path):
    changes = {}
    for net, late, early, reach, driver in read_table(path, ["net", "late_ns", "early_ns", "reach_late_ns", "driver"]):
        try:
            changes[net.replace("\\", "")] = tuple(None if value == "absent" else float(value) for value in (late, reach))
        except ValueError:
            fail(f"{path}: change {late} or {reach} of {net} is not a number")
    return changes


def figure(value):
    return "absent" if value is None else f"{value:.3f}"


def summary(rows, index, label):
    pairs = [(row.before[index], row.after[index]) for row in rows
             if row.before[index] is not None and row.after[index] is not None]
    if not pairs:
        fail(f"no held net has a {label} change in both layouts")
    before = [pair[0] for pair in pairs]
    after = [pair[1] for pair in pairs]
    return (f"  {label:<14} {len(pairs):4d} nets  median {statistics.median(before):.3f} -> {statistics.median(after):.3f}"
            f"  largest {max(before):.3f} -> {max(after):.3f}"
            f"  lower on {sum(1 for b, a in pairs if a < b)}, higher on {sum(1 for b, a in pairs if a > b)}\n"), pairs


class Row:
    def __init__(self, driver, placed, routed, rule, net, farthest, before, after):
        self.driver, self.placed, self.routed, self.rule, self.net = driver, placed, routed, rule, net
        self.farthest, self.before, self.after = farthest, before, after


def drive(cell):
    suffix = cell.rsplit("_", 1)[-1]
    return int(suffix) if suffix.isdigit() else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--list", required=True, help="the place stage's list of held drivers")
    parser.add_argument("--check", required=True, help="the check's table of the level's final database")
    parser.add_argument("--before", required=True, help="crosstalk of the listed nets on the release before")
    parser.add_argument("--after", required=True, help="crosstalk of the listed nets on this layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    placed = read_table(args.list, ["driver", "cell", "net", "farthest_um"])
    routed = {row[0]: row for row in read_table(args.check, ["driver", "placed_cell", "cell", "net", "rule"])}
    before = read_changes(args.before)
    after = read_changes(args.after)

    rows = []
    for driver, cell, net, farthest in placed:
        if driver not in routed:
            fail(f"{args.check} has no line for {driver}")
        key = net.replace("\\", "")
        if key not in before or key not in after:
            fail(f"net {net} is missing from the crosstalk tables")
        rows.append(Row(driver, cell, routed[driver][2], routed[driver][4], net, float(farthest), before[key], after[key]))

    stage_line, stage_pairs = summary(rows, 0, "own stage")
    reach_line, reach_pairs = summary(rows, 1, "through buffers")
    strong = sum(1 for row in rows if drive(row.routed) >= 2)
    ruled = sum(1 for row in rows if row.rule != "none")
    worst = sorted(rows, key=lambda row: -(row.before[0] if row.before[0] is not None else -1))[:LISTED]

    with open(args.out, "w") as out:
        out.write(f"Held drivers of {args.level}: {len(rows)} listed, {strong} at drive 2 or more as routed, "
                  f"{ruled} nets with the rule\n")
        out.write("Crosstalk change at the slow corner, functional mode, ns, before -> after:\n")
        out.write(stage_line)
        out.write(reach_line)
        out.write(f"\nThe {LISTED} nets most slowed before (own stage; through buffers):\n")
        for row in worst:
            out.write(f"  {row.net:<44} {row.farthest:7.1f} um  {figure(row.before[0]):>7} -> {figure(row.after[0]):>7};"
                      f"  {figure(row.before[1]):>7} -> {figure(row.after[1]):>7}\n")
        out.write("\n")
        out.write("\t".join(["driver", "placed_cell", "routed_cell", "rule", "net", "farthest_um",
                              "before_ns", "after_ns", "before_reach_ns", "after_reach_ns"]) + "\n")
        for row in rows:
            out.write("\t".join([row.driver, row.placed, row.routed, row.rule, row.net, f"{row.farthest:.1f}",
                                  figure(row.before[0]), figure(row.after[0]),
                                  figure(row.before[1]), figure(row.after[1])]) + "\n")

    print(f"HELD DRIVERS: {args.level}: {len(rows)} drivers, {strong} at drive 2 or more; own stage median "
          f"{statistics.median(p[0] for p in stage_pairs):.3f} to {statistics.median(p[1] for p in stage_pairs):.3f} ns, "
          f"through buffers median {statistics.median(p[0] for p in reach_pairs):.3f} to "
          f"{statistics.median(p[1] for p in reach_pairs):.3f} ns, largest {max(p[0] for p in reach_pairs):.3f} to "
          f"{max(p[1] for p in reach_pairs):.3f} ns")


if __name__ == "__main__":
    main()
