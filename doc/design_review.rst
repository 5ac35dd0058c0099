======================
vsb_sync design review
======================

The plan was reviewed against the requirements before design work started, and
again when later cases were raised against it. The clock gating of release 1.1
(doc/spec.rst section 9.5) was reviewed before its RTL was written (rows C12
to C14), as were the memory BIST of release 1.4 (section 16, rows M1 to M5)
and the registered start and abort of release 1.5 (rows X1 and X2). Rows V16
to V20 are the findings on release 1.4, of which release 1.5 answers V16 to
V19 and release 1.6 answers V20. Rows V21 and V22 are the findings on release
1.5. Release 1.6 answers V21 and keeps V22 open. The metal-only ECO rows
(C22, C23, C27 and C28) are covered by checks that run at commit ca975eb, on
the layout that the test change was written for. Each finding below was shown
on a concrete case. Most fixes are in the specification (doc/spec.rst and
doc/interface.rst), and the last column names the bench run (``+test=NAME``),
flow stage or check that covers it.

1 Findings
==========

The findings are listed in the following table. Severity is high where the
block would give a wrong result in normal operation, medium where a mode, a
limit or a reset would, and low where only a margin or a corner is affected.

==== ======== ============================================= =============================================== ============================
ID   Severity Failing case                                  Fix                                             Covered by
==== ======== ============================================= =============================================== ============================
R1   high     A profile built from PN511 and the three      Profile and ranking use A (PN511) alone. B      +test=main_path (one beat)
              PN63 shows the main path again at -63, +63    (middle PN63) only reads the parity.
              and +126 (about -15 dB), which are then
              picked and subtracted as echoes.
R2   medium   The profile's sign came from B at the main    Profile is A alone. Parity is read live at lag  +test=parity
              lag, which is swept after batch 0 is ranked.  0 by symbol 640, and B(m) confirms it.
R3   medium   Rounds 2 to 4 find the main path again and    Rounds 2 to 4 rank echoes only and add each     +test=workload
              add it each round (4a after four rounds).     amplitude at its lag.
R4   medium   Gating capture starves field_sync and the     capture, seg_corr and field_sync process every  +test=acquisition (pre-echo
              pre-sync history.                             sample. Their clock gates (release 1.1) remove  at -60)
                                                            only edges at which a register holds.
R5   medium   The estimate stream had no frame boundary.    est_data carries last (31), main (30), lag and  every run with an estimate;
                                                            amplitude; main path first, then rising lag.    +test=flywheel
R6   low      A 12-bit AXI address cannot hold 1,664 + 512  14-bit address.                                 +test=axi_windows
              window words.
R7   high     SRAMs start unknown, so the first update      Clear pass of the banks and prof after reset;   gate simulation from random
              reads X and the integration stays X.          the block is not ready until it ends.           starts; make xcheck;
                                                                                                            +test=clk_reset
R8   high     A readback accepted before rst_n never gets   Every accepted transfer is answered, with       +test=clk_reset,
              a response; after axi_aresetn a new read can  SLVERR while the clk domain is in reset.        +test=axi_reset
              receive an old reply.                         Requests carry a tag.
R9   medium   The last batch at LANES 48 or 96 runs past    Lanes above +447 write nothing and are not      +test=lag_range; make
              +447 and wraps onto the pre-echo lags.        ranked.                                         lanes-check (LANES 64, 96)

R10  medium   An asynchronous axi_aresetn can hand regs     Request registers take a reset that asserts on  +test=axi_reset
              half a request.                               an axi_aclk edge (now every reset does).
R11  medium   The clock and reset pins sat under hist0.     hist0 and hist1 at the east end of the south    make check-floorplan (CI)
                                                            edge; the pins in the gap west of hist0.
R12  medium   Metal5 straps cannot feed the Metal1 rails,   Rails tie by via stacks to vertical TopMetal1   make check-floorplan;
              both being horizontal.                        stripes; Metal5 straps cross the macros, with   sign-off grid and ir
                                                            a VDD strap over each VDD! band.
