# vsb_sync

vsb_sync is the segment-sync and field-sync detector of an ATSC 8-VSB
terrestrial demodulator. It takes two 10-bit samples per symbol from the
interpolator, returns a 12-bit timing error per segment, gives segment and
field strobes, field parity and lock to the equalizer, and once per field sends
a channel estimate (main path and up to sixteen echoes) as a valid/ready
stream. It is one flat block on IHP SG13G2 at 118.4 MHz with 48 correlator
lanes, about 32,500 cells (31,000 planned) and seven SRAM macros with a memory
BIST, configured over AXI4-Lite, and takes 11.4 mW on its workload and 5.3 mW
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

Commit da5439b is signed off at the release bars by one `make signoff` on a
clean clone beside the locked files, with an empty home and build folder
(runs/r27). Both levels gave SIGNOFF PASS with `--release` (vsb_sync 30
checks, vsb_sync_eco 31), every recorded figure equalled `runs/signoff.csv`,
and the own checks and the crosstalk and electromigration reports of both
levels passed, in 69 minutes. The commit mends two faults of release 1.6's
RTL. axil_slave takes a request only at its handshake, so a write whose
valids fall with axi_aresetn is dropped, and capture starts a field only
after 575 on-time symbols with the engine idle, so a field found soon after
capture resumes is skipped and counted instead of processed from older
symbols. Both levels were laid out again from the new RTL, the ECO level by
the same kit-update ECO on the new frozen layout, and the route stages now
repair antennas on the detailed routes of every net above 70% of a limit
(runs/r27 section 2). The metal-only ECO test was written for the earlier
layout and runs at commit ca975eb, outside this build and CI.

## Targets and results

The targets against the measured figures of both levels are given in the
following table, with release 1.6's in brackets, the layout before the
RTL repairs. Slack is in ns, setup at the
slow corner (1.08 V, 125 C) and hold at the fast corner, with 5% OCV and the
specification's uncertainties, and the ECO level at the updated kit. Power is
sign-off's, at the typical corner on the workload run unless a corner is named.

