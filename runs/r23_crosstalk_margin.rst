================================================
r23 Crosstalk margin at its causes (release 1.5)
================================================

Release 1.4 met setup with crosstalk at the ECO level by only +0.023 ns at
the slow corner (runs/r22). Release 1.5 removes the three causes that its
records name: the memory test's start and abort went unregistered from the
AXI4-Lite request decode across the die into mbist_ctrl; long bus bits were
driven by drive-1 scan flops that later repairs sized back whenever a
stronger cell was chosen; and the ECO's crosstalk repair ran on placement
estimates. It also balances axi_aclk against clk on the routed trees, which
in release 1.4 lay 0.121 ns apart at the slow corner.

Unless a section names another commit, the figures come from development
builds in the checkout of commit 2f098d0, whose layouts are those of the
later commits up to the release (only documents and the metal-only test's
files changed after it). Sign-off figures come from ``signoff run ... --only
slack`` (build/so_slack_b2 for the frozen level, build/so_slack_eco1 for the
ECO level) and the crosstalk reports on them; the release run is runs/r24.

1 Start and abort registered
============================

regs now holds the start and abort pulses in one flop each on clk (commit
49e7c59), cleared by rst_n and kept by axi_aresetn alone, and mbist_ctrl takes
them one cycle later with abort first. No timed path remains from
axil_slave's request registers into mbist_ctrl: at placement the start flop
reaches mbist_ctrl's address counter with +4.97 ns of setup on estimated
wires. While the start flop is set, MBIST_STATUS reads 0x0000_0001 and
MBIST_FAIL 0. axil_slave serves one transfer at a time and regs decodes two
requests at least eight cycles apart, so no request is decoded in the flop's
cycle; that read-out and the flop's busy term are guards that no port
sequence reaches, and with both removed every memory-test run still passed.
A mutant drawn there would survive. Synthesis gives 32,341 cells and 6,111
registers (32,321 and 6,109 in release 1.4).

The memory-test bench has a twelfth run, mbist_meet, and mbist_pending takes
the start-and-abort cases (commit 7d21400). The twelve runs pass in 13.1 s.
done rises 13,839 edges after the start write (13,838 in release 1.4); the
run's reads at 13,838 and 13,840 cycles see running and done, and release
1.4's RTL fails the first of them. ``FIGURE mbist_cycles`` stays 13,844,
because run mbist_pass reads every 10 cycles. ``make test`` gives 97.35% of
lines and 95.69% of branches with both benches and 26 of 30 mutants (20 of
20 in control logic); the four survivors are those of release 1.4.
``make mbist-faults`` finds all 48 faults with their macro and address. Two
hand-made faults in the new logic (a test started despite abort, the abort
flop set only while pending) fail mbist_meet, as they must. An abort decoded
in the cycle in which a held start takes effect now reaches mbist_ctrl after
the start and the test runs, where release 1.4 cancelled it; this is in the
specification (section 16.8) and no run covers it.

2 Held long-net drivers
=======================

The place stage finds 239 register outputs with a functional load more than
250 um away, gives all 239 drivers sg13g2_sdfrbpq_2 and their nets the rule
LONG_NET_NDR (twice the track gap on Metal3 and Metal5), and the clock,
route and ECO stages hold the drivers through every repair. The choice of
distance and layers is in doc/spec.rst section 15.1. The swap costs 525 um2
at placement. ``make check-held-drivers``, ``check-held-drivers-eco`` and
``check-held-drivers-handover`` find all 239 at drive 2 with the rule on the
frozen level, on the frozen final.def read with the updated LEF, and on the
ECO level; the bad case fails on both of its faults.

``make held-drivers-report`` and ``held-drivers-report-eco`` timed each held
net with crosstalk at the slow corner on release 1.4's databases and sign-off
parasitics and on these (build/so_full_frozen, build/so_slack_eco1). Of the
239 nets, 211 exist in both; the others are behind buffers that release 1.4
had put in. The change by net is given in the following table (ns), for the
net's own stage and traced through repair buffers to the far loads.

=============================== ================== ================== ==================
Level, figure                   median before      median after       largest, after
=============================== ================== ================== ==================
frozen, own stage               0.214              0.177              0.368
frozen, through buffers         0.242              0.188              0.633
ECO, own stage                  0.241              0.205              0.407
ECO, through buffers            0.277              0.217              0.752
=============================== ================== ================== ==================

The ten nets most slowed in release 1.4 are given in the following table (ns,
slow corner, own stage).

================================ ====== ====== ====== ======
Net                              frozen frozen ECO    ECO
                                 1.4    1.5    1.4    1.5
================================ ====== ====== ====== ======
u_hist0.read_data_q[14]          0.791  0.150  0.657  0.168
u_prof.read_data_q[9]            0.643  0.201  0.641  0.243
u_prof.read_data_q[10]           0.630  0.221  0.658  0.214
u_hist0.read_data_q[4]           0.629  0.186  0.654  0.290
u_hist0.read_data_q[10]          0.624  0.265  0.662  0.326
u_sweep_seq.main_value[2]        0.581  0.209  0.678  0.233
u_prof.read_data_q[14]           0.581  0.231
u_sweep_seq.main_value[1]        0.580  0.228  0.678  0.248
u_seg_corr.acc_read_data[11]     0.579  0.228
u_prof.read_data_q[5]            0.575  0.206
u_seg_corr.acc_read_data[14]                   0.710  0.268
u_prof.read_data_q[11]                         0.700  0.255
u_seg_corr.axi_phase_q[3]                      0.665  0.203
================================ ====== ====== ====== ======