R13  low      The SRAM figures were the table's fastest     Realistic read (6.45 ns) and hold (0.97 ns)     runs/r02 and runs/r04
              point.                                        figures used for the early macro clock and the
                                                            hold repair.
C1   high     The estimate half of prof was never cleared,  The first sweep of each field writes 0 to the   +test=flywheel (channel
              so a static echo picked in round 2 grew by    estimate half as it writes the profile.         changes between fields)
              its amplitude every field and a vanished
              echo was still sent.
C2   high     The main path was never subtracted, so its    The first subtraction pass includes the main    +test=main_path,
              partial PN511 and data sidelobes (about 4%    path. Later rounds add the main lag's residual  +test=workload
              rms) were ranked as echoes or hid weaker      to its estimate and subtract it too.
              ones.
C3   high     An AW accepted before its W, then rst_n:      AW and W are accepted together, in one cycle,   +test=clk_reset,
              BVALID came before the W handshake and the    only when both are valid.                       +test=axi_windows
              pending W paired with the next AW.
C4   medium   Asynchronous reset assertion clears reply     Every reset is asserted and released on its     +test=clk_reset,
              flops that the other domain samples, giving   own clock edge through the synchronizer; both   +test=axi_reset, make xcheck
              mixed data with OKAY.                         clocks run during reset.
C5   medium   The request tag restarts at its reset value,  axi_aresetn makes regs drop any request and     +test=axi_reset
              so an old prof reply can match the first new  reply; axil_slave stays not ready until regs
              read.                                         confirms.
C6   high     PN511 and PN63 were the standard's            Preloads 9'b000000010 and 6'b111001, so each    make model-test,
              sequences rotated by 13 and 12 symbols. A     preload equals the first bits of the            +test=standard_sync
              rotated m-sequence correlates at about        standard's sequence (ref_gen, field_sync,       (field sync built from
              -1/511 of the peak at every lag, so a real    model, spec 2.2).                               the typed listing)
              transmitter's field sync was never found.
C7   low      The reset value of MODE_SYMBOLS (0x0F0F0F)    Reset value 0x0A5F5A, the 8-VSB mode bits of    make model-test,
              was not the standard's 8-VSB mode.            published tables of the standard (spec 2.2).    +test=axi_reset,
                                                                                                            +test=standard_sync
C8   low      The outline was derived from the netlist's    Core and die are fixed as numbers in the flow;  make check-floorplan,
              cell area at each run, so an RTL fix or the   the floorplan check fails on any other          make check-outline-case
              ECO could move it after it was frozen.        outline.
C9   low      Four Metal1 wire rings, two on input diode    Rings are within one net, over the pin's own    runs/r08 (make loops,
              nets, that no check flagged.                  metal, and pass DRC, LVS and antenna; the       make loops-case)
                                                            router closes them through pin metal. Kept as
                                                            a listed weakness (two in the rebuilt level).
C10  low      97 input diodes, eight of them on inputs      Diodes only on inputs that reach a gate (89);   runs/r08, route stage
              that reach no gate, with no stated reason.    the integration notes give the chip-wire        log of the rebuilt level
                                                            antenna reason.
C11  low      Metal density was never checked.              The kit's density rules ran on the GDS; the     runs/r08
                                                            integration notes require the chip's fill
                                                            over the block within 1.0 um of its metal.
C12  high     The new gates stay closed during reset, since The test_enable of every new gate is scan_en |  +test=config; sign-off
              most enables are low then. A reset that is    ~rst_n of its own domain, so each gate is open  gatesim (random starts
              low from power-up has no falling edge, so     while its reset is asserted (spec 9.5).         and all ones)
              the gated registers are never cleared: the
              configuration stays 0 (leak 0 against 4),
              and +test=config failed with 202,762
              errors.
C13  medium   The same closed gates leave registers that    As C12, on every new gate, including groups     sign-off gatesim (random
              reset to 0 at their power-up values in gate   that reset to 0.                                starts and all ones)
              simulation from random starts: est_valid
              high, sync_lock random, lane_feed outside
              IDLE, updated_q written into the banks.
