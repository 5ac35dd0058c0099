# vsb_sync

vsb_sync is the segment-sync and field-sync detector of an ATSC 8-VSB
terrestrial demodulator. It takes two 10-bit samples per symbol from the
interpolator, returns a 12-bit timing error per segment, gives segment and
field strobes, field parity and lock to the equalizer, and once per field sends
a channel estimate (main path and up to sixteen echoes) as a valid/ready
stream. It is one flat block on IHP SG13G2 at 118.4 MHz with 48 correlator
lanes, about 32,000 cells (31,000 planned) and seven SRAM macros with a memory
BIST, configured over AXI4-Lite, and takes 11.3 mW on its workload and 5.3 mW
averaged over a field (release 1.1). It exists at two levels: the frozen level
(vsb_sync) on the kit as installed, and the kit-update ECO level
(vsb_sync_eco), the same routed layout after the foundry's late update. Both
carry 48 islands of spare cells for a late functional fix in metal only.

![Routed vsb_sync_eco](doc/layout_eco.png)

The picture shows the routed ECO level: the accumulator banks in the west
corners, the history SRAMs at the south-east and the profile SRAM at the
north-east. The frozen level looks the same (`doc/layout.png`), and
`doc/spares.png` shows the spare islands alone with the macros.

## Status

Release 1.6 (commit 6bcf673) is signed off at the release bars by its release
run (runs/r26), one `make signoff` on a clean clone beside the locked files
with an empty home and build folder. Both levels gave SIGNOFF PASS with
`--release` (vsb_sync 30 checks, vsb_sync_eco 31), the own checks and the
crosstalk and electromigration reports of both levels passed, in 57
minutes. Release 1.6 is test work (runs/r25): the twelve memory-test cases
are the testbench's run `+test=mbist`, so the design's own testbench alone
meets the coverage and mutant bars, and gate simulation runs the memory test
on the synthesized and final netlists of both levels. The RTL, constraints,
flow and layout are those of release 1.5. Both final DEFs are byte for byte
those of a clean build of release 1.5 (6a6e7a9), and every figure below was
measured again and equals release 1.5's (runs/r24). The release closes design
review rows V20 and V21, V22 stays open, and releases 1.0 to 1.5 still build
from clean clones through both levels' GDS (runs/r26 section 4).

## Targets and results

The targets against the measured figures of both levels are given in the
following table, with release 1.4's in brackets (release 1.5's equal
release 1.6's, whose layout is the same). Slack is in ns, setup at the
slow corner (1.08 V, 125 C) and hold at the fast corner, with 5% OCV and the
specification's uncertainties, and the ECO level at the updated kit. Power is
sign-off's, at the typical corner on the workload run unless a corner is named.

