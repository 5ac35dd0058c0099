=====================================================
r08 Wire loops, input diodes and metal density
=====================================================

The routed frozen level of r06 was checked for three things that the
sign-off does not cover: wire loops, the input diodes and metal density. The
DEF and GDS checked (a snapshot of the build of commit a2791e0) have the same
SHA-256 as the inputs of the r06 sign-off run (``8f7000c5...`` for the DEF,
``7d0cc852...`` for the GDS). Nothing in the layout or the flow was changed.
The trials below ran on copies in ``build/layout_checks/``.

1 Wire loops
============

``scripts/check_loops.py`` reads the routed DEF with the LEF pin shapes of
its cells and lists every net whose wires close a ring, either in wire alone
or through the metal of a cell pin. ``make loops-case`` holds it to a DEF
with one ring of each kind. On the frozen level (``make loops
LOOPS_DEF=build/frozen_r06/final.def``, 13 seconds) it gave:

.. code-block:: text

    Loop axil_wdata[8] Metal1 (940.32, 1192.38) through axil_wdata_8_diode/A
    Loop test_mode Metal1 (551.04, 8.40) through test_mode_diode/A
    Loop u_sweep_seq.u_echo_pick.candidate_magnitude\[11\] Metal1 (1128.96, 1011.36) through u_sweep_seq.u_echo_pick.candidate_magnitude\[11\]$_DFF_PP0_/Q
    Loop u_sweep_seq.u_lane_array.gen_lane\[41\].gen_upper.u_lane.symbol\[14\] Metal1 (1062.72, 360.78) through u_sweep_seq.u_lane_array.gen_lane\[40\].gen_upper.u_lane.symbol\[14\]$_DFF_P_/SCD
    LOOPS: 4 loops on 4 of 37125 routed nets

These are the four nets that the router's own wiring check lists in the
route and final logs ("Not counted as violations: 4 loops"), and the flow
prints them as "4 wire rings". They are reported there, but no step fails
on them.

The four rings have one form, given in the following table. Two Via1 land
on the same cell pin, on one Metal2 column, and a Metal2 jog joins them. One
via serves the pin itself. From the other a Metal1 wire leaves for a
neighbouring pin, and it starts on the first pin's metal, so the pin closes
the ring. The router opens rings of its own wire at the end of the route,
but the metal of a cell pin is no wire to it, so these stay. On both diode
nets the diode abuts the input buffer that it protects, and the Metal1 wire
to the buffer's input starts on the diode's pin.

================================================ ============================ ==========
Net                                              Pin that closes the ring     Metal2 jog
================================================ ============================ ==========
axil_wdata[8]                                    axil_wdata_8_diode A         1.26 um
test_mode                                        test_mode_diode A            1.26 um
u_echo_pick.candidate_magnitude[11]              its flop's Q                 0.42 um
gen_lane[41].u_lane.symbol[14]                   gen_lane[40] flop's SCD      0.84 um
================================================ ============================ ==========

Two trials showed that the rings follow the router's way into these pins and
not a step of the flow. With the four nets' wires removed from the routed
database and routed again in the router (in memory, nothing written), three rings went away and axil_wdata[8] closed a
new one at (940.32, 1193.22). A route of the flow without the eight unloaded
diodes (section 2) left two rings, both on diode nets (axil_wdata[8] and
axil_wdata[20]), and none on the two flop nets. No router setting was tried
against them, and the flow was left as it is.

The rings are harmless. Each lies within one net, and its jog runs over the
pin's own Metal1, so it encloses no area beside the pin. The r06 sign-off
passed on this DEF and GDS with the rings in place, as its report shows:

.. code-block:: text

    drc      deck          ran 862 KLayout rules (drc_violations 0)
    lvs      opens         0 opens
    lvs      shorts        0 shorts
    lvs      top/vsb_sync  compared 111587 instances, 37127 nets and 200 ports
    antenna  nets          0 nets break an antenna rule

LVS compares connectivity only, so a ring within one net cannot show there.
The extraction sees the jog and its two vias (about 40 ohm) in parallel
with the pin's metal, and the r06 timing figures were extracted with them in
place.

2 Input diodes
==============

The routed design holds 97 sg13g2_antennanp, one beside every input pin
(97 of the 200 pins; the others are 101 outputs and the two supplies). All
were placed by the input loop of ``flow/route.tcl``. The antenna repair of
the flow added none. The global route found no antenna violation, and after
detailed routing the router cured 39 nets, and one more in a second pass,
with 43 jumpers and no diode (GRT-0302).

