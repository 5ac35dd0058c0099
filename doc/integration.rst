==========================
vsb_sync integration notes
==========================

1 Block
=======

vsb_sync is one flat hard block with seven SRAM macros inside. It is delivered
at two levels: the frozen level, on the kit as installed, and the kit-update
ECO level (vsb_sync_eco), on the kit after the foundry's update (section 11).
Each level is delivered as GDS, LEF, Liberty (slow, typical and fast), the
routed netlist, SPEF of each corner and the constraints of both modes
(functional and scan shift), built by ``make handoff`` into
``build/vsb_sync/handoff/`` and ``build/vsb_sync_eco/handoff/``. Its signals use Metal1 to Metal5. The supply pins are the vertical
TopMetal1 stripes of VDD and VSS. TopMetal2 belongs to the chip.

2 Clocks
========

The two clocks are listed in the following table.

========== ============ =========== ==============================================
Clock      Frequency    Period      Relationship
========== ============ =========== ==============================================
clk        118.4 MHz    8.445 ns    eleven times the symbol rate
axi_aclk   59.2 MHz     16.89 ns    clk divided by two, rising edge on every other
                                    rising edge of clk
========== ============ =========== ==============================================

The crossings between the two domains have no synchronizer, so the chip must
deliver axi_aclk from its own clock divider with a rising edge on a rising edge
of clk. The constraints allow 0.15 ns of skew between the two clocks at the
block's pins, on top of the clock uncertainty. A larger skew must be closed at
the chip level. In scan shift mode both clocks come from the tester at 25 MHz.

The clk tree enters on the south edge, and the macros' clock pins are allowed
to arrive early, which helps the SRAM read paths. The axi_aclk tree enters at
the north edge and is balanced to the mean insertion delay of clk at the slow
corner on the routed layout.

2.1 Clock insertion delay
-------------------------

The chip balances its clock tree against the block's insertion delay, the
arrival of the rising edge from the clock port to the block's clock pins. The
figures of the frozen level are given in the following table, in ns, from
``make clock-latency`` in the sign-off run of commit da5439b (runs/r27). They are taken in
functional mode on the hand-off parasitics of each corner, midway between
early and late arrival, one corner a session. Registers are the flops of
each clock, 6,034 on clk and 90 on axi_aclk; the 48 spare registers, whose
clock pins are tied low, are not counted. Skew is the latest arrival less the
earliest.

====== ========= =========================== ======= =========================== ============
Corner Clock     Registers min / mean / max  Skew    SRAM clock pins             axi_aclk
                                                     min / mean / max            after clk
====== ========= =========================== ======= =========================== ============
slow   clk       1.474 / 1.533 / 1.593       0.119   0.779 / 0.838 / 0.889
slow   axi_aclk  1.527 / 1.535 / 1.541       0.014   none                        +0.002
typ    clk       0.927 / 0.978 / 1.006       0.080   0.499 / 0.537 / 0.570
typ    axi_aclk  0.949 / 0.959 / 0.964       0.015   none                        -0.018
fast   clk       0.629 / 0.672 / 0.698       0.069   0.347 / 0.374 / 0.397
fast   axi_aclk  0.636 / 0.648 / 0.655       0.019   none                        -0.024
====== ========= =========================== ======= =========================== ============

axi_aclk after clk is the difference of the two means. The seven SRAM clock
pins (A_CLK and A_BIST_CLK on one net at each macro) lead the registers by
design, so clk's skew with the SRAMs included is about 0.81 ns at slow; the
registers' own skew is that of the table. The clock stage delays the axi_aclk
tree by a chain of buffers at its port, balanced on clk's estimate before
routing, and the finish stage trims the chain on the routed and extracted
trees (it removes whole buffers and then resizes one at a time, each change
timed on the extraction) until the two means agree at the slow corner within
0.015 ns. The stage fails above 0.05 ns. In release 1.4, balanced before
routing alone, axi_aclk arrived 0.121 ns after clk at the slow corner. At the
typical and fast corners axi_aclk now arrives 0.030 and 0.040 ns before clk,
because its short tree scales less with the corner than clk's. The 0.20 ns
of uncertainty between the clocks in the constraints covers either. The ECO
level's figures, at the updated kit, are given in section 11. A chip tree
that delivers axi_aclk within 0.15 ns of clk at the pins keeps the block
within its constraints at every corner.