C14  low      With est_ready held low the estimate scan     The enables stay as planned, because narrower   +test=workload power
              stays open, so the gates of est_out,          ones miss edges (prof_mask changes in the
              lane_feed and the prof data group stay open   first SWEEP and OUTPUT cycles; feed_symbol
              for up to a field (about 1.2 mW).             follows history reads while lane_feed is
                                                            idle). Spec 9.5 states that its shares assume
                                                            est_ready high.
C15  medium   The clk reset reached the lane array's stage  The flow builds the core reset as a tree:       place and final stage logs
              registers through 24 load-slew buffers in     clusters of eight by location, four levels,     (Reset depth); sign-off
              series (4.8 ns at the slow corner, recovery   kept from later repairs. 8 buffers in series    timing (recovery), runs/r13
              slack +2.88 ns).                              from the bypass mux to the farthest flop.
C16  low      The kit's density rules ran on the frozen     The rules ran on both levels' GDS of release    runs/r13
              GDS only, not on the ECO level's.             1.0 and of release 1.1; figures against the
                                                            fill note of the integration notes.
C17  low      The release run stood outside the project's   The release ``make signoff`` runs in a clean    runs/r14
              folder, so its lock check had nothing to      clone placed beside the locked files, and its
              compare.                                      lock check passes.
C18  medium   The integration notes give the clock trees'   A script of the project measures each clock's   make clock-latency and
              structure but not their insertion delay, so   insertion (minimum, mean and maximum) at the    clock-latency-eco; runs/r16
              the chip cannot balance its tree against the  registers and at the SRAM clock pins at three
              block, nor check axi_aclk against clk at the  corners, one corner a session. The figures
              pins (0.15 ns).                               stand in the integration notes (2.1, 11).
C19  low      ``make loops`` fails by design on two wire    The route stages take out the via that closes   make loops, loops-eco and
              rings through pin metal, so one target        each ring through a pin's metal (runs/r16),     rings-case, in CI and make
              always fails and is kept out of CI.           and make loops runs on both levels in CI and    signoff
                                                            in make signoff.
C20  low      The flow's own stage check faults on the 48   The check lets a spare register's clock pin     make ci-flow; sign-off early
              spare registers, whose clock pins are tied    stand unclocked, by name, with the reason.      run (constrained)
              low (unclocked register pins).                Sign-off's constrained check passes with them.
C21  medium   One island for each tile with 1% of the cell  Islands by area are shared by the largest       make check-floorplan
              area took all 24 islands by area (one per     remainder alone, with no minimum a tile. On     (48 islands); runs/r15
              tile for the 24 largest tiles), so dense      this placement no tile holds more than 4.0%
              logic got no more islands than sparse.        of the cell area, so this rule too gives one
                                                            island to each of the 24 densest tiles; the
                                                            24 islands by reach bound the distance.
C22  medium   A used spare register's clock may go to a     The notes require a leaf of the register's own  make meco-check (sign-off
              leaf net that already drives eight loads      gating group, or a free-running one, with at    electrical and slack on the
              (the Liberty fanout limit), or to a leaf      most seven loads before the connection.         changed database)
              behind a lane gate open 17% of the time.
C23  medium   A spare that a fix uses with an input left    A spare is free only while all its inputs are   make meco (map stage)
              on its tie, for a constant, would count as    tied and its output is open.
              free and be taken by the next fix.
C24  medium   A fix that uses a spare register leaves a     Stated in the specification (11.2), the notes   listed in the README
              register outside every chain, against full    and the README: threading the register into a
              scan.                                         chain is part of such a fix, and the patterns
                                                            are made again.
C25  medium   The spares serve no function of the RTL.      They serve a metal-only fix of release 1.2,     spec 11.2
                                                            which the requirements of that release ask
                                                            for, and draw leakage only.
C26  low      The island's input count was 37 (the clock    Corrected to 39 (five ties of eight), and the   spec 11.2
              pins left out), the utilization with spares   spares' share of the utilization stated.
              53.5%, and section 14 was missing.
