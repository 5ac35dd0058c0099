===================================================
r16 Wire rings opened and clock insertion by corner
===================================================

Both levels were rebuilt from synthesis with the spares (r15) and with the
ring step of the route stages (commit 32b0cdf), ``make finish gds handoff``
and ``make eco eco-handoff`` at the flow's thread counts. The router's own
options were then moved into ``tools/router_steps.tcl`` (commits 75bc02e and
e40dbf9) and both levels rebuilt once more: the route, repair and final DEFs
of both levels came out byte for byte the same as before the move, so the
figures below hold for e40dbf9, the commit of release 1.2 (r18).

1 Wire rings through pin metal
==============================

Before the ring step, the route stage printed ``2 wire rings`` and ``make
loops`` listed them on the final DEF:

.. code-block:: text

    Loop axil_wdata[19] Metal1 (974.40, 1192.38) through axil_wdata_19_diode/A
    Loop axil_wdata[27] Metal1 (984.00, 1192.38) through axil_wdata_27_diode/A
    LOOPS: 2 loops on 2 of 36348 routed nets

The nets differ from those of release 1.1 (``_07512_`` and ``axil_wdata[8]``,
runs/r08), since the spares moved the placement, but the form is the same.
The routed wire of the first is this (DEF, nm):

.. code-block:: text

    - axil_wdata[19] ( PIN axil_wdata[19] ) ( input20812 A ) ( axil_wdata_19_diode A )
      + ROUTED Metal2 ( 974400 1193640 ) ( * 1195320 )
      NEW Metal2 ( 974400 1192380 ) ( * 1193640 )
      NEW Metal2 ( 973440 1195320 ) ( * 1205400 )
      NEW Metal2 ( 972960 1205400 ) ( 973440 * )
      NEW Metal2 ( 973440 1195320 ) ( 974400 * )
      NEW Metal1 ( 974400 1193640 ) ( 974405 * )
      NEW Metal1 ( 974400 1192380 ) ( 975840 * )
      NEW Metal1 ( 974400 1193640 ) Via1_XY
      NEW Metal1 ( 974400 1192380 ) Via1_XY ;

The wire from the port comes down Metal2 at x = 974.40 um and drops onto the
diode's pin by a Via1 at y = 1193.64 um, the pin's access point. The same
Metal2 column runs on to y = 1192.38 um, where a second Via1 lands on the same
pin and a Metal1 wire leaves it for the input buffer (``input20812``) beside
the diode. The 1.26 um of Metal2 between the two vias and the diode's pin
metal form the ring. The router opens rings of its own wire after detailed
routing, but a cell pin's metal is no wire to it, so it keeps both vias.

