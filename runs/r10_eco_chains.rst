=====================================================
r10 Kit-update ECO with the swap by critical input
=====================================================

The kit-update ECO was run on the frozen level rebuilt with the final RTL
(``build/vsb_sync``, final.def ``93c9336c...``, slow SPEF ``12352889...``),
at commit c16ea9b, with ``make eco eco-handoff THREADS=4`` (four threads,
six for routing, pinned to six cores). From the swap to the hand-off views it
took 74 seconds. The rebuilt frozen level holds 37,722 placed instances, of
which 4,960 are banned (4,477 sg13g2_a22oi_1 and 483 sg13g2_a221oi_1).

1 Cause
=======

The swap of r07 replaced every a221oi by a21oi(A1, A2, a21o(B1, B2, C1)) and
every a22oi by a21oi(A1, A2, and2(B1, B2)), whichever input carried the
late signal. In the echo picker's five 25-bit comparators
(``candidate_magnitude > entry_magnitude[j]``) synthesis chained 22 a221oi
through C1, so each bit became an a21o followed by an a21oi. Run on the
rebuilt frozen level, that swap left slow setup at -1.092 ns on placement
estimates (TNS -101.143 ns), with 41 replacement cells on the worst path:

.. code-block:: text

    Startpoint: u_sweep_seq.u_echo_pick.candidate_magnitude[1]$_DFF_PP0_
    Endpoint: u_sweep_seq.u_echo_pick.entry_amplitude[76]$_DFFE_PP0P_
         1    0.132    2.764 v _26313_/Y (sg13g2_a21oi_1)
         1    0.212    2.976 v _26314__eco_b/X (sg13g2_a21o_1)
         1    0.153    3.129 ^ _26314__eco_a/Y (sg13g2_a21oi_1)
         1    0.166    3.295 ^ _26315__eco_b/X (sg13g2_a21o_1)
         1    0.064    3.358 v _26315__eco_a/Y (sg13g2_a21oi_1)
                      -1.092   slack (VIOLATED)

The repair of r07 recovered most of that by rebuilding logic, which broke up
117 replacement pairs, and still missed by 0.110 ns in the flow's extraction.

2 Fix
=====

Before it replaces anything, the swap now times the frozen layout with the
frozen kit's slow Liberty, the functional constraints, propagated clocks and
the frozen level's own slow-corner SPEF, and takes for each banned instance
the input with the worst setup slack. The decomposition then puts that
input's pair on the output gate, with the critical pin on A1. Where C1 of an
a221oi is critical, the output gate is a nor3 with C1 on its C input, the
fastest of its three in the slow Liberty. The rule and the choices it made
are given in the following table.

=================== ================= =============================================== =========
Banned cell         Critical input    Replacement                                     Instances
=================== ================= =============================================== =========
sg13g2_a22oi_1      A1 or A2          a21oi(A pair, and2(B1, B2))                     2,364
sg13g2_a22oi_1      B1 or B2          a21oi(B pair, and2(A1, A2))                     2,113
sg13g2_a221oi_1     A1 or A2          a21oi(A pair, a21o(B1, B2, C1))                 78
sg13g2_a221oi_1     B1 or B2          a21oi(B pair, a21o(A1, A2, C1))                 68
sg13g2_a221oi_1     C1                nor3(and2(A1, A2), and2(B1, B2), C1)            337
=================== ================= =============================================== =========

The output gate is NAME_eco_a, the helpers NAME_eco_b and NAME_eco_c (the
second and2 of the nor3 case), and the nets between them NAME_eco_n and
NAME_eco_m. The share check and its stand-in now know NAME_eco_c. The pin
names were checked against the kit's cell LEF.

After the swap the comparator chains pass one nor3 a bit, and the same path
meets with 1.419 ns to spare on placement estimates:

.. code-block:: text

         1    0.124    2.760 v _26313_/Y (sg13g2_a21oi_1)
         1    0.216    2.976 ^ _26314__eco_a/Y (sg13g2_nor3_1)
         1    0.119    3.095 v _26315__eco_a/Y (sg13g2_nor3_1)
         1    0.184    3.279 ^ _26316__eco_a/Y (sg13g2_nor3_1)
                       1.419   slack (MET)

The worst setup path of the whole design, at +0.724 ns, then runs from the
scan_en port into the lanes' sum registers, which the flow times as data and
sign-off holds by case analysis.

3 Repair
========

With +0.724 ns in hand after the swap, the pass that rebuilt logic was
dropped: setup repair now changes sizes, buffers and pin order only. It
found no setup violation above its 0.20 ns margin in either round. The
electrical repair inserted 59 buffers and resized 39 cells, and hold repair
inserted 19 buffers at the fast corner, all from cells of the updated
Liberty. No cone of logic was rebuilt, and every replacement group stayed
whole.

