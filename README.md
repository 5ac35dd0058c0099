# vsb_sync

vsb_sync is the segment-sync and field-sync detector of an ATSC 8-VSB
terrestrial demodulator. It takes two 10-bit samples per symbol from the
interpolator, returns a 12-bit timing error per segment, gives segment and
field strobes, field parity and lock to the equalizer, and once per field sends
a channel estimate (main path and up to sixteen echoes) as a valid/ready
stream. It is one flat block on IHP SG13G2 at 118.4 MHz with 48 correlator
lanes, about 32,000 cells (31,000 planned) and seven SRAM macros, configured over AXI4-Lite,
and takes 11.3 mW on its workload and 5.3 mW averaged over a field (release
1.1). It carries a memory BIST of its SRAMs, run over AXI4-Lite.
It exists at two levels: the frozen level (vsb_sync) on the kit as installed,
and the kit-update ECO level (vsb_sync_eco), the same routed layout after the
foundry's late update. Both levels carry 48 islands of spare cells, so that a
late functional fix can be made in metal only.

![Routed vsb_sync_eco](doc/layout_eco.png)

The picture shows the routed ECO level: the accumulator banks in the west
corners, the history SRAMs at the south-east and the profile SRAM at the
north-east, with the pins of each interface on its edge. The frozen level
looks the same (`doc/layout.png`), and `doc/spares.png` shows the spare
islands alone with the macros.

## Status

Release 1.5 (commit 6a6e7a9) recovers the crosstalk margin of release 1.4 at
its causes. The memory test's start and abort are registered in regs and
taken by mbist_ctrl one cycle later (doc/spec.rst section 16.5), the 239
register outputs with a load beyond 250 um get drive 2 and a spacing rule
that every later repair keeps (section 15.1), the ECO's last repair works on
the routed layout's extraction with crosstalk counted (section 13.5), and
axi_aclk is balanced against clk on the routed, extracted trees at both
levels (doc/integration.rst section 2.1). The register map and the
detector's function are unchanged, and the locked testbench and model pass
as they are on the RTL and on both routed netlists. One `make signoff` on a
clean clone of that commit, placed beside the locked files so that the lock
check ran, rebuilt both levels from the RTL to GDS, took the kit update and
the ECO, passed every own check, gave SIGNOFF PASS for vsb_sync (29
checks passed) and for vsb_sync_eco (30 checks passed), and then passed
the crosstalk and electromigration reports of both levels, in 70
minutes (runs/r24). Releases 1.4 (commit 4f81f7b), 1.3 (commit 83702b5), 1.2
(commit e40dbf9), 1.1 (commit 672b978) and 1.0 (commit 129adab) build from
clean clones at their commits through both levels' GDS (runs/r22, runs/r24).

Setup with crosstalk at the slow corner is now +1.038 ns at the frozen
level and +0.604 ns at the ECO level (+0.979 and +0.023 ns in release
1.4), and hold with crosstalk at the fast corner +0.050 and +0.050
ns. The ten nets most slowed by crosstalk in release 1.4 (0.58 to 0.79 ns)
are slowed by 0.15 to 0.27 ns at the frozen level, and the ECO changes 0.80%
of the placed instances (3.22% before). The work is recorded in runs/r23.

Both levels still carry the 48 islands of 22 spare cells of release 1.2
(1,056 cells, 13,151 um2). The metal-only ECO flow's test change, kept in
`tests/cases/meco` and not released, was mapped again onto this release's
ECO level (commit 3760299, `make meco meco-check`): no cell changed, the 320
changed paths meet timing with at least +1.364 ns of setup at the slow corner
and +0.265 ns of hold at the fast corner, the base layers compare equal, the
changed netlist is proved equal to the changed RTL, and sign-off's frozen,
slack, LVS, DRC and equiv checks passed on the changed database. These ran
on a development build whose final DEFs equal the release run's byte for
byte at both levels (runs/r24).

The targets against the measured figures of both levels are given in the
following table, with release 1.4's in brackets. Slack is in ns, at the slow
corner (1.08 V, 125 C) for setup and at the fast corner for hold, with 5% OCV
and the specification's uncertainties. The ECO level is timed with the
updated kit's Liberty and capacitance. Power is sign-off's, at the typical
corner on the testbench's workload run unless a corner is named.