C27  medium   The ECO list of the metal-only test is        The equivalence check against the patched RTL   make meco-check, make
              written by hand, so a wrong list that routes  is part of the flow's checks, and a list with   meco-case (swapped case)
              cleanly would pass every layout check.        the multiplexer's inputs swapped must fail it.
C28  medium   The ECO list names nets of the ECO level's    The map stage fails on a net that is not in     make meco (map stage)
              netlist (``_13922_`` and others), which a     the database, and the list must be written
              rebuild of that level can rename.             again from the new netlist.
C29  low      Options of the router's own (rule check       Moved into the tools folder's router steps;     runs/r16 (both levels
              only, metal bridges, placement seed, case     both levels rebuilt byte for byte the same.     rebuilt, DEFs compared)
              ports, repair without moves) stood in the
              layout scripts.
C30  medium   Sign-off grounds each coupling capacitance,   Both levels timed with the router's coupling    make crosstalk,
              so a neighbour switching against a victim is  model on sign-off's parasitics, calibrated      crosstalk-eco and
              not counted. With crosstalk, hold of the      against sign-off's slack. Nets that crosstalk   crosstalk-case; runs/r19
              register-file paths from axi_aclk to clk      throws far are buffered and hold is repaired
              missed by 0.080 ns (frozen) and 0.052 ns      with it counted at global route, and the ECO
              (ECO) at the fast corner on release 1.2.      repairs hold and, by sizing, setup with it
                                                            counted (spec 15.1).
C31  low      The IR drop says nothing of current density.  Each segment and via of both rails of both      make em, em-eco and em-case;
              A via array under a macro's supply pins or a  levels held to the technology LEF's DC          runs/r19
              Metal1 rail at a dense tile could exceed the  densities, at the workload and in the sweep
              kit's DC limit while the drop stays small.    window. Signal and clock nets have no limits in
                                                            the kit and are not checked (spec 15.2).
C32  low      The hand-off views named no chain's flops in  A scan description of each level, traced by     make scan-shift on both
              shift order, clock or edge, so patterns could query from the routed database into its         routed netlists,
              not be made without tracing the netlist.      hand-off views. The scan shift test predicts    scan-description-case
                                                            each flop's value from it (spec 9.4).
C33  medium   The wrappers tie each macro's BIST port off   Release 1.4 adds the memory BIST of spec        +test=mbist; make
              and test mode holds A_MEN low, so the seven   section 16 through the macros' BIST ports,      mbist-faults
              macros (81,920 bits) are reached by no        started and read over AXI4-Lite (rows M1 to
              production test.                              M5).
C34  low      The cause of the largest crosstalk changes    The crosstalk report lists the ten nets most    make crosstalk, crosstalk-
              was not established: single nets were slowed  slowed at each level with their coupled length, eco (net table); runs/r21
              by up to 0.74 ns, and a trial of twice the    aggressors and spacing as routed, and the clock
              spacing on 3,161 register-file nets gave no   nets' non-default rule as applied. The cause is
              clear result.                                 a drive-1 flop driving a long bus bit beside
                                                            its neighbour. A spacing rule and larger
                                                            drivers were tried and not kept, because later
                                                            repairs undo the drivers and worst slack fell;
                                                            every net meets timing with crosstalk
                                                            (runs/r21).
C35  low      Grid EM was judged at the typical corner's    The sweep and memory test windows are also      make em, em-eco, em-mbist,
              currents, and the temperature of the LEF's DC judged at the fast corner, which draws about    em-mbist-eco
              limits was not stated.                        11% more current. The limits hold at 105 C by
                                                            the kit's process specification, which gives no
                                                            derating (spec 15.2).
M1   high     A window read in flight when a pending start  From a pending start, window accesses are       +test=mbist (cases
              takes effect loses its reply to the detector  answered with SLVERR, and a start takes effect  mbist_window, mbist_pending,
              reset, and regs and axil_slave then wait for  only while regs has no window read in flight. A mbist_access)
              ever. Only rst_n, which ends the test, frees  read still in flight when the detector reset
              them.                                         asserts is answered with SLVERR (interface
                                                            5.5).