3 Resets
========

rst_n resets the clk domain and axi_aresetn the axi_aclk domain. Both are
asynchronous at the pins and are asserted and released inside the block on
their own clock, two cycles after the pin changes, so both clocks must run while
either reset is asserted. The effect of each reset alone is given in the
specification (section 9.2). After rst_n is released the block clears its
memories for 512 cycles before it accepts samples or AXI transfers.

4 Test
======

Scan shift needs scan_en and test_mode high. scan_en opens every clock gate.
test_mode bypasses both reset synchronizers and holds every SRAM's A_MEN low,
so that shifting writes no memory. Ten chains of at most 1,000 flops run from
scan_in[i] to scan_out[i], chains 0 to 8 on clk and chain 9 on axi_aclk.

The hand-off views of each level hold its scan description,
``vsb_sync_scan.txt``, written by query from the routed database. It gives
the values of test_mode, scan_en and both resets during shift, each chain's
scan_in and scan_out ports, clock, active edge and length, and the chain's
flops in shift order, from scan_in, with each flop's cell, scan data pin,
scan enable pin and output pin, and the buffers and inverters on the scan
path before it. No chain inverts the shifted data. The scan shift test of
both routed netlists predicts every flop's value from this file
(``make scan-shift``).

The chip's test plan gets stuck-at coverage of the block's logic through the
ten chains, and a memory BIST for the seven SRAM macros (section 4.1). Scan
does not write or read the macros, because test mode holds A_MEN, A_BIST_MEN
and A_BIST_EN low. The paths into and out of the macros are covered by scan up
to the macro pins.

4.1 Memory test
---------------

The memory BIST (specification section 16) runs in the functional mode, with
test_mode and scan_en low, clk at 118.4 MHz and axi_aclk at 59.2 MHz. It is
not specified at the scan shift frequency, and the clock must not be slowed or
stopped during it. The chip starts and reads it over AXI4-Lite, from the
tester through its JTAG-to-bus bridge or from software. The sequence is given
in the following table.

==== ============================================================ ==========================
Step Access                                                       Result
==== ============================================================ ==========================
1    Read STATUS until ready (bit 0) is 1                         the block is out of reset
2    Write MBIST_CONTROL (0x040) = 0x0000_0001                    start, no fail injection
3    Read MBIST_STATUS (0x044) until done (bit 2) is 1            about 117 us
4    Check MBIST_STATUS.pass (bit 4) = 1 and bits 14:8 = 0        good die
5    On a fail, read MBIST_FAIL (0x048)                           first failing read
==== ============================================================ ==========================

The start waits while an estimate is being sent, so with est_ready held low by
the equalizer it stays pending (MBIST_STATUS bit 0) until the estimate's last
beat is taken. The test takes 13,836 clk cycles from the start taking effect
to done. A test of the fail path on a good die writes a macro mask, an element
code and an address into MBIST_CONTROL with start (interface 5.4). For
example, 0x0001_0131 injects a fail at address 1 of acc_bank0 in element 3,
and MBIST_FAIL then reads 0x8000_3001 (macro 0, operation 0, expected
pattern 0, element 3, address 1, valid).

All seven macros are accessed in every cycle of the March, and the
detector's clock gates stay closed. The test window (from the start write to
the end of the clear pass) takes the power and static IR drop given in the
following table, from sign-off's power and IR runs on the good-die case,
the case mbist_pass of the testbench's run ``+test=mbist`` (``make
em-mbist``, ``em-mbist-eco``), in the sign-off run of commit da5439b
(runs/r27). The chip's supply plan must allow for the test's power.

================ ================== ================== ================
Level            Typical corner     Fast corner        IR drop (typ)
================ ================== ================== ================
vsb_sync         24.46 mW           30.59 mW           0.031%
vsb_sync_eco     24.61 mW           30.75 mW           0.028%
================ ================== ================== ================

The macros take about 19 mW of it at the typical corner (runs/r21). The worst
supply current against the kit's DC limit in the window is 0.091 (frozen)
and 0.115 (ECO) of the limit, at the fast corner on Metal1 (runs/r27).