The inputs by group and the load behind their pins are given in the
following table.

===================================================== ===== ===================================
Inputs                                                Count Load behind the pin
===================================================== ===== ===================================
smp_data[9:0], smp_valid                              11    sg13g2_buf_1 (one buf_2)
axil_* in use                                         61    sg13g2_buf_1
axil_araddr[1:0], axil_awaddr[1:0], axil_wdata[31:28] 8     none
est_ready                                             1     sg13g2_buf_2
clk, axi_aclk                                         2     sg13g2_inv_8, sg13g2_buf_2
rst_n, axi_aresetn, scan_en, test_mode                4     sg13g2_buf_1 or buf_8
scan_in[9:0]                                          10    sg13g2_buf_1 (one buf_2, one buf_16)
===================================================== ===== ===================================

No rule of the block's own layout needs any of them. The router's antenna
check on the final database with all 97 diodes removed found 0 net and 0 pin
violations, as with them. They answer the chip's wire to each input, which
is etched after the block's metal and which the block cannot see. The
technology LEF allows a cumulative metal-to-gate ratio of 200 without a
diode. For a buffer input of 0.1807 um2 that is about 36 um2 of chip metal,
or about 180 um of minimum-width Metal2. With the 2.0154 um2 diode the
ratio's table gives about 40,300, or about 7,300 um2. The hand-off LEF shows
the diode as ANTENNADIFFAREA on all 97 inputs and the gate as
ANTENNAGATEAREA on 89, so the chip's antenna check counts both.

The eight inputs that the logic does not use reach no gate, so their diodes
protect nothing and no rule or risk needs them. The change proposed for
``flow/route.tcl`` skips an input whose net has no instance pin:

.. code-block:: text

    -    if {$net eq "NULL"} continue
    +    if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue

The route stage was run twice from the frozen level's clock tree database,
at 3 threads, once as committed and once with this change. The first gave
the frozen DEF again, byte for byte. The results are given in the following
table (slow corner for setup, fast for hold, route stage extraction).

=================== ========== ========== ========== ======= ==========
Route stage         Diodes     Setup      Hold       Rings   Cells
=================== ========== ========== ========== ======= ==========
as committed        97         +1.302 ns  +0.072 ns  4       36,965
unloaded skipped    89         +1.379 ns  +0.076 ns  2       36,954
=================== ========== ========== ========== ======= ==========

Both ended with 0 router violations and 0 antenna violations. The change was
then taken into the flow (commit acd0a06), and the frozen level was rebuilt
with it on the fixed RTL. Its route stage placed 89 diodes and left 0 router
and 0 antenna violations. ``make loops`` on that rebuilt DEF lists two rings,
one of the same form on a diode pin and one through a cell's output pin:

.. code-block:: text

    Loop _07512_ Metal1 (323.04, 440.16) through _33341_/Y
    Loop axil_wdata[8] Metal1 (962.88, 1192.38) through axil_wdata_8_diode/A
    LOOPS: 2 loops on 2 of 37875 routed nets

``make loops`` therefore fails on the design and is not part of CI or of
``make signoff``. The rings stay as a listed weakness, with the reasons of
section 1 for taking them as harmless.

3 Metal density
===============

The kit's density rules ran once on the frozen GDS, in 9 minutes (CHECKOUT is
the absolute path of the checkout):

.. code-block:: text

    cd $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc
    $PYTHON_EXE run_drc.py --path=$CHECKOUT/build/frozen_r06/final.gds --topcell=vsb_sync \
        --density_only --density_thr=3 --mp=1 --run_dir=$CHECKOUT/build/layout_checks/density

It failed, as expected of a block without fill, on 12 rules: AFil.g, M1.j,
M2.j, M3.j, M4.j, M5.j, M2Fil.h, M3Fil.h, M4Fil.h, M5Fil.h, TM1.c and TM2.c.
No maximum was broken, and no slit rule. The GDS holds no shape on any
filler layer. The global densities of the block's area (2,025,778 um2) are
given in the following table.

========== ======= ======= =========== ========
Layer      Rule    Limit   Block       Result
========== ======= ======= =========== ========
Activ      AFil.g  35-55%  33.27%      below
GatPoly    GFil.g  15%     23.57%      met
Metal1     M1.j/k  35-60%  27.16%      below
Metal2     M2.j/k  35-60%  13.02%      below
Metal3     M3.j/k  35-60%  15.24%      below
Metal4     M4.j/k  35-60%  12.70%      below
Metal5     M5.j/k  35-60%  5.52%       below
TopMetal1  TM1.c/d 25-70%  7.95%       below
TopMetal2  TM2.c/d 25-70%  0%          below
========== ======= ======= =========== ========