| Target | Limit | vsb_sync (frozen) | vsb_sync_eco (updated kit) |
|---|---|---|---|
| Power on the workload (release 1.0: 19.35 and 19.63 mW) | at most 15.5 and 15.7 mW | 11.42 mW (11.32) | 11.62 mW (11.52) |
| Power in the sweep window, the workload's highest | none set | 31.86 mW (31.96) | 32.43 mW (32.54) |
| Setup, clk 8.445 ns, slow corner | no negative slack | +1.360 (+1.495) | +1.346 (+1.205) |
| Hold, fast corner | no negative slack | +0.093 (+0.095) | +0.095 (+0.100) |
| Setup with crosstalk, slow corner, functional mode | at least +0.20 | +0.933 (+1.038) | +0.757 (+0.604) |
| Hold with crosstalk, fast corner, functional mode | at least +0.040 | +0.046 (+0.050) | +0.056 (+0.050) |
| Setup and hold with crosstalk, every corner, both modes | no negative slack | met at 3 corners in both modes | met at 3 corners in both modes |
| Memory test broadcast and compare, setup with crosstalk at slow | no negative slack | +4.452 and +2.372 (+3.595 and +1.918) | +4.114 and +1.872 (+3.511 and +1.622) |
| Scan shift at 25 MHz (setup, hold) | no negative slack | +12.126, +0.093 (+11.824, +0.095) | +10.112, +0.095 (+9.732, +0.100) |
| Port budgets (65%, 50%, 45%, 40%) and skew | the specification's | met (sdc, slack, clocks pass) | met (sdc, slack, clocks pass) |
| axi_aclk against clk, mean insertion at slow | within 0.05 ns | +0.002 ns (0.000) | +0.005 ns (-0.001) |
| clk mean insertion at slow (doc/integration.rst 2.1, 11) | none set (the chip's tree) | 1.533 ns (1.324) | 1.577 ns (1.366) |
| Held long-net drivers | drive 2 or more, rule kept | 296 of 296 (check-held-drivers) | 296 of 296 (check-held-drivers-eco) |
| Estimate latency | 54,900 cycles | 47,196 cycles | 47,196 cycles (same RTL) |
| Timing error latency | 9 cycles | 6 cycles | 6 cycles (same RTL) |
| Memory test time | none set | 13,836 cycles from pending to done, done 13,839 cycles after the start write | the same RTL |
| Memory faults found (fault-model test) | every fault with its macro and address | 48 of 48 on the RTL; the good model and one fault on the routed netlist | the good model and one fault on the routed netlist |
| Coverage, lines and branches | 90% each | 97.25%, 95.59% by the testbench alone (sign-off at the release bars) | the same RTL |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 26 of 30, 20 of 20 by the testbench alone | the same RTL |
| Cells | about 31,000 (synthesis at most 46,500) | 32,495 synthesized, 39,725 placed (32,334, 39,277) | 31,071 synthesized at the updated kit, 45,323 placed (31,065, 44,637) |
| Spare cells | islands over the placed logic, kept by the ECO | 48 islands, 1,056 cells, 13,151 um2 | the same 1,056, unchanged (ECO check) |
| Starting utilization | 53% | 53.8% at floorplan | the same floorplan |
| Outline | 1.4:1, die at most 2,026,000 um2 | core 1,664.64 x 1,190.70 um, die 2,025,778 um2 | the same (frozen check) |
| Pins | as frozen in doc/pin_order.csv | placed from it, written again unchanged | as frozen (frozen check) |
| Static IR drop | 3% per rail | 0.026% at 11.42 mW (0.034%) | 0.029% at 11.62 mW (0.035%) |
| Power and IR drop in the memory test | none set (the chip's supply plan) | 24.46 mW, 0.031% (30.59 mW at the fast corner) (24.24 mW, 0.040%) | 24.61 mW, 0.028% (30.75 mW at the fast corner) (24.38 mW, 0.045%) |
| Supply grid EM, DC current over the LEF's limit | at most 1 on every layer and via | worst 0.107 in the sweep window, 0.120 at the fast corner, 0.236 scaled, 0.091 in the memory test at the fast corner (Metal1) | worst 0.123 in the sweep window, 0.139 at the fast corner, 0.247 scaled, 0.115 in the memory test at the fast corner (Metal1) |
| DRC and LVS | clean | 0 markers, LVS clean | 0 markers, LVS clean |
| Wire rings | none | 0 | 0 |
| Scan | chains of at most 1,000 flops | 10 chains of at most 671 flops, every flop as its scan description predicts | the same chains, every flop as predicted |
| No control output unknown after reset | four-state run | none unknown (RTL, routed netlist) | none unknown (routed netlist) |
| Banned cells | none in the ECO, clock and hold buffers included | 5,011 before the ECO | 0 (5,011 replaced) |
| ECO changes beyond banned cells | at most 5% of placed instances | | 1.01% (400 of 39,732: 245 added, 155 resized) (0.80%) |
| Macros | kept by the ECO | | 7 macros as frozen |

Every figure comes from the sign-off run of da5439b (runs/r27): sign-off's whole run of
each level (`runs/signoff.csv`) and the own checks, crosstalk and EM reports
that `make signoff` runs, the sweep window from `make em`. The clock insertion
delay of each clock at three corners is in doc/integration.rst (2.1, 11).

## Open items

Each item is detailed in the named subsection of the known limitations,
doc/integration.rst section 15. `tb/pending`, the one list of open items that
sign-off allows, holds no row, since no check fails.

- The mutants over all modules are caught exactly at the bar (26 of 30), and the twelve runs took 37.1 s and 43.7 s in the sign-off run, the ECO level's over the 40 s that sign-off asks for (15.1).
- The memory test runs in the functional mode only, and gives the first failing read and a flag per macro, not a bitmap or a repair (15.2).
- The two hand-made faults of the start and abort flops fail the memory test run at the same read, and no case tells them apart (15.2).
- The start flop's guards in regs are reached by no port sequence, and an abort in the cycle in which a held start takes effect is not run (15.2).
- Four mutants survive, at the bar. Read from the RTL, none changes an output, but the proof did not finish (15.3, runs/r21).
- The PN sequences and the 8-VSB mode bits were typed from published tables, not from the standard's own listing (15.4).
- `+test=standard_sync` finds each typed field sync from the unlocked state only, and the locked case runs with the model's sequence (15.4).
- No case withdraws a read at axi_aresetn, since no register read changes what the ports show (15.4).
- The frozen level's last hold repair with crosstalk works on global-route estimates, and its +0.046 ns depends on the build (design review V22, 15.5).
- Holding the long nets' drivers costs setup without crosstalk, since the router's setup repair then leaves out its buffer rework (15.5, runs/r23).
- The register-file paths into regs lose up to 1.47 ns (frozen) and 1.61 ns (ECO) to crosstalk at slow, and meet with it (15.6).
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