The test destroys the contents of every macro and holds the detector in
reset, so the detector drops lock and every field in progress, and acquires
lock again from the unlocked state after the test, as after rst_n. The
configuration registers keep their values. rst_n during the test ends it and
clears its results, and axi_aresetn alone leaves it running.

5 Port timing
=============

Port budgets are given as a share of the port's clock period, counted from the
mean clock arrival at the block's registers. The block's budgets are listed in
the following table. The chip's paths outside the block must fit in the rest of
the period.

==================== ========== ============= =====================================
Interface            Direction  Inside block  Outside block (port delay of the SDC)
==================== ========== ============= =====================================
smp_data, smp_valid  input      2.96 ns       5.49 ns (65%)
ted_error, ted_valid output     2.96 ns       5.49 ns (65%)
sync_*               output     4.23 ns       4.22 ns (50%)
est_*                both       4.65 ns       3.80 ns (45%)
axil_*               both       10.13 ns      6.76 ns (40% of 16.89 ns)
==================== ========== ============= =====================================

Every input is taken as driven by an sg13g2_buf_4 (sg13g2_buf_8 for clk and
axi_aclk) and every output as loaded with 20 fF.

With crosstalk counted inside the block (specification, section 15.1), the
port paths keep the worst slack in the following table, in functional mode,
setup at the slow corner and hold at the fast corner, without and with
crosstalk (runs/r20). The chip's own wires outside the block carry their own
crosstalk, which the port budgets must cover.

==================== ======================== ======================== ========================
Interface            Setup, vsb_sync          Setup, vsb_sync_eco      Hold, both levels
==================== ======================== ======================== ========================
smp_data, smp_valid  1.575 to 1.441 ns        1.540 to 1.392 ns        at least 0.085 ns
ted_error, ted_valid 1.596 to 1.310 ns        1.587 to 1.238 ns        at least 0.111 ns
sync_*               2.571 to 2.145 ns        2.615 to 2.238 ns        at least 0.106 ns
est_*                1.504 to 0.821 ns        1.280 to 0.695 ns        at least 0.113 ns
axil_*               8.775 to 8.568 ns        8.591 to 8.361 ns        at least 0.052 ns
==================== ======================== ======================== ========================

6 Pin order
===========

The pins are placed by the layout flow, each interface on its edge: samples and
timing error on the west edge, sync and estimate on the east, AXI4-Lite and
axi_aclk on the north, and clk, rst_n and the test pins in the gap of the
south edge between acc_bank3 and hist0. The order and place of every signal
pin of the routed block is given in ``doc/pin_order.csv`` (written by ``make
pin-order``), edge by edge, from south to north on the west and east edges
and from west to east on the north and south edges.

7 Power
=======

The block's supply pins are vertical TopMetal1 stripes of VDD and VSS at a
pitch of 75.6 um. The static IR figure assumes that the chip feeds them from
horizontal TopMetal2 rails, VDD at y = 25 + 100 k um and VSS at y = 75 + 100 k
um from the die's south edge (each net every 100 um), with a via stack at every
crossing. That gives 264 VDD and 270 VSS feed points, which
``signoff/vsb_sync_power.toml`` lists (written by ``make power-sources``). A
sparser feed raises the drop, which must then be checked again at the chip
level, where the drops of both levels add.

The block's power at the typical corner (1.20 V, 25 C) is given in the
following table, from sign-off's power check on the routed netlist with
extracted parasitics. The workload is the testbench's sustained run
(test=workload, 1.5 ms with one field processed), the sweep window runs from
the field strobe to the estimate's last beat, and tracking is the locked,
idle engine after it. A field of 313 segments lasts 2,864,576 clk cycles, of
which the sweep takes 1.4%, so the field average, which is the figure for the
chip's power budget, lies close to the tracking figure.

===================== ================ ================ ================
Figure                Release 1.0      Release 1.1      Release 1.1 ECO
===================== ================ ================ ================
Whole workload        19.35 mW         11.67 mW         11.87 mW
Sweep window          40.08 mW         33.09 mW         33.68 mW
Tracking              12.82 mW         4.93 mW          5.04 mW
Field average         13.20 mW         5.33 mW          5.44 mW
===================== ================ ================ ================

Clock gates stop every register group while it holds its value (spec 9.5),
so the block's power follows its activity. Power rises while est_ready is held
low during the estimate output, by up to 1.2 mW, because the output scan then
stays clocked. Leakage is under 0.01 mW. The release 1.0 figures come from
runs/r12 and the release 1.1 figures from runs/r13.