The window rules take 800 x 800 um windows at a step of 400 um, with strips
along the top and right edges, which gives 12 windows on the block. Every
window of Metal1 (M1Fil.h, M1Fil.k) and of Activ (AFil.g2, AFil.g3) met its
limits. Every window of Metal2 to Metal5 fell below the 25% of MnFil.h, with
the ranges of the following table. The lowest lie in the middle of the
block, in the windows at (400, 400) and (400, 405.82) um.

========== ============= ===============
Layer      Rule          Windows
========== ============= ===============
Metal2     M2Fil.h 25%   8.19 to 13.51%
Metal3     M3Fil.h 25%   10.44 to 15.80%
Metal4     M4Fil.h 25%   5.34 to 13.35%
Metal5     M5Fil.h 25%   3.60 to 5.64%
========== ============= ===============

The block carries no fill, so these figures only say that the chip's fill
must cover it. Whether fill can bring it within the rules was estimated with
``scripts/fill_room.py``, window by window on the same 12 windows. It takes
the area of each window that lies at least the fill distance from the
layer's metal and outside the seven SRAMs, and fills it at the metal share
of the kit filler's pattern (squares of 2 + d um at a pitch of 2 + 2d um for
a distance d). This is an upper bound, since squares do not fit every gap.
Each run took 7 minutes on one thread:

.. code-block:: text

    $PYTHON_EXE scripts/fill_room.py --gds build/frozen_r06/final.gds --top vsb_sync \
        --macro RM_IHPSG13_1P_512x16_c2_bm_bist --macro RM_IHPSG13_1P_512x32_c2_bm_bist \
        [--distance 1.0 | --distance 0.42]

The estimate agrees with the density rules on the metal already drawn (for
example 8.24% of Metal2 in the window at (400, 400) um, where the rules gave
8.236%). The estimated densities after fill are given in the following
table, as the lowest and highest window.

========== ============================ ============================ ============================
Layer      Kit filler's distance        d = 1.0 um                   d = 0.42 um (rule minimum)
========== ============================ ============================ ============================
Metal1     1.5 um: 28.33 to 30.25%      34.58 to 35.80%              47.88 to 49.46%
Metal2     1.5 um: 22.39 to 28.46% (7)  30.06 to 34.94%              50.50 to 52.68%
Metal3     2.0 um: 20.42 to 27.15% (10) 30.70 to 36.41%              50.42 to 52.36%
Metal4     2.0 um: 24.63 to 32.01% (3)  39.32 to 44.61%              59.28 to 62.26%
Metal5     2.0 um: 27.90 to 31.12%      40.78 to 44.80%              55.92 to 63.87%
========== ============================ ============================ ============================

The figure in parentheses is the number of windows left below 25%. At the
kit filler's own distances the middle of the block stays below the window
minimum on Metal2, Metal3 and Metal4, because the lanes' routing and the
SRAMs leave too little room at 1.5 to 2.0 um from every wire. At
1.0 um every window reaches at least 30%, and at the rule minimum about 50%.
No window exceeds the 75% maximum in any case, and the SRAMs need no fill,
since their own Metal1 to Metal4 are 37% to 48% dense (the kit's layouts,
measured on their outlines). The global minimum of 35% on Metal1 to Metal5
is a rule of the whole chip. The block's area reaches it on every metal
only at the rule minimum, so at longer distances the chip's other areas must
make up the difference.

The block can therefore meet the density rules without fill of its own, on
two conditions for the chip: its fill covers the block's area, and it is
drawn at a distance of 1.0 um or less on Metal1 to Metal4. The fill
then adds coupling that the block's own timing views do not hold, so the
chip's extraction must include it. If the chip's fill cannot meet these
conditions, the block must carry its own fill, drawn and extracted in this
flow before the sign-off.

4 Not checked
=============

No fill was drawn, so the density after fill is an estimate and not a run
of the rules. The kit's own antenna rules (``run_drc.py --antenna``) did not
run. The chip-level antenna ratios above come from the technology LEF, not
from a chip route. The density of the SRAMs comes from the kit's layouts as
they are. Activ, GatPoly and TopMetal1 fill were not estimated.
