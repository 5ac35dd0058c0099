# vsb_sync

vsb_sync is the segment-sync and field-sync detector of an ATSC 8-VSB
terrestrial demodulator. It takes two 10-bit samples per symbol from the
interpolator, returns a 12-bit timing error per segment, gives segment and
field strobes, field parity and lock to the equalizer, and once per field sends
a channel estimate (main path and up to sixteen echoes) as a valid/ready
stream. It is one flat block on IHP SG13G2 at 118.4 MHz with 48 correlator
lanes, about 32,000 cells and seven SRAM macros, configured over AXI4-Lite.

![Placed vsb_sync](doc/layout_place.png)

The picture shows the placed design: the accumulator banks in the west
corners, the history SRAMs at the south-east and the profile SRAM at the
north-east, with the pins of each interface on its edge.

## Status

The design is **not signed off**. The RTL, testbench, constraints and the flow
through detailed placement are in place; clock tree, routing, GDS and the whole
sign-off run are the next work. The targets and the figures measured so far
are given in the following table (commit of each figure in brackets).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock | 118.4 MHz (8.445 ns) | +0.699 ns worst setup slack at placement, ideal clocks | runs/r02 (408bd2a) |
| Estimate latency | 54,900 cycles | 47,196 cycles, four rounds | bench +test=workload (abe3553) |
| Timing error latency | 9 cycles | 6 cycles | every bench run (abe3553) |
| Cells | about 31,000 | 31,967 at LANES 48 | runs/r01 (be3f34c) |
| Starting utilization | 53% | 52.9% floorplan, 54.6% placed | runs/r02 (408bd2a) |
| Outline | 1.4:1, wider than tall | 1,665.12 x 1,190.70 um core (1.398:1) | runs/r02 (408bd2a) |
| Scan | chains of at most 1,000 flops | 10 chains, longest 650 | runs/r02 (408bd2a) |
| Setup and hold, every mode and corner, with parasitics | no negative slack | not run yet | |
| Port budgets, slew, capacitance, fanout | specification limits | not run yet | |
| Static IR drop | 3% per rail | not run yet | |
| DRC and LVS | clean | not run yet | |
| ECO at the updated kit | every target | not run yet | |

The open items stand in `signoff/pending`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `vsb_sync` |
| `model/` | bit-accurate reference model used by the testbench |
| `tb/` | self-checking top-level testbench (ten runs) |
| `tests/` | own checks: four-state reset, scan shift, lane counts, model self-test, and their bad cases in `tests/cases/` |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | layout flow in Tcl, one file per stage |
| `scripts/` | floorplan check and the kit-update script |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table and the records of the runs that decided something |
| `tools/` | commands of the tools and the synthesis script |

## Tools

The project needs the installed synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, which also gives their versions
and the step each one runs, and the sign-off command `signoff`, whose verdict
is the project's sign-off. OpenROAD draws the layout pictures, and Python 3,
GNU make and tclsh run the scripts.

## Commands

The test command, which CI runs on every landing, is

    make test

It runs the sign-off command on the locked limits, the design rules, the
testbench on the RTL and its mutants. CI (`.ci/run`) also runs the flow through
global placement with its checks (`make ci-flow`), the equivalence of the
placed netlist with the RTL (`make equivalence`), the sign-off command's early run
on the placed design (`make early`), and the floorplan and scan check with its
bad cases (`make check-floorplan check-cases`).

Other targets: `make synth floorplan place` (layout stages, each redone only
when the content of its inputs changes), `make xcheck` (four-state reset
check), `make scan-shift` (scan shift through every chain of the placed
netlist), `make lanes-check` (testbench at LANES 64 and 96) and
`make kit-update` (the updated kit views for the ECO, written to
`build/kit_update/`).
