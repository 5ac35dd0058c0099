==========================================
r05 Routed timing at the updated kit
==========================================

The routed database of r04 was timed once with the updated kit's wire
capacitance, to see what margin the ECO will need (``make eco-trial``, commit
a069bcd). The technology LEF and extraction rules were those written by
``make kit-update`` (12% more capacitance per unit length on Metal1 to Metal5,
8% on TopMetal1 and TopMetal2). The Liberty stayed the frozen kit's, so that
the banned cells kept their timing. Both runs extract with the same procedure
and read the functional SDC with scan_en held low.

The results are given in the following table.

================ ========== ========== ========== ==========
Views            Slow setup Slow hold  Fast setup Fast hold
================ ========== ========== ========== ==========
frozen kit       +1.302 ns  +0.245 ns  +2.295 ns  +0.072 ns
updated kit      +1.133 ns  +0.242 ns  +2.280 ns  +0.082 ns
================ ========== ========== ========== ==========

The capacitance costs 0.169 ns of setup slack at the slow corner and leaves
hold as it was. The routed netlist holds 5,235 banned cells among 36,972
placed instances (14.2%): 4,684 sg13g2_a22oi_1 and 551 sg13g2_a221oi_1, mostly
in the lanes' add and subtract. It holds no sg13g2_mux4_1 and no long delay
gate. Each banned AND-OR-invert cell has no other drive strength in the kit,
so the ECO must replace it by two allowed cells (for example sg13g2_a21oi_1
with sg13g2_and2_1), which adds about 5,200 cells near the lanes' adders. Not
run: the ECO itself, and the updated Liberty, which lacks the banned cells.
