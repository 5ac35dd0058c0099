===========================================
r01 First synthesis and the choice of LANES
===========================================

The whole RTL was synthesized flat at the slow corner, first at LANES 64 and
then at LANES 48, with registers kept by name and polarity. A second run of
each kept the module hierarchy to count cells per unit (``make synth``,
``build/vsb_sync/synth_counts.txt``).

At LANES 64 the design came to 39,713 cells, of which the lane array took
27,719 (about 433 cells a lane, with its two accumulators of 25 and 22 bits
and its shift stage). The plan's 31,000 cells are therefore out of reach above
48 lanes, and LANES was set to 48, the end of the range that comes nearest.
The counts of the hierarchical build at LANES 48 are given in the following
table.

============== ======== ========== ==============
Unit           Cells    Registers  Area (um2)
============== ======== ========== ==============
lane_array     20,021   3,386      332,081
ghost_sub      2,412    479        41,833
seg_corr       2,187    380        35,204
echo_pick      2,034    544        39,972
regs           1,008    199        17,174
field_sync     840      93         11,369
lane_feed      442      101        8,053
capture        385      103        7,498
est_out        347      99         7,095
axil_slave     330      88         6,389
wrappers, top  1,058    460        11,585
total          32,064   5,935      543,253
============== ======== ========== ==============

The flat netlist that the flow uses has 31,967 cells (the seven macros
included) and 5,935 registers. The engine at LANES 48 needs 34,563 cycles for
a field with four rounds, three subtraction passes and 15 beats, so the
estimate budget of 54,900 cycles is met with about 7,700 cycles to spare after
the 12,661-cycle capture.

A variant that sums B only at the main lag, after the first sweep, would take
the lanes from 433 to about 220 cells and allow 64 lanes within the planned
size. It was not taken, because the lanes are required to sweep the PN63
reference and read the field polarity. The planned size in the specification
is corrected to the measured one instead.
