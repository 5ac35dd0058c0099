======================================
r23 ECO repair on extracted parasitics
======================================

The ECO level's setup with crosstalk at the slow corner was +0.023 ns in
release 1.4 (runs/r22), on the paths from the AXI4-Lite request address into
regs and mbist_ctrl. The ECO's only repair with crosstalk counted ran on
placement estimates of the wires, on which the model finds none of these
misses, so release 1.4 bought 36 ps with a sizing margin of 0.30 ns and 720
resized cells. The ECO now has a stage after the incremental route
(flow/eco_extracted_repair.tcl, ``make eco-extracted``, doc/spec.rst section
13.5) that repairs setup and hold on the routed layout's own extraction with
crosstalk counted, routes the changed nets again and extracts once more.

The figures below come from development builds in the checkout on release
1.4's RTL, where the start and abort pulses into mbist_ctrl are still
unregistered, and the frozen level of release 1.4. The extracted stage's
figures are from its own extraction (setup at slow, hold at fast, functional
mode with scan_en held low). The sign-off figures come from
``signoff run signoff/vsb_sync_eco.toml --only slack --out build/so_eco_slack``
and ``make crosstalk-eco CROSSTALK_ECO_RUN=build/so_eco_slack`` on the final
layout of commit f7c9de1.

1 Estimates against the routed layout
=====================================

The extracted stage was first run on release 1.4's route. Before it, the
paths from request_address[1] to mbist_ctrl's address_q missed setup with
crosstalk by 0.129 ns in the stage's own extraction. The stage took them to
+0.411 ns with 18 resized cells and 2 hold buffers in one round.

The crosstalk repair on estimates in flow/eco_repair.tcl was then tried at
its margin of 0.30 ns, at a margin of 0, and left out, each followed by the
route and the extracted stage. The results are given in the following table
(slack in ns with crosstalk, in the stage's extraction).

=============================== ============ ============ ============
Repair on estimates             0.30 ns      0            none
=============================== ============ ============ ============
added, resized before routing   550, 744     580, 146     580, 146
setup after routing             -0.129       -0.161       -0.161
hold after routing              +0.047       +0.048       +0.048
extracted stage: added, resized 2, 18        1, 31        1, 31
setup after the stage           +0.411       +0.328       +0.328
hold after the stage            +0.050       +0.051       +0.051
=============================== ============ ============ ============

At a margin of 0 the repair changes no cell, and the layout is the same as
without it. At 0.30 ns it resizes about 600 cells for 32 ps on the routed
paths, while the extracted stage reaches its aim with 31 cells from either
start. The repair on estimates was therefore removed (commit ab8b876).

The stage's setup aim was also tried at 0.20 ns (25 resized, 1 added, +0.291
ns) and at 0.50 ns (three rounds, +0.360, +0.498 and +0.624 ns, 360 added
and 290 resized in all). The aim stays at 0.25 ns.

2 Final layout against sign-off
===============================

The final layout's own figures and those of the sign-off run and the
crosstalk report are compared in the following table (ns).

=============================== ============ ============ ============
Figure                          stage        sign-off     difference
=============================== ============ ============ ============
setup at slow                   +1.060       +1.163       -0.103
setup at slow with crosstalk    +0.328       +0.418       -0.090
hold at fast                    +0.074       +0.075       -0.001
hold at fast with crosstalk     +0.051       +0.051       0.000
=============================== ============ ============ ============

The crosstalk report's sessions without crosstalk agree with sign-off's slack
within 1 ps at every functional corner, so the 0.1 ns at slow lies between
the router's extraction and sign-off's, and the stage reads the worse of the
two. The report's worst setup ends with crosstalk are still the register-file
paths from the request address:

.. code-block:: text

    func   slow_1p08V_125C       1.163      0.418   -0.746      0.222      0.161   -0.061
    func   fast_1p32V_m40C       2.161      2.054   -0.107      0.075      0.051   -0.023
    endpoint setup u_regs.reply_data[5]$_DFFE_PP0P_/D 1.6476 0.4176 from u_axil_slave.request_address[3]$_DFF_PP0_/Q
    endpoint setup u_mbist_ctrl.address_q[8]$_DFFE_PP0P_/D 1.5283 0.5429 from u_axil_slave.request_address[1]$_DFF_PP0_/Q
    CROSSTALK PASS: vsb_sync_eco, 2 modes at 3 corners, no negative slack with crosstalk

The figures of release 1.4 and of this build are given in the following
table.

=============================== ============ ============
Figure                          1.4 ECO      this build
=============================== ============ ============
setup, func (sign-off)          +1.059       +1.164
hold, func (sign-off)           +0.065       +0.075
setup with crosstalk, slow      +0.023       +0.418
hold with crosstalk, fast       +0.049       +0.051
cells added                     550          581
cells resized                   720          169
ECO share                       3.22%        1.90%
standard-cell area (um2)        767,547      763,612
=============================== ============ ============

The ECO checks (``make eco-check``) give 0 banned cells in final.def and
final.v, the share of 1.90% (750 changed of 39,470), the 7 macros and the
1,056 spares unchanged. The stage and the finish report 0 router violations,
0 antenna violations and 0 wire rings, ``make loops-eco`` finds no loop and
``make check-macro-clocks-eco`` finds both clock pins of every macro on one
net. The stage takes 25 to 38 s at four threads for one round, and 73 s for
three.

3 Metal-only test change
========================

The metal-only ECO test change is mapped onto the ECO level, whose hold
buffers on reply_data[6]'s data net changed. The reply mux now takes that
net after the buffers (net621), in tests/cases/meco/eco_list.txt and its bad
copy with the mux inputs swapped. ``make meco`` passes (310 changed paths
meet setup at slow and hold at fast), and so does the equivalence with the
patched RTL.

4 Not run
=========

The whole sign-off of the ECO level, ``make signoff`` and the metal-only
ECO's sign-off checks were not run on this layout. The long-net drivers
(held_drivers.tcl) and the clock balance on the extracted trees
(clock_balance.tcl) were not in the flow yet. The stage calls each when its
file exists, and both calls were run once with stand-in procedures that do
nothing. The register on the start pulse is not in this RTL, so the
request-address paths still lose up to 1.3 ns to crosstalk, and the
extracted stage repairs them by sizing.
