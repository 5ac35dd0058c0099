=========
Run table
=========

Each row is a run that reached the stage named, on the commit given. Slacks
are at the slow corner (1.08 V, 125 C) with 5% derates and 250 ps of setup
uncertainty, in ns. Placement runs use ideal clocks and estimated wires, so
their hold figures are before any hold repair. Area is the standard-cell area
in um2, without the 420,397 um2 of the seven SRAMs.

===== ========= ================== ======== ======== ======== ========== ===== ========= ===============================
Run   Commit    Stage              WNS      TNS      Hold     Overflow   DRC   Area      Record
===== ========= ================== ======== ======== ======== ========== ===== ========= ===============================
r01   be3f34c   synthesis          n/a      n/a      n/a      n/a        n/a   543,253   r01_first_synthesis.rst
r02   408bd2a   placement          +0.699   0.000    -0.572   n/a        n/a   661,146   r02_first_placement.rst
r04   a069bcd   placement          +0.698   0.000    -0.569   n/a        n/a   661,318   r04_clock_tree_and_routing.rst
r04   a069bcd   clock tree         +1.400   0.000    +0.100   n/a        n/a   679,901   r04_clock_tree_and_routing.rst
r04   a069bcd   global route       +1.424   0.000    +0.065   0          n/a   681,369   r04_clock_tree_and_routing.rst
r04   a069bcd   routed             +1.302   0.000    +0.072   0          0     681,369   r04_clock_tree_and_routing.rst
r05   a069bcd   routed, new kit    +1.133   0.000    +0.082   0          0     681,369   r05_kit_update_trial.rst
r06   a2791e0   sign-off           +1.380   0.000    +0.075   0          0     681,369   r06_first_signoff.rst
r07   81c5c0d   ECO routed         -0.110   n/a      +0.075   0          0     n/a       r07_eco_first.rst
r07   81c5c0d   ECO sign-off (1)   -0.007   n/a      +0.083   n/a        0     n/a       r07_eco_first.rst
r08   a2791e0   density, loops     n/a      n/a      n/a      n/a        n/a   681,369   r08_layout_checks.rst
r09   6a9e5ea   placement          +0.584   0.000    -0.569   n/a        n/a   660,402   r09_frozen_rebuild.rst
r09   6a9e5ea   routed             +1.131   0.000    +0.060   0          0     683,866   r09_frozen_rebuild.rst
r09   6a9e5ea   sign-off           +1.207   0.000    +0.058   0          0     683,866   r09_frozen_rebuild.rst
r10   c16ea9b   ECO placement      +0.724   0.000    +0.056   n/a        n/a   722,412   r10_eco_chains.rst
r10   c16ea9b   ECO routed         +0.920   0.000    +0.048   n/a        0     722,412   r10_eco_chains.rst
r10   c16ea9b   ECO sign-off (1)   +1.030   0.000    +0.044   n/a        0     722,412   r10_eco_chains.rst
r11   129adab   sign-off           +1.207   0.000    +0.058   0          0     683,866   r11_release.rst
r11   129adab   ECO sign-off       +1.030   0.000    +0.044   n/a        0     722,412   r11_release.rst
r12   129adab   power windows      n/a      n/a      n/a      n/a        n/a   683,866   r12_power_release_1_0.rst
r13   133dc09   sign-off (2)       +1.550   0.000    +0.072   0          0     683,303   r13_clock_gating.rst
r13   133dc09   ECO routed         +1.200   0.000    +0.083   n/a        0     720,769   r13_clock_gating.rst
r14   672b978   sign-off           +1.550   0.000    +0.072   0          0     683,303   r14_release.rst
r14   672b978   ECO sign-off       +1.293   0.000    +0.078   n/a        0     720,769   r14_release.rst
r15   ee38282   sign-off (1)       +1.295   0.000    +0.053   0          0     688,109   r15_spare_cells.rst
r15   ee38282   ECO sign-off (1)   +1.219   0.000    +0.057   n/a        n/a   725,455   r15_spare_cells.rst
r16   e40dbf9   routed             +1.195   0.000    +0.057   0          0     688,109   r16_rings_and_clock_insertion.rst
r17   e40dbf9   metal-only (1)     +1.219   0.000    +0.057   n/a        0     725,455   r17_metal_only_eco.rst
r18   e40dbf9   sign-off           +1.295   0.000    +0.053   0          0     688,109   r18_release.rst
r18   e40dbf9   ECO sign-off       +1.219   0.000    +0.057   n/a        0     725,455   r18_release.rst
r19   e40dbf9   crosstalk (3)      +0.536   0.000    -0.080   n/a        n/a   688,109   r19_crosstalk_em_scan.rst
r19   e40dbf9   ECO crosstalk (3)  +0.276   0.000    -0.052   n/a        n/a   725,455   r19_crosstalk_em_scan.rst
r19   83702b5   sign-off (1)       +1.280   0.000    +0.089   0          n/a   695,737   r19_crosstalk_em_scan.rst
r19   83702b5   ECO sign-off (1)   +1.156   0.000    +0.092   n/a        n/a   737,418   r19_crosstalk_em_scan.rst
r20   83702b5   sign-off           +1.280   0.000    +0.089   0          0     695,737   r20_release.rst
r20   83702b5   ECO sign-off       +1.156   0.000    +0.092   n/a        0     737,418   r20_release.rst
r20   83702b5   crosstalk (3)      +0.821   0.000    +0.051   n/a        n/a   695,737   r20_release.rst
r20   83702b5   ECO crosstalk (3)  +0.186   0.000    +0.046   n/a        n/a   737,418   r20_release.rst
r21   4b66b78   global placement   n/a      n/a      n/a      n/a        n/a   n/a       r21_memory_bist.rst
r21   50e4c10   placement          +0.594   0.000    -0.565   n/a        n/a   693,886   r21_memory_bist.rst
r21   50e4c10   clock tree         +1.361   0.000    +0.101   n/a        n/a   714,092   r21_memory_bist.rst
r21   50e4c10   global route       +1.170   0.000    +0.207   0          n/a   724,686   r21_memory_bist.rst
r21   50e4c10   sign-off (2)       +1.247   0.000    +0.067   0          0     724,686   r21_memory_bist.rst
r21   50e4c10   ECO sign-off (2)   +1.088   0.000    +0.074   n/a        0     763,536   r21_memory_bist.rst
r21   50e4c10   crosstalk (3)      +0.979   0.000    +0.048   n/a        n/a   724,686   r21_memory_bist.rst
r21   c353c04   meco (1)           +1.042   0.000    +0.074   n/a        0     763,536   r21_memory_bist.rst
r22   0e3bfd6   sign-off           +1.247   0.000    +0.067   0          0     724,686   r22_release.rst
r22   0e3bfd6   ECO sign-off       +1.088   0.000    +0.074   n/a        0     763,536   r22_release.rst
r22   0e3bfd6   ECO crosstalk (3)  -0.013   -0.013   +0.049   n/a        n/a   763,536   r22_release.rst
r22   4f81f7b   sign-off           +1.247   0.000    +0.067   0          0     724,686   r22_release.rst
r22   4f81f7b   ECO sign-off       +1.059   0.000    +0.065   n/a        0     767,547   r22_release.rst
r22   4f81f7b   crosstalk (3)      +0.979   0.000    +0.048   n/a        n/a   724,686   r22_release.rst
r22   4f81f7b   ECO crosstalk (3)  +0.023   0.000    +0.049   n/a        n/a   767,547   r22_release.rst
r23   f7c9de1   ECO routed         +1.060   0.000    +0.074   n/a        0     763,612   r23_crosstalk_margin.rst
r23   f7c9de1   ECO sign-off (1)   +1.164   0.000    +0.075   n/a        n/a   763,612   r23_crosstalk_margin.rst
r23   f7c9de1   ECO crosstalk (3)  +0.418   0.000    +0.051   n/a        n/a   763,612   r23_crosstalk_margin.rst
r23   ec532d7   ECO routed         +1.071   0.000    +0.074   n/a        0     760,520   r23_crosstalk_margin.rst
r23   ec532d7   ECO sign-off (1)   +1.174   0.000    +0.075   n/a        n/a   760,520   r23_crosstalk_margin.rst
r23   ec532d7   ECO crosstalk (3)  +0.436   0.000    +0.051   n/a        n/a   760,520   r23_crosstalk_margin.rst
r23   2f098d0   placement          +0.771   0.000    -0.567   n/a        n/a   693,106   r23_crosstalk_margin.rst
r23   2f098d0   clock tree         +1.398   0.000    +0.101   n/a        n/a   711,829   r23_crosstalk_margin.rst
r23   2f098d0   global route       +0.897   0.000    +0.051   1          n/a   718,854   r23_crosstalk_margin.rst
r23   2f098d0   routed             +1.381   0.000    +0.097   1          0     718,856   r23_crosstalk_margin.rst
r23   2f098d0   sign-off (1)       +1.495   0.000    +0.095   n/a        n/a   718,856   r23_crosstalk_margin.rst
r23   2f098d0   crosstalk (3)      +1.038   0.000    +0.050   n/a        n/a   718,856   r23_crosstalk_margin.rst
r23   2f098d0   ECO routed         +1.080   0.000    +0.103   n/a        0     756,819   r23_crosstalk_margin.rst
r23   2f098d0   ECO sign-off (1)   +1.205   0.000    +0.100   n/a        n/a   756,819   r23_crosstalk_margin.rst
r23   2f098d0   ECO crosstalk (3)  +0.604   0.000    +0.050   n/a        n/a   756,819   r23_crosstalk_margin.rst
r24   6a6e7a9   sign-off           +1.495   0.000    +0.095   1          0     718,856   r24_release.rst
r24   6a6e7a9   ECO sign-off       +1.205   0.000    +0.100   n/a        0     756,819   r24_release.rst
r24   6a6e7a9   crosstalk (3)      +1.038   0.000    +0.050   n/a        n/a   718,856   r24_release.rst
r24   6a6e7a9   ECO crosstalk (3)  +0.604   0.000    +0.050   n/a        n/a   756,819   r24_release.rst
r24   6a6e7a9   metal-only         +1.080   0.000    +0.103   n/a        0     756,819   r24_release.rst
r25   7ec2b0b   gate simulation    +1.495   0.000    +0.095   1          0     718,856   r25_one_bench.rst
r25   7ec2b0b   ECO gate sim.      +1.205   0.000    +0.100   n/a        0     756,819   r25_one_bench.rst
r26   8c197e7   sign-off (stopped) +1.495   0.000    +0.095   1          0     718,856   r26_release.rst
r26   6bcf673   sign-off           +1.495   0.000    +0.095   1          0     718,856   r26_release.rst
r26   6bcf673   ECO sign-off       +1.205   0.000    +0.100   n/a        0     756,819   r26_release.rst
r26   6bcf673   crosstalk (3)      +1.038   0.000    +0.050   n/a        n/a   718,856   r26_release.rst
r26   6bcf673   ECO crosstalk (3)  +0.604   0.000    +0.050   n/a        n/a   756,819   r26_release.rst
r27   3af1e31   sign-off (antenna) +1.360   0.000    +0.093   0          0     719,807   r27_rtl_repairs.rst
r27   f31c0ee   sign-off           +1.360   0.000    +0.093   0          0     719,807   r27_rtl_repairs.rst
r27   f31c0ee   ECO sign-off       +1.346   0.000    +0.095   n/a        0     759,408   r27_rtl_repairs.rst
r27   da5439b   sign-off           +1.360   0.000    +0.093   0          0     719,807   r27_rtl_repairs.rst
r27   da5439b   ECO sign-off       +1.346   0.000    +0.095   n/a        0     759,408   r27_rtl_repairs.rst
r27   da5439b   crosstalk (3)      +0.933   0.000    +0.046   n/a        n/a   719,807   r27_rtl_repairs.rst
r27   da5439b   ECO crosstalk (3)  +0.757   0.000    +0.056   n/a        n/a   759,408   r27_rtl_repairs.rst
===== ========= ================== ======== ======== ======== ========== ===== ========= ===============================

