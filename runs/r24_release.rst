==========================
r24 Release 1.5 sign-off
==========================

``make signoff`` ran once on a clean clone of commit 6a6e7a9 placed beside
the locked files, so that the lock check compared them, with an empty home
folder and its build folder a link to an empty folder. It rebuilt both
levels from the RTL to GDS with their hand-off views, took the kit update
and the ECO, ran the own checks on both levels, then the whole sign-off of
each level with ``--record``, and last the crosstalk and electromigration
reports of both levels on those two sign-off runs, with their bad cases, and
the EM of the memory test window. The work that this release holds is
recorded in runs/r23.

1 The run
=========

It ended with exit 0 after 70 minutes. The run's ``runs/signoff.csv`` and
layout pictures (doc/layout.png, doc/layout_eco.png, doc/spares.png) are
those now committed, and ``doc/pin_order.csv`` and
``signoff/vsb_sync_power.toml`` were written again unchanged. The frozen and
ECO final DEFs of this run are byte for byte those of the development
build in the checkout at the same commit, on which the metal-only ECO test
of section 5 ran.

.. code-block:: text

    SIGNOFF PASS vsb_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS vsb_sync_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    CROSSTALK PASS: vsb_sync, 2 modes at 3 corners, no negative slack with crosstalk
    CROSSTALK PASS: vsb_sync_eco, 2 modes at 3 corners, no negative slack with crosstalk
    EM PASS: 1880692 rows of 4 cases within their limits, worst ratio 0.2310 on Metal1 VSS at (974.40, 657.72) (sweep estimate)
    EM PASS: 1965012 rows of 4 cases within their limits, worst ratio 0.2418 on Metal1 VSS at (974.40, 657.72) (sweep estimate)
    EM CASES PASS
    EM PASS: 940346 rows of 2 cases within their limits, worst ratio 0.1045 on Metal1 VSS at (1501.56, 990.51) (memory test fast)
    EM PASS: 982506 rows of 2 cases within their limits, worst ratio 0.1170 on Metal1 VDD at (715.11, 1031.77) (memory test fast)