8 Hold at the inputs
====================

The block's input registers sit at the pins, behind a clock tree of about
1.4 ns at the slow corner. Its Liberty view therefore asks the chip to hold
inputs for some time after the clock reaches the clk pin (smp_data about
0.78 ns at the slow corner). The block's own hold checks take an input delay of
0 against the mean clock arrival at its registers.

9 Input diodes
==============

Every input pin that reaches a gate has an antenna diode (sg13g2_antennanp,
2.0154 um2 of diffusion) placed beside it inside the block, 89 in all. Each is
named after its port with the brackets replaced, such as
``smp_data_3_diode``. The diodes protect the buffer behind each input pin
against the chip's own wire to that pin, which the block's antenna check
cannot see and which can be far longer than the block's own wire. Without a
diode, the kit's cumulative metal-to-gate ratio of 200 would let a buffer of
0.18 um2 of gate (sg13g2_buf_1) carry only about 36 um2 of chip metal, about
180 um of minimum-width wire. With the diode the chip may add about
7,300 um2.

The abstract gives the diode as ANTENNADIFFAREA on each of these input pins,
next to the gate area (ANTENNAGATEAREA) and the block's own metal areas, so
the chip's antenna check takes the diode into account, and the chip needs no
diode of its own on these nets. The block's own antenna check passes without
the diodes (runs/r08), so they serve only the chip's wires. The eight unused
inputs (axil_araddr[1:0], axil_awaddr[1:0] and axil_wdata[31:28]) reach no
gate and have no diode.

The inputs and the load behind their pins are listed in the following table.

===================================================== ===== ==============================
Inputs                                                Count Load behind the pin
===================================================== ===== ==============================
smp_data, smp_valid                                   11    sg13g2_buf_1 or buf_2
axil_* in use (address, data, strobes, handshakes)    61    sg13g2_buf_1
est_ready                                             1     sg13g2_buf_2
clk                                                   1     sg13g2_inv_8 (clock tree)
axi_aclk                                              1     sg13g2_buf_2 (clock tree)
rst_n, axi_aresetn                                    2     sg13g2_buf_1, sg13g2_buf_8
scan_en, test_mode                                    2     sg13g2_buf_8, sg13g2_buf_1
scan_in[9:0]                                          10    sg13g2_buf_1, buf_2 or buf_16
===================================================== ===== ==============================

Each diode adds about 1.1 fF, which the pin capacitances of the Liberty views
include.

10 Metal fill
=============

The block contains no metal, Activ or GatPoly fill, and its SPEF and timing
views are extracted without fill. The chip fills the block: its fill must be
drawn over the block's area, in the merged GDS, on Activ, GatPoly, Metal1 to
Metal5 and TopMetal1. Fill that stays outside the block's outline is not
enough, because the block is larger than the kit's 800 x 800 um density
window, so windows lie wholly inside it. The densities of the block alone are
given in the following table (the kit's density rules on the GDS of run r06,
runs/r08).

========== ============================ =========== ======================
Layer      Global (minimum, maximum)    Block alone 800 um windows
========== ============================ =========== ======================
Activ      35%, 55%                     33.3%       25% to 65%: met
GatPoly    15%                          23.6%       no window rule
Metal1     35%, 60%                     27.2%       25% to 75%: met
Metal2     35%, 60%                     13.0%       8.2% to 13.5%
Metal3     35%, 60%                     15.2%       10.4% to 15.8%
Metal4     35%, 60%                     12.7%       5.3% to 13.4%
Metal5     35%, 60%                     5.5%        3.6% to 5.6%
TopMetal1  25%, 70%                     7.9%        no window rule
TopMetal2  25%, 70%                     0%          no window rule
========== ============================ =========== ======================

Fill brings every window within the rules only if it is drawn close to the
block's wires. By the estimate of runs/r08, fill at 1.0 um from the block's
metal gives every window at least 30% on Metal1 to Metal5, while the kit
filler's default distances (1.5 um on Metal1 and Metal2, 2.0 um above) leave
windows in the middle of the block below 25% on Metal2, Metal3 and Metal4.
The chip's fill must therefore keep a distance of 1.0 um or less from the
block's metal on Metal1 to Metal4. The rules ran again on the GDS of both levels of
releases 1.0 and 1.1 (runs/r13), with global densities within 0.5% of those
above and the same 12 minimum rules unmet, and fill at 1.0 um gives every
window of either level at least 29%.

