=========================================
r12 Power of release 1.0
=========================================

Release 1.0 was never worked on for power. This record gives its power from
the sign-off runs of r11 (a clean clone of commit 129adab, whose design inputs
equal those of 6a540da), before any change for release 1.1. The whole
workload's figures are those of r11's whole runs. The two windows were run
afterwards on the same build, each with ``--only power``, its own ``--out``
and its own configuration (``signoff/vsb_sync_sweep.toml``,
``signoff/vsb_sync_tracking.toml`` and the two of the ECO level), which add
only a ``[power]`` window to the level's configuration. The signed-off figure
stays the whole workload's.

1 Windows
=========

``make power-windows`` builds the locked bench under a small wrapper
(``tests/power_windows_tb.sv``) with the options, seed and clock of the power
check's activity run, and prints the times at the ports. Its run ends at
1,499,350.635 ns, the power check's ``workload_ns``, so both runs follow the
same timeline. The simulator's own build ended 35 us later, since its random
sequence differs from that of the activity run (section 4).

================== ================ ===================================================
Window             ns               Events
================== ================ ===================================================
whole workload     0 to 1,499,351   reset, bring-up, acquisition, one field, tracking
sweep              1,098,564 to     sync_field strobe to the estimate's last beat
                   1,437,639        (339,075 ns, 40,151 cycles)
tracking           1,437,639 to     last beat to the run's end, segment and field
                   1,499,351        locked, engine idle (61,711 ns, 7,307 cycles)
================== ================ ===================================================

The tracking window is 0.8 of a segment long and holds no segment strobe, so
the segment-end work of seg_corr (peak search result and timing error, one
cycle in 9,152) is missing from it. That work changes a few registers once a
segment and is not expected to move the figure.

2 Power by group
================

The groups are sign-off's figures at the typical corner (mW).

================== ========= ======== ========== ======== ======== ========== ========
Run                Total     Clock    Sequential Combin.  Macro    Leakage    Energy
================== ========= ======== ========== ======== ======== ========== ========
vsb_sync whole     19.35     5.41     11.89      0.99     1.06     0.009      29,012 nJ
vsb_sync sweep     40.08     10.21    25.47      3.09     1.32     0.009      13,591 nJ
vsb_sync tracking  12.82     4.01     7.58       0.43     0.81     0.009      791 nJ
eco whole          19.63     5.55     11.89      1.13     1.06     0.010      29,426 nJ
eco sweep          40.73     10.47    25.50      3.44     1.32     0.010      13,812 nJ
eco tracking       13.00     4.12     7.56       0.51     0.81     0.010      802 nJ
================== ========= ======== ========== ======== ======== ========== ========

A field of 313 segments lasts 2,864,576 cycles (24,191,344 ns at 8.445 ns),
of which the sweep takes 339,075 ns and tracking the rest. Weighted by these
times, the field's average is 13.20 mW at vsb_sync and 13.39 mW at
vsb_sync_eco. The whole workload reads higher (19.35 mW) because the sweep
takes 23% of it against 1.4% of a field.

3 Power by unit
===============

``make power-units`` (``scripts/power_units.py``) groups the instances of
``power/instances.tsv`` by the unit in their names. A clock buffer belongs
to the root net at the end of its name, and a root that is a gate's output
belongs to that gate's unit, found in the final netlist. Its bad cases
(``make power-units-case``) fail on a buffer whose root no gate drives and on
a short row. The table gives the frozen level (mW, flop counts from the
netlist).

============================ ====== ========= ========= ========= =========
Unit                         Flops  Whole     Sweep     Tracking  Tree below
                                                                  own gates
============================ ====== ========= ========= ========= =========
lane_array (gated in 1.0)    3,386  5.30      20.97     0.26      567 buf
free clk tree                0      3.72      3.72      3.72      345 buf
seg_corr                     381    1.83      1.85      1.87      none
sweep_seq own registers      299    1.72      2.60      1.53      153 buf
other logic and buffers      0      1.15      3.24      0.58
regs                         199    1.01      1.01      0.99      none
hist0, hist1 (with SRAM)     64     1.23      1.47      0.99      none
lane_feed with ref_gen       101    0.51      0.57      0.52      none
est_out                      99     0.50      0.50      0.51      none
echo_pick (gated in 1.0)     544    0.49      1.91      0.00
capture                      103    0.47      0.52      0.50      none
field_sync                   93     0.43      0.43      0.44      none
acc_bank0..3, prof           96     0.57      0.60      0.58      none
axil_slave, axi_aclk tree    88     0.34      0.34      0.34      none
ghost_sub (gated in 1.0)     479    0.08      0.33      0.00
============================ ====== ========= ========= ========= =========

The 5,936 scan flops take 11.9 mW of the 19.35. The 1,523 flops outside the
gated units are clocked in every cycle, at 4.1 to 5.1 uW each, and take
7.2 mW of the whole workload and 7.3 of the 12.8 mW of tracking. The free
tree's 345 buffers take another 3.7 mW in every window. Only the lanes,
echo_pick and ghost_sub, which stop between sweeps, follow the engine's
activity. The ECO level differs by 0.28 mW, mostly in its added logic and
the updated kit's wire capacitance.

4 Not checked
=============

The windows hold for the locked bench at seed 1 and would move with another
seed. The simulator of the project's own checks, run on the same bench,
ends the workload at 1,534,296 ns, since its random sequence differs, so the
windows come from a Verilator build (section 1). Power at the slow and fast
corners was not run.
