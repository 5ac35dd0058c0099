==========================================
r09 Frozen level rebuilt and signed off
==========================================

The frozen level was rebuilt from synthesis to GDS on the fixed RTL (the
standard's PN511 and PN63 phase and the 8-VSB reset value of MODE_SYMBOLS,
design review C6 and C7), with the outline fixed as numbers (C8) and input
diodes only on inputs that reach a gate (C10), at commit 6a9e5ea (``make
finish gds``, four threads, eight for detailed routing, 2 minutes). The whole
sign-off then ran once on it (``signoff run -j 8 signoff/vsb_sync.toml
--record``, 50 minutes) and gave

.. code-block:: text

    SIGNOFF PASS vsb_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The fixed RTL synthesized to 31,791 cells, 164 fewer than before, since the
new preloads and reset value change a few constants. The locked limit of
31,000 cells holds synthesis to 46,500. The floorplan took the frozen outline,
which the netlist fills to 52.9%. The place of each macro on the east side
moved by one site (0.48 um) against r06, because the outline is now exact
where the old derivation rounded the core's east edge down, and the pins,
which the pin placer spreads by the netlist's connections, moved along their
edges. ``doc/pin_order.csv`` was written again from this layout.

At global route the repair now ran, because nine endpoints were under the
hold margin of 0.05 ns, and it sized 1,257 cells and inserted 821 repair and
96 hold buffers. The route left 0 router and 0 antenna violations and two
wire rings (runs/r08). The figures before and after are given in the
following table.

=================================== ================== ==================
Figure                              r06 (a2791e0)      r09 (6a9e5ea)
=================================== ================== ==================
setup slack, func, slow             +1.380 ns          +1.207 ns
hold slack, func, fast              +0.075 ns          +0.058 ns
setup slack, shift, slow            +10.399 ns         +10.892 ns
synthesized cells                   31,955             31,791
placed cells, cell area             36,965, 681,369    37,715, 683,866
utilization                         55.6%              55.7%
input diodes, wire rings            97, 4              89, 2
estimate latency (four rounds)      47,196 cycles      47,196 cycles
timing error latency                6 cycles           6 cycles
bench runs                          10                 11
coverage (lines, branches)          97.5%, 95.2%       97.5%, 95.2%
mutants caught (all, control)       26 of 30, 20 of 20 26 of 30, 20 of 20
power, static IR drop               19.7 mW, 0.044%    19.3 mW, 0.042%
DRC, LVS                            0, clean           0, clean
=================================== ================== ==================

The worst paths were read at each stage. At placement (ideal clocks,
+0.584 ns) the worst setup path runs from a lane's reference symbol
(``gen_lane[10].u_lane.symbol[0]``) through its adder to ``sum_a[24]``. After
routing, in the flow's extraction (+1.131 ns), and in sign-off's timing
(+1.207 ns), it runs in the segment correlator from ``u_seg_corr.updated_q[1]``
to ``u_seg_corr.seg_lock_q``, followed by the lanes' sums from
``stage_plus_a[2]`` (+1.240 ns). The worst hold path at the fast corner
(+0.058 ns) is ``u_sweep_seq.hist_write_data[23]`` into the data pin of the
hist0 SRAM. The four surviving mutants are those of r03.