The check lines of the frozen level, with the notes that say what a check
left out (the mutants' survivor notes are given after them):

.. code-block:: text

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    7 of 7 items passed, 20 s
            note: constant outputs that are listed: 6
            note: unread inputs that are listed: 8
    PASS  placement    3 of 3 items passed, 35 s
    PASS  crossings    4 of 4 items passed, 50 s
            note: declared related, and left to timing where the SDC times them together: clk, axi_aclk
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: listed with a reason, and not verified: other/rst_n
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  grid         7 of 7 items passed, 52 s
    PASS  antenna      1 of 1 items passed, 62 s
    PASS  bench        15 of 15 items passed, 86 s
    PASS  equiv        6 of 6 items passed, 94 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 5 more
    PASS  parasitics   3 of 3 items passed, 144 s
    PASS  corners      12 of 12 items passed, 146 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS  electrical   19 of 19 items passed, 146 s
    PASS  slack        39 of 39 items passed, 147 s
    PASS  power        4 of 4 items passed, 247 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  rtl          6 of 6 items passed, 250 s
    PASS  exceptions   3 of 3 items passed, 261 s
    PASS  clocks       16 of 16 items passed, 261 s
    PASS  constrained  19 of 19 items passed, 261 s
            note: timed by set_max_delay alone, with no port budget: axi_aresetn, rst_n
    PASS  sdc          21 of 21 items passed, 261 s
    PASS  routing      6 of 6 items passed, 297 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  coverage     3 of 3 items passed, 299 s
            note: 4 points in constant functions, or in code that constants switch off, are not counted
            note: lines: 88.9% by the design's own bench alone, which is what binds at a release
            note: branches: 84.2% by the design's own bench alone, which is what binds at a release
    PASS  macros       11 of 11 items passed, 329 s
    PASS  gatesim      22 of 22 items passed, 373 s
    PASS  ir           2 of 2 items passed, 377 s
            note: static, with ideal supplies: VDD at the 264 points of power.sources; VSS at the 270 points of power.sources
    PASS  lvs          11 of 11 items passed, 382 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x16_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
    PASS  mutants      2 of 2 items passed, 564 s
            note: all: 80.0% by the design's own bench alone, which is what binds at a release
            note: control: 80.0% by the design's own bench alone, which is what binds at a release
    PASS  drc          3 of 3 items passed, 1147 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x16_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared

The four surviving mutants are those of release 1.4 (sweep_seq.sv line 306,
sram_512x16.sv line 79, axil_slave.sv line 167, field_sync.sv line 249); the
bar is 26 of 30 with both benches. The locked bench's eleven runs took 23.0 s
of simulation (sign-off's rtl_simulation_s), so the bench check gave no note
on run time (46 s in release 1.4's run).

The ECO level passed the same checks and frozen (4 of 4: ports, pins, pin
order and outline against the frozen level, 0 changes each), with corners
at 17 items; its DRC took 1,100 s. Its sign-off figures of the frozen check
were 10,226 cells added, 4,867 removed, 118 resized and 4 moved, and 21,491
nets rerouted. The ECO's own share check counts 198 added and 118 resized
cells, 0.80% of the 39,284 frozen placed instances, with the 4,867 banned
cells and their 10,029 replacements, fill and decap not counted.

The own checks that ``make signoff`` runs before the sign-off gave these
lines (one of each kind shown; the scan shift, four-state reset and
fault-model netlist runs ran on both routed netlists):

.. code-block:: text

    Check: core 1664.64 x 1190.70 um, aspect 1.398, utilization 53.7%
    Check: 1056 spare cells in 48 islands
    Check: build/vsb_sync/final.odb has both clock pins of each of its 7 macros on one net
    Check: build/vsb_sync_eco/final.odb has both clock pins of each of its 7 macros on one net
    Check: build/vsb_sync/final.odb keeps all 239 held drivers at drive 2 or more, each net with LONG_NET_NDR
    Check: build/vsb_sync/final.def keeps all 239 held drivers at drive 2 or more, each net with LONG_NET_NDR
    Check: build/vsb_sync_eco/final.odb keeps all 239 held drivers at drive 2 or more, each net with LONG_NET_NDR
    XCHECK PASS: 39373 clk cycles checked, 4 ted_valid, 4 sync_seg, 1 sync_field, 1 estimate beats, 4 reads, 2 writes
    ECO banned cells: PASS: banned instances 0 in final.def (117,482 components), 0 in final.v (117,482 cells)
    ECO share: PASS: share 0.80% = 316 changed of 39,284 frozen placed instances (removed 0, added 198, resized 118, moved 0)
    ECO macros: PASS: 7 macros against 7 frozen (0.9 s)
    ECO spares: PASS: 1056 spare cells against 1056 frozen, 0 changed (0.9 s)
    SCAN SHIFT PASS: 10 chains, 6111 flops, 1076 shifts, every flop as predicted 27 times
    mbist_faults: 49 passed, 0 failed in 14 s
    LOOPS PASS

The bad cases of the macro clock check, the held-driver check, the ECO's
extracted repair, the fault-model test, the scan description, the loop
check, the ring step, the base-layer check, the clock insertion check, the
crosstalk report and the EM report each failed as they must and named their
fault.

2 Crosstalk and clocks
======================

The crosstalk reports' summary, slack in ns (off: coupling grounded as
sign-off times it; on: with crosstalk):

.. code-block:: text

    vsb_sync
    func   slow_1p08V_125C       1.494      1.038   -0.457      0.280      0.200   -0.080
    func   typ_1p20V_25C         2.059      1.992   -0.067      0.169      0.101   -0.068
    func   fast_1p32V_m40C       2.282      2.242   -0.040      0.094      0.050   -0.045
    shift  slow_1p08V_125C      11.824     11.077   -0.747      0.280      0.200   -0.080
    vsb_sync_eco
    func   slow_1p08V_125C       1.204      0.604   -0.600      0.292      0.200   -0.092
    func   typ_1p20V_25C         2.039      1.958   -0.081      0.177      0.100   -0.077
    func   fast_1p32V_m40C       2.270      2.222   -0.048      0.099      0.050   -0.049
    shift  slow_1p08V_125C       9.731      8.807   -0.924      0.292      0.200   -0.092

Every calibration line (the report's timing without crosstalk against
sign-off's slack) agreed within 2 ps. The largest setup losses are on the
register-file paths from the request address into regs (up to 1.23 ns at
the frozen level and 1.42 ns at the ECO level), which meet with them. The
memory test's broadcast and compare paths keep +3.595 and +1.918 ns of setup
with crosstalk at slow at the frozen level and +3.511 and +1.622 ns at the
ECO level (+3.598, +2.379, +3.254 and +2.408 in release 1.4).

``make clock-latency`` and ``clock-latency-eco`` gave axi_aclk's mean
insertion 0.000 and 0.001 ns before clk's at the slow corner (frozen, ECO),
0.030 ns before at typical and 0.040 and 0.041 ns before at fast; clk's mean
is 1.324 and 1.366 ns at slow. The tables of doc/integration.rst sections
2.1 and 11 are those of this run.

3 Release 1.4 against 1.5
=========================

The figures of both levels from this run and from r22 (release 1.4) are
given in the following table. Slack in ns, setup at the slow corner and hold
at the fast corner, functional mode unless named; power at the typical
corner on the workload.

=============================== ============ ============ ============ ============
Figure                          1.4          1.5          1.4 ECO      1.5 ECO
=============================== ============ ============ ============ ============
setup, func                     +1.247       +1.495       +1.059       +1.205
hold, func                      +0.067       +0.095       +0.065       +0.100
setup, shift                    +11.626      +11.824      +9.841       +9.732
hold, shift                     +0.067       +0.095       +0.075       +0.100
setup with crosstalk            +0.979       +1.038       +0.023       +0.604
hold with crosstalk             +0.048       +0.050       +0.049       +0.050
BIST broadcast, compare setup   +3.598,      +3.595,      +3.254,      +3.511,
with crosstalk                  +2.379       +1.918       +2.408       +1.622
axi_aclk mean less clk's, slow  +0.121       0.000        +0.098       -0.001
clk mean insertion at slow      1.841        1.324        1.883        1.366
held long-net drivers           none         239          none         239
power on the workload (mW)      11.795       11.317       12.000       11.519
sweep window power (mW)         33.49        31.96        34.05        32.54
memory test power (mW)          24.50        24.24        24.68        24.38
static IR drop                  0.027%       0.034%       0.029%       0.035%
IR drop in the memory test      0.029%       0.040%       0.030%       0.045%
supply current over DC limit    0.127        0.105        0.116        0.107
synthesized cells               32,321       32,334       31,131       31,065
registers                       6,109        6,111        6,109        6,111
placed cells without fill       39,463       39,277       44,882       44,637
standard-cell area (um2)        724,686      718,856      767,547      756,819
starting utilization            53.8%        53.7%        the same     the same
spare cells                     1,056        1,056        1,056        1,056
banned cells before, after ECO                            4,568, 0     4,867, 0
ECO share of changed instances                            3.22%        0.80%
wire rings                      0            0            0            0
DRC markers, LVS                0, clean     0, clean     0, clean     0, clean
estimate, timing error latency  47,196, 6    47,196, 6    same RTL     same RTL
coverage, lines and branches    97.3, 95.5%  97.4, 95.7%  the same     the same
mutants caught                  26 of 30     26 of 30     the same     the same
=============================== ============ ============ ============ ============

The supply current is the worst ratio in the sweep window's own currents at
the typical corner; at the fast corner it is 0.117 and 0.119, with the
workload's currents scaled to release 1.1's window power 0.231 and 0.242, and
in the memory test at the fast corner 0.105 and 0.117. The static IR drop is
higher than release 1.4's at a lower power, with its worst point on VSS at
the SRAM clock buffer u_hist1_clock27134 at both levels, well inside the 3%
per rail; the cause of the rise was not looked into. The memory test's
compare paths, from mbist_ctrl's expected-data register into its mismatch
register, keep 0.46 and 0.79 ns less setup with crosstalk than in release
1.4 and still over 1.6 ns; their cause was not looked into either.
Every release 1.4 target holds: SIGNOFF PASS of both levels with 29 and 30
checks, no negative slack with or without crosstalk in either mode at any
corner, the power goals (15.5 and 15.7 mW), 0 banned cells, an ECO share
under 5%, the 1,056 spares unchanged by the ECO, and the pin order of
doc/pin_order.csv. The release 1.5 targets, setup with crosstalk of at
least +0.20 ns and hold with crosstalk of at least +0.040 ns at both levels,
and axi_aclk within 0.05 ns of clk at slow, are met.

4 Older releases
================

Releases 1.4 (4f81f7b), 1.3 (83702b5), 1.2 (e40dbf9), 1.1 (672b978) and 1.0
(129adab) were built again from clean clones at their commits with ``make
finish gds eco``, one after another at low priority beside this run (100 to
138 s each, each with exit 0 and both levels' GDS written). The standard
cells of their final DEFs, counted without fill against the cell LEF, give
the placed cells and areas that their records give at both levels:

=========== ==================== ====================
Release     frozen               ECO
=========== ==================== ====================
1.4         39,463, 724,686 um2  44,882, 767,547 um2
1.3         37,886, 695,737 um2  43,319, 737,418 um2
1.2         37,004, 688,109 um2  42,277, 725,455 um2
1.1         36,456, 683,303 um2  41,749, 720,769 um2
1.0         37,715, 683,866 um2  43,090, 722,412 um2
=========== ==================== ====================

Their sign-off was not run again, and their DEFs were not compared with
earlier builds byte for byte, since those builds are not kept.

5 Metal-only ECO test
=====================

The metal-only ECO test change, mapped onto this release's ECO level (commit
3760299), passed ``make meco meco-check`` on the development build with the
same DEFs (each sign-off check a run of its own):

.. code-block:: text

    Paths: 320 changed paths, one from each startpoint, meet setup at slow and hold at fast
    BASE LAYERS PASS: 10 layers equal (16.2 s)
    EQUIVALENCE PASS: the metal-only ECO netlist equals the patched RTL
    UNCHANGED RTL PASS: not proved equal (exit 2); the points left rest only on the new spare_43_sdfrbpq_1_0
    PASS  frozen       6 of 6 items passed, 50 s
    PASS  slack        39 of 39 items passed, 106 s
    PASS  lvs          11 of 11 items passed, 306 s
    PASS  drc          3 of 3 items passed, 1072 s
    PASS  equiv        6 of 6 items passed, 17 s

The worst changed path keeps +1.364 ns of setup at slow and +0.265 ns of
hold at fast; the changed database's worst slack over all paths is +1.080
ns of setup at slow and +0.103 ns of hold at fast by the router's timing.

6 Not run
=========

The crosstalk report was not run on the metal-only test change's database.
The power windows other than the sweep window and the memory test (the
tracking window and the field average of r13) were not run again. Metal
density was not checked, as in the earlier releases. The held-driver report
against release 1.4 (runs/r23 section 2) was not run again in this run; its
layouts are the same.
