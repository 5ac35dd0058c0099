======================================
r15 Spare cells placed at both levels
======================================

The frozen flow was rebuilt from synthesis with the spare islands of
specification section 11.2 (commit ee38282, ``make finish gds eco`` at eight
threads for the flow, about 3 minutes to the ECO's GDS), and both levels were
run through every sign-off check except drc, bench, coverage and mutants,
each level in one ``signoff run --only`` with its own ``--out``
(``build/dev_signoff/frozen_out`` and ``eco_out``, 21 minutes each). The RTL
did not change, so the synthesized netlist is that of release 1.1 (31,303
cells). DRC of the frozen level ran afterwards in a run of its own
(``--only drc`` with its own ``--out``), and passed with 0 markers. The
release run (r18) ran every check at both levels.

1 Islands as placed
===================

The insertion printed the following lines in the global placement stage.

.. code-block:: text

    Scan: 10 chains of 651, 651, 651, 651, 651, 651, 651, 651, 646, 90 flops
    Spares: 39 tiles hold cells, the largest 4.0% of the cell area
    Spares: 48 islands, 1056 cells, 39 inputs tied on 5 tie cells each

No tile holds more than 4.0% of the cell area, so no tile's share of the 24
islands by area reaches two, and the 24 go one each to the 24 tiles with the
most cell area. The 24 islands by reach then fill the gaps between them, at
the edges of the logic and in the channels beside the macros. The picture
shows the macros and the islands alone (``doc/spares.png``).

.. image:: ../doc/spares.png

The figures of the islands are given in the following table.

================================== ================================================
Figure                             Value
================================== ================================================
islands, cells                     48, 1,056 (22 each, 5 of them ties)
spare area                         13,151 um2, 1.9% of 688,109 um2 placed
starting utilization, floorplan    52.8% without the spares, 53.4% with them
utilization, routed                55.9% (release 1.1: 55.7%)
largest flop-to-spare distance     203 um (OR2) to 218 um (clock gate), along x
                                   plus y between cell origins
inputs on ties                     39 an island, on five tie cells of 8, 8, 8, 8
                                   and 7 loads
================================== ================================================

The distances by type, from ``reports/spares_distances.txt`` of the final
stage, are these:

.. code-block:: text

    cell                  spares   largest um
    sg13g2_a21o_1             48        214.3
    sg13g2_a21oi_1            48        211.0
    sg13g2_and2_1             48        204.5
    sg13g2_buf_1              48        207.7
    sg13g2_inv_1              96        209.1
    sg13g2_mux2_1             48        213.3
    sg13g2_nand2_1            96        204.8
    sg13g2_nor2_1             96        206.4
    sg13g2_o21ai_1            48        209.6
    sg13g2_or2_1              48        203.2
    sg13g2_sdfrbpq_1          48        212.0
    sg13g2_slgcp_1            48        218.1
    sg13g2_xnor2_1            48        209.5
    sg13g2_xor2_1             48        205.6

A first trial with 36 islands, placed by cell area alone, left flops up to
403 um from the nearest island, at the edges of the logic beside the macros.
The islands by reach were added for that reason.

2 Checks of the spares
======================

The floorplan check of the placed stage, the ECO's spare check and its bad
case gave these lines:

.. code-block:: text

    Check: 1056 spare cells in 48 islands
    Check: build/vsb_sync/2_place.odb meets the floorplan and scan targets
    ECO spares: PASS: 1056 spare cells against 1056 frozen, 0 changed (3.9 s)
    FAULT: spare spare_00_inv_1_0 is sg13g2_inv_1 FIXED ( 133920 498960 ) N, frozen sg13g2_inv_1 FIXED ( 133440 498960 ) N

The first sign-off run of the frozen level failed in rtl, structure, equiv
and crossings. Each tie net had been named after its tie cell, and the
netlist reader refused the second use of the name (``Cannot add cell
\spare_00_tie0 because a signal with the same name was already created``).
The tie nets were renamed ``spare_NN_tieK_low`` and both levels rebuilt. The
flow's own stage check also faulted on the 48 spare registers, whose clock
pins are tied low (design review C20). It now lets a spare register's clock
pin stand unclocked, by name. The sign-off command's constrained check passed
with them (19 of 19 items, and in the early run on the placed design).

The equivalence of the placed netlist with the RTL holds with the spares in
(``make equivalence``, EQUIVALENT). The spares drive no output and no
register, so they lie outside every cone that the proof compares.

3 Both levels against release 1.1
=================================

The figures of both levels are given in the following table (ns; setup at
the slow corner, hold at the fast corner, power at the typical corner on the
workload), from the two ``--only`` runs and from r14 for release 1.1.

=============================== ============ ============ ============ ============
Figure                          1.1          with spares  1.1 ECO      ECO, spares
=============================== ============ ============ ============ ============
setup, func                     +1.550       +1.295       +1.293       +1.219
hold, func                      +0.072       +0.053       +0.078       +0.057
setup, shift                    +13.967      +13.524      +11.224      +10.102
hold, shift                     +0.085       +0.053       +0.079       +0.057
power on the workload (mW)      11.665       11.667       11.869       11.867
leakage (mW)                    0.0094       0.0093       0.0100       0.0099
static IR drop                  0.028%       0.033%       0.031%       0.036%
placed cells without fill       36,456       37,004       41,749       42,277
standard-cell area (um2)        683,303      688,109      720,769      725,455
clk mean insertion, slow        1.975        1.582        2.044        1.617
axi_aclk after clk, slow        +0.160       +0.032       +0.117       +0.015
=============================== ============ ============ ============ ============

Every check that ran passed at both levels, 24 and 25 items of checks, among
them slack, clocks, electrical, power, ir, routing, antenna, lvs, gatesim,
equiv and, at the ECO level, frozen. The goals check reads "error" in an
``--only`` run, because the bench figures that it compares come from the
bench run, which was left out. The ECO level took the kit update with 0
banned cells left, 4,738 replaced, and a share of 0.90% (334 of 37,011 other
placed instances changed).

The worst setup path at the frozen level runs from a lane array stage
register (``stage_minus_a[0]``) to a lane's sum register, one of the
broadcast nets across the array, with 1.295 ns to spare. The clk tree came out
shorter (mean insertion 1.58 ns against 1.97), and axi_aclk now arrives
within 0.03 ns of clk. Hold is 0.019 ns lower than in release 1.1 and still
met at both corners.

The flow's own count still showed two wire rings at the frozen level at this
commit. r16 removes them.
