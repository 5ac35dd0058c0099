==========================
r18 Release 1.2 sign-off
==========================

``make signoff`` ran once on a clean clone of commit e40dbf9, placed beside
the locked files so that the lock check compared them, with its build folder
a link to an empty folder. It rebuilt both levels from the RTL to GDS with
their hand-off views, took the kit update and the ECO, ran the own checks on
both levels and then the whole sign-off of each level with ``--record``. It
ended with exit 0 after 92 minutes. The builds and own checks took about 5
minutes; each level's sign-off took about as long as its DRC check (46
minutes for the frozen level, 41 for the ECO level), which runs beside the
other checks and spends most of its time in the deck's single-threaded extra
rules. The run's ``runs/signoff.csv``, layout
pictures and spare picture are those now committed, and ``doc/pin_order.csv``
was written again unchanged.

The frozen and ECO DEFs of this run are byte for byte those of the
development builds of r16 and r17, so the metal-only ECO test of r17 started
from this release's ECO level.

1 Verdicts
==========

.. code-block:: text

    SIGNOFF PASS vsb_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS vsb_sync_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The check lines of the frozen level, with the notes that say what a check
left out:

.. code-block:: text

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    7 of 7 items passed, 34 s
    PASS  placement    3 of 3 items passed, 39 s
    PASS  grid         7 of 7 items passed, 62 s
    PASS  antenna      1 of 1 items passed, 66 s
    PASS  crossings    4 of 4 items passed, 98 s
    PASS  equiv        6 of 6 items passed, 128 s
            note: compared only with scan_en = 0, test_mode = 0
    PASS  bench        15 of 15 items passed, 139 s
    PASS  macros       11 of 11 items passed, 143 s
    PASS  parasitics   3 of 3 items passed, 158 s
    PASS  electrical   19 of 19 items passed, 162 s
    PASS  corners      12 of 12 items passed, 164 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS  slack        39 of 39 items passed, 164 s
    PASS  coverage     3 of 3 items passed, 180 s
    PASS  constrained  19 of 19 items passed, 285 s
    PASS  clocks       16 of 16 items passed, 286 s
    PASS  exceptions   3 of 3 items passed, 286 s
    PASS  sdc          21 of 21 items passed, 287 s
    PASS  rtl          6 of 6 items passed, 421 s
    PASS  power        4 of 4 items passed, 617 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  gatesim      22 of 22 items passed, 628 s
    PASS  routing      6 of 6 items passed, 703 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
    PASS  ir           2 of 2 items passed, 827 s
    PASS  lvs          11 of 11 items passed, 1018 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x16_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
    PASS  mutants      2 of 2 items passed, 1053 s
    PASS  drc          3 of 3 items passed, 2774 s
            note: density was not checked
    PASS  goals        4 of 4 items passed, 0 s

The ECO level passed the same checks and frozen (4 of 4: ports, pins, pin
order and outline against the frozen level), with corners at 17 items, since
its corners carry the updated kit's views. Its sign-off figures of the frozen
check were 10,011 cells added, 4,738 removed, 110 resized and 0 moved, and
20,901 nets rerouted; the added and removed cells are the banned cells'
replacements and the repair buffers, which the ECO's own share check counts
as the specification says (below).

2 Own checks
============

The own checks that ``make signoff`` runs before the sign-off gave these
lines (one of each kind shown; the scan shift and four-state reset ran on
both routed netlists):