M2   medium   The clock stage moved A_CLK alone onto the    The clock stage moves A_CLK and A_BIST_CLK of   make check-macro-clocks,
              early macro clock net, so BIST reads would be each macro together, and a check after the tree check-macro-clocks-eco,
              timed from an edge 0.55 to 0.83 ns earlier    finds both on one net (spec 16.7).              check-macro-clocks-case;
              than the macro sees, and the BIST inputs'                                                     BIST path slack in the
              hold would need about 1 ns of delay cells.                                                    release run
M3   medium   Fail injection at one place cannot test the   Injection chooses a macro mask, any element     +test=mbist (cases
              fail record, and a record taken from the      code and one or every address. The record's     inject_up, inject_down,
              sequencer's current state names an operation  address, element and operation are delayed with inject_pattern,
              three edges later than the failing read.      the compare (spec 16.3, 16.4).                  inject_every); make
                                                                                                            mbist-faults
M4   low      The A_BIST_EN rule has no Liberty check, and  The assertion sits in each wrapper's RTL and is every run of the testbench,
              a testbench cannot reach the wrappers to      off only while rst_n's reset is asserted or     on RTL and netlists;
              assert it. rst_n in mid-test clears A_BIST_EN unknown. The specification states that rst_n    +test=mbist (case
              in the cycle after an access.                 may corrupt one word, which the clear pass and  mbist_clk_reset)
                                                            capture overwrite (spec 16.6, 16.7).
M5   low      Holding the detector in reset for the test    The detector's gates open only in rst_n's       sign-off power and IR on the
              opens every detector clock gate, so the test  reset, and five sweep_seq enables are masked    case mbist_pass of
              window takes about 55 mW instead of 33 mW.    with the detector reset (spec 9.5, 16.7). The   +test=mbist at both levels;
                                                            test window's power, IR drop and EM are         make em on its currents
                                                            measured at both levels.
V16  medium   The ECO level met setup with crosstalk by     The start and abort pulses are registered in    make crosstalk-eco (func,
              +0.023 ns at the slow corner, on the paths    regs and taken by mbist_ctrl one cycle later    slow); +test=mbist (cases
              from the AXI4-Lite request address through    (spec 16.5). Target: +0.20 ns of setup with     mbist_meet, mbist_pending);
              the MBIST_CONTROL decode into mbist_ctrl's    crosstalk at the slow corner at both levels.    runs/r23 and r24
              address counter, which lost 1.03 to 1.10 ns
              to crosstalk; the fix was more sizing on
              placement estimates.
V17  medium   The ten nets most slowed by crosstalk are     Register outputs with a load beyond 250 um get  make check-held-drivers,
              bus bits driven by drive-1 scan flops over    drive 2 and a rule of twice the spacing on      check-held-drivers-eco,
              350 to 460 um beside a neighbour bit. Larger  Metal3 and Metal5 after placement, and are      check-held-drivers-case,
              drivers helped in trials, but later repairs   held by dont_touch through every later repair   check-held-drivers-handover;
              sized all 192 back to drive 1.                (spec 15.1). A check fails on a held driver     make held-drivers-report,
                                                            below drive 2 or a net without the rule.        held-drivers-report-eco
