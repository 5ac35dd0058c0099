===========================
r06 First whole sign-off
===========================

The sign-off command ran once on the routed design of r04, with every check,
at commit a2791e0 (``signoff run -j 10 signoff/vsb_sync.toml --record``, 50
minutes). Its main figures are in ``runs/signoff.csv``. Its verdict lines
were:

.. code-block:: text

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  bench        14 of 14 items passed
    PASS  placement    3 of 3 items passed
    PASS  crossings    4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  antenna      1 of 1 items passed
    PASS  macros       11 of 11 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  corners      12 of 12 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  rtl          6 of 6 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          11 of 11 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS vsb_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Two earlier whole runs, on the same layout, had failed. The first found the
gate-level runs failing on an estimate beat taken in the two cycles before the
reset synchronizer acts, since a netlist starts at random, and 84 nets whose
input diodes carried bracketed names without parasitics, so that power and IR
could not run. The second found the lag-range run's own check failing at one
gate-level seed, whose data sidelobes put an echo under the threshold while
every beat matched the model. The bench, the diode names and that run's
threshold were changed (r04, and the testbench commits before a2791e0).

The figures of the run are given in the following table.

=============================== ==================================
Figure                          Value
=============================== ==================================
setup slack, func, slow         +1.380 ns
setup slack, func, fast         +2.303 ns
hold slack, func, slow / fast   +0.245 ns / +0.075 ns
setup slack, shift, slow        +10.399 ns
clock skew, port skew           0.133 ns, 0.063 ns
clock slew at registers         52.5 ps
power (workload run)            19.7 mW
static IR drop                  0.044% (0.53 mV)
synthesized cells               31,955
placed cells, cell area         36,965, 681,369 um2
core, die                       1,664.64 x 1,190.70 um, 1,680.00 x 1,205.82 um
utilization                     55.6%
DRC, router violations          0, 0
coverage (lines, branches)      97.5%, 95.2%
mutants caught (all, control)   26 of 30, 20 of 20
=============================== ==================================

The DRC ran the kit's 862 main and extra rules. It did not check metal
density, which needs metal fill that the flow does not draw, and took the
SRAMs as black boxes. The IR figure rests on the feed
points of the integration notes, one where each TopMetal2 rail of the chip
crosses a TopMetal1 stripe.
