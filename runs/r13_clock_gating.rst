=========================================
r13 Clock gating and the reset tree
=========================================

Release 1.1 gates every register group of both clocks that holds its value in
most cycles (doc/spec.rst section 9.5) and builds the core reset as a tree.
This record compares it with release 1.0 (runs/r12). The frozen level was
rebuilt with ``make gds`` at eight threads and signed off whole in the
checkout, at commit 133dc09, whose design inputs equal those of release 1.1.
Every check passed but ``record``, which compares the figures with
runs/signoff.csv of release 1.0 (power 11.665 against 19.35 mW, setup
+1.550 against +1.207 ns, excepted endpoints 4,906 against 4,886). The ECO
ran on that routed level (``make eco eco-handoff``), with its own checks. Its
whole sign-off is that of the release run (runs/r14). Power of the ECO level
and of the windows ran with ``--only power`` and their own configurations, as
in r12.

1 Changes
=========

The RTL adds 29 gates (27 on clk, 2 on axi_aclk) over 1,381 flops and eight
new flops (read_issued_q in each SRAM wrapper, subtract_clock_on_q), and
changes no function. Two review findings shaped it (doc/design_review.rst).
A gate that stays closed through a reset leaves its registers uncleared when
the reset is low from power-up, so every new gate's test enable is scan_en |
~rst_n (C12, C13). Groups whose enable is their exact load condition have no
condition of their own, so that no branch is left that no cycle can take. With
the conditions kept, branch coverage fell from 95.2% to 92.9%, since the else
arm of each such condition could no longer be reached. It is 95.6% now, with
the same uncovered set as release 1.0.

The flow changed in three places. The core reset is built as a tree of
clusters of eight by location, four levels deep, and kept from later repairs
(flow/reset_tree.tcl). The pins are placed from doc/pin_order.csv, because
place_pins moved them for the new netlist. The SRAM clock step follows
buffers behind A_DOUT[0] to the read register, since the repair put one
there on one build and the step stopped.

2 Power by group
================

The figures are sign-off's power at the typical corner on test=workload
(mW). The field average weights the sweep and tracking windows by a field of
2,864,576 cycles (r12). Both levels meet their goals (15.5 and 15.7 mW) on
the whole workload with about 3.8 mW to spare. The sweep falls least, since
the lanes, echo_pick and ghost_sub were gated in release 1.0 already and do
the work of the sweep.

=================== ========= ========= ========= ========= ========= =========
Figure              1.0       1.1       1.0 ECO   1.1 ECO   Change    Change
                    frozen    frozen    level     level     frozen    ECO
=================== ========= ========= ========= ========= ========= =========
whole workload      19.35     11.67     19.63     11.87     -39.7%    -39.5%
  clock             5.41      3.47      5.55      3.57
  sequential        11.89     6.23      11.89     6.24
  combinational     0.99      0.91      1.13      1.00
  macro             1.06      1.06      1.06      1.06
  leakage           0.009     0.009     0.010     0.010
sweep window        40.08     33.09     40.73     33.68     -17.4%    -17.3%
tracking            12.82     4.93      13.00     5.04      -61.5%    -61.2%
field average       13.20     5.33      13.39     5.44      -59.6%    -59.4%
=================== ========= ========= ========= ========= ========= =========

3 Power by unit
===============

``make power-units`` gives the frozen level's units (mW on the whole workload,
flops and clock buffers by the unit in their names).