V18  low      The ECO's crosstalk-aware setup repair ran on The ECO's last setup and hold repair runs on    make eco (stage
              placement estimates and found no miss on      the routed layout's extracted parasitics with   4_extracted), eco-extracted-
              paths that missed by 0.013 ns on the          coupling counted, and its result is set against case; make crosstalk-eco
              extracted layout.                             the crosstalk report (spec 13.5, 15.1).
V19  low      axi_aclk was balanced against clk before      The finish stage and the ECO's extracted stage  finish stage and stage
              routing and arrived 0.121 ns after it at the  trim the axi_aclk delay chain on the routed,    4_extracted (both fail over
              slow corner on the routed layout.             extracted trees, within 0.05 ns at the slow     0.05 ns); make clock-latency
                                                            corner (spec 9.1).                              (runs/r24)
V20  low      Only the separate memory-test bench reaches   The twelve memory-test cases join the design's  +test=mbist (vsb_sync_tb);
              the memory BIST, so the design's own          own testbench as run +test=mbist, and the       the release bars of runs r25
              testbench alone reaches 89.0% of lines and    separate bench goes. make signoff runs sign-off and r26
              84.4% of branches and kills 80% of mutants,   with --release at both levels.
              and its runs take over 40 s.
X1   medium   A MBIST_STATUS read that meets the start on   While the start flop is set, MBIST_STATUS and   +test=mbist (case
              the same axi_aclk edge would return pending   MBIST_FAIL read as mbist_ctrl will hold them a  mbist_meet)
              with the previous test's done, pass and       cycle later. axil_slave serves one transfer at
              failures.                                     a time, write first, so no read is decoded in
                                                            that cycle, and the rule is a guard (spec 16.5,
                                                            interface 5.5).
X2   low      A write with start and abort started the      The abort flop is set whatever the busy state,  +test=mbist (cases
              test, and an abort decoded while the start    and mbist_ctrl lets abort win over start in the mbist_pending, mbist_meet)
              waits in its flop would reach mbist_ctrl      same cycle; an abort that meets a pending start
              after the start.                              cancels it with no detector reset (spec 16.8).
V21  low      The README had 325 lines and about 3,900      The README is short: what the design is, the    README.md and
              words. Its status narrative and its open      picture, the targets table, one status          doc/integration.rst section
              items, each a paragraph, came before the      paragraph, the open items one line each and the 15
              commands, so an integrator read most of it to commands. The detail of the open items moves,
              learn what the block is, whether it is signed unchanged in substance, to the known
              off and how to build it.                      limitations of the integration notes.
V22  low      The frozen level's last hold repair with      None in release 1.6, which is test work, or in  Listed open item
              crosstalk is the route stage's, on            the layout of the RTL repairs, which reads      in the README and the known limitations of the
              global-route parasitics and before axi_aclk   +0.046 ns (runs/r27).                           integration notes (section 15.5).
              is balanced. A build without the held drivers
              read +0.024 ns of hold with crosstalk at the
              fast corner, under the 0.040 ns target. The
              level as built reads +0.050 ns, so the margin
              depends on the build.
==== ======== ============================================= =============================================== ============================

The review of the clock gating also worked the following cases through the
plan and the release 1.0 RTL without a finding: an enable one cycle early or
late against each group's strobe, including each SRAM read and the update's
read-modify-write; each reset alone in mid-traffic; an access in the first
cycle after each reset ends, which the link handshake and the clear pass
hold off; est_ready low in mid-stream and across the last beat; scan shift
and capture, in which every enable comes from a scan flop; the depth of each
enable against its gate's earlier clock, at most three gate levels from
registers and never from an SRAM's data or an input port; and the
equivalence and gate-level simulation rules for latch-based gates.

The review of the spares and the metal-only ECO also worked the following
cases without a finding: a spare register with its clock and reset tied low
and no dont_touch, against the clock tree builder (it built no tree to them),
the flow's and sign-off's clock and constrained checks (sign-off's
constrained check passed with the 48 tied clock pins, runs/r15) and the ECO's
spare check (1,056 spares unchanged); a spare taken with one input left on
its tie, which is then no longer free; a register of the metal-only change
clocked from a leaf of another clock gate's group, which the ECO list avoids
by naming a register of the same branch; the ECO's repair resizing or
buffering a spare, which dont_touch and the ECO's spare check exclude; and
hold of the changed paths at the fast corner, which the finish stage and
sign-off's slack check time (runs/r17).

The review of the memory BIST also worked the following cases without a
finding: the broadcast's timing (about 7 ns for 1.4 mm against the BIST pins'
negative setup), the compare path (about 3 ns of 7.8), the scan chains with
the BIST's flops (about 664 flops a chain), the absence of new ports, the
locked testbench's reads of unmapped addresses, ID and the existing
registers, scan shift and test mode, a start in gate-level simulation with
random memory contents, and a start while an estimate is sent.
