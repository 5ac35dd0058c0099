=======================
r02 First placed timing
=======================

The synthesized netlist at LANES 48 was taken through floorplan, scan swap,
power grid, global placement with scan stitching, repair and detailed
placement (``make place``). The core is 1,665.12 by 1,190.70 um, computed from
542,676 um2 of cells, 86,148 um2 for the scan flops and 420,397 um2 of macros
at 53% utilization. After repair the placed utilization is 54.6%.

An earlier run at LANES 64 used the placer's own timing repair during global
placement. It strung chains of about 30 buffers along the lanes' reference
broadcast nets and ended at a worst setup slack of -0.046 ns. With that
repair switched off and ``repair_design`` run once after placement, the same
netlist reached +0.733 ns. The flow keeps the second form.

At LANES 48 the results are given in the following table.

==================================== ===========
Figure                               Value
==================================== ===========
worst setup slack                    +0.699 ns
total negative setup slack           0
worst hold slack (ideal clocks)      -0.572 ns
total negative hold slack            -43.4 ns
placed cells                         35,640
cell area                            661,146 um2
global placement overflow            0.099
scan chains                          nine of 650 or 645 on clk, one of 90 on axi_aclk
==================================== ===========

The worst setup path runs from the lane array's broadcast register
``stage_plus_a[1]`` to ``gen_lane[11].u_lane.sum_a[24]``: about 1.2 ns of
broadcast fan-out and then the 25-bit accumulator add. The hold misses are
SRAM inputs against ideal clocks (library hold up to 0.81 ns on
``u_prof.u_macro/A_BM``), which the clock-tree stage must repair.

The placed netlist was proved equal to the RTL (``make equivalence``), and the
sign-off command's early run on ``2_place.def`` gave SIGNOFF PARTIAL, its best
verdict. Not run at this stage: clock tree, routing, extraction, the fast
corner and the shift mode's timing.