The route stages (``flow/route.tcl``, ``flow/eco_route.tcl`` and the
metal-only ECO's ``flow/meco_route.tcl``) now run ``flow/open_rings.tcl``
after the router's own mending. It reads each signal net's wire into pieces,
treats each pin's metal as a node, and where a ring goes through a pin it
takes out the via or segment on pin metal whose loss leaves the pins joined
and the fewest separate pieces of wire, with any stub that then ends nowhere.
It fails if a net would fall apart. On this build it took out the via at the
pin's access point and its 5 nm Metal1 stub on both nets:

.. code-block:: text

    Rings: axil_wdata[19] loses Metal1 from 974400 1193640 to 974405 1193640
    Rings: axil_wdata[19] loses Via1_XY at 974400 1193640
    Rings: axil_wdata[27] loses Metal1 from 984000 1193640 to 984005 1193640
    Rings: axil_wdata[27] loses Via1_XY at 984000 1193640
    Rings: 2 nets opened, 0 rings left
    Route: 0 router violations, 0 wire rings, 0 antenna violations
    Final: placement legal, 0 router violations, 0 wire rings, 0 antenna violations, signal wire 1637432 um

The port's wire still reaches the pin through the Metal2 column and the
second via. The route stage's extracted figures at the slow corner did not
change (setup +1.195 ns, hold +0.208 ns, before and after). The ECO level reads the
opened wiring from the frozen DEF, and its own route stage found no ring
(``Rings: 0 nets opened, 0 rings left``). The loop check now passes on both
levels:

.. code-block:: text

    make loops      LOOPS: 0 loops on 0 of 36348 routed nets   LOOPS PASS
    make loops-eco  LOOPS: 0 loops on 0 of 41621 routed nets   LOOPS PASS

``make rings-case`` runs the step on the loops case of ``tests/cases``
(``loops_ring.def``), which holds one ring of this form and one of wire
alone. The step removed the via at the diode's access point, and the loop
check then named only the ring of wire alone, which is the router's to open:

.. code-block:: text

    Rings: data_in loses Via1_XY at 40800 8400
    Loop ring Metal2 (30.24, 10.08) in wire alone
    LOOPS: 1 loops on 1 of 3 routed nets

``make loops``, ``loops-eco``, ``loops-case`` and ``rings-case`` now run in
CI and in ``make signoff``.

2 Clock insertion by corner
===========================

``make clock-latency`` and ``clock-latency-eco`` read each level's final
database with the hand-off parasitics of each corner, one router session a
corner, and join the corners in one table (``reports/clock_latency.txt`` and
``.csv``). The figures are the arrival of the rising edge from the clock port
to each register's clock pin and to each SRAM's clock pin, in functional mode,
midway between early and late. The 48 spare registers, whose clock pins are
tied low, are left out. The frozen level gave the following (ns):

.. code-block:: text

    corner clock     registers     min    mean     max    skew SRAMs     min    mean     max  skew with mean against
                                                                                                  SRAMs         clk
    slow   clk            5854   1.527   1.593   1.696   0.169     7   0.877   0.930   0.971      0.818      +0.000
    slow   axi_aclk         90   1.624   1.630   1.634   0.010     0       -       -       -      0.010      +0.037
    typ    clk            5854   0.964   1.011   1.067   0.104     7   0.556   0.592   0.615      0.511      +0.000
    typ    axi_aclk         90   1.011   1.018   1.022   0.010     0       -       -       -      0.010      +0.007
    fast   clk            5854   0.649   0.689   0.727   0.078     7   0.383   0.408   0.422      0.344      +0.000
    fast   axi_aclk         90   0.679   0.687   0.689   0.010     0       -       -       -      0.010      -0.003

The ECO level, at the updated kit, gave these:

.. code-block:: text

    corner clock     registers     min    mean     max    skew SRAMs     min    mean     max  skew with mean against
                                                                                                  SRAMs         clk
    slow   clk            5854   1.563   1.629   1.737   0.175     7   0.896   0.954   1.000      0.841      +0.000
    slow   axi_aclk         90   1.642   1.649   1.654   0.012     0       -       -       -      0.012      +0.019
    typ    clk            5854   0.984   1.032   1.091   0.107     7   0.567   0.606   0.633      0.524      +0.000
    typ    axi_aclk         90   1.025   1.029   1.032   0.007     0       -       -       -      0.007      -0.003
    fast   clk            5854   0.664   0.701   0.739   0.075     7   0.389   0.417   0.432      0.350      +0.000
    fast   axi_aclk         90   0.687   0.692   0.695   0.009     0       -       -       -      0.009      -0.009

The SRAM clocks lead the registers by design (specification, section 9), so
the skew of clk with the SRAMs (0.82 ns at slow) is that lead and not an
imbalance of the register tree, whose own skew is 0.17 ns at slow. axi_aclk's
mean lies within 0.04 ns of clk's at every corner of both levels, inside the
0.15 ns that the chip may add at the pins. Both bad cases failed and named
their fault:

.. code-block:: text

    FAULT: clock axi_aclk reaches no register
    FAULT: no parasitics build/clock_latency_case/no_parasitics/handoff/vsb_sync_slow.spef (make handoff writes them)

These tables are in the integration notes (sections 2.1 and 11). The release
run (r18) ran both targets again on its own builds.