| Target | Limit | vsb_sync (frozen) | vsb_sync_eco (updated kit) |
|---|---|---|---|
| Power on the workload (release 1.0: 19.35 and 19.63 mW) | at most 15.5 and 15.7 mW | 11.32 mW (11.80) | 11.52 mW (12.00) |
| Setup, clk 8.445 ns, slow corner | no negative slack | +1.495 (+1.247) | +1.205 (+1.059) |
| Hold, fast corner | no negative slack | +0.095 (+0.067) | +0.100 (+0.065) |
| Setup with crosstalk, slow corner, functional mode | at least +0.20 | +1.038 (+0.979) | +0.604 (+0.023) |
| Hold with crosstalk, fast corner, functional mode | at least +0.040 | +0.050 (+0.048) | +0.050 (+0.049) |
| Setup and hold with crosstalk, every corner, both modes | no negative slack | met at 3 corners in both modes | met at 3 corners in both modes |
| Memory test broadcast and compare, setup with crosstalk at slow | no negative slack | +3.595 and +1.918 (+3.598 and +2.379) | +3.511 and +1.622 (+3.254 and +2.408) |
| Scan shift at 25 MHz (setup, hold) | no negative slack | +11.824, +0.095 (+11.626, +0.067) | +9.732, +0.100 (+9.841, +0.075) |
| Port budgets (65%, 50%, 45%, 40%) and skew | the specification's | met (sdc, slack, clocks pass) | met (sdc, slack, clocks pass) |
| axi_aclk against clk, mean insertion at slow | within 0.05 ns | 0.000 ns (+0.121) | -0.001 ns (+0.098) |
| Held long-net drivers | drive 2 or more, rule kept | 239 of 239 (check-held-drivers) | 239 of 239 (check-held-drivers-eco) |
| Estimate latency | 54,900 cycles | 47,196 cycles | 47,196 cycles (same RTL) |
| Timing error latency | 9 cycles | 6 cycles | 6 cycles (same RTL) |
| Memory test time | none set | 13,836 cycles from pending to done, done 13,839 cycles after the start write | the same RTL |
| Memory faults found (fault-model test) | every fault with its macro and address | 48 of 48 on the RTL; the good model and one fault on the routed netlist | the good model and one fault on the routed netlist |
| Cells | about 31,000 (synthesis at most 46,500) | 32,334 synthesized, 39,277 placed (32,321, 39,463) | 31,065 synthesized at the updated kit, 44,637 placed (31,131, 44,882) |
| Spare cells | islands over the placed logic, kept by the ECO | 48 islands, 1,056 cells, 13,151 um2 | the same 1,056, unchanged (ECO check) |
| Starting utilization | 53.8% (release 1.4) | 53.7% at floorplan | the same floorplan |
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

Coverage is 97.35% of lines and 95.69% of branches, with the locked
testbench and the memory test bench (`tests/mbist_tb.sv`, twelve runs)
together, and the mutants caught are 26 of 30 (bar 26) and 20 of 20 in
control logic. The clock insertion delay of each clock at the slow, typical
and fast corners, at the registers and at the SRAM clock pins, is in
doc/integration.rst (sections 2.1 and 11): clk's mean is 1.324 ns at slow on
the frozen level (1.841 ns in release 1.4). The sweep window, the
workload's highest power, takes 31.96 mW (frozen) and 32.54 mW (ECO) at the
typical corner in `make em` (33.49 and 34.05 mW in release 1.4); the
tracking window and the field average were not run again. Every other
figure comes from the release run (runs/r24): the sign-off command's whole
run of each level (with `--record`, runs/signoff.csv) and the own checks,
crosstalk and EM reports that it runs.

Closed in release 1.5: the thin crosstalk margin of the ECO level (design
review V16), drivers chosen against crosstalk and sized back by later
repairs (V17), the ECO's crosstalk repair on placement estimates (V18),
axi_aclk balanced on the estimate (V19), and the start and abort cases
found in the plan's review (X1, X2).

Open and listed (`tb/pending`, the one list of open items that sign-off
allows, holds no row, since no check fails):

