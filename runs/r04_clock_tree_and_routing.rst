==============================
r04 Clock trees and routing
==============================

The placed design of commit 7646a26 was taken through clock tree synthesis,
repair at the slow and fast corners, routing and extraction (``make finish
gds handoff``, flow of commit a069bcd). The flow gave the same routed DEF and
SPEF on four repeated runs, and takes under two minutes from the clock tree to
the hand-off views.

The first trees used a root buffer distance of 160 um and gave 17 to 20
levels and 1.75 ns of insertion. At 450 um the insertion fell to 1.58 ns, and
300 um, which is kept, gave 1.34 ns before the SRAM clocks were added. An SRAM
clock pin tied straight to a tree net put a 480 um wire on an inverter of
drive 1, which cost 0.4 ns and left acc_bank0 only 0.30 ns early. Each SRAM
clock is now driven by its own buffer beside a tree net's driver, moved up the
tree until the macro leads the mean register clock by about 0.6 ns (0.62 to
0.67 ns at the slow corner). The target of 0.7 ns was lowered, because prof
could not reach it. Setup repair also repairs hold and first added five of the
long delay gates that the kit update bans. The bar on those cells now starts
before setup repair, and the routed netlist holds none.

Global routing started with 1,220 tracks of overflow and ended at 0 after the
layer adjustments. Detailed routing left 12,449 violations after its first pass
and 0 after the second. The input diodes first carried bracketed names, which
left 84 nets with partial parasitics in the sign-off extraction, so that power
and IR could not run. They are now named without brackets.

The figures of each stage are given in the following table (slow corner for
setup, both corners for hold, in ns).

================= ========== ========= ========= ========= ================
Stage             Setup      Hold slow Hold fast Overflow  Cells, area
================= ========== ========= ========= ========= ================
placement         +0.698     -0.569    n/a       n/a       35,704, 661,318
clock tree        +1.400     +0.282    +0.100    n/a       36,791, 679,901
global route      +1.424     +0.200    +0.065    0         36,965, 681,369
routed, extracted +1.302     +0.245    +0.072    0         36,965, 681,369
================= ========== ========= ========= ========= ================

The worst setup path at the end is ``u_sweep_seq.round[0]`` to
``prof_write_data[29]`` (+1.302 ns). The worst hold path is ``scan_in[1]`` to
the first flop of its chain (+0.072 ns at the fast corner). SRAM reads keep
+1.63 ns, the timing error outputs +1.59 ns and the sample inputs +1.63 ns.
The clk tree has 981 buffers and 12 to 15 levels. axi_aclk arrives 87 ps after
the mean of clk at the slow corner and 31 ps at the fast one. It was balanced
to within 5 ps on placement estimates, and one buffer is about 110 ps. The
routed design has 62 sg13g2_dlygate4sd1_1 and no longer delay gate, 1.612 m of
signal wire and 270,191 vias. Four Metal1 wire loops remain, two on input
diode nets, which no check flags.