The SRAMs need no fill, because their own Metal1 to Metal4 are 37% to 48%
dense. They have no Metal5, so Metal5 fill may cover them. Fill adds
capacitance to the block's wires that its timing views leave out, so the
chip's extraction must include it, most of all on the sample and timing
error ports (section 5).

11 Kit-update ECO level
=======================

The ECO level is the frozen level's routed database after the foundry's late
update, taken by an ECO (specification, section 13). Its outline, macros,
pins and pin order are those of the frozen level, so ``doc/pin_order.csv``
serves both. Its Liberty views are written from the updated Liberty of each
corner, and its SPEF from the updated extraction rules. The chip must use the
updated kit with this level.

The ECO is made by the scripts of the following table, which ``make eco`` runs
on the frozen level's routed database after ``make kit-update``.

================================ ==============================================
File                             Content
================================ ==============================================
scripts/kit_update.py            the updated kit views, outside the repository
flow/eco.mk                      the ECO's stages, stamps and hand-off views
flow/eco_views.tcl               the updated views that each stage reads
flow/eco_setup.tcl               settings and procedures of the stages
flow/eco_swap.tcl                replacement of the banned cells
flow/eco_repair.tcl              repair at the updated kit
flow/eco_route.tcl               incremental routing
flow/eco_extracted_repair.tcl    repair on the extracted layout with crosstalk
flow/eco_finish.tcl              fill, supplies, checks and extraction
flow/eco_timing.tcl              extracted timing of each mode
signoff/vsb_sync_eco.toml        sign-off configuration of the level
================================ ==============================================

The ECO level's clock insertion delay, measured as in section 2.1 by ``make
clock-latency-eco`` in the same run, is given in the following table
(ns). The ECO's repair on the extracted layout trims the axi_aclk delay chain
again, as the frozen level's finish stage does, and changes no other clock
tree cell.

====== ========= =========================== ======= =========================== ============
Corner Clock     Registers min / mean / max  Skew    SRAM clock pins             axi_aclk
                                                     min / mean / max            after clk
====== ========= =========================== ======= =========================== ============
slow   clk       1.521 / 1.577 / 1.642       0.120   0.809 / 0.867 / 0.920
slow   axi_aclk  1.573 / 1.582 / 1.589       0.016   none                        +0.005
typ    clk       0.956 / 1.002 / 1.030       0.074   0.517 / 0.554 / 0.588
typ    axi_aclk  0.978 / 0.987 / 0.992       0.014   none                        -0.015
fast   clk       0.645 / 0.686 / 0.712       0.067   0.357 / 0.383 / 0.407
fast   axi_aclk  0.654 / 0.665 / 0.671       0.017   none                        -0.021
====== ========= =========================== ======= =========================== ============

12 Spare cells
==============

Both levels carry the same 48 islands of spare cells (1,056 cells), placed
over the logic by the frozen flow and kept unchanged by the kit-update ECO
(specification, section 11.2). Each island holds two inverters, a buffer, two
NAND2, two NOR2, AND2, OR2, XOR2, XNOR2, MUX2, A21O, A21OI and O21AI gates,
one sg13g2_sdfrbpq_1 register and one sg13g2_slgcp_1 clock gate, with their
inputs on five tie-low cells and their outputs open. The hand-off views of
each level hold ``vsb_sync_spares.csv``, which lists every spare with its
cell, place (lower-left corner, um), island and placement status. The spares
are in the netlist, the LEF's obstructions and the GDS like any other cell.
They draw leakage only.

13 Metal-only ECO
=================

A functional fix found after the chip's base layers are committed is made on
the ECO level in metal only, with the spares. The chip's team must not add,
remove, move or resize any cell of the block, or touch its fill, so the base
layers stay as taped out. The flow of this section (``make meco``,
``meco-check``) was written for the layout of releases 1.5 and 1.6 and runs at
commit ca975eb, and the Makefile and CI of the current layout do not include
it. The steps are these:

1. The change is made in a copy of the RTL, and its gate-level form is written
   as an ECO list: each new gate as a spare type with the nets it connects,
   and each existing pin that moves to another net. No tool computes such a
   patch, so the list is written from the RTL change and proved by the
   equivalence check of step 5.
2. ``make meco`` maps each new gate to the nearest free spare of its type (a
   spare is free while every input sits on its island's tie), takes the
   spare's inputs off the tie, connects it, and moves the listed pins.
3. The touched nets lose their wires and are routed again incrementally. No
   placement, repair, buffering or fill step runs. The stage fails if any
   instance was added, removed, moved, resized or turned.
4. The changed database is extracted and timed at the updated kit. The flow
   fails and names the path if a changed path misses setup at the slow corner
   or hold at the fast corner, since a metal-only fix can only meet timing by
   its choice of spares and wiring.
5. ``make meco-check`` compares the GDS before and after on every layer below
   Metal1 (``scripts/check_base_layers.py``), proves the changed netlist equal
   to the changed RTL, and runs LVS, DRC and timing of the changed database in
   the sign-off command.

A fix that uses a spare register gets a register outside the scan chains
(specification, section 11.2), which scan test does not reach; threading it
into a chain is part of such a fix, and the patterns are made again. The
register takes its clock from a leaf net of its own clock branch: a leaf of
the clock gate whose group the RTL puts it in, or of the free-running tree
for a register clocked every cycle, with at most seven loads before the
connection (the Liberty fanout limit is eight). Its reset comes from a net of
its own domain's reset tree with room for one more load. The ECO list names
a register of the same branch and domain, and the map stage chooses the
nearest such nets. The added load on the leaf net shifts its registers'
insertion delay by a few picoseconds, which the timing of step 4 includes.

The flow and its checks are run on one test change, kept in
``tests/cases/meco`` and not released (specification, section 14.5; results
in runs/r17). The files are listed in the following table.

================================ ==============================================
File                             Content
================================ ==============================================
flow/meco.mk                     stages, stamps, checks and bad cases
flow/meco_setup.tcl              ECO list reader, trees, instance comparison
flow/meco_map.tcl                spare choice and connection
flow/meco_route.tcl              incremental routing, no cell changed
flow/meco_finish.tcl             extraction and the changed paths
scripts/check_base_layers.py     the layers below Metal1 before and after
tools/meco.mk                    the equivalence jobs
signoff/vsb_sync_eco_meco.toml   sign-off configuration of the changed level
================================ ==============================================

The test change was mapped again onto release 1.5's ECO level (commit
3760299, ``make meco meco-check``) on a development build whose final DEFs
equal the release run's byte for byte at both levels (runs/r24 section 5).
No cell changed, and the 320 changed paths meet timing with at least
+1.364 ns of setup at the slow corner and +0.265 ns of hold at the fast
corner. The base layers compare equal, the changed netlist is proved equal to
the changed RTL, and the sign-off command's frozen, slack, LVS, DRC and equiv
checks passed on the changed database. Its limitations are given in
section 15.9.

14 Crosstalk and electromigration
=================================

Both levels meet setup and hold with crosstalk counted, in both modes at the
slow, typical and fast corners (specification, section 15.1), in release 1.3's
run (runs/r20) and again in release 1.5's (runs/r24). The ten nets most slowed
by crosstalk in release 1.4 (0.58 to 0.79 ns) are slowed by 0.15 to 0.27 ns
at the frozen level of release 1.5 (runs/r23). The block's supply grid
carries at most 0.14 of the kit's DC current density on any layer or via in
its sweep window of about 33 mW, the workload's highest power, and at most
0.32 with the workload's currents scaled to that power (specification,
section 15.2). The macros' supply pins draw at most 0.45 mA on VDD! and
VDDARRAY! and 0.90 mA on VSS! (u_hist1, sweep window). The kit has no AC
current limits, so the block's signal and clock nets are not checked for
electromigration, and the chip's TopMetal2 feeds are the chip's to check.

15 Known limitations
====================

The limitations of the block as released are given below, each with its
figure, the run that gave it and its cause. None of them fails a check of the
release run (runs/r26), so ``tb/pending``, the list of open items that the
sign-off command reads, holds no row.

15.1 Testbench at the release bars
----------------------------------