- The design's own testbench does not reach the memory BIST (design review
  V20, no fix in this release, which keeps the testbench locked). At a
  release bar (`signoff run --release`, which this project does not use)
  only that testbench counts for coverage and mutants: alone it reaches
  88.9% of lines and 84.2% of branches and catches 80% of
  mutants, below the bars. Its eleven runs took 23.0 s of simulation in the
  release run, under the 40 s over which sign-off notes a slow bench (46 s
  in release 1.4's run).
- The memory test runs only in the functional mode at 118.4 MHz. It gives the
  first failing read and a fail flag per macro, not a bitmap or a repair
  (the macros have no redundancy). The memory test bench reaches the BIST on
  the RTL alone, since sign-off runs an extra bench on neither netlist; the
  fault-model test runs the good model and one fault on both routed
  netlists.
- regs' read-out of MBIST_STATUS and MBIST_FAIL while the start flop is set,
  and the flop's part in the busy term, are guards: axil_slave serves one
  transfer at a time, so no request is decoded in that cycle and no port
  sequence reaches them. A mutant there would survive. An abort decoded in
  the cycle in which a held start takes effect arrives after it and the test
  runs (doc/spec.rst section 16.8); no run covers that case.
- The frozen level's last hold repair with crosstalk is the route stage's,
  on global-route estimates and before axi_aclk is balanced, which costs the
  paths from axi_aclk to clk about 0.12 ns of hold. The level reads +0.050
  ns of hold with crosstalk; a development build of the same RTL without the
  held drivers read +0.024 ns (runs/r23 section 3). A repair on the
  extracted layout, as the ECO's, was not added to the frozen flow.
- The router's setup repair leaves out its buffer rework while any instance
  is dont_touch, so holding the long nets' drivers costs setup without
  crosstalk (0.08 to 0.12 ns at the clock stage on release 1.4's RTL). 93 of
  the 211 held nets that exist in both releases are slowed more by crosstalk
  than before, mostly nets that release 1.4 had buffered near the driver, and
  a few nets of many loads lose up to 0.75 ns through their buffers at the
  ECO level (runs/r23 section 2).
- The frozen level's global route ends with one track over the adjusted
  capacity of one Metal2 edge, which still has free tracks; detailed routing
  ends with no violation.
- The register-file paths from the request address into regs still lose up
  to about 1.3 ns to crosstalk at the slow corner, and meet with it.
- The crosstalk model is the router's, and no second model was run against
  it. It leaves clock arrivals unchanged, so `make crosstalk` does not count
  crosstalk on the clock trees; a one-off probe with the clock nets' coupling
  doubled for late and dropped for early edges moved slack by at most 9 ps
  (runs/r19). The model takes most of its neighbours from the routed
  database, so parasitics without coupling would still show a change; the
  report refuses them. The typical corner and the shift mode are timed with
  crosstalk by the report alone, not by the ECO's extracted repair.
- Port paths whose budget counts from a reference register differ from
  sign-off by up to 50 ps in the crosstalk report's timing without
  crosstalk, because the router's timer takes the register's early clock
  arrival and sign-off's its late one; every other path agrees within 10 ps.
- Electromigration is checked on the supply grid only, at the typical
  corner's currents and the fast corner's for the windows that name it: the
  kit gives no AC current limits for signal and clock nets. The DC limits
  are the LEF's, which the kit's process specification gives at 105 C without
  a derating for 125 C, and a via array's current is taken as shared evenly
  by its cuts.
- The crosstalk report was not run on the metal-only test change's
  database.
- The tracking window and the field average of the workload's power were not
  run again since release 1.1, and the sweep window since release 1.4.
- A fix that uses a spare register gets a register outside the scan chains,
  which scan test does not reach, unless the same metal fix threads it into a
  chain and the patterns are made again (doc/spec.rst section 11.2).
- The ECO list of a metal-only fix is written by hand from the RTL change and
  the ECO level's netlist; no script derives it. The equivalence check holds
  it to the changed RTL, and its net names hold only for the ECO level as
  built (design review C27, C28). The test change was not simulated at gate
  level.
- Against the unchanged RTL, the test change's netlist ends as not proved
  (exit 2) rather than with a counterexample, since the difference needs a
  skipped field; the check passes only when the open points rest on the new
  register alone (runs/r17).
- The PN sequences and the 8-VSB mode bits were typed from published tables of
  the standard's sequences, not from the standard's own listing, which was not
  at hand (doc/spec.rst, sections 2.2 and 12).
- Metal density is met only once the chip fills the block within 1.0 um of
  its metal. The block carries no fill. The kit's density rules ran on both
  levels' GDS without fill in release 1.1, and the density after fill is an
  estimate (runs/r08, runs/r13, doc/integration.rst section 10).
- Four mutants survive, and the score is above its bar. Three are in
  counters' arithmetic as in earlier releases (sweep_seq.sv:306, a rotated
  order of the echo updates; axil_slave.sv:167, a tag that the link
  handshake already makes redundant; field_sync.sv:249, a segment count that
  reaches 0 and 312 at the same steps), and one is a wrapper's read enable
  stuck at 1 (sram_512x16.sv:79), which only clocks read_data_q in more
  cycles. Read from the RTL, none of them changes an output, but the proof
  did not finish (runs/r21).
- The configuration registers share one gate, opened by any write request,
  and not one gate per word: a further gate would be clocked in every cycle
  and save nothing measurable (doc/spec.rst section 9.5).
- Holding est_ready low during the estimate output keeps the gates of
  est_out, lane_feed and the prof data group open, for up to 1.2 mW more
  (design review C14). The locked testbench has no such run, so the figure
  is an estimate.
- The enable shares in doc/spec.rst section 9.5 are estimates from release
  1.0's activity. The power windows come from a Verilator build of the bench
  (`make power-windows`), since the project's simulator draws another random
  sequence; that target runs in neither CI nor `make signoff`.
- The reference model keeps writing its history ring while the design's
  capture is stopped, so a field detected within about 600 symbols after the
  engine releases the history would be judged against other old symbols than
  the design holds. No run makes such a field.
- `+test=standard_sync` finds each typed field sync from an unlocked state.
  Finding it again one field later while locked is run only with the model's
  sequence (`+test=flywheel`).
- The kit update writes only the views that the flow and sign-off read (the
  three corners' Liberty, the technology LEF, the layer RC and the
  extraction rules). The banned cells are still in the kit's cell LEF, GDS,
  Verilog models and the other voltages' Liberty; the ECO's own banned-cell
  check covers the design instead.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `vsb_sync` |
| `model/` | bit-accurate reference model used by the testbench |
| `tb/` | self-checking top-level testbench (eleven runs), locked, and `tb/pending`, the list of open items |
| `tests/` | the memory test bench (`mbist_tb.sv`, an extra bench of both levels), own checks: the memory BIST against a faulty SRAM model (`mbist_fault_*.sv`, `mbist_faults.mk`), model self-test, four-state reset, scan shift, lane counts, kit update, ECO checks, wire rings, clock insertion, base layers, crosstalk, electromigration, power by unit and the power windows, and their bad cases and the metal-only ECO test change in `tests/cases/` |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | layout flow in Tcl, one file per stage, the spare cells (`spares.tcl`), the ring step (`open_rings.tcl`), the ECO stages (`eco_*.tcl`, `eco.mk`), the metal-only ECO stages (`meco_*.tcl`, `meco.mk`) and the GDS merge |
| `scripts/` | floorplan, kit-update, ECO, wire-ring, base-layer, crosstalk and electromigration checks, the scan probes, the clock insertion table, power by unit, the kit-update script and the pin order writer |
| `signoff/` | sign-off configuration of both levels and of the metal-only ECO test (`vsb_sync_eco_meco.toml`), their power windows (`*_sweep.toml`, `*_tracking.toml`, the memory test's `*_mbist.toml`, and `*_fast.toml` at the fast corner), locked limits and IR feed points |
| `doc/` | specification, interface, integration notes, design review, pin order and layout pictures |
| `runs/` | run table, sign-off figures and the records of the runs that decided something |
| `tools/` | commands of the tools, the equivalence jobs, the synthesis script and the router's own commands and options |

## Tools

The project needs the installed synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, which also gives their versions
and the step each one runs, and the sign-off command `signoff`, whose verdict
is the project's sign-off. OpenROAD draws the layout pictures and ImageMagick
(`convert`) scales them down, KLayout merges the GDS, and Python 3, GNU make
and tclsh run the scripts. The kit is IHP
SG13G2 as installed under `$PDK_ROOT` and `$FLOW_HOME`.

## Commands

The test command, which CI runs on every landing, is

    make test

It runs the sign-off command on the locked limits, the design rules, the
testbench on the RTL, its coverage and its mutants. CI (`.ci/run`) also runs
the model self-test against the typed standard sequences and its bad cases,
the four-state reset check and its bad cases, the memory BIST against the
faulty SRAM model and its bad case (`make mbist-faults mbist-faults-case`),
the bad cases of the
power-by-unit script, the lock check, the other lane counts, the flow through global
placement with its checks (`make ci-flow`), the equivalence of the placed
netlist with the RTL, the sign-off command's early run on the placed design,
the floorplan, outline and scan checks with their bad cases, the scan shift
simulation with the placed level's scan description and its bad case
(`make scan-description-case`), the kit-update test, and then the routed
frozen level, the check that both clock pins of each SRAM share one net with
its bad case (`make check-macro-clocks check-macro-clocks-case`, and
`check-macro-clocks-eco`), the memory BIST on the routed netlist (`make
mbist-faults-netlist`), the ECO, its checks with their bad cases, the early run of the
ECO level (`make early-eco`), the wire-ring check of both levels with its
cases (`make loops loops-eco loops-case rings-case`), the bad cases of the
crosstalk and EM reports (`make crosstalk-case em-case`), the base-layer
check's bad
cases (`make base-layers-case`) and the base-layer check of the metal-only
ECO test (`make meco-base-layers`, which builds its layout).

`make signoff` rebuilds both levels from the RTL to GDS with their hand-off
views, the kit update and the ECO included, runs the own checks (floorplan
and spares, four-state reset and scan shift on both routed netlists, kit
update, banned cells, ECO share, macros and spares, both SRAM clock pins on
one net, the held long-net drivers of both levels, the fault-model test on
the RTL and both routed netlists, wire rings, clock insertion by corner, and
the bad cases of the held-driver check, the ECO's extracted repair, of the ring step, base-layer and
clock insertion checks, and the scan description's) and then the whole
sign-off of each level in turn, and fails unless each gives SIGNOFF PASS.
Last it runs the crosstalk and electromigration reports of both levels on
those sign-off runs, with their bad cases, and the EM of the memory test
window (`make crosstalk crosstalk-eco em em-eco em-mbist em-mbist-eco`, each
level's report in `build/crosstalk/` and `build/em/`), and fails unless each
passes (about 70 minutes in all). Other targets:
`make synth floorplan place cts route finish gds` (frozen layout stages, each
redone only when the content of its inputs changes), `make handoff` (GDS,
LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode and the scan
description of both levels, in `build/vsb_sync/handoff/` and `build/vsb_sync_eco/handoff/`; `make
eco-handoff` alone for the ECO level), `make kit-update` (the updated kit views, in
`build/kit_update/`), `make eco` (the ECO stages `eco-synth eco-swap
eco-repair eco-route eco-extracted eco-finish eco-gds`), `make
held-drivers-report` and `held-drivers-report-eco` (each held net's driver
and crosstalk change against the release before, `HELD_BEFORE=DIR`), `make eco-check`, `make
pin-order`, `make pictures`, `make xcheck`, `make scan-shift`, `make
lanes-check`, `make loops`, `make clock-latency` and `clock-latency-eco`
(clock insertion delay by corner, in each level's `reports/`), `make meco`
(the metal-only ECO test: `meco-map meco-route meco-finish meco-gds
meco-synth`, on the ECO level as built), `make meco-check` (its base-layer,
equivalence and sign-off checks, about an hour), `make meco-case` (its bad
inputs), `make base-layers BASE_BEFORE=A.gds BASE_AFTER=B.gds`, `make power-units` (power by group and unit of a
sign-off run, `POWER_RUN=build/signoff/NAME`), `make power-windows` (the
times of the workload's sweep and tracking windows) and `make clock-levels`
(gates, buffers and levels of both clock trees).
