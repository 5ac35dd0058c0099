=========================
r26 Release 1.6 sign-off
=========================

``make signoff`` ran once on a clean clone of commit 6bcf673 placed beside
the locked files, so that the lock check compared them, with an empty home
folder and its build folder a link to an empty folder. It rebuilt both
levels from the RTL to GDS with their hand-off views, took the kit update
and the ECO, ran the own checks on both levels, then the whole sign-off of
each level with ``--release``, and last the crosstalk and electromigration
reports of both levels with their bad cases and the EM of the memory test
window. The test work that this release holds is recorded in runs/r25.

1 The run
=========

It ended with exit 0 after 57 minutes. Both levels passed at the release
bars, as the following lines of the run show.

.. code-block:: text

    SIGNOFF PASS vsb_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vsb_sync_eco: 31 passed; not applicable: rebuilt, levels, faults
    CROSSTALK PASS: vsb_sync, 2 modes at 3 corners, no negative slack with crosstalk
    CROSSTALK PASS: vsb_sync_eco, 2 modes at 3 corners, no negative slack with crosstalk
    EM PASS: 1880692 rows of 4 cases within their limits, worst ratio 0.2310 on Metal1 VSS at (974.40, 657.72) (sweep estimate)
    EM PASS: 1965012 rows of 4 cases within their limits, worst ratio 0.2418 on Metal1 VSS at (974.40, 657.72) (sweep estimate)
    EM CASES PASS
    EM PASS: 940346 rows of 2 cases within their limits, worst ratio 0.1045 on Metal1 VSS at (1501.56, 990.51) (memory test fast)
    EM PASS: 982506 rows of 2 cases within their limits, worst ratio 0.1170 on Metal1 VDD at (715.11, 1031.77) (memory test fast)

The check lines of the frozen level (notes left out) are the following. The
ECO level passed the same checks and frozen (4 of 4: ports, pins, pin order
and outline, 0 changes each), with corners at 17 items.

.. code-block:: text

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  placement    3 of 3 items passed, 17 s
    PASS  structure    7 of 7 items passed, 23 s
    PASS  antenna      1 of 1 items passed, 38 s
    PASS  grid         7 of 7 items passed, 42 s
    PASS  crossings    4 of 4 items passed, 50 s
    PASS  equiv        6 of 6 items passed, 78 s
    PASS  parasitics   3 of 3 items passed, 83 s
    PASS  electrical   19 of 19 items passed, 86 s
    PASS  corners      12 of 12 items passed, 86 s
    PASS  bench        16 of 16 items passed, 89 s
    PASS  slack        39 of 39 items passed, 89 s
    PASS  macros       11 of 11 items passed, 111 s
    PASS  coverage     3 of 3 items passed, 126 s
    PASS  clocks       16 of 16 items passed, 137 s
    PASS  constrained  19 of 19 items passed, 137 s
    PASS  exceptions   3 of 3 items passed, 140 s
    PASS  sdc          21 of 21 items passed, 140 s
    PASS  rtl          6 of 6 items passed, 186 s
    PASS  power        4 of 4 items passed, 284 s
    PASS  routing      6 of 6 items passed, 299 s
    PASS  gatesim      24 of 24 items passed, 370 s
    PASS  drc          3 of 3 items passed, 397 s
    PASS  lvs          11 of 11 items passed, 398 s
    PASS  ir           2 of 2 items passed, 408 s
    PASS  mutants      2 of 2 items passed, 526 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s

At a release the record check compares the main figures with
runs/signoff.csv, and every one of the 20 figures of each level equalled its
recorded value. Coverage and mutants count the testbench alone. The
figures that the release bars judge are given in the following table.

=============================== ============ ============ ==============
Figure                          vsb_sync     vsb_sync_eco bar
=============================== ============ ============ ==============
lines                           97.35%       97.35%       90%
branches                        95.69%       95.69%       90%
mutants, all                    26 of 30     26 of 30     85% (26)
mutants, control logic          20 of 20     20 of 20     70% (14)
rtl_simulation_s, twelve runs   30.2 s       33.4 s       40 s
gatesim items                   24 of 24     24 of 24     every run
open rows in tb/pending         0            0            none
=============================== ============ ============ ==============

The four surviving mutants are those of release 1.5 (runs/r25 section 4).
Gate simulation ran ``+test=mbist`` with the other eleven runs on the
synthesized and final netlists of each level from three random starts and
all ones, with the kit's SRAM models, and every run passed. At the release
the DRC check gave a new note, that the kit's extra rules were not run for a
release of over 10,000 cells; density was not checked, as before.

The own checks that ``make signoff`` runs before the sign-off gave the same
lines as in release 1.5 (runs/r24 section 1), among them these:

.. code-block:: text

    Check: core 1664.64 x 1190.70 um, aspect 1.398, utilization 53.7%
    Check: build/vsb_sync/final.def keeps all 239 held drivers at drive 2 or more, each net with LONG_NET_NDR
    Check: build/vsb_sync_eco/final.odb keeps all 239 held drivers at drive 2 or more, each net with LONG_NET_NDR
    ECO share: PASS: share 0.80% = 316 changed of 39,284 frozen placed instances (removed 0, added 198, resized 118, moved 0); ...
    ECO spares: PASS: 1056 spare cells against 1056 frozen, 0 changed (1.1 s)
    SCAN SHIFT PASS: 10 chains, 6111 flops, 1076 shifts, every flop as predicted 27 times
    mbist_faults: 49 passed, 0 failed in 13 s
    LOOPS PASS