Hold is the worst of the slow and fast corners. The mutant runs of the
testbench are recorded in r03_mutants.rst. Rows marked (1) come from sign-off
runs with ``--only`` (timing and routing checks), not from a whole run. The
ECO rows of r07 start from the frozen level of r06, those of r10 from the
frozen level rebuilt on the fixed RTL; the ECO's incremental route prints no
final overflow figure. The row marked (2) is a whole run in the checkout whose
only failed check was the record of release 1.0's figures, which the gated
design no longer matches. The r17 row is the metal-only ECO test change on
the ECO level (sign-off's slack, frozen, LVS, DRC and equiv checks, each in a
run of its own); its area is the ECO level's, since no cell changed. Rows
marked (3) are the crosstalk report on the parasitics of that commit's
sign-off run of the same level (r18 for e40dbf9): setup at the slow corner
and hold at the fast corner with crosstalk, which are the worst of both
modes and all three corners.
The r21 global placement row stopped on a spare island that could not leave
two macro halos; its commit is that of the RTL. The r21 rows marked (2) are
whole sign-off runs in the checkout, which failed only the record of release
1.3's figures, and, at the frozen level, the mutants, before the run
mbist_test_mode was added (1caf0e3); the layouts of 50e4c10 and 1caf0e3 are
the same. The r23 crosstalk rows are the report on the parasitics of sign-off runs
with ``--only slack``. The overflow of the r23 rows of 2f098d0 is one track
over the adjusted capacity of one Metal2 edge that still has free tracks. The r24 rows are the release 1.5 run on a clean clone;
its overflow is that of the same layout. The r24 metal-only row is the
router's timing of the changed database in ``make meco`` (setup at slow,
hold at fast), on a development build with the release run's DEFs, whose
sign-off checks of ``make meco-check`` passed (r24 section 5). The r25 rows are sign-off's gate simulation with
the memory test run, on a development build whose final DEFs equal release
1.5's; their slack and area are that layout's. The r26 rows are the release
1.6 run at the release bars on a clean clone, after a start stopped by the
record check (r26 section 1.1); its layout is release 1.5's, byte for byte
in the final DEFs. The r27 rows are the layout of the RTL repairs: the
first whole sign-off, which failed the antenna check at both levels (r27
section 2), the two runs with ``--record`` after the antenna repair, and the
run at the release bars on a clean clone, whose final DEFs equal the
record runs'.