The table gives release 1.0 against release 1.1 (flop counts of 1.1; the
buffers are those of the tree below each unit's own gates).

============================ ====== ========= ========= ==================
Unit                         Flops  1.0 mW    1.1 mW    Tree below gates
============================ ====== ========= ========= ==================
lane_array (gated in 1.0)    3,386  5.30      5.25      567, now 547 buf
free clk tree                       3.72      1.61      345, now 103 buf
seg_corr                     381    1.83      0.92      6 gates, 57 buf
sweep_seq own registers      300    1.72      0.58      6 gates, 238 buf
other logic and buffers             1.15      1.04
regs                         199    1.01      0.06      3 gates, 30 buf
hist0, hist1 (with SRAM)     66     1.23      0.97      2 gates, 12 buf
lane_feed with ref_gen       101    0.51      0.18      1 gate, 19 buf
est_out                      99     0.50      0.01      1 gate, 17 buf
echo_pick (gated in 1.0)     544    0.49      0.48
capture                      103    0.47      0.08      2 gates, 17 buf
field_sync                   93     0.43      0.12      3 gates, 15 buf
acc_bank0..3, prof           101    0.57      0.23      5 gates, 23 buf
axil_slave, axi_aclk tree    88     0.34      0.06      2 gates, 13 buf
ghost_sub (gated in 1.0)     479    0.08      0.08
reset synchronizers          4      0.02      0.02
total                        5,944  19.35     11.67
============================ ====== ========= ========= ==================

The flops outside the lanes, echo_pick and ghost_sub took 7.2 mW and now
take 1.6 mW, and the free tree's buffers fall from 3.7 to 1.6 mW. What is
left follows the work: the lanes during the sweep (5.2 mW of the workload's
average), the SRAM reads of hist1 and the sample path of seg_corr, which
takes one sample in 5.5 cycles.

4 Clock trees
=============

``make clock-levels`` counts, on each final database, the gates and buffers
of both trees and the cells in series from the clock pin to each sink.

============ ====== ======== ====== =========================================
Level        Gates  Buffers  Sinks  Sinks by cells in series
============ ====== ======== ====== =========================================
1.0 clk      8      1,072    5,854  10: 1,484, 11: 4,362, 5 to 7: 7
1.1 clk      35     1,085    5,862  12: 5,203, 13: 651, 7 to 9: 7
1.0 axi_aclk 0      27       91     15: 90
1.1 axi_aclk 2      33       91     19: 90
============ ====== ======== ====== =========================================

The sinks are the flops' and SRAMs' clock pins (the one sink at level 0 is
the clock port's own input). The new gates add one cell to most paths, and
their subtrees one more, so most sinks sit behind 12 cells against 10 or 11
before. The ECO changes no clock cell, and both levels give the same counts.
The free clk tree (the buffers above the gates and of the ungated flops) has
103 buffers instead of 345.

5 Timing
========

The frozen level meets every timing check of sign-off (slack in ns, slow
corner for setup and recovery, fast corner for hold).

================================ ============ ============ ===========================
Figure                           Release 1.0  Release 1.1  Where
================================ ============ ============ ===========================
setup, func                      +1.207       +1.550       smp_data[9] to smp_data_q
hold, func                       +0.058       +0.072       prof_write_data to prof
setup, shift                     +10.892      +13.967      rst_n to a gate's test enable
hold, shift                      +0.075       +0.085       axil_awaddr to request_address
recovery, clk reset              +2.879       +5.664       stage2_n to the lane array
reset, stage2_n to flop          4.79         2.06         same path
reset buffers in series          22           8            flow's final stage log
gate enables, worst              none listed  +3.967       flow's final report
================================ ============ ============ ===========================

The gate enables are timed as setup to each gate's GATE pin, against the
gate's own clock, which arrives earlier than that of its registers by the
delay of the subtree below it. The worst of the 37 gates keeps 3.97 ns
(flow's final report at the slow corner, file final_ends.txt, group "clock
gate enables"). The slowest enables are those of the axi_aclk gates, whose
period is twice that of clk. In shift mode the reset pin now reaches the new
gates' test enables through the scan bypass of the reset synchronizer, with
14 ns to spare at 25 MHz.

The reset tree has 338 buffers in four levels, and the repair buffers the
long net from the bypass mux to the tree's top. The path from the synchronizer to the lane array's stage
registers, which crossed the die through 22 buffers in a chain, now passes 8,
and its recovery slack rose from +2.88 to +5.66 ns.

6 ECO level
===========

The ECO ran on the rebuilt frozen level as in release 1.0. The swap replaced
4,725 banned cells (4,250 sg13g2_a22oi_1 and 475 sg13g2_a221oi_1), the repair
added 236 buffers and resized 110 cells, and one cell moved. The own checks
gave:

.. code-block:: text

    ECO banned cells: PASS: banned instances 0 in final.def (116,238 components), 0 in final.v (116,238 cells)
    ECO share: PASS: share 0.95% = 346 changed of 36,463 frozen placed instances (removed 0, added 236, resized 110, moved 0)
    ECO macros: PASS: 7 macros against 7 frozen

The flow's extracted timing of the ECO level gave +1.200 ns of setup at the
slow corner and +0.083 ns of hold at the fast corner in functional mode, and
+10.078 and +0.083 ns in shift mode. Its power on the workload is 11.87 mW (goal 15.7 mW),
0.20 mW above the frozen level's, mostly in the replacement cells and the
updated wire capacitance.

7 Metal density
===============

The kit's density rules (``run_drc.py --density_only``, as in runs/r08) ran
on the GDS of both levels of release 1.0 (runs/r11's build) and of release
1.1 (this build, whose layout equals the release run's). Each run took about
10 minutes. All four failed on the same 12 minimum rules as in r08 (AFil.g,
M1.j to M5.j, M2Fil.h to M5Fil.h, TM1.c and TM2.c), as a block without fill
must, and broke no maximum. The global densities are given in the following
table (%).

========== ========== ========== ========== ==========
Layer      1.0        1.0 ECO    1.1        1.1 ECO
========== ========== ========== ========== ==========
Activ      33.24      33.25      33.31      33.31
GatPoly    23.51      22.93      23.57      23.00
Metal1     27.20      27.70      27.20      27.69
Metal2     13.04      13.32      13.12      13.46
Metal3     15.35      15.66      15.06      15.38
Metal4     12.82      12.83      12.98      12.93
Metal5     5.54       5.59       5.70       5.69
TopMetal1  7.95       7.95       7.95       7.95
========== ========== ========== ========== ==========

``scripts/fill_room.py`` at a fill distance of 1.0 um, as in the fill note of
the integration notes (section 10), gave at least 29.1% in every 800 um window
of Metal1 to Metal5 on both ECO levels and on the 1.1 frozen level (lowest
Metal2, 29.12% on the 1.1 ECO level), above the windows' 25% minimum, as
for the frozen level of release 1.0 in r08. The fill note therefore holds for
both levels.

8 Not checked
=============

The ECO level's whole sign-off ran only in the release run (runs/r14), not
on this build. The windows were run on the frozen and ECO levels of this
build, and the whole workload's power of the ECO level with ``--only power``.
The share of enable cycles in section 9.5 of the specification is an estimate
from release 1.0's activity, and was not measured on the gated design. Power
with est_ready held low (design review C14) was not run, since the locked
bench has no such run. The four survivors of the mutant run in release 1.0
are now three (27 of 30 caught, and 20 of 20 in control logic), listed by
sign-off (sweep_seq.sv:292, axil_slave.sv:166,
field_sync.sv:247); the bars (26 of 30, 14 of 20) are met.