1.1 Two runs that stopped
-------------------------

Two earlier starts of the release run stopped at the frozen level's
sign-off, after the build and own checks (about 11 and 20 minutes).

- At commit 45fb186 ``make signoff`` called sign-off with ``--release
  --record``, which the command refuses: "CI and releases compare figures
  with the record; write it in a run of your own". ``make signoff`` now runs
  ``--release`` alone (commit 8c197e7), so a release run compares the
  figures with the record and does not write it.
- At commit 8c197e7 the record check failed on one item: "3 figures are not
  in runs/signoff.csv (--record writes them): bench_mbist_cycles,
  bench_mbist_end_ns, bench_mbist_start_ns". These are the figures that the
  new run prints. Sign-off's bench check with ``--record`` at both levels
  added them (commit 6bcf673), with the other figures unchanged. The other
  29 checks of that run passed, and its 17 recorded figures equalled the
  record.

2 Release 1.5 against 1.6
=========================

The RTL, constraints and flow are those of release 1.5, and both final DEFs
of this run are byte for byte those of a clean clone of release 1.5
(6a6e7a9) built with ``make finish gds eco`` beside it (md5 10f634ad... for
the frozen level and abc8b610... for the ECO level). The GDS files differ in
their bytes, as each merge writes its own date. Every figure was measured
again and equals release 1.5's (runs/r24 section 3) to the digits given
there. The main ones are given in the following table (slack in ns, setup at
slow and hold at fast, power at the typical corner).

=============================== ============ ============ ============ ============
Figure                          1.5          1.6          1.5 ECO      1.6 ECO
=============================== ============ ============ ============ ============
setup, func                     +1.495       +1.495       +1.205       +1.205
hold, func                      +0.095       +0.095       +0.100       +0.100
setup, shift (crosstalk off)    +11.824      +11.824      +9.732       +9.731
setup with crosstalk            +1.038       +1.038       +0.604       +0.604
hold with crosstalk             +0.050       +0.050       +0.050       +0.050
axi_aclk mean less clk's, slow  0.000        0.000        -0.001       -0.001
clk mean insertion at slow      1.324        1.324        1.366        1.366
held long-net drivers           239          239          239          239
power on the workload (mW)      11.317       11.317       11.519       11.519
sweep window power (mW)         31.96        31.957       32.54        32.537
memory test power (mW)          24.24        24.244       24.38        24.379
static IR drop                  0.034%       0.034%       0.035%       0.035%
IR drop in the memory test      0.040%       0.040%       0.045%       0.045%
supply current over DC limit    0.105        0.105        0.107        0.107
synthesized cells               32,334       32,334       31,065       31,065
standard-cell area (um2)        718,856      718,856      756,819      756,819
ECO share                                                 0.80%        0.80%
coverage, lines and branches    97.4, 95.7%  97.4, 95.7%  the same     the same
                                (two         (testbench
                                benches)     alone)
=============================== ============ ============ ============ ============

The shift setup of the ECO level reads +9.731 in the crosstalk report's
session without crosstalk and +9.732 in sign-off, a calibration difference
of -1.7 ps. The crosstalk report's summary lines are those of release 1.5,
and all 24 calibration lines of both levels lie within 2 ps of sign-off.
The clock insertion tables of the integration notes (sections 2.1 and 11)
are unchanged.

3 Memory test window
====================

The memory test's power, IR drop and EM now come from the case mbist_pass of
``+test=mbist``, and they equal release 1.5's, which came from the separate
bench: 24.244 and 24.379 mW at the typical corner, 30.314 and 30.463 mW at
the fast corner, 0.040% and 0.045% of IR drop, worst EM ratio 0.1045 and
0.1170 on Metal1 at the fast corner (frozen, ECO).

4 Older releases
================

Releases 1.5 (6a6e7a9), 1.4 (4f81f7b), 1.3 (83702b5), 1.2 (e40dbf9), 1.1
(672b978) and 1.0 (129adab) were built again from clean clones at their
commits with ``make finish gds eco``, one after another at low priority
before this run (80 to 128 s each, each with exit 0 and both levels' GDS
written). The standard cells of their final DEFs, counted without fill
against the cell LEF, give the placed cells and areas that their records
give at both levels, as the following table shows.

=========== ==================== ====================
Release     frozen               ECO
=========== ==================== ====================
1.5         39,277, 718,856 um2  44,637, 756,819 um2
1.4         39,463, 724,686 um2  44,882, 767,547 um2
1.3         37,886, 695,737 um2  43,319, 737,418 um2
1.2         37,004, 688,109 um2  42,277, 725,455 um2
1.1         36,456, 683,303 um2  41,749, 720,769 um2
1.0         37,715, 683,866 um2  43,090, 722,412 um2
=========== ==================== ====================

Their sign-off was not run again. Release 1.5's final DEFs are compared
with this run's in section 2. Those of the older releases were not compared
byte for byte with earlier builds, which are not kept.

5 Not run
=========

- The metal-only ECO test (``make meco meco-check``), whose inputs are
  those of release 1.5, where it passed (runs/r24 section 5).
- The crosstalk report on the metal-only test change, the tracking window
  and field average of the workload's power, and metal density, as in
  release 1.5.
- The kit's extra DRC rules, which sign-off leaves out at a release of over
  10,000 cells (section 1).
- ``make mbist-bench-case`` is not part of ``make signoff``. It ran in CI
  on the same commit, where every bad case failed as it must (runs/r25
  section 2).
