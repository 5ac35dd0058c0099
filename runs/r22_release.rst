==========================
r22 Release 1.4 sign-off
==========================

``make signoff`` ran twice on clean clones placed beside the locked files, so
that the lock check compared them, each with an empty home folder and its
build folder a link to an empty folder. Each rebuilt both levels from the
RTL to GDS with their hand-off views, took the kit update and the ECO, ran
the own checks on both levels, then the whole sign-off of each level with
``--record``, and last the crosstalk and electromigration reports of both
levels on those two sign-off runs, with their bad cases, and the EM of the
memory test window.

1 First run, commit 0e3bfd6
===========================

Both levels gave SIGNOFF PASS (29 and 30 checks), and the frozen level's
crosstalk report passed, but the ECO level's failed, and the run stopped
there with exit 2:

.. code-block:: text

    SIGNOFF PASS vsb_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS vsb_sync_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    CROSSTALK PASS: vsb_sync, 2 modes at 3 corners, no negative slack with crosstalk
    CROSSTALK FAIL: func slow_1p08V_125C setup -0.013

The failing paths and the fix in the ECO's repair (commit 3152081) are in
runs/r21 section 5. The fix changed the ECO level's layout and with it two
nets of the metal-only test change's list, which was mapped again (commit
4f81f7b, runs/r21 section 7). The frozen level is unchanged.

2 Second run, commit 4f81f7b
============================

