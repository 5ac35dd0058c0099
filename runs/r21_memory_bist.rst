==================================
r21 Memory BIST of the seven SRAMs
==================================

The memory BIST of doc/spec.rst section 16 was added to the RTL, the layout
flow and the tests, both levels were rebuilt from it, and each level went
through one whole sign-off run in the checkout (``signoff run`` with its own
``--out``, not ``make signoff``). The figures below come from those
development builds, at commit 1caf0e3 for the frozen level and the first
ECO and at 3152081 for the second ECO, unless another run is named. The
release runs are runs/r22.

1 RTL and size
==============

mbist_ctrl holds 141 flops, regs 22 more (the 21 injection bits and the
port's ready flag) and the detector's reset_sync 2, so the design has 6,109
registers against 5,944. The wrappers gain no flop. The figures of synthesis
and of the floorplan are given in the following table.

=================================== ============ ============ ==========
Figure                              1.3          1.4          change
=================================== ============ ============ ==========
synthesized cells (sign-off)        31,303       32,321       +1,018
registers                           5,944        6,109        +165
synthesis area with macros (um2)    959,200      976,872      +17,672
mbist_ctrl alone                                 787 cells,   13,173 um2
standard cells at the floorplan     538,964      556,631      +17,667
their scan flops' extra area        86,278       88,673       +2,395
starting utilization                52.8%        53.8%        +1.0 point
=================================== ============ ============ ==========

The BIST therefore takes about 20,060 um2 with its scan flops, above the
plan's 13,000 to 17,000 um2, and the starting utilization lies 0.8 points
above 53%, inside the floorplan check's margin of one point. The core is
unchanged. The timing estimate of synthesis meets the clock with 0.01 ns to
spare, as before.

2 Layout
========

The first trial layout stopped at global placement:

.. code-block:: text

    Error: global_place.tcl, 19 spares: spare_38 stays in a keep-out

One spare island's seed point fell between two macro halos whose gap is
narrower than the island, and the shortest way out of one halo led into the
other, 50 times over. The move out of a keep-out now prefers one that clears
every keep-out (flow/spares.tcl). The 1,056 spares of the 48 islands are
placed as before elsewhere, and the spare check passed at both levels.

The second trial routed, but the detector reset, which now drives about
5,500 flops through its own reset_sync, was left to the repair as a chain
(``Reset depth: 18 buffers in series on _00769_``), and the core reset kept
its tree of 54 buffers. The place stage now builds a tree on both nets (309
buffers on the detector reset), and both are 5 buffers deep. The clock stage
moves A_BIST_CLK with A_CLK onto each macro's early net, and
``make check-macro-clocks`` finds both pins of all seven macros on one net
after the tree and at the end, at both levels; its bad case (hist1's
A_BIST_CLK on a register's clock net) fails as it must.

The flow's own timing of the frozen level by stage, slack in ns:

=============== ============ ============ ============ ============
Stage           setup slow   hold slow    setup fast   hold fast
=============== ============ ============ ============ ============
clock tree      +1.361       +0.288       +2.181       +0.101
global route    +1.170       +0.207
final (frozen)  +1.247       +0.208       +2.181       +0.067
ECO final, 1    +0.991       +0.221       +2.160       +0.074
ECO final, 2    +0.966       +0.221       +2.161       +0.069
=============== ============ ============ ============ ============

The final frozen row is sign-off's, the ECO rows the flow's. The first ECO
added 580 cells and resized 146 (1.84% of the 39,470 placed instances of the
frozen level, against 2.66% in release 1.3), removed the 4,568 banned cells,
and left the 1,056 spares and the seven macros as they were. Its crosstalk
report failed in the first release run (section 5), and the second ECO, with
a margin in the crosstalk-aware setup repair, added 550 cells and resized 720
(3.22%).

clk's mean insertion at the slow corner rose from 1.595 to 1.841 ns on the
frozen level, and axi_aclk now arrives 0.121 ns after it at the slow corner
(0.040 ns in release 1.3). The clock stage balances the axi_aclk chain
against clk's estimate before routing, where the gap read -0.006 ns; after
extraction the clk tree is faster than estimated. Sign-off's timing includes
the difference, and the 0.20 ns of inter-clock uncertainty covers it; the
chain was not retuned.

3 Tests
=======

The locked testbench passed unchanged on the RTL and on both routed
netlists (sign-off's bench and gatesim). Its eleven runs took 52 s in the
sign-off run, above the 40 s that sign-off notes, against 43 s in release
1.3. The new bench tests/mbist_tb.sv was written from the specification
alone, and its runs all pass; the test takes 13,844 cycles from the start
write to the first status read that shows done (``FIGURE mbist_cycles``),
and 13,836 cycles from pending falling to done rising.

The fault-model test (``make mbist-faults``) ran 48 faults and the good
model on the RTL in 22 s, and the good run and one fault on both routed
netlists (``make mbist-faults-netlist``). Every fault was found with its
macro and address. The first failing read of each, with the element code,
operation and expected pattern of the record, is given in the following
table. The sites are acc_bank1 (16 bits) at addresses 0, 277 and 511 and
hist1 (32 bits) at addresses 0, 300 and 511.

==================== ============================ ============================ ===================
Fault                acc_bank1 record address     hist1 record address         element, op, pattern
==================== ============================ ============================ ===================
stuck at 0           0, 277, 511                  0, 300, 511                  2, 0, 1
stuck at 1           0, 277, 511                  0, 300, 511                  1, 0, 0
transition up        0, 277, 511                  0, 300, 511                  2, 0, 1
transition down      0, 277, 511                  0, 300, 511                  3, 0, 0
two addresses alias  256, 277, 511                256, 300, 511                1, 0, 0
writes nowhere       0, 277, 511                  0, 300, 511                  2, 0, 1
neighbour coupling   1, 278, 510                  1, 301, 510                  1, 0, 0 (510: 2, 0, 1)
masked bit written   0, 277, 511                  0, 300, 511                  13, 2, 2 (even bit);
                                                                               12, 2, 3 (odd bit)
==================== ============================ ============================ ===================

An aliased pair is A and A with address bit 8 inverted, so the first wrong
read lies at the higher address. A coupling fault inverts the same bit of the
next word up (of word 510 for address 511), which the record names. The bad
case (``make mbist-faults-case``) expects address 278 for a fault at 277 and
macro 1 for a fault in macro 2, and fails both as it must.

The first whole sign-off of the frozen level failed only its mutants (and
the record, whose figures the new design moves):

.. code-block:: text

    FAIL  mutants      1 of 2 items passed, 993 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)

Of the five survivors, three are in counters' arithmetic as in the earlier
releases (sweep_seq.sv:306, axil_slave.sv:167, field_sync.sv:249). The
other two are new: sram_512x16.sv:79, where read_data_q is clocked in every
cycle (a power-saving enable whose removal no output shows), and
sram_512x32.sv:115, hist1's compare stuck at 0. Fail injection acts in
mbist_ctrl, after the wrappers' compares, so no run had made a real
mismatch. The run mbist_test_mode was added: a test started in test mode
reaches no macro, so every macro must fail on the read data that it held
before. It fails on a copy of the RTL with the wrappers' compares tied to 0
(``read of 0044 gave 00ff0f04 ..., expected 00ff7f04``), and the mutants
then passed at both levels (26 of 30, and 20 of 20 in control logic).
Coverage with both benches is 97.3% of lines and 95.1% of branches. The
locked bench alone reaches 89.0% and 84.4%, below the bars that bind at a
release run with ``--release``, which this project does not use, because the
BIST's lines are reached only by the new bench.

4 Sign-off in the checkout
==========================

With the new run in place, both levels passed every check but the record:

.. code-block:: text

    vsb_sync      28 passed; failed: mutants (before mbist_test_mode; passed after, --only mutants,coverage), record
    vsb_sync_eco  30 passed; failed: record (first ECO)

The frozen level's figures are setup +1.247 ns and hold +0.067 ns
(+11.626 and +0.067 ns in shift), 11.795 mW on the workload, a static IR drop
of 0.027%, 39,463 placed cells and 724,686 um2 of cell area.

5 Crosstalk on the new layouts (design review C34)
==================================================

The crosstalk report of the frozen level passed, with setup at +0.979 ns
and hold at +0.048 ns with crosstalk. Its new net table lists the ten nets
most slowed at the slow corner, each with its coupled length, its largest
aggressors, and the layer, parallel run and gap of each as routed. All ten
are slowed by more than 0.3 ns:

.. code-block:: text

      change net                       driver cell    loads  wire um reach um coupled um  cap fF coupled fF
       0.791 u_hist0.read_data_q[14]   sdfrbpq_1          4    448.0    299.4      357.5  109.66      73.49  far weak bus
              14.13 fF  u_hist0.read_data_q[10]: Metal5 115.0 um at 0.220, Metal3 20.6 um at 0.220
       0.643 u_prof.read_data_q[9]     sdfrbpq_1          4    409.9    399.3      273.0   83.65      40.77  far weak bus
              13.12 fF  u_prof.read_data_q[11]: Metal5 86.8 um at 0.220, Metal3 47.6 um at 0.220
       0.579 u_seg_corr.acc_read_data[11] sdfrbpq_1       3    455.7    417.7      325.0   80.46      40.61  far weak bus
              40.31 fF  u_seg_corr.acc_read_data[8]: Metal5 327.5 um at 0.220

Each of them is a bus bit driven by the smallest scan flop over 350 to 460 um
of wire to loads up to 450 um away, beside another bit of the same bus on the
next track (0.22 um gap) for 50 to 330 um; coupling is 30% to 67% of the
net's capacitance, and no net detours. The clock nets' non-default rule
(CTS_NDR_0, about twice the spacing) is applied in the routed database on
100% of its Metal1, Metal3, Metal4 and Metal5 wire and on 92.6% of its Metal2
wire, the rest being short runs at pin access.

On release 1.3's databases, in scratch copies, a rule of twice the spacing on
the ten worst nets was applied by the router apart from a few um at pins,
with no router violation, and it cut their change from 0.54 to 0.69 ns to
0.32 to 0.47 ns at the frozen level. Three times the spacing gave no more.
Raising the drivers to drive 2 brought the ECO level's ten nets to 0.26 to
0.37 ns in timing alone. In the flow, the spacing rule and the larger drivers
on the 193 nets whose drive-1 driver has a load over 250 um away made worst
setup with crosstalk worse (+0.786 to +0.712 ns), because the later repairs
sized all 192 drivers back to drive 1 and the nets stayed at 0.41 to 0.57
ns. Neither is kept. Every slowed net still meets timing with crosstalk,
and the worst paths with crosstalk are others (the register-file paths at the
ECO level, whose loss spreads over about 40 drive-1 stages). A fix at the
cause needs drive-2 register outputs for far loads, held against later
resizing, with the spacing rule; it was not tried.

The ECO level's report on the first ECO, in the first release run of r22,
failed by 0.013 ns:

.. code-block:: text

    func   slow_1p08V_125C       1.087     -0.013   -1.100      0.222      0.161   -0.061
    endpoint setup u_mbist_ctrl.address_q[1]$_DFFE_PP0P_/D 1.0872 -0.0129 from u_axil_slave.request_address[1]$_DFF_PP0_/Q
    CROSSTALK FAIL: func slow_1p08V_125C setup -0.013

The paths that fail run from the AXI4-Lite request address through the
decode of MBIST_CONTROL to the reset of mbist_ctrl's address counter at a
start, and lose about 1.03 to 1.10 ns to crosstalk at the updated kit. The
ECO's setup repair with crosstalk counted, by sizing alone and at a margin of
0, had found no miss on them (RSZ-0098), since it runs on placement estimates
of the wires. With a margin of 0.30 ns it resized 720 cells instead of 146,
and the report then passed, with the same paths worst:

.. code-block:: text

    func   slow_1p08V_125C       1.058      0.023   -1.035      0.223      0.162   -0.061
    CROSSTALK PASS: vsb_sync_eco, 2 modes at 3 corners, no negative slack with crosstalk

The margin buys only 0.036 ns on those paths, because the sizes that the
repair chose on its estimates do not shorten the long coupled nets. A fix at
the cause (a register on the start pulse in regs, or mbist_ctrl placed next
to regs) changes the frozen level and was not tried in this release.

6 Electromigration at the fast corner and in the test (design review C35)
=========================================================================

Sign-off's power and IR analysis runs at the fast corner (1.32 V, -40 C),
which draws about 11% more supply current than the typical corner from the
same activity (release 1.3's sweep window: 30.6 against 27.5 mA at the
frozen level, 40.41 against 32.96 mW). ``make em`` and ``em-eco`` now also
judge the sweep window at that corner, and ``make em-mbist`` and
``em-mbist-eco`` the memory test window at both corners, each from its own
power and IR run (signoff/vsb_sync_mbist.toml and the ECO level's, whose
design description names the memory test bench, since sign-off's power check
takes only a run of that bench). The technology LEF names no temperature for
its DC limits; the kit's SG13G2 Process Specification (section 2.15, note
A.v) gives the same densities for under 0.01% failures in 11 years at 105 C,
with no derating to other temperatures, so they are used as they stand.

The memory test window of the frozen level, from the start write to the end
of the clear pass:

.. code-block:: text

    memory test     24.495 mW at typ_1p20V_25C (macros 18.98, clock 2.38, registers 2.48, logic 0.66), IR 0.029%
    memory test fast 30.628 mW at fast_1p32V_m40C, IR 0.029%
    EM PASS: 948732 rows of 2 cases within their limits, worst ratio 0.1096 on Metal1 VSS at (446.57, 906.81) (memory test fast)

The window takes 24.5 mW against the plan's estimate of about 30 mW with the
detector's gates closed, and the macros' 19 mW are the larger part of it.

7 Metal-only ECO test
=====================

The test change of runs/r17 was mapped again onto the new ECO level: the
patch now decodes STATUS on all twelve address bits, because MBIST_STATUS
(word 17) shares its low four, and the ECO list uses the new netlist's nets.
On the first ECO, ``make meco meco-check meco-case meco-base-layers`` passed
(55 minutes for meco-check), with the changed paths at least +0.962 ns of
setup and +0.085 ns of hold:

.. code-block:: text

    Paths: 306 changed paths meet setup at slow and hold at fast
    BASE LAYERS PASS: 10 layers equal (40.0 s)
    EQUIVALENCE PASS: the metal-only ECO netlist equals the patched RTL
    UNCHANGED RTL PASS: not proved equal (exit 2); the points left rest only on the new spare_44_sdfrbpq_1_0
    PASS  frozen       6 of 6 items passed, 80 s
    PASS  slack        39 of 39 items passed, 132 s
    PASS  lvs          11 of 11 items passed, 611 s
    PASS  drc          3 of 3 items passed, 2257 s
    PASS  equiv        6 of 6 items passed, 32 s

The second ECO renamed two of the nets that the list names (the hold buffers
on reply_data[6]'s data and on an inverted address bit are gone), so the
list was written again. Both inverted copies of request_address[3] already
drive eight loads, the cells' fanout limit, so the complement of a STATUS
read is now made by a NAND2 and an OR2 from the register's own output. On the
second ECO:

.. code-block:: text

    Map: 5 gates on spares, 1 pins moved, 17 nets touched
    Route: 0 cells changed, 0 router violations, 0 antenna violations, 0 wire rings
    Paths: 306 changed paths, one from each startpoint, meet setup at slow and hold at fast
    EQUIVALENCE PASS: the metal-only ECO netlist equals the patched RTL
    UNCHANGED RTL PASS: not proved equal (exit 2); the points left rest only on the new spare_15_sdfrbpq_1_0
    BASE LAYERS PASS: 10 layers equal (31.3 s)

The changed paths keep at least +0.531 ns of setup (into the new register)
and +0.038 ns of hold (from it through the mux to reply_data[6]), less than
in release 1.3 (+1.797 and +0.257 ns). ``make meco-case`` failed each bad
input for its own reason. The sign-off checks of meco-check on the second
ECO are given in runs/r22. The crosstalk report was not run on the changed
database.

8 Not run
=========

The power windows of r13 other than the sweep window and the memory test
were not run again. The memory test was run at gate level only by the
fault-model test's two netlist runs, not by the new bench, which sign-off
runs on the RTL alone. The BIST at the scan shift frequency and with the clocks
stopped was not run, since the specification allows it only in the
functional mode.
