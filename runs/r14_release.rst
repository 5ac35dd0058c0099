=========================================
r14 Release 1.1: both levels signed off
=========================================

``make signoff`` ran once on a clean clone of commit 672b978, placed beside
the locked files so that the lock check had them to compare, with an empty
home folder and an empty build folder of its own, at four threads for the
flow and twelve for each sign-off run (108 minutes). It rebuilt the frozen
level from synthesis to GDS with its hand-off views, placed the pins from
doc/pin_order.csv and wrote it again unchanged, wrote the updated kit, ran the
ECO with its own synthesis and hand-off views, ran the own checks and then the
whole sign-off of each level, and ended with exit 0. The frozen level's
layout came out identical to that of r13 (the same figures to the last digit,
1,662,609 um of signal wire in the flow's count). The verdict lines were:

.. code-block:: text

    SIGNOFF PASS vsb_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS vsb_sync_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Both runs wrote their main figures to ``runs/signoff.csv`` (``--record``),
which is why ``record`` reads not applicable. The own checks gave the
following lines:

.. code-block:: text

    Check: build/vsb_sync/1_floorplan.odb meets the floorplan and scan targets
    Check: build/vsb_sync/2_place.odb meets the floorplan and scan targets
    XCHECK PASS: 39373 clk cycles checked, 4 ted_valid, 4 sync_seg, 1 sync_field, 1 estimate beats, 4 reads, 2 writes
    Kit update: PASS: Liberty 3 corners, 237 cells kept unchanged; 2505 capacitance values checked (14 LEF, 7 layer RC, 1242 rule rows); 385 resistance rows unchanged
    ECO banned cells: PASS: banned instances 0 in final.def (116,238 components), 0 in final.v (116,238 cells)
    ECO share: PASS: share 0.95% = 346 changed of 36,463 frozen placed instances (removed 0, added 236, resized 110, moved 0)
    ECO macros: PASS: 7 macros against 7 frozen
    SCAN SHIFT PASS: 10 chains, 1076 shifts          (frozen routed netlist, and again on the ECO's)
    XCHECK PASS: ...                                 (both routed netlists)

The longest scan chain holds 651 flops. The figures of both levels are given
in the following table (ns; setup at the slow corner, hold at the fast
corner, power at the typical corner on test=workload).

================================ ============ ============ ============ ============
Figure                           1.0          1.1          1.0 ECO      1.1 ECO
================================ ============ ============ ============ ============
setup, func                      +1.207       +1.550       +1.030       +1.293
hold, func                       +0.058       +0.072       +0.044       +0.078
setup, shift                     +10.892      +13.967      +9.528       +11.224
hold, shift                      +0.075       +0.085       +0.044       +0.079
power on the workload (mW)       19.35        11.665       19.63        11.869
static IR drop                   0.042%       0.028%       0.043%       0.031%
synthesized cells                31,791       31,303       30,359       29,953
placed cells without fill        37,715       36,456       43,090       41,749
standard-cell area (um2)         683,866      683,303      722,412      720,769
coverage, lines and branches     97.5, 95.2%  97.7, 95.6%  same RTL     same RTL
mutants caught                   26/30, 20/20 27/30, 20/20 same RTL     same RTL
================================ ============ ============ ============ ============

The windows of r13 were run on the checkout's build of both levels, whose
power on the whole workload equals this run's to the last digit (11.665 and
11.869 mW), and were not run again. The lock check ran and passed in both
runs, and the ECO level's frozen check found no change of ports, pins, pin
order or outline. The release 1.0 figures are those
of runs/r11.

Not checked here: the power windows (r13), the density rules (r13, on the
same layouts), ``make loops`` (two wire rings, as listed in the README) and
power with est_ready held low.
