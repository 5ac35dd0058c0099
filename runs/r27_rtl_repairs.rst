=============================================
r27 RTL repairs laid out again and signed off
=============================================

Two faults of the RTL were mended in one change and both levels were laid out
again from it: the frozen level from synthesis to GDS, and the kit-update ECO
level on that layout. ``make signoff`` then ran once on a clean clone of
commit da5439b beside the locked files, with an empty home and build folder,
and rebuilt both levels, ran the own checks and each level's whole sign-off at
the release bars (``--release``), and the crosstalk and EM reports. The main
figures were recorded first by a whole sign-off of each level with
``--record`` on a development build of commit f31c0ee, whose final DEFs are
those of the release run.

1 Faults and repairs
====================

axil_slave moved from its accept states to WAIT_REPLY, and loaded its request
registers, at the edge after it raised the ready outputs whether or not the
valids were still high. A write whose valids fell with axi_aresetn, as an AXI4
master drives them low in reset, therefore reached regs, which decodes it
before the internal reset asserts two axi_aclk cycles later: ECHO_THRESHOLD
read 0x0012_3456, and a write of 0x0001_0131 to MBIST_CONTROL started a memory
test that reset the detector. The slave now takes a request only at its
handshake (write_handshake, read_handshake, which also open the request
registers' clock gate) and returns to idle when the valids are gone. Normal
transfers take the same cycles as before.

capture took a detection whenever it was writing and the engine was idle, and
set the base 515 symbols below the next write. A detection soon after capture
resumed therefore took symbols written before the stop as its history. In the
testbench's case, a field sync two segments after a processed one, 291 on-time
symbols after its last beat, gave a main path of E = 2,798 against 4,112 for
the field before, counted as sent. capture now counts the on-time symbols
written since the last beat was accepted (idle_symbols_q, ten flops on the
ring clock, saturating at 575, full after reset), and a detection starts its
field only with the count full; otherwise the field is skipped and counted in
FIELD_COUNT.skipped (specification section 5, interface section 4). The
engine's busy flag is stretched by three cycles (busy_delay_q), since a symbol
reaches the count three edges after its sample is registered. The reference
model follows the same rule.

The testbench gained three cases. ``+test=axi_reset`` ends with the withdrawn
writes to ECHO_THRESHOLD and MBIST_CONTROL. ``+test=standard_sync`` ends with
a field sync two segments after a processed field, and with four fields whose
last beat is held and accepted 2 cycles before to 1 cycle after the first of
the 575 on-time samples of the next field sync. ``make request-bench-case``
(in CI) runs the first two on copies of axil_slave and capture without the
repairs, which fail with these lines:

.. code-block:: text

    BENCH FAIL 1290303000 cycle 152789: a write withdrawn as axi_aresetn fell was applied: ECHO_THRESHOLD 00123456, expected 00080000
    BENCH FAIL 5369542000 cycle 635825: field too soon: the field sync of X + 2, 291 on-time symbols after the last beat of X, was processed (main beat c0000aee, E 2798 against 4112 at X), expected a skip

A copy of capture with a busy stretch of two cycles passed all twelve runs
before the boundary fields were added, and fails the run at offset 0 with them
("field-skip boundary, offset 0 cycles: FIELD_COUNT 00010008 after B, expected
00020008 (the model skips B)"). In the first mutant run on the repaired RTL
with the earlier testbench, 25 of 30 mutants were caught: the ring clock
gate's test enable inverted, which the idle count now reads, survived. The
field case of ``+test=standard_sync`` catches it, and the survivors are again
those of release 1.6.

No case withdraws a read, since no register read changes anything that the
ports show, so the return to idle from ACCEPT_READ is not covered.

2 Antenna rule at the new layout
================================

The first whole sign-off of the new layout (commit 3af1e31) failed its antenna
check at both levels on one net, which the router's own check had passed:

.. code-block:: text

    FAIL  antenna      0 of 1 items passed, 39 s
            fail nets: 1 nets break an antenna rule: net28578 on Metal3 at u_hist1.u_macro/A_BIST_ADDR[2] (ratio 207.82, at most 200.00)

The net runs from a slew buffer of the memory test's broadcast to an SRAM's
BIST address pin. On the same DEF the router's check gives its Metal3 ratio as
174.33 of 200, since it leaves out most of the Metal2 area (41.30) that
sign-off's check adds to the Metal3 area (166.52). The route stage repaired
antennas on detailed routes only when its own check found a violation, and
with a margin of 10%. A repair with a margin of 30% before detailed routing,
or with diodes alone after it, left the net unchanged (the diodes went to
other nets). The repair on detailed routes with a margin of 30% and the
router's own choice of cure, run once after every detailed route of the route
stage and of both ECO routing stages, bridges the net, and sign-off's antenna
check then passed at both levels. Slack at the flow's report did not change
(+1.255 ns setup at slow, +0.092 ns hold at fast, frozen level).

3 The sign-off run
==================

``make signoff`` on the clean clone of da5439b ended with exit 0 after 69
minutes. Its final DEFs are byte for byte those of the development build on
which the record runs were made (md5 1825f64e... for the frozen level and
9a05bd68... for the ECO level), and ``doc/pin_order.csv`` and
``signoff/vsb_sync_power.toml`` were written again unchanged. The layout
pictures in doc/ are this run's.

.. code-block:: text

    SIGNOFF PASS vsb_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vsb_sync_eco: 31 passed; not applicable: rebuilt, levels, faults
    CROSSTALK PASS: vsb_sync, 2 modes at 3 corners, no negative slack with crosstalk
    CROSSTALK PASS: vsb_sync_eco, 2 modes at 3 corners, no negative slack with crosstalk
    EM PASS: 1876232 rows of 4 cases within their limits, worst ratio 0.2356 on Metal1 VDD at (631.10, 872.85) (sweep estimate)
    EM PASS: 1965060 rows of 4 cases within their limits, worst ratio 0.2467 on Metal1 VDD at (631.10, 872.85) (sweep estimate)
    EM CASES PASS
    EM PASS: 938116 rows of 2 cases within their limits, worst ratio 0.0912 on Metal1 VSS at (971.12, 877.06) (memory test fast)
    EM PASS: 982530 rows of 2 cases within their limits, worst ratio 0.1152 on Metal1 VDD at (933.12, 850.59) (memory test fast)

At both levels the record check compared all 20 figures with runs/signoff.csv
and every one equalled its recorded value, and tb/pending holds no row. The
figures that the release bars judge are given in the following table.

=============================== ============ ============ ==============
Figure                          vsb_sync     vsb_sync_eco bar
=============================== ============ ============ ==============
lines                           97.25%       97.25%       90%
branches                        95.59%       95.59%       90%
mutants, all                    26 of 30     26 of 30     85% (26)
mutants, control logic          20 of 20     20 of 20     70% (14)
rtl_simulation_s, twelve runs   37.1 s       43.7 s       40 s (a note)
gatesim items                   24 of 24     24 of 24     every run
=============================== ============ ============ ==============

The four surviving mutants are those of release 1.6 (sweep_seq.sv:306,
sram_512x16.sv:79, axil_slave.sv:182, which was line 167, and
field_sync.sv:249). The bench check passed at both levels, and at the ECO
level it noted "the runs took 44 s in all; over 40 s makes gatesim and mutants
slow". The runs ran beside the level's other checks: flywheel took 19.2 s and
23.7 s of CPU time in the two levels' runs, standard_sync 3.3 and 3.9 s, and
the cases added here cost about 1.4 s. The time is listed as an open item.

The own checks that ``make signoff`` runs before the sign-off gave, among
others, these lines:

.. code-block:: text

    Check: core 1664.64 x 1190.70 um, aspect 1.398, utilization 53.8%
    Check: build/vsb_sync/final.def keeps all 296 held drivers at drive 2 or more, each net with LONG_NET_NDR
    Check: build/vsb_sync_eco/final.odb keeps all 296 held drivers at drive 2 or more, each net with LONG_NET_NDR
    ECO share: PASS: share 1.01% = 400 changed of 39,732 frozen placed instances (removed 0, added 245, resized 155, moved 0); ...
    ECO spares: PASS: 1056 spare cells against 1056 frozen, 0 changed (1.4 s)
    SCAN SHIFT PASS: 10 chains, 6124 flops, 1076 shifts, every flop as predicted 27 times
    mbist_faults: 49 passed, 0 failed in 23 s
    LOOPS PASS

4 Release 1.6 against the RTL repairs
=====================================

The main figures of the two layouts are given in the following table (slack in
ns, setup at slow and hold at fast, power at the typical corner). The release
1.6 figures are those of runs/r26.

=============================== ============ ============ ============ ============
Figure                          1.6          repairs      1.6 ECO      repairs ECO
=============================== ============ ============ ============ ============
synthesized cells               32,334       32,495       31,065       31,071
registers                       6,111        6,124        6,111        6,124
placed cells without fill       39,277       39,725       44,637       45,323
standard-cell area (um2)        718,856      719,807      756,819      759,408
setup, func                     +1.495       +1.360       +1.205       +1.346
hold, func                      +0.095       +0.093       +0.100       +0.095
setup, shift                    +11.824      +12.126      +9.732       +10.112
setup with crosstalk            +1.038       +0.933       +0.604       +0.757
hold with crosstalk             +0.050       +0.046       +0.050       +0.056
clk mean insertion at slow      1.324        1.533        1.366        1.577
axi_aclk mean less clk's, slow  0.000        +0.002       -0.001       +0.005
held long-net drivers           239          296          239          296
power on the workload (mW)      11.317       11.418       11.519       11.619
sweep window power (mW)         31.957       31.855       32.537       32.432
memory test power (mW)          24.244       24.460       24.379       24.605
static IR drop                  0.034%       0.026%       0.035%       0.029%
supply current over DC limit    0.105        0.107        0.107        0.123
banned cells replaced                                     4,867        5,011
ECO share                                                 0.80%        1.01%
global route overflow           1            0            n/a          n/a
=============================== ============ ============ ============ ============

The thirteen new registers are capture's idle count and busy stretch. The rest
of the change in cells and area is synthesis and placement of the whole block
again, since the flow has no incremental path from a changed RTL. The frozen
level's clock trees are built again with it: clk's mean insertion at slow is
0.21 ns longer, and axi_aclk is balanced to it within the finish stage's 0.015
ns. The slowest path with crosstalk at the ECO level is a register-file path
into regs (+0.757 ns into field_threshold), which loses 1.61 ns to crosstalk.
The held-driver rule holds the drivers of 296 long nets (239 before), and all
keep their drive. The frozen level's hold with crosstalk is +0.046 ns, 6 ps
above its target, from the route stage's repair on global-route estimates
(design review V22).

5 Not run
=========

- The metal-only ECO test, whose ECO list names cells of the earlier layout,
  runs at commit ca975eb and was not run on this layout. CI no longer runs its
  stages.
- The tracking window and the field average of the workload's power, and
  metal density, as in release 1.6.
- No case withdraws a read at axi_aresetn.
