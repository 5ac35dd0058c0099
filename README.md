# vsb_sync

vsb_sync is the segment-sync and field-sync detector of an ATSC 8-VSB
terrestrial demodulator. It takes two 10-bit samples per symbol from the
interpolator, returns a 12-bit timing error per segment, gives segment and
field strobes, field parity and lock to the equalizer, and once per field sends
a channel estimate (main path and up to sixteen echoes) as a valid/ready
stream. It is one flat block on IHP SG13G2 at 118.4 MHz with 48 correlator
lanes, about 32,000 cells and seven SRAM macros, configured over AXI4-Lite.

![Routed vsb_sync](doc/layout.png)

The picture shows the routed design: the accumulator banks in the west
corners, the history SRAMs at the south-east and the profile SRAM at the
north-east, with the pins of each interface on its edge.

## Status

The frozen design (level vsb_sync) gave SIGNOFF PASS in its first whole
sign-off run (runs/r06, commit a2791e0). The design as a whole is **not signed
off**: the late kit update (level vsb_sync_eco) has not been taken by ECO yet.
Its kit views are written by `make kit-update`, and the routed design loses
0.169 ns of setup slack at the updated capacitance and holds 5,235 banned
cells (runs/r05). The RTL is frozen at commit 7646a26, and later RTL changes
need a reason from a report, a review or a failing test.

The targets against the measured figures are given in the following table.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, slow corner with OCV | 8.445 ns, no negative slack | +1.380 ns setup, +0.245 ns hold | sign-off, r06 (a2791e0) |
| Hold, fast corner | no negative slack | +0.075 ns | sign-off, r06 (a2791e0) |
| Scan shift at 25 MHz | no negative slack | +10.399 ns setup, +0.075 ns hold | sign-off, r06 (a2791e0) |
| Port budgets (65%, 50%, 45%, 40%) | the specification's | met (sdc, slack, clocks pass) | sign-off, r06 (a2791e0) |
| Estimate latency | 54,900 cycles | 47,196 cycles, four rounds | bench +test=workload, r06 (a2791e0) |
| Timing error latency | 9 cycles | 6 cycles | every bench run, r06 (a2791e0) |
| Placed timing, ideal clocks | within 5% of the period | +0.698 ns setup | runs/r04 (a069bcd) |
| Cells | about 31,000 | 31,955 synthesized at LANES 48 | sign-off, r06 (a2791e0) |
| Starting utilization | 53% | 52.9% at floorplan, 55.6% routed | runs/r04, r06 (a2791e0) |
| Outline | 1.4:1, wider than tall | core 1,664.64 x 1,190.70 um, die 1,680.00 x 1,205.82 um | sign-off, r06 (a2791e0) |
| Static IR drop | 3% per rail | 0.044% (0.53 mV) at 19.7 mW | sign-off, r06 (a2791e0) |
| DRC and LVS | clean | 0 markers, LVS clean | sign-off, r06 (a2791e0) |
| Scan | chains of at most 1,000 flops | 10 chains, longest 650, shifted through on the routed netlist | make scan-shift NETLIST=build/vsb_sync/final.v (a2791e0) |
| No control output unknown after reset | four-state run | none unknown, on RTL and on the routed netlist | make xcheck, make xcheck-netlist (a2791e0) |
| ECO at the updated kit | every target | not run | |

The open items stand in `signoff/pending`. Not checked so far: metal density
(the flow draws no metal fill), and the phase of the PN511 and PN63 generators
against the tables of the ATSC standard. The scan shift simulation runs
without delays, so it shows the chains' order and length, not their timing,
which the sign-off's shift mode covers.
The mutant score stands exactly at its bar (26 of 30), with four survivors
that change no specified output (runs/r03). The reference model keeps writing
its history ring while the design's capture is stopped, so a field detected
within about 600 symbols after the engine releases the history would be judged
against other old symbols than the design holds; no run makes such a field.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `vsb_sync` |
| `model/` | bit-accurate reference model used by the testbench |
| `tb/` | self-checking top-level testbench (ten runs) |
| `tests/` | own checks: four-state reset, scan shift, lane counts, model self-test, and their bad cases in `tests/cases/` |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | layout flow in Tcl, one file per stage, and the GDS merge |
| `scripts/` | floorplan check and the kit-update script |
| `signoff/` | sign-off configuration, locked limits, IR feed points and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table, sign-off figures and the records of the runs that decided something |
| `tools/` | commands of the tools and the synthesis script |

## Tools

The project needs the installed synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, which also gives their versions
and the step each one runs, and the sign-off command `signoff`, whose verdict
is the project's sign-off. OpenROAD draws the layout pictures, KLayout merges
the GDS, and Python 3, GNU make and tclsh run the scripts.

## Commands

The test command, which CI runs on every landing, is

    make test

It runs the sign-off command on the locked limits, the design rules, the
testbench on the RTL, its coverage and its mutants. CI (`.ci/run`) also runs
the four-state reset check and the other lane counts, the flow through global
placement with its checks (`make ci-flow`), the equivalence of the placed
netlist with the RTL (`make equivalence`), the sign-off command's early run on
the placed design (`make early`), the floorplan and scan check with its bad
cases (`make check-floorplan check-cases`) and the scan shift simulation.

`make signoff` builds the routed design, its GDS and the IR feed points and
runs the whole sign-off (about 50 minutes). Other targets: `make synth
floorplan place cts route finish gds` (layout stages, each redone only when
the content of its inputs changes), `make handoff` (GDS, LEF, Liberty per
corner, netlist, SPEF and SDC in `build/vsb_sync/handoff/`), `make xcheck`
(four-state reset check), `make scan-shift` (scan shift through every chain),
`make lanes-check` (testbench at LANES 64 and 96), `make kit-update` (the
updated kit views, in `build/kit_update/`) and `make eco-trial` (the routed
design timed at the updated capacitance).