| Target | Limit | vsb_sync (frozen) | vsb_sync_eco (updated kit) |
|---|---|---|---|
| Power on the workload (release 1.0: 19.35 and 19.63 mW) | at most 15.5 and 15.7 mW | 11.32 mW (11.80) | 11.52 mW (12.00) |
| Power in the sweep window, the workload's highest | none set | 31.96 mW (33.49) | 32.54 mW (34.05) |
| Setup, clk 8.445 ns, slow corner | no negative slack | +1.495 (+1.247) | +1.205 (+1.059) |
| Hold, fast corner | no negative slack | +0.095 (+0.067) | +0.100 (+0.065) |
| Setup with crosstalk, slow corner, functional mode | at least +0.20 | +1.038 (+0.979) | +0.604 (+0.023) |
| Hold with crosstalk, fast corner, functional mode | at least +0.040 | +0.050 (+0.048) | +0.050 (+0.049) |
| Setup and hold with crosstalk, every corner, both modes | no negative slack | met at 3 corners in both modes | met at 3 corners in both modes |
| Memory test broadcast and compare, setup with crosstalk at slow | no negative slack | +3.595 and +1.918 (+3.598 and +2.379) | +3.511 and +1.622 (+3.254 and +2.408) |
| Scan shift at 25 MHz (setup, hold) | no negative slack | +11.824, +0.095 (+11.626, +0.067) | +9.732, +0.100 (+9.841, +0.075) |
| Port budgets (65%, 50%, 45%, 40%) and skew | the specification's | met (sdc, slack, clocks pass) | met (sdc, slack, clocks pass) |
| axi_aclk against clk, mean insertion at slow | within 0.05 ns | 0.000 ns (+0.121) | -0.001 ns (+0.098) |
| clk mean insertion at slow (doc/integration.rst 2.1, 11) | none set (the chip's tree) | 1.324 ns (1.841) | 1.366 ns (1.883) |
| Held long-net drivers | drive 2 or more, rule kept | 239 of 239 (check-held-drivers) | 239 of 239 (check-held-drivers-eco) |
| Estimate latency | 54,900 cycles | 47,196 cycles | 47,196 cycles (same RTL) |
| Timing error latency | 9 cycles | 6 cycles | 6 cycles (same RTL) |
| Memory test time | none set | 13,836 cycles from pending to done, done 13,839 cycles after the start write | the same RTL |
| Memory faults found (fault-model test) | every fault with its macro and address | 48 of 48 on the RTL; the good model and one fault on the routed netlist | the good model and one fault on the routed netlist |
| Coverage, lines and branches | 90% each | 97.35%, 95.69% by the testbench alone (sign-off at the release bars) | the same RTL |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 26 of 30, 20 of 20 by the testbench alone | the same RTL |
| Cells | about 31,000 (synthesis at most 46,500) | 32,334 synthesized, 39,277 placed (32,321, 39,463) | 31,065 synthesized at the updated kit, 44,637 placed (31,131, 44,882) |
| Spare cells | islands over the placed logic, kept by the ECO | 48 islands, 1,056 cells, 13,151 um2 | the same 1,056, unchanged (ECO check) |
| Starting utilization | 53% | 53.7% at floorplan | the same floorplan |
| Outline | 1.4:1, die at most 2,026,000 um2 | core 1,664.64 x 1,190.70 um, die 2,025,778 um2 | the same (frozen check) |
| Pins | as frozen in doc/pin_order.csv | placed from it, written again unchanged | as frozen (frozen check) |
| Static IR drop | 3% per rail | 0.034% at 11.32 mW (0.027%) | 0.035% at 11.52 mW (0.029%) |
| Power and IR drop in the memory test | none set (the chip's supply plan) | 24.24 mW, 0.040% (30.31 mW at the fast corner) | 24.38 mW, 0.045% (30.46 mW at the fast corner) |
| Supply grid EM, DC current over the LEF's limit | at most 1 on every layer and via | worst 0.105 in the sweep window, 0.117 at the fast corner, 0.231 scaled, 0.105 in the memory test at the fast corner (Metal1) | worst 0.107 in the sweep window, 0.119 at the fast corner, 0.242 scaled, 0.117 in the memory test at the fast corner (Metal1) |
| DRC and LVS | clean | 0 markers, LVS clean | 0 markers, LVS clean |
| Wire rings | none | 0 | 0 |
| Scan | chains of at most 1,000 flops | 10 chains of at most 669 flops, every flop as its scan description predicts | the same chains, every flop as predicted |
| No control output unknown after reset | four-state run | none unknown (RTL, routed netlist) | none unknown (routed netlist) |
| Banned cells | none in the ECO, clock and hold buffers included | 4,867 before the ECO | 0 (4,867 replaced) |
| ECO changes beyond banned cells | at most 5% of placed instances | | 0.80% (316 of 39,284: 198 added, 118 resized) (3.22%) |
| Macros | kept by the ECO | | 7 macros as frozen |

Every figure comes from the release run (runs/r26): sign-off's whole run of
each level (`runs/signoff.csv`) and the own checks, crosstalk and EM reports
that `make signoff` runs, the sweep window from `make em`. The clock insertion
delay of each clock at three corners is in doc/integration.rst (2.1, 11).

## Open items

Each item is detailed in the named subsection of the known limitations,
doc/integration.rst section 15. `tb/pending`, the one list of open items that
sign-off allows, holds no row, since no check fails.

- The mutants over all modules are caught exactly at the bar (26 of 30), and the twelve runs take 30 to 33 s of the bench's 40 s (15.1).
- The memory test runs in the functional mode only, and gives the first failing read and a flag per macro, not a bitmap or a repair (15.2).
- The two hand-made faults of the start and abort flops fail the memory test run at the same read, and no case tells them apart (15.2).
- The start flop's guards in regs are reached by no port sequence, and an abort in the cycle in which a held start takes effect is not run (15.2).
- Four mutants survive, at the bar. Read from the RTL, none changes an output, but the proof did not finish (15.3, runs/r21).
- The PN sequences and the 8-VSB mode bits were typed from published tables, not from the standard's own listing (15.4).
- `+test=standard_sync` finds each typed field sync from the unlocked state only, and the locked case runs with the model's sequence (15.4).
- No run places a field at the boundary of the 575 idle symbols, where a shorter busy stretch in capture would show, and no case withdraws a read at axi_aresetn (15.4).
- The frozen level's last hold repair with crosstalk works on global-route estimates, and its +0.046 ns depends on the build (design review V22, 15.5).
- Holding the long nets' drivers costs setup without crosstalk, since the router's setup repair then leaves out its buffer rework (15.5, runs/r23).
- The register-file paths into regs lose up to 1.23 ns (frozen) and 1.42 ns (ECO) to crosstalk at slow, and meet with it (15.6).
- Crosstalk is the router's model alone, with the clock trees left out, and typical and shift mode are timed with it by the report alone (15.6).
- Port paths timed from a reference register differ from sign-off by up to 50 ps in the crosstalk report's timing without crosstalk (15.6).
- Electromigration is checked on the supply grid only, against the LEF's DC limits, which are given at 105 C (15.7).
- The tracking window and the field average of the workload's power have not been run since release 1.1 (15.7).
- Holding est_ready low during the estimate output costs up to 1.2 mW more, an estimate that no run measures (15.7).
- The enable shares are estimates from release 1.0's activity, and `make power-windows` runs in neither CI nor `make signoff` (15.7).
- The configuration registers share one clock gate, opened by any write request (15.7).
- The kit update writes only the views that the flow and sign-off read, and the banned cells remain in the kit's other views (15.8).
- Metal density is met only once the chip fills the block within 1.0 um of its metal, and the block carries no fill (15.8).
- Sign-off's DRC at the release bars leaves out the kit's extra rules for a block of over 10,000 cells (15.8).
- A fix on a spare register leaves it outside the scan chains unless the same fix threads it into a chain (15.9).
- The metal-only ECO test is kept for the layout of commit ca975eb and does not run on the current layout (15.9).

## Tools

The project needs the installed synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, which gives their versions and
the step each one runs, and the sign-off command `signoff`, whose verdict is
the project's sign-off. OpenROAD and ImageMagick draw the layout pictures,
KLayout merges the GDS, and Python 3, GNU make and tclsh run the scripts. The
kit is IHP SG13G2 as installed under `$PDK_ROOT` and `$FLOW_HOME`.

## Commands

The test command, which CI runs on every landing (`.ci/run`), is

    make test

It runs the sign-off command on the locked files, the design rules, the
testbench on the RTL, its coverage and its mutants. CI then runs the own checks
and their bad cases, the flow through global placement with its equivalence
and early checks, the routed frozen level, the kit update and the ECO.

`make signoff` rebuilds both levels from the RTL to GDS with their hand-off
views, the kit update and the ECO, and runs the own checks on the RTL and both
routed netlists. It then runs each level's whole sign-off at the release bars
(`--release`, which also holds the main figures to `runs/signoff.csv`) and
the crosstalk and EM reports, and fails unless each level gives SIGNOFF PASS and each report passes (about 70 minutes). Other
targets are listed in the following table.

| Target | Result |
|---|---|
| `make synth floorplan place cts route finish gds` | frozen layout stages, each redone only when the content of its inputs changes |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode and scan description of both levels, in `build/vsb_sync/handoff/` and `build/vsb_sync_eco/handoff/` (`make eco-handoff` for the ECO level alone) |
| `make kit-update eco` | the updated kit views in `build/kit_update/`, and the ECO stages `eco-synth eco-swap eco-repair eco-route eco-extracted eco-finish eco-gds` |
| `make ci-flow equivalence early early-eco` | the flow through global placement with its checks, its netlist against the RTL, sign-off's early run of both levels |
| `make model-test xcheck scan-shift lanes-check loops loops-eco` | model self-test, four-state reset, scan shift, other lane counts, wire rings of both levels |
| `make mbist-faults mbist-faults-netlist mbist-bench-case` | the memory BIST against the faulty SRAM model on the RTL and the routed netlist, and the bad cases of the testbench's run `+test=mbist` |
| `make eco-check check-held-drivers check-held-drivers-eco` | the ECO's banned cells, share, macros and spares, and the held long-net drivers of both levels |
| `make held-drivers-report held-drivers-report-eco` | each held net's driver and crosstalk change against the release before (`HELD_BEFORE=DIR`) |
| `make crosstalk crosstalk-eco em em-eco em-mbist em-mbist-eco` | crosstalk and electromigration reports on the sign-off runs, in `build/crosstalk/` and `build/em/` |
| `make clock-latency clock-latency-eco clock-levels` | clock insertion delay by corner in each level's `reports/`, and the gates, buffers and levels of both clock trees |
| `make power-units power-windows` | power by group and unit of a sign-off run (`POWER_RUN=build/signoff/NAME`), and the times of the workload's sweep and tracking windows |
| `make base-layers BASE_BEFORE=A.gds BASE_AFTER=B.gds` | the layers below Metal1 of two GDS, compared |
| `make pin-order pictures` | `doc/pin_order.csv` and the layout pictures in `doc/` |
| `make NAME-case` | the bad cases of a check, which must fail and name their fault |