It ended with exit 0 after 151 minutes. The run's ``runs/signoff.csv`` and
layout pictures are those now committed, and ``doc/pin_order.csv`` and
``signoff/vsb_sync_power.toml`` were written again unchanged. The frozen and
ECO DEFs of this run are byte for byte those of the development builds of
r21 (the ECO level's of the second ECO).

.. code-block:: text

    SIGNOFF PASS vsb_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS vsb_sync_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    CROSSTALK PASS: vsb_sync, 2 modes at 3 corners, no negative slack with crosstalk
    CROSSTALK PASS: vsb_sync_eco, 2 modes at 3 corners, no negative slack with crosstalk
    EM PASS: 1897464 rows of 4 cases within their limits, worst ratio 0.2919 on Metal1 VSS at (446.57, 906.81) (sweep estimate)
    EM PASS: 2003252 rows of 4 cases within their limits, worst ratio 0.2463 on Metal1 VSS at (750.57, 181.31) (sweep estimate)
    EM PASS: 948732 rows of 2 cases within their limits, worst ratio 0.1096 on Metal1 VSS at (446.57, 906.81) (memory test fast)
    EM PASS: 1001626 rows of 2 cases within their limits, worst ratio 0.1228 on Metal1 VSS at (1033.77, 937.65) (memory test fast)
    EM CASES PASS

The check lines of the frozen level, with the notes that say what a check
left out (the mutants' survivor notes are left out here):

.. code-block:: text

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  structure    7 of 7 items passed, 32 s
            note: constant outputs that are listed: 6
            note: unread inputs that are listed: 8
    PASS  bench        15 of 15 items passed, 105 s
            note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
    PASS  crossings    4 of 4 items passed, 105 s
            note: declared related, and left to timing where the SDC times them together: clk, axi_aclk
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: listed with a reason, and not verified: other/rst_n
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  equiv        6 of 6 items passed, 109 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 5 more
    PASS  placement    3 of 3 items passed, 115 s
    PASS  antenna      1 of 1 items passed, 165 s
    PASS  coverage     3 of 3 items passed, 168 s
            note: 4 points in constant functions, or in code that constants switch off, are not counted
            note: lines: 89.0% by the design's own bench alone, which is what binds at a release
            note: branches: 84.4% by the design's own bench alone, which is what binds at a release
    PASS  grid         7 of 7 items passed, 252 s
    PASS  electrical   19 of 19 items passed, 265 s
    PASS  parasitics   3 of 3 items passed, 268 s
    PASS  slack        39 of 39 items passed, 270 s
    PASS  corners      12 of 12 items passed, 270 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS  exceptions   3 of 3 items passed, 386 s
    PASS  clocks       16 of 16 items passed, 386 s
    PASS  constrained  19 of 19 items passed, 386 s
            note: timed by set_max_delay alone, with no port budget: axi_aresetn, rst_n
    PASS  sdc          21 of 21 items passed, 387 s
    PASS  rtl          6 of 6 items passed, 450 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 5 more
    PASS  macros       11 of 11 items passed, 491 s
    PASS  gatesim      22 of 22 items passed, 519 s
    PASS  power        4 of 4 items passed, 540 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  routing      6 of 6 items passed, 740 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  lvs          11 of 11 items passed, 825 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x16_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
    PASS  ir           2 of 2 items passed, 828 s
            note: static, with ideal supplies: VDD at the 264 points of power.sources; VSS at the 270 points of power.sources
    PASS  mutants      2 of 2 items passed, 1072 s
            note: all: 80.0% by the design's own bench alone, which is what binds at a release
            note: control: 80.0% by the design's own bench alone, which is what binds at a release
    PASS  drc          3 of 3 items passed, 2469 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x16_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared

The ECO level passed the same checks and frozen (4 of 4: ports, pins, pin
order and outline against the frozen level), with corners at 17 items, since
its corners carry the updated kit's views; its DRC took 2,533 s. Its
sign-off figures of the frozen check were 9,987 cells added, 4,568 removed,
720 resized and 292 moved, and 21,692 nets rerouted. The ECO's own share
check counts 550 added and 720 resized cells, 3.22% of the 39,470 placed
instances of the frozen level; the 292 moved cells are resized cells that
the ECO legalized around their larger size.

The own checks that ``make signoff`` runs before the sign-off gave these
lines (one of each kind shown; the scan shift, four-state reset and
fault-model netlist runs ran on both routed netlists):

.. code-block:: text

    Check: core 1664.64 x 1190.70 um, aspect 1.398, utilization 53.8%
    Check: 1056 spare cells in 48 islands
    Check: build/vsb_sync/3_cts.odb has both clock pins of each of its 7 macros on one net
    Check: build/vsb_sync_eco/final.odb has both clock pins of each of its 7 macros on one net
    XCHECK PASS: 39373 clk cycles checked, 4 ted_valid, 4 sync_seg, 1 sync_field, 1 estimate beats, 4 reads, 2 writes
    ECO share: PASS: share 3.22% = 1,270 changed of 39,470 frozen placed instances (removed 0, added 550, resized 720, moved 0); ...
    ECO spares: PASS: 1056 spare cells against 1056 frozen, 0 changed (3.4 s)
    SCAN SHIFT PASS: 10 chains, 6109 flops, 1076 shifts, every flop as predicted 27 times
    MBIST FAULT PASS: no fault, test passed, 13848 cycles
    MBIST FAULT PASS: coupling hist1 address 300 bit 17 found, record macro 5 address 301 element 1 operation 0 pattern 0, 4 failures, 13848 cycles
    mbist_faults: 49 passed, 0 failed in 29 s
    LOOPS PASS

The bad cases of the macro clock check, the fault-model test, the scan
description, the loop check, the ring step, the base-layer check and the
clock insertion check each failed as they must and named their fault.

3 Release 1.3 against 1.4
=========================

The figures of both levels from this run and from r20 (release 1.3) are
given in the following table. Slack in ns, setup at the slow corner and hold
at the fast corner; power at the typical corner on the workload.

=============================== ============ ============ ============ ============
Figure                          1.3          1.4          1.3 ECO      1.4 ECO
=============================== ============ ============ ============ ============
setup, func                     +1.280       +1.247       +1.156       +1.059
hold, func                      +0.089       +0.067       +0.092       +0.065
setup, shift                    +13.528      +11.626      +10.608      +9.841
hold, shift                     +0.089       +0.067       +0.092       +0.075
setup with crosstalk            +0.821       +0.979       +0.186       +0.023
hold with crosstalk             +0.051       +0.048       +0.046       +0.049
BIST broadcast, compare setup   n/a          +3.598,      n/a          +3.254,
with crosstalk                               +2.379                    +2.408
power on the workload (mW)      11.697       11.795       11.905       12.000
sweep window power (mW)         32.96        33.49        33.53        34.05
memory test power (mW)          n/a          24.50        n/a          24.68
static IR drop                  0.031%       0.027%       0.035%       0.029%
supply current over DC limit    0.136        0.127        0.104        0.116
synthesized cells               31,303       32,321       29,953       31,131
registers                       5,944        6,109        5,944        6,109
placed cells without fill       37,886       39,463       43,319       44,882
standard-cell area (um2)        695,737      724,686      737,418      767,547
starting utilization            52.8%        53.8%        the same     the same
spare cells                     1,056        1,056        1,056        1,056
wire rings                      0            0            0            0
DRC markers, LVS                0, clean     0, clean     0, clean     0, clean
estimate, timing error latency  47,196, 6    47,196, 6    same RTL     same RTL
clk mean insertion at slow      1.595        1.841        1.632        1.883
ECO share of changed instances                            2.66%        3.22%
coverage, lines and branches    97.7, 95.6%  97.3, 95.5%  the same     the same
mutants caught                  27 of 30     26 of 30     the same     the same
=============================== ============ ============ ============ ============

The supply current is the worst ratio in the sweep window's own currents at
the typical corner; at the fast corner it is 0.142 and 0.129, and with the
workload's currents scaled to release 1.1's window power 0.292 and 0.246.
Setup with crosstalk is the worst of both modes at the slow and typical
corners, and hold with crosstalk that at the fast and typical corners. The
memory test's cells lower setup without crosstalk and the shift setup (a
port path from rst_n through the detector reset's test-mode selection into
a clock gate's enable). Every release 1.3 target still holds: SIGNOFF PASS
of both levels, no negative slack with or without crosstalk in either mode
at any corner, the power goals (15.5 and 15.7 mW), 0 banned cells, an ECO
share under 5%, the 1,056 spares unchanged by the ECO, and the pin order of
doc/pin_order.csv.

4 Older releases
================

Releases 1.3 (83702b5), 1.2 (e40dbf9), 1.1 (672b978) and 1.0 (129adab) were
built again from clean clones at their commits with ``make finish gds eco``
(144 to 201 s each). The DEFs of releases 1.3 and 1.2 equal those of r20 and
r18 byte for byte at both levels. Releases 1.1 and 1.0 gave 683,303 and
683,866 um2 of cell area at the frozen level, as their records r14 and r11
give. Their sign-off was not run again.

5 Metal-only ECO test and what was not run
==========================================

The metal-only ECO test change, mapped onto the ECO level of this run
(runs/r21 section 7), passed ``make meco-check`` on the development build
with the same DEF (each sign-off check a run of its own):

.. code-block:: text

    BASE LAYERS PASS: 10 layers equal (40.4 s)
    EQUIVALENCE PASS: the metal-only ECO netlist equals the patched RTL
    UNCHANGED RTL PASS: not proved equal (exit 2); the points left rest only on the new spare_15_sdfrbpq_1_0
    PASS  frozen       6 of 6 items passed, 87 s
    PASS  slack        39 of 39 items passed, 160 s
    PASS  lvs          11 of 11 items passed, 690 s
    PASS  drc          3 of 3 items passed, 2473 s
    PASS  equiv        6 of 6 items passed, 28 s

The crosstalk report was not run on the changed database. The power windows
other than the sweep window and the memory test (the tracking window and the
field average of r13) were not run again. Metal density was not checked, as
in the earlier releases.