.. code-block:: text

    Check: core 1664.64 x 1190.70 um, aspect 1.398, utilization 52.8%
    Check: 1056 spare cells in 48 islands
    Check: build/vsb_sync/2_place.odb meets the floorplan and scan targets
    XCHECK PASS: 39373 clk cycles checked, 4 ted_valid, 4 sync_seg, 1 sync_field, 1 estimate beats, 4 reads, 2 writes
    Kit update: PASS: Liberty 3 corners, 237 cells kept unchanged; 2505 capacitance values checked (14 LEF, 7 layer RC, 1242 rule rows); ...
    ECO banned cells: PASS: banned instances 0 in final.def (116,520 components), 0 in final.v (116,520 cells)
    ECO share: PASS: share 0.90% = 334 changed of 37,011 frozen placed instances (removed 0, added 224, resized 110, moved 0); ...
    ECO macros: PASS: 7 macros against 7 frozen (1.8 s)
    ECO spares: PASS: 1056 spare cells against 1056 frozen, 0 changed (2.0 s)
    SCAN SHIFT PASS: 10 chains, 1076 shifts
    LOOPS: 0 loops on 0 of 36348 routed nets    LOOPS PASS
    LOOPS: 0 loops on 0 of 41621 routed nets    LOOPS PASS
    CLOCK LATENCY PASS: build/vsb_sync/reports/clock_latency.txt, build/vsb_sync/reports/clock_latency.csv
    CLOCK LATENCY PASS: build/vsb_sync_eco/reports/clock_latency.txt, build/vsb_sync_eco/reports/clock_latency.csv

The bad cases of the loop check, the ring step, the base-layer check and the
clock insertion check each failed as they must and named their fault
(``loops-case``, ``rings-case``, ``base-layers-case``, ``clock-latency-case``).
The clock insertion tables of this run are those of r16 and of the
integration notes, to the digit.

3 Release 1.1 against 1.2
=========================

The figures of both levels from this run and from r14 (release 1.1) are
given in the following table. Slack in ns, setup at the slow corner and hold
at the fast corner; power at the typical corner on the workload.

=============================== ============ ============ ============ ============
Figure                          1.1          1.2          1.1 ECO      1.2 ECO
=============================== ============ ============ ============ ============
setup, func                     +1.550       +1.295       +1.293       +1.219
hold, func                      +0.072       +0.053       +0.078       +0.057
setup, shift                    +13.967      +13.524      +11.224      +10.102
hold, shift                     +0.085       +0.053       +0.079       +0.057
power on the workload (mW)      11.665       11.667       11.869       11.867
leakage (mW)                    0.0094       0.0093       0.0100       0.0099
static IR drop                  0.028%       0.033%       0.031%       0.036%
synthesized cells               31,303       31,303       29,953       29,953
placed cells without fill       36,456       37,004       41,749       42,277
spare cells                     none         1,056        none         1,056
standard-cell area (um2)        683,303      688,109      720,769      725,455
utilization, routed             55.7%        55.9%        57.6%        57.8%
wire rings                      2            0            2            0
DRC markers, LVS                0, clean     0, clean     0, clean     0, clean
estimate, timing error latency  47,196, 6    47,196, 6    same RTL     same RTL
coverage lines, branches        97.7, 95.6%  97.7, 95.6%  same         same
mutants caught, control         27/30, 20/20 27/30, 20/20 same         same
clk arrival at slow (sign-off)  1.975        1.582        2.044        1.617
axi_aclk after clk at slow      +0.160       +0.032       +0.117       +0.015
ECO share of changed instances                            0.95%        0.90%
=============================== ============ ============ ============ ============

Every limit of release 1.1 holds: setup and hold in both modes at their
corners, the port budgets (sdc, slack and clocks pass), the 54,900- and
9-cycle latencies, the cells, the outline and pin order, IR drop, DRC and
LVS, the chains, the four-state reset and the power goals (at most 15.5 and
15.7 mW). Setup at the frozen level is 0.255 ns lower and hold 0.019 ns
lower than in release 1.1: the spares are fixed before the timing-driven
placement, which then places the logic around them (r15). The spares add
leakage only; the workload's power moved by less than 0.01 mW. The
utilization of release 1.1's ECO level (57.6%) is taken from its placed area
over the same core, since r14 does not list it.

4 Not run
=========

The power windows (``make power-windows``) and the metal density rules were
not run again in this release. The metal-only ECO's checks are not part of
``make signoff`` and ran beside it (r17).
