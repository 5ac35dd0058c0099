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
and ``make crosstalk-eco CROSSTALK_ECO_RUN=build/so_eco_slack``, on the layout
of commit f7c9de1 (sections 1 and 2), and the same into build/so_eco_slack2 on
the final layout of commit ec532d7.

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

2 Hold on estimates
===================

The repair on estimates also repaired hold with crosstalk counted, a fix of
release 1.2 for the register-file paths. With the extracted stage repairing
hold with crosstalk on the routed layout, that repair was tried without
crosstalk, each with the setup repair on estimates left out. The results are
given in the following table (slack in ns with crosstalk, in the stage's
extraction, and in the crosstalk report on the sign-off run of each layout).

=============================== ============ ============
Hold repair on estimates        crosstalk    plain
=============================== ============ ============
added, resized before routing   580, 146     222, 135
setup after routing             -0.161       +0.362
hold after routing              +0.048       +0.046
extracted stage: added, resized 1, 31        3, 1
setup after the stage           +0.328       +0.425
hold after the stage            +0.051       +0.050
report: setup at slow           +0.418       +0.436
report: hold at fast            +0.051       +0.051
report: hold at typical         +0.104       +0.102
ECO share (make eco-check)      1.90%        0.91%
=============================== ============ ============

The crosstalk hold repair on estimates added about 360 buffers, and the
routed layout then read 0.52 ns less setup slack with crosstalk; which of
its buffers cost that was not traced. Without it, hold with crosstalk is
the same at sign-off, so the repair on estimates now repairs hold without
crosstalk (commit ec532d7), and the figures below are of that layout.

3 Final layout against sign-off
===============================

The final layout's own figures and those of the sign-off run
(build/so_eco_slack2) and its crosstalk report are compared in the following
table (ns).

=============================== ============ ============ ============
Figure                          stage        sign-off     difference
=============================== ============ ============ ============
setup at slow                   +1.071       +1.174       -0.103
setup at slow with crosstalk    +0.425       +0.436       -0.011
hold at fast                    +0.074       +0.075       -0.001
hold at fast with crosstalk     +0.050       +0.051       -0.001
=============================== ============ ============ ============

The crosstalk report's sessions without crosstalk agree with sign-off's slack
within 1 ps at every functional corner, so the differences lie between the
router's extraction and sign-off's. Setup without crosstalk differs by 0.10
ns (sign-off's worst end is a broadcast path into the lanes), setup with
crosstalk by 0.01 ns here and 0.09 ns on the layout of section 1, and in each
case the stage reads the worse figure. The report's worst setup ends with crosstalk are still the
register-file paths from the request address:

.. code-block:: text

    func   slow_1p08V_125C       1.173      0.436   -0.737      0.223      0.162   -0.061
    func   typ_1p20V_25C         1.866      1.680   -0.186      0.136      0.102   -0.034
    func   fast_1p32V_m40C       2.164      2.059   -0.106      0.075      0.051   -0.024
    endpoint setup u_regs.reply_data[2]$_DFFE_PP0P_/D 1.9718 0.4364 from u_axil_slave.request_address[3]$_DFF_PP0_/Q
    endpoint hold u_axil_slave.request_address[5]$_DFF_PP0_/D 0.1239 0.0509 from axil_awaddr[7]
    CROSSTALK PASS: vsb_sync_eco, 2 modes at 3 corners, no negative slack with crosstalk

The figures of release 1.4 and of this build are given in the following
table.

=============================== ============ ============
Figure                          1.4 ECO      this build
=============================== ============ ============
setup, func (sign-off)          +1.059       +1.174
hold, func (sign-off)           +0.065       +0.075
setup with crosstalk, slow      +0.023       +0.436
hold with crosstalk, fast       +0.049       +0.051
cells added                     550          225
cells resized                   720          136
ECO share                       3.22%        0.91%
standard-cell area (um2)        767,547      760,520
=============================== ============ ============

The ECO checks (``make eco-check``) give 0 banned cells in final.def and
final.v, the share of 0.91% (361 changed of 39,470), the 7 macros and the
1,056 spares unchanged. The stage and the finish report 0 router violations,
0 antenna violations and 0 wire rings, ``make loops-eco`` finds no loop,
``make check-macro-clocks-eco`` finds both clock pins of every macro on one
net, and ``make eco-extracted-case`` stops the stage on grounded coupling.
The stage takes 25 to 38 s at four threads for one round, and 73 s for
three; the whole ECO from the swap to the GDS takes about 1.5 minutes.

4 Metal-only test change
========================

The metal-only ECO test change is mapped onto the ECO level by net names.
On the layout of section 1 the data net of reply_data[6] had gained hold
buffers, and the list had to take the net after them. On the final layout
that net is _15257_ again, as in the committed list. ``make meco`` passes
(329 changed paths meet setup at slow and hold at fast), and so does the
equivalence with the patched RTL.

5 Not run
=========

On the final layout, a sign-off run with ``--only
frozen,placement,antenna,routing,electrical,clocks,corners,parasitics``
(build/so_eco_layout2) passed all eight groups, and ``make clock-latency-eco``
on fresh hand-off views passed with axi_aclk's mean insertion 0.098 ns after
clk's at slow, as in release 1.4, since the ECO changes no clock tree cell.
The whole sign-off of the ECO level (DRC, LVS, equivalence, the bench and
the rest), ``make signoff`` and the metal-only ECO's sign-off checks were not
run on this layout. The long-net drivers
(held_drivers.tcl) and the clock balance on the extracted trees
(clock_balance.tcl) were not in the flow yet. The stage calls each when its
file exists, and both calls were run once with stand-in procedures that do
nothing. The register on the start pulse is not in this RTL, so the
request-address paths still lose up to 1.3 ns to crosstalk, and the
extracted stage repairs them by sizing.
