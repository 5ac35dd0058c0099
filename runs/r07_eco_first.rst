=================================
r07 First kit-update ECO
=================================

The kit-update ECO was run on the routed frozen layout of r06 (the snapshot
of build/frozen_r06, with the old PN preloads), with the updated technology
LEF, Liberty, layer RC and extraction rules of ``make kit-update``
(``make -f Makefile -f flow/eco.mk FROZEN_BUILD=build/frozen_r06 eco
eco-handoff``, four threads, six for routing). From the swap to the hand-off
views the flow takes about two minutes.

The swap replaced all 5,235 banned cells (4,684 sg13g2_a22oi_1 and 551
sg13g2_a221oi_1) by an a21oi and a helper gate each, named NAME_eco_a and
NAME_eco_b, and legalized the 10,470 new cells with every other cell locked.
Timed at the updated kit on placement estimates, slow setup then missed by
0.639 ns at 246 endpoints, nearly all in the echo picker:

.. code-block:: text

    slow   setup WNS  -0.639 TNS   -42.595  hold WNS   0.296 TNS     0.000
    fast   setup WNS   2.114 TNS     0.000  hold WNS  -0.040 TNS    -0.122

The worst paths run from the least significant bits of candidate_magnitude
or entry_magnitude through one of the five 25-bit comparators
(``candidate_magnitude > entry_magnitude[j]``) to the entry registers. Synthesis
built each comparator as a ripple chain of 22 sg13g2_a221oi_1, and every
stage is now an a21o on the chain input followed by an a21oi, about 0.3 ns a
bit against 0.2 ns before. The chain begins and ends at the entry registers,
so no clock skew helps it.

A repair by sizes and buffers alone was routed first. It stopped 0.167 ns
short on its estimates, and putting the unchanged cells back where they stood
cost another 0.15 ns, since the larger cells had to move up to 64 um. The
routed layout missed by 0.370 ns in the flow's extraction, and by 0.264 ns in
sign-off's timing (96 endpoints, ``setup/func/slow_1p08V_125C``). The repair
now has a second pass that may rebuild logic, and runs once more after the
cells are settled in legal rows. The two passes rebuilt 114 and 124 cones of
logic, which took 117 of the 10,470 replacement cells, so that their banned
instances have no complete NAME_eco_a and NAME_eco_b pair and the rebuilt
cells count as added.

A first route of that repair met slow setup by 0.042 ns, but the DEF carries
no routing layer range, and 221 signal wires had gone onto TopMetal1. With
the range set to Metal1 to Metal5 the layout routed clean again and slow
setup fell to -0.110 ns at the same comparator path
(candidate_magnitude[1] to entry_magnitude[65]).

The figures at each step are given in the following table (ns, flow
extraction unless marked).

=================================== ========== ========== ========== ==========
Layout                              Slow setup Slow hold  Fast setup Fast hold
=================================== ========== ========== ========== ==========
frozen, updated kit (r05)           +1.133     +0.242     +2.280     +0.082
after swap, placement estimate      -0.639     +0.296     +2.114     -0.040
sizes only, routed                  -0.370     +0.226     +2.247     +0.075
sizes only, sign-off timing         -0.264     n/a        n/a        +0.084 (1)
rebuilt logic, signals on TopMetal1 +0.042     +0.236     +2.252     +0.065
rebuilt logic, Metal1 to Metal5     -0.110     +0.267     +2.280     +0.075
same, sign-off timing               -0.007     n/a        n/a        +0.083 (1)
=================================== ========== ========== ========== ==========

(1) the worst hold of both corners.

Shift mode meets by 9.5 ns (setup) and 0.075 ns (hold). The last layout has
42,593 cells without fill, no banned cell, no router or antenna violation and
a legal placement. The share check counts 1,713 changed frozen instances
(4.63%): 110 removed, 616 added and 987 resized, none moved.

Sign-off's checks frozen, electrical, routing and slack ran on that layout
(``signoff run signoff/vsb_sync_eco.toml --only frozen,slack,electrical,routing
-D frozen=build/frozen_r06``). Frozen (ports, pins, pin order, outline),
electrical and routing passed, and slack failed at one endpoint:

.. code-block:: text

    fail setup/func/slow_1p08V_125C: -0.007406 ns (at least 0),
    u_sweep_seq.u_echo_pick.candidate_magnitude[1]$_DFF_PP0_/Q to
    u_sweep_seq.u_echo_pick.entry_amplitude[36]$_DFFE_PP0P_/D;
    1 of 12224 endpoints miss

Not met: slow setup in functional mode, by 0.007 ns in sign-off's timing and
0.110 ns in the flow's extraction, which reads about 0.1 ns worse. Not run: a
whole sign-off of the ECO level, and equivalence of its netlist with the
frozen synthesized netlist, which the rebuilt cones now need.

Record r10 takes up the cause in the swap itself, after which the repair no
longer rebuilds logic.
