=======================================
r17 Metal-only ECO on the test change
=======================================

The metal-only ECO flow of specification section 14 was run on its test
change (``tests/cases/meco``: STATUS bit 6, ``skipped``, a sticky flag of
skipped fields), starting from the ECO level's routed database of r16. The
layout stages ran with ``make meco``, the checks with ``make meco-check`` and
the bad inputs with ``make meco-case``. The stages were first run at commit
35dd79f and then again after the router's own options moved into
the tools folder (commit e40dbf9); the second run gave the same final DEF and netlist, byte
for byte (the GDS, written from that DEF by the same script, differs only in
its header's time stamps), so the figures below hold for both.

1 Map and route
===============

The five gates of the ECO list went to spares of three islands, each within
95 um of the centre of the pins that it joins. The register took a leaf of
the free-running clk tree (the branch of ``u_regs.linked_q``, 6 loads before
the connection) and a net of the core reset tree (6 loads), both within
22 um:

.. code-block:: text

    gate           cell               spare                    island      x_um      y_um   dist_um
    status_window  sg13g2_and2_1      spare_15_and2_1_0            15    966.00    886.41      74.2
    status_read_n  sg13g2_nand2_1     spare_15_nand2_1_1           15    960.00    886.41      95.0
    reply_bit      sg13g2_mux2_1      spare_16_mux2_1_0            16    974.88   1075.41      82.2
    skip_next      sg13g2_a21o_1      spare_44_a21o_1_0            44   1061.04    988.47      91.5
    skip_seen      sg13g2_sdfrbpq_1   spare_44_sdfrbpq_1_0         44   1075.92    988.47      72.6

    gate           pin                net                       loads                       dist_um
    skip_seen      CLK (clock)        clknet_leaf_32_clk            6                          17.0
    skip_seen      RESET_B (reset)    reset_tree_2_1621263          6                          22.0

    Map: 5 gates on spares, 1 pins moved, 18 nets touched

The change uses one register and spares of four other types (AND2, NAND2,
A21O, MUX2). The route stage unwired 13 of the 18 touched nets (the other
five were new) and routed them again:

.. code-block:: text

    cells added                  0
    cells removed                0
    cells resized                0
    cells moved                  0
    cells turned                 0
    cells status                 0
    router violations            0
    antenna violations           0
    wire rings                   0

2 Changed paths
===============

The finish stage timed 301 paths, the worst from each startpoint through
each used spare and into the moved pin, with the updated kit's Liberty and
the extracted parasitics. The worst of each:

.. code-block:: text

    check  corner kind     pin                                             slack  startpoint -> endpoint
    setup  slow  through  spare_15_and2_1_0/X                             3.208  u_axil_slave.request_address[3]$_DFF_PP0_/Q -> spare_44_sdfrbpq_1_0/D
    setup  slow  through  spare_16_mux2_1_0/X                             3.103  u_axil_slave.request_tag[0]$_DFF_PP0_/Q -> u_regs.reply_data[6]$_DFFE_PP0P_/D
    setup  slow  to       spare_44_sdfrbpq_1_0/RESET_B                    4.564  u_reset_sync_clk.stage2_n$_DFF_P_/Q -> spare_44_sdfrbpq_1_0/RESET_B
    setup  slow  from     spare_44_sdfrbpq_1_0/CLK                        7.110  spare_44_sdfrbpq_1_0/Q -> u_regs.reply_data[6]$_DFFE_PP0P_/D
    hold   fast  through  spare_15_nand2_1_1/Y                            0.262  u_axil_slave.request_address[0]$_DFF_PP0_/Q -> u_regs.reply_data[6]$_DFFE_PP0P_/D
    hold   fast  through  spare_16_mux2_1_0/X                             0.254  spare_44_sdfrbpq_1_0/Q -> u_regs.reply_data[6]$_DFFE_PP0P_/D
    hold   fast  to       spare_44_sdfrbpq_1_0/RESET_B                    1.122  u_reset_sync_clk.stage2_n$_DFF_P_/Q -> spare_44_sdfrbpq_1_0/RESET_B
    Paths: 301 changed paths, one from each startpoint, meet setup at slow and hold at fast

The whole design's figures of the changed database are those of the ECO
level (slow setup +1.106 ns, fast hold +0.062 ns by the flow's extraction),
since the changed paths lie in the AXI register file with over 3 ns to spare.

3 Checks
========

``make meco-check`` ran every check and printed these verdict lines, in 59
minutes (DRC 44 of them):

.. code-block:: text

    BASE LAYERS PASS: 10 layers equal (24.4 s)
    EQUIVALENCE PASS: the metal-only ECO netlist equals the patched RTL
    UNCHANGED RTL PASS: not proved equal (exit 2); the points left rest only on the new spare_44_sdfrbpq_1_0
    PASS  frozen       6 of 6 items passed, 95 s
    PASS  slack        39 of 39 items passed, 149 s
    PASS  lvs          11 of 11 items passed, 490 s
    PASS  drc          3 of 3 items passed, 2652 s

Sign-off's own equivalence check then ran on the same database in a run of
its own (``make meco-signoff-equiv``, ``--only equiv``; it has since joined
the checks of ``make meco-check``), comparing the
changed routed netlist with the patched RTL's synthesis, register by
register:

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 31 s

The base-layer check compared Activ, GatPoly, Cont, pSD, NWell, the cell and
SRAM boundaries, the diode recognition layer, the placement boundary and one
unnamed layer that the kit's cells draw (235/4), and found them equal; the
metal stack and text were not compared. The sign-off checks ran each in a
run of its own (``signoff run signoff/vsb_sync_eco_meco.toml --only CHECK``
with ``--out build/meco_signoff_CHECK``), on the changed DEF and GDS, with
the updated kit. frozen held the ports, pins, pin order, outline, placement
and base layers against the ECO level (cells added, moved, removed and
resized 0; 20 nets rerouted). slack gave setup +1.219 ns at slow and hold
+0.057 ns at fast in the functional mode, and +10.102 and +0.057 ns in shift
mode, the ECO level's own figures, since the changed paths are far from the
worst.

The equivalence tool proved the changed routed netlist equal to the patched
RTL. Its verdict line and diagnosis say how it treats logic that drives no
output. The 74,236 fill cells of the netlist (exactly its count of
sg13g2_fill_*) are dropped, and the 89 input diodes, which only load a net,
are let off. The proof compares the outputs and the registers that reach
them, so an unused spare gate, whose output is open, lies in no compared
cone, and the 95 unused spare registers and clock gates are listed as
registers without a partner on which no port rests. A spare therefore counts
only once a fix connects it into a cone. Against the unchanged RTL the same
netlist was not proved equal: the tool found no partner for the new register,
and the one compared point that rests on it (reply bit 6) stayed open
(exit 2).

4 Bad inputs
============

``make meco-case`` ran each bad input, and each stopped its stage or check
with the fault named:

.. code-block:: text

    map: no free sg13g2_nand3_1 is left for gate status_window
    map: the nearest free sg13g2_and2_1 lies 268.1 um from gate far_gate, beyond 250 um
    route: 1 instances differ from the ECO level (see meco_route.txt), so the change is no longer metal-only
    Paths: FAIL setup at slow through spare_15_and2_1_0/X is -3.806 ns: u_regs.served_tag_q[1]$_DFFE_PP0P_/Q -> u_regs.reply_data[6]$_DFFE_PP0P_/D
    EQUIVALENCE FAIL: the netlist against the patched RTL ended with exit 1

The last is the ECO list with the reply multiplexer's inputs swapped. Its
layout stages all passed, and only the equivalence check found the fault,
with a counterexample (exit 1): a changed netlist with spares in it fails the
proof. The base-layer check's own bad cases (a moved, a resized, a removed
and an edited cell, no cells, a missing file or map) run in CI
(``make base-layers-case``, r16 and spec 14.4).

5 Not covered
=============

The ECO list was written by hand from the RTL patch and the ECO level's
netlist; no script derives it from a changed netlist. The equivalence check
is what holds the list to the RTL. The test change was not simulated at gate
level. The test change is no release: the ECO level of release 1.2 carries
no change, and all its spares are free.