93 of the 211 nets are slowed more than before at the frozen level (90 at
the ECO level), mostly nets that release 1.4 had buffered near the driver, so
that its figure was that of a short stage. The largest change through
buffers is on nets of many loads, u_mbist_ctrl.bist_expected[0] (0.641 ns)
and u_axil_slave.request_address[3] (0.380 ns own stage, 0.752 ns through
its buffers at the ECO level). These were not looked into further.

The router's setup repair leaves out its pass that takes buffers out and
puts them back whenever any instance is dont_touch (tools/README.rst). On
release 1.4's RTL that cost 0.08 to 0.12 ns of setup without crosstalk at
the clock stage; holding by dont_use instead gave the same figure, and not
holding let the repair size 251 of the 290 drivers of that build back to
drive 1. The holding was kept. The global route of the frozen level ends
with one track over the adjusted capacity on one Metal2 edge, which still
has free tracks (the router's GRT-9010); without the rule it ended at 0.
Detailed routing ends with no violation.

3 axi_aclk against clk
======================

The finish stage and the ECO's extracted stage trim the axi_aclk delay chain
on the extracted trees (flow/clock_balance.tcl): whole buffers come out at
the port end while one stage is less than twice the gap, then single buffers
are resized, each choice timed on the extraction, and only the chain's nets
are routed again. The gap at the slow corner, axi_aclk's mean insertion less
clk's, is given in the following table (ns).

=============================== ============== ============== ==============
Build                           before         predicted      extracted after
=============================== ============== ============== ==============
release 1.4 layout (a8f28c8)    +0.122         +0.001         +0.005
new RTL, no held drivers        +0.164         +0.001         +0.007
frozen level                    +0.067         0.000          +0.001
ECO level                       -0.016         -0.003         0.000
=============================== ============== ============== ==============

On the frozen level one buffer was removed and two resized to sg13g2_buf_4,
at the ECO level one resized to sg13g2_buf_1. The hand-off views give 0.000
and -0.001 ns at slow, and axi_aclk 0.030 and 0.040 ns before clk at the
typical and fast corners (doc/integration.rst section 2.1). Balancing costs
the paths from axi_aclk to clk the 0.12 ns by which a late axi_aclk had
helped their hold: the frozen build without held drivers read +0.024 ns of
hold with crosstalk at the fast corner, on the request address into
regs.acc_read_phase. The frozen level as built reads +0.050 ns. Its last hold
repair with crosstalk is the route stage's, on global-route estimates and
before the balance; a repair on the extracted layout, as the ECO has, was not
added to the frozen flow.

4 ECO repair on extracted parasitics
====================================

The ECO has a stage after the incremental route (flow/eco_extracted_repair.tcl,
doc/spec.rst section 13.5). It was developed on release 1.4's RTL and
frozen level, where the start and abort were still unregistered; the
figures of sections 4.1 to 4.3 are of those builds (commits f7c9de1 and
ec532d7), with sign-off figures from build/so_eco_slack and
build/so_eco_slack2.

4.1 Estimates against the routed layout
---------------------------------------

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

4.2 Hold on estimates
---------------------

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

4.3 Stage against sign-off
--------------------------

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
crosstalk by 0.01 ns here and 0.09 ns on the layout of section 4.1, and in each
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

5 Figures of the release 1.5 layouts
====================================

On the integrated layouts the ECO's repair before routing added 196 cells
and resized 114 (hold without crosstalk), and the extracted stage found +0.328
ns of setup and +0.049 ns of hold with crosstalk, took them to +0.509 and
+0.051 ns in one round with 1 cell added and 4 resized, and trimmed the
clock chain. ``make eco-check`` gives a share of 0.80% (316 of 39,284 frozen
placed instances: 198 added, 118 resized), 0 banned cells and the 1,056
spares unchanged. The figures are given in the following table (ns; setup at
slow, hold at fast, functional mode).

=============================== ============ ============ ============ ============
Figure                          1.4 frozen   1.5 frozen   1.4 ECO      1.5 ECO
=============================== ============ ============ ============ ============
setup (sign-off)                +1.247       +1.495       +1.059       +1.205
hold (sign-off)                 +0.067       +0.095       +0.065       +0.100
setup with crosstalk            +0.979       +1.038       +0.023       +0.604
hold with crosstalk             +0.048       +0.050       +0.049       +0.050
cell area (um2)                 724,686      718,856      767,547      756,819
ECO share                                                 3.22%        0.80%
=============================== ============ ============ ============ ============

The crosstalk reports' worst setup losses are still on the register-file
paths from the request address into regs (up to 1.33 ns at the slow corner
at the frozen level), which now meet with over 1 ns at the frozen level and
0.60 ns at the ECO level. The clk tree came out with a mean insertion of
1.324 ns at slow (1.841 ns in release 1.4) after the new placement.

6 Tried and not kept
====================

- The spacing rule on all five signal layers: 19 tracks of global-route
  overflow (section 2).
- Holding the drivers by dont_use instead of dont_touch: the same setup.
- The ECO's crosstalk-aware setup repair on placement estimates, at margins
  of 0.30 ns and 0 (section 4.1), and its crosstalk-aware hold repair on
  estimates (section 4.2).
- Setup aims of 0.20 and 0.50 ns in the extracted stage (section 4.1).

7 Not run
=========

The typical corner and the shift mode are timed with crosstalk only by the
crosstalk reports, not by the extracted stage. The frozen level has no
repair on its extracted layout (section 3). The per-net figures of section 2
count one stage of each net, so where release 1.4 had buffered a net near
its driver its figure before reads low. The whole sign-off of both levels
is in the release run (runs/r24).