At a release (``signoff run --release``) the sign-off command counts only the
design's own testbench for coverage and mutants. The twelve memory-test cases
are one run of the testbench, ``+test=mbist`` (runs/r25), and ``make signoff``
runs both levels at the release bars. The figures of the release 1.6 run and
of the run of the RTL repairs are given in the following table (runs/r26,
runs/r27).

================================ =============== =============== ===========
Figure                           1.6             RTL repairs     Release bar
================================ =============== =============== ===========
Lines                            97.35%          97.25%          90%
Branches                         95.69%          95.59%          90%
Mutants, 30 over all modules     26 of 30        26 of 30        85% (26)
Mutants, 20 in control logic     20 of 20        20 of 20        70% (14)
Simulation time, frozen level    30.2 s          37.1 s          40 s
Simulation time, ECO level       33.4 s          43.7 s          40 s
================================ =============== =============== ===========

Two margins are small. The mutants over all modules are caught exactly at
the bar, so a new draw or one lost catch fails the check (section 15.3). The
twelve runs took 37.1 s (frozen level) and 43.7 s (ECO level) of simulation
in the run of the RTL repairs, against the 40 s that the sign-off command
asks for, which it notes and does not fail. The run flywheel took 19.2 s and
23.7 s of it, and the bench runs while other checks load the machine. The
cases of the RTL repairs add about 1.4 s, all in ``+test=standard_sync``.

15.2 Memory test
----------------

The memory test runs only in the functional mode at 118.4 MHz (section 4.1).
It gives the first failing read and a fail flag per macro, not a bitmap or a
repair, because the macros have no redundancy.

The memory-test cases are the testbench's run ``+test=mbist``, which the
sign-off command's gate simulation runs on the synthesized and final
netlists of both levels, from three random starts and from all ones, with
the kit's SRAM models (runs/r25 section 6, runs/r26). The fault-model test
(``make mbist-faults-netlist``) runs the good model and one fault on both
routed netlists, and all 48 faults on the RTL.

While the start flop in regs is set, regs reads MBIST_STATUS and MBIST_FAIL
out as mbist_ctrl will hold them a cycle later, and the flop takes part in the
busy term. Both are guards. axil_slave serves one transfer at a time, so no
request is decoded in that cycle and no port sequence reaches them, and a
mutant there would survive. An abort decoded in the cycle in which a held
start takes effect arrives after it, and the test runs (specification,
section 16.8). No run covers that case. For the same reason the two
hand-made faults of release 1.5 in that logic (a test started despite abort,
the abort flop set only while pending) fail the run at the same read, and no
case tells them apart (runs/r25 section 2).

15.3 Surviving mutants
----------------------

Four mutants survive in the sign-off run of the RTL repairs (runs/r27), the
same as in release 1.6, and the score of the testbench alone is exactly at its
bar (26 of 30, bar 26). They are listed in the following table. Three are in
counters' arithmetic, as in earlier releases, and one is a wrapper's read
enable. Read from the RTL, none of them changes an output that the
specification defines, so no test can reach them, but the sign-off command's
proof did not finish (runs/r21, runs/r25 section 4).

=================== ============================== ==============================================
Line                Mutant                         Why no output changes
=================== ============================== ==============================================
sweep_seq.sv:306    counter arithmetic             a rotated order of the echo updates
axil_slave.sv:182   counter arithmetic             a tag that the link handshake already makes
                                                   redundant
field_sync.sv:249   counter arithmetic             a segment count that reaches 0 and 312 at the
                                                   same steps
sram_512x16.sv:79   read enable stuck at 1         read_data_q is only clocked in more cycles
=================== ============================== ==============================================

15.4 Reference model and test sequences
---------------------------------------

The PN sequences and the 8-VSB mode bits were typed from published tables of
the standard's sequences, not from the standard's own listing, which was not
at hand (specification, sections 2.2 and 12).

``+test=standard_sync`` finds each typed field sync from an unlocked state.
Finding it again one field later while locked is run only with the model's
sequence (``+test=flywheel``).

A read whose arvalid falls with axi_aresetn is dropped as a write is
(specification, section 9.2), but no case runs it, because no register read
changes anything that the ports show. The return to idle from the read
accept state is therefore not covered.

15.5 Timing repair and routing
------------------------------

