==========================
vsb_sync integration notes
==========================

1 Block
=======

vsb_sync is one flat hard block with seven SRAM macros inside. It is delivered
as GDS, LEF, Liberty (slow, typical and fast), the routed netlist, SPEF and the
constraints of both modes (functional and scan shift), built by ``make
handoff``. Its signals use Metal1 to Metal5. The supply pins are the vertical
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
the north edge and is balanced to the mean insertion delay of clk.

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

Scan shift needs scan_en and test_mode high. test_mode opens every clock gate,
bypasses both reset synchronizers and holds every SRAM's A_MEN low, so that
shifting writes no memory. Ten chains of at most 1,000 flops run from
scan_in[i] to scan_out[i], chains 0 to 8 on clk and chain 9 on axi_aclk.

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

8 Hold at the inputs
====================

The block's input registers sit at the pins, behind a clock tree of about
1.4 ns at the slow corner. Its Liberty view therefore asks the chip to hold
inputs for some time after the clock reaches the clk pin (smp_data about
0.78 ns at the slow corner). The block's own hold checks take an input delay of
0 against the mean clock arrival at its registers.