4 Results
=========

The routed layout has no router or antenna violation and a legal placement,
with 43,090 cells without fill and 722,412 um2 of standard-cell area. The
incremental global route unwired 15,513 of 20,951 changed nets and left an
overflow of 16 on its first pass, which its reroute passes took on; the final
overflow is not printed. Slack at each step is given in the following table
(ns, functional mode unless marked).

====================================== ========== ========== ========== ==========
Layout                                 Slow setup Slow hold  Fast setup Fast hold
====================================== ========== ========== ========== ==========
r07 swap and repair, frozen r06, flow  -0.110     +0.267     +2.280     +0.075
r07, sign-off timing                   -0.007     n/a        n/a        +0.083 (1)
r07 swap, rebuilt frozen, placement    -1.092     +0.249     +2.008     +0.006
new swap, placement                    +0.724     +0.249     +2.009     +0.004
after repair, placement                +0.724     +0.249     +2.009     +0.056
routed, flow extraction                +0.920     +0.267     +2.236     +0.048
routed, flow extraction, shift         +9.482     +0.267     +13.473    +0.048
routed, sign-off timing                +1.030     +0.268     +2.267     +0.044
routed, sign-off timing, shift         +9.528     +0.268     +13.489    +0.044
====================================== ========== ========== ========== ==========

(1) the worst hold of both corners.

The sign-off timing read 0.110 ns better than the flow's extraction at slow
setup and 0.004 ns worse at fast hold. The worst functional setup path is
now in the segment correlator (``u_seg_corr.updated_q[1]`` to
``u_seg_corr.ted_error[1]``), and the worst hold path at the fast corner
runs from ``u_regs.link_ack`` to ``u_axil_slave.axil_arready``, across the
two clocks. The changes against the frozen level are given in the following
table.

============================== ================ ================
Figure                         r07              r10
============================== ================ ================
frozen level                   frozen r06       rebuilt, final RTL
banned cells replaced          5,235            4,960
cells without fill             42,593           43,090
changed frozen instances       1,713            117
share                          4.63%            0.31%
removed, added, resized, moved 110, 616, 987, 0 0, 78, 39, 0
replacement groups broken      117              0
banned cells left              0                0
============================== ================ ================

``make eco-check`` passed: no banned cell in final.def or final.v (117,828
components and cells), a share of 0.31% (4,960 NAME_eco_a, 4,960 NAME_eco_b,
337 NAME_eco_c not counted), and seven macros in place. Sign-off ran
``signoff run signoff/vsb_sync_eco.toml --only
frozen,slack,electrical,routing,clocks -j 4`` (10 minutes) and passed all
five:

.. code-block:: text

    PASS  frozen       4 of 4 items passed, 158 s
    PASS  electrical   19 of 19 items passed, 318 s
    PASS  slack        39 of 39 items passed, 319 s
    PASS  clocks       16 of 16 items passed, 525 s
    PASS  routing      6 of 6 items passed, 575 s
    figures: wire_length_um=1.7012e+06 period_ns=8.445 setup_slack_ns=1.0305 hold_slack_ns=0.044375

The frozen table needed no exception (ports, pins, pin order and outline, 0
changes each).

5 Not run or not met
====================

``make eco-check-standin`` fails on the rebuilt frozen level as it stands,
because its final.v is older than its final.def (a netlist of an earlier
build, with 4,159 banned cells that the DEF does not hold), and the stand-in
takes both. The check of r07's scripts fails the same way. With a netlist
written from the frozen final.odb into a folder of its own (by
``flow/netlist.tcl``), ``make eco-check-standin eco-check-case`` passed, as
did ``eco-check-case`` on the ECO level itself.

Equivalence of the ECO netlist with the frozen synthesized netlist could not
run. ``signoff run signoff/vsb_sync_eco.toml --only equiv -j 4`` stopped in
22 seconds with an error, because the reference netlist holds the banned
cells and the configuration reads only the updated Liberty:

.. code-block:: text

    ERROR equiv        0 of 1 items passed, 22 s
            error run: these cells are in no Liberty file and no [[macro]]: sg13g2_a221oi_1, sg13g2_a22oi_1

The swap's wiring was instead compared, outside the project, by evaluating
each replacement group of 1_swap.def over every value of its inputs against
the function of the banned cell that it replaced in the frozen DEF: all
4,960 groups were equal, and with the nor3 function altered 337 differed.
This is no proof of the final netlist, whose repair buffers that comparison
does not follow (51 groups read an input through one). The rest of a whole
sign-off of the ECO level was not run.