The frozen level's last hold repair with crosstalk is the route stage's. It
works on global-route estimates and before axi_aclk is balanced, which costs
the paths from axi_aclk to clk about 0.12 ns of hold. The level reads +0.046 ns
of hold with crosstalk (runs/r27), and a development build of the same RTL without the
held drivers read +0.024 ns (runs/r23 section 3), so the margin depends on the
build. A repair on the extracted layout, as the ECO has, was not added to the
frozen flow (design review V22).

The router's setup repair leaves out its buffer rework while any instance is
dont_touch, so holding the long nets' drivers costs setup without crosstalk
(0.08 to 0.12 ns at the clock stage on release 1.4's RTL). 93 of the 211 held
nets that exist in both releases are slowed more by crosstalk than before,
mostly nets that release 1.4 had buffered near the driver, and a few nets of
many loads lose up to 0.75 ns through their buffers at the ECO level (runs/r23
section 2).

15.6 Crosstalk
--------------

The register-file paths from the request address into regs lose up to
1.47 ns (frozen level) and 1.61 ns (ECO level) to crosstalk at the slow corner,
and meet timing with it (runs/r27). At the ECO level such a path is the worst
with crosstalk (+0.757 ns into field_threshold).

The crosstalk model is the router's, and no second model was run against it.
It leaves clock arrivals unchanged, so ``make crosstalk`` does not count
crosstalk on the clock trees. A probe with the clock nets' coupling doubled for
late edges and dropped for early ones moved slack by at most 9 ps (runs/r19).
The model takes most of its neighbours from the routed database, so
parasitics without coupling would still show a change, and the report refuses
them. The typical corner and the shift mode are timed with crosstalk by the
report alone, not by the ECO's repair on the extracted layout.

Port paths whose budget counts from a reference register differ from sign-off
by up to 50 ps in the crosstalk report's timing without crosstalk, because the
router's timer takes the register's early clock arrival and sign-off its late
one. Every other path agrees within 10 ps.

15.7 Power and electromigration
-------------------------------

Electromigration is checked on the supply grid only, at the typical corner's
currents and, for the windows that name it, the fast corner's. The kit gives
no AC current limits for signal and clock nets. The DC limits are the LEF's,
which the kit's process specification gives at 105 C without a derating for
125 C, and a via array's current is taken as shared evenly by its cuts.

The tracking window and the field average of the workload's power (section 7)
have not been run again since release 1.1 (runs/r13). Of the power windows,
the sign-off run measured only the sweep window and the memory test.

Holding est_ready low during the estimate output keeps the clock gates of
est_out, lane_feed and the prof data group open, for up to 1.2 mW more
(design review C14). The testbench has no such run, so the figure is an
estimate.

The enable shares of the specification (section 9.5) are estimates from
release 1.0's activity. The power windows come from a Verilator build of the
testbench (``make power-windows``), because the project's simulator draws
another random sequence. That target runs in neither CI nor ``make signoff``.

The configuration registers share one clock gate, opened by any write
request, and not one gate per word. A further gate would be clocked in every
cycle and save nothing measurable (specification, section 9.5).

15.8 Kit update and metal fill
------------------------------

The kit update writes only the views that the flow and sign-off read: the
three corners' Liberty, the technology LEF, the layer RC and the extraction
rules. The banned cells are still in the kit's cell LEF, GDS, Verilog models
and the other voltages' Liberty. The ECO's own banned-cell check covers the
design instead.

Metal density is met only once the chip fills the block within 1.0 um of its
metal (section 10). The block carries no fill. The kit's density rules ran on
both levels' GDS without fill in release 1.1, and the density after fill is an
estimate (runs/r08, runs/r13).

At a release the sign-off command's DRC check leaves out the kit's extra
rules, since the block has over 10,000 cells, and it checks no density, so
the release run's clean DRC covers the kit's main rules alone (runs/r26).
The run of release 1.5 (runs/r24), without ``--release``, passed DRC with no
such note, and a clean build of release 1.5 gives final DEFs byte for byte
those of release 1.6 (runs/r26 section 4).

15.9 Metal-only ECO
-------------------

A fix that uses a spare register gets a register outside the scan chains,
which scan test does not reach, unless the same metal fix threads it into a
chain and the patterns are made again (section 13, specification section
11.2).

The metal-only ECO test (section 13) is kept for the layout of commit ca975eb
and does not run on the current layout.
