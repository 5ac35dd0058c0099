=========================================
r11 Release 1.0: both levels signed off
=========================================

``make signoff`` ran once on a clean clone of commit 129adab, in a folder of
its own with an empty home folder and its own build folder, at four threads
for the flow and twelve for each sign-off run (93 minutes). It rebuilt the
frozen level from synthesis to GDS with its hand-off views and pin order,
wrote the updated kit, ran the ECO with its own synthesis and hand-off views,
ran the own checks and then the whole sign-off of each level, and ended with
exit 0. The frozen level's layout came out identical to that of r09 (the same
figures to the last digit, 1,652,979 um of signal wire), and
``doc/pin_order.csv`` was written again unchanged. The verdict lines were:

.. code-block:: text

    SIGNOFF PASS vsb_sync: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS vsb_sync_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The lock check had nothing to compare, because the clean clone stands outside
the project's folder, beside which the locked files lie. In the project's own
checkout ``signoff lock`` passes, and the whole run of r09 passed its lock
check on the same limits. Both runs wrote their main figures to
``runs/signoff.csv`` (``--record``).

The own checks gave the following lines:

.. code-block:: text

    Check: build/vsb_sync/1_floorplan.odb meets the floorplan and scan targets
    Check: build/vsb_sync/2_place.odb meets the floorplan and scan targets
    XCHECK PASS: 39373 clk cycles checked, 4 ted_valid, 4 sync_seg, 1 sync_field, 1 estimate beats, 4 reads, 2 writes
    Kit update: PASS: Liberty 3 corners, 237 cells kept unchanged; 2505 capacitance values checked (14 LEF, 7 layer RC, 1242 rule rows); 385 resistance rows unchanged
    ECO banned cells: PASS: banned instances 0 in final.def (117,828 components), 0 in final.v (117,828 cells)
    ECO share: PASS: share 0.31% = 117 changed of 37,722 frozen placed instances (removed 0, added 78, resized 39, moved 0)
    ECO macros: PASS: 7 macros against 7 frozen
    SCAN SHIFT PASS: 10 chains, 1076 shifts          (frozen routed netlist, and again on the ECO's)
    XCHECK PASS: ...                                 (both routed netlists)

The figures of both levels are given in the following table (ns; setup at
the slow corner, hold at the fast corner, with 5% OCV).

=================================== ================== ==================
Figure                              vsb_sync           vsb_sync_eco
=================================== ================== ==================
setup slack, func                   +1.207             +1.030
hold slack, func                    +0.058             +0.044
setup, hold slack, shift            +10.892, +0.075    +9.528, +0.044
clock skew, port skew               0.155, 0.063       0.148, 0.058
synthesized cells                   31,791             30,359
placed cells without fill           37,715             43,090
standard-cell area                  683,866 um2        722,412 um2
utilization                         55.7%              57.7%
signal wire, vias                   1.642 m, 273,782   1.701 m, 295,280
power, static IR drop               19.3 mW, 0.042%    19.6 mW, 0.043%
DRC, LVS                            0, clean           0, clean
estimate, timing error latency      47,196, 6 cycles   47,196, 6 cycles
coverage (lines, branches)          97.5%, 95.2%       97.5%, 95.2%
mutants caught (all, control)       26 of 30, 20 of 20 26 of 30, 20 of 20
=================================== ================== ==================

The ECO level is timed with the updated Liberty and extraction rules, and
its reference netlist is the RTL synthesized with the updated Liberty. The
sign-off's frozen check counted 10,335 cells added, 4,960 removed, 39
resized, 9 moved and 21,962 nets rerouted against the frozen level, and kept
its ports, pins, pin order and outline. The 10,335 added cells are the
10,257 replacements (section 13 of the specification) and the 78 repair and
hold buffers, and the 9 moved cells are among the 39 resized ones, which the
share check counts once each. The worst setup path of the ECO level runs in
the segment correlator (``u_seg_corr.updated_q[1]``), as at the frozen level;
the comparator chains of the echo picker keep more than 1 ns (runs/r10).

Not run: ``make loops`` (it fails on the two known rings, runs/r08), the
kit's density rules on the ECO's GDS (the frozen GDS of r06 was measured,
and the ECO adds no fill and changes the wiring only locally).
