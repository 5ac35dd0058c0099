==========================================
r25 Memory test in the design's testbench
==========================================

In release 1.5 the memory BIST was reached only by a separate bench,
tests/mbist_tb.sv (module mbist_tb, twelve runs), which sign-off took as an
extra bench for coverage and mutants. An extra bench does not count at a
release (``signoff run --release``), and the design's testbench alone reached
88.9% of lines, 84.2% of branches and 80% of mutants (runs/r24), below the
release bars. Release 1.6 moves the twelve memory-test cases into the
design's testbench as one run, ``+test=mbist``, and removes the separate
bench. The RTL, constraints, flow and layout are those of release 1.5.

The figures come from the checkout of the branch from commit 7ec2b0b on
(bench, bad cases and configurations; later commits change documents only)
with sign-off 1.6d: ``signoff run signoff/vsb_sync.toml --only
lock,design,bench`` (build/so_bench) and ``make test`` (build/signoff_test).

1 One run for the memory test
=============================

The memory-test cases, their helpers and their state stand in
tb/vsb_sync_mbist.svh, which tb/vsb_sync_tb.sv includes before its run
selection. design.json names ``+test=mbist`` as the twelfth run and ``tb``
as the bench's include folder. The run takes the cases in the order of the
former runs (mbist_pass, mbist_access, mbist_pending, mbist_window,
mbist_clk_reset, mbist_axi_reset, inject_up, inject_down, inject_pattern,
inject_every, mbist_test_mode, mbist_meet), and ``+case=NAME`` restricts it
to one. An unknown name fails the run.

Every case starts with a reset of both domains, as each former run did. The
detector that the case before left running is not judged while the resets
take effect, and its samples stop. Each case's watchdog is counted from its
own start, and its waits on timing errors, captures and estimates are
counted from the totals at the wait, so a case does not depend on the cases
before it. Run alone, mbist_pass prints the same window as the former run
(``FIGURE mbist_start_ns 980857.2``, ``mbist_end_ns 1097769.8``,
``mbist_cycles 13844``), and so does the whole run, where it comes first.

Each case runs in a fork of its own. Verilator compiles a process into one
C++ function, and with every case in the run's own process that function
held 180,000 lines and the bench took 10 minutes to build on four jobs. With
a fork per case the largest function holds 69,000 lines, and sign-off's
build takes 22 s.

1.1 Changes to tb/vsb_sync_tb.sv
--------------------------------

Against release 1.5 the file gains 68 lines and loses 11. The parts are
given in the following table.

========================= ======== ===================================================
Part                      Kind     Content and reason
========================= ======== ===================================================
constants                 added    WAIT_TED (a wait on timing errors) and CHECK_MODEL,
                                   CHECK_NONE, CHECK_QUIET (how outputs are judged)
bench state               added    check_mode, quiet_from, quiet_cycles,
                                   stop_at_last_beat, last_beat_cycle,
                                   count_before_test, used by the shared scoreboard
                                   and resets
check_quiet               added    moved from mbist_tb: every output as in reset
                                   while the detector reset is asserted
check_outputs             added    sync_parity must be 0 before the first field
                                   strobe (mbist_tb's check; release 1.5 judged the
                                   pin only after one)
take_beats                added    the last beat of an estimate that holds a start
                                   back stops the detector's model (from mbist_tb)
falling-edge process      changed  check_outputs is called when check_mode is
                                   CHECK_MODEL, the default, and check_quiet when it
                                   is CHECK_QUIET, so that outputs are judged as in
                                   reset during a memory test and not at all while it
                                   starts
clear_scoreboard          moved    the scoreboard clearing of clk_reset_assert, as a
                                   function that the memory test's detector reset
                                   also calls
stop_model                added    moved from mbist_tb
clk_reset_assert          changed  sets check_mode to CHECK_MODEL, clears
                                   quiet_from and count_before_test, and calls
                                   clear_scoreboard, so that a reset ends any
                                   memory-test state
clk_reset_release         changed  rule_check rises again at the end of the clear
                                   pass (mbist_tb's version), so the estimate
                                   stream's rule is judged after a mid-run rst_n
axi_read_exact            changed  a mask of the bits judged, whose default of all
                                   ones keeps the old check and message (mbist_tb's
                                   read_exact)
wait_condition            added    WAIT_TED
include                   added    tb/vsb_sync_mbist.svh
run selection             added    ``"mbist": run_mbist();``
finish_run                added    the count and length of memory tests and the
                                   cycles judged quiet, printed when a test ran
========================= ======== ===================================================

The two stricter checks of the shared code (sync_parity before the first
strobe, the stream rule after a mid-run reset) leave the eleven runs'
stimulus as it was. Their logs in build/so_bench are line for
line those of release 1.5's bench (build/so_base), the line number of
``$finish`` and the simulator's time lines aside, and the reset and clock
figures that sign-off prints are equal.

1.2 Cases taken from tests/mbist_tb.sv
--------------------------------------

tb/vsb_sync_mbist.svh holds mbist_tb's constants, bus monitor, the memory
test's detector reset, its helpers and its cases with their stimulus and
checks. The following was changed in moving them.

- The tasks and functions that both benches had take the testbench's
  versions: fail, feed_model, drive_sample, check_outputs, take_beats,
  clk_reset_assert and release, axi_write, bring_up, start_stream,
  wait_condition and build_prof_stages. These are mbist_tb's with more
  checks: the estimate latency limit, the staged prof words against the
  model, and the timing error latency. prof_check is the testbench's, which
  also allows the staged words when a capture completes during the read.
- read_exact is the testbench's axi_read_exact with a mask.
- mbist_tb's check_status_registers, in which FIELD_COUNT may keep its count
  across a test, is check_status_across_test, used by the cases alone.
- mbist_bring_up is bring_up with the memory test registers read at reset,
  as mbist_tb's bring_up did.
- Watchdogs, waits and the quiet-cycle count of mbist_pass are relative, and
  the beat count of an estimate comes from sent_sizes.
- The status reads placed 13,838 and 13,840 cycles after the start write and
  a read that meets the start (judge_word) print their failure beyond the
  print limit.
- Messages name the case (``case mbist_pending: ...``), and the unused
  constant CONTROL_MASK is gone.

2 Bad cases
===========

``make mbist-bench-case`` (tests/checks.mk, in CI beside standard-sync-case)
runs ``+test=mbist`` in the simulator of the project's own checks on copies
in build/checks/mbist_bench, and each must fail with its message. The cases
are given in the following table.

======================== ======================================= ===========================================
Case                     Copy                                    Failure named
======================== ======================================= ===========================================
mbist_release_1_4        regs and mbist_ctrl of release 1.4      mbist_meet's read 13,838 cycles after the
                         (tests/cases/mbist_release_1_4.patch)   start write sees done
mbist_abort_ignored      mbist_ctrl begins a test despite abort  mbist_meet's status read beside a start
                         (tests/cases/mbist_abort_ignored.sed)   with abort sees running
mbist_abort_pending      regs sets the abort flop only while     the same read
                         pending (mbist_abort_pending.sed)
mbist_wrong_record       inject_up's case at element 5, macro 1, its MBIST_FAIL read
                         address 341 expects address 342
                         (tests/cases/mbist_wrong_record.sed)
======================== ======================================= ===========================================

The lines that the target prints are these:

.. code-block:: text

    BENCH FAIL 12289257000 cycle 1455211: status read 13838 cycles after the start write: pending 0 running 0 done 1 aborted 0 pass 0 flags 1000000 count 1, expected running
    BENCH FAIL 12718229000 cycle 1506007: status read valid with a start and abort: 0044 reads 00000002
    BENCH FAIL 12718229000 cycle 1506007: status read valid with a start and abort: 0044 reads 00000002
    BENCH FAIL 8624684000 cycle 1021277: read of 0048 gave 81005155 response 0, expected 81005156 response 0

Release 1.4's RTL fails at that read alone (1 error). Both hand-made faults
of release 1.5 start the test of a write with start and abort, and fail in
three cases with 14 errors each: mbist_access (MBIST_STATUS reads
0x0000_0002 40 cycles after the write), mbist_pending (0x0000_0001 where the
aborted 0x0000_0008 stands) and mbist_meet. The two faults differ only in the
cycle in which the start sits in its flop, which no bus sequence reaches
(runs/r23, section 1), so no case tells them apart. The wrong record fails
once. The target takes about 70 s.

3 Time
======

The times of the runs in sign-off's bench check are given in the following
table (s, the simulator's wall time), for release 1.5's run, two runs of
``--only lock,design,bench`` (the first at commit aa6c45f, the second at the
last commit, build/so_bench) and ``make test``. The machine's load changed
between the runs.

=============================== ========= ========= ========= ============
Run                             1.5       first     second    signoff_test
=============================== ========= ========= ========= ============
eleven runs                     23.0      22.9      25.3      29.0
flywheel, of these              n/a       16.1      16.7      18.9
mbist                           n/a       4.1       4.6       4.8
rtl_simulation_s                23.0      26.9      29.9      33.8
=============================== ========= ========= ========= ============

The former twelve runs of mbist_tb took 13.1 s in release 1.5's run and 4.0
s here (release 1.5's tests/mbist_tb.sv built with sign-off's Verilator
options, run one at a time), and the one run takes 4.1 to 4.8 s, so sharing resets or setup between cases was not
needed. The figure stays under the 40 s of the bench's limit by 6 s in the
slower run, and flywheel, one of the eleven, takes over half of it.

4 Coverage and mutants by the testbench alone
=============================================

``make test`` ran with no extra bench. Its figures and those of release 1.5
are given in the following table.

=============================== ============ ============ ============ ==========
Figure                          1.5 alone    1.5 both     this build   bar
=============================== ============ ============ ============ ==========
lines                           88.9%        97.35%       97.35%       90%
branches                        84.2%        95.69%       95.69%       90%
mutants, all                    80%          26 of 30     26 of 30     26 of 30
mutants, control logic          80%          20 of 20     20 of 20     14 of 20
=============================== ============ ============ ============ ==========

.. code-block:: text

    PASS  coverage     3 of 3 items passed, 56 s
    PASS  mutants      2 of 2 items passed, 313 s
            note: survivor 3 (all): rtl/sweep_seq.sv:306: bit 0 of a constant inverted in 'update_step - 3'd1', in the logic of u_sweep_seq.echo_select
            note: survivor 7 (all): rtl/sram_512x16.sv:79: 'macro_enable & read_enable' stuck at 1 in 'bist_select ? (bist_macro_enable & bist_read) : (macro_enable & read_enable)', in the logic of u_acc_bank0.read_issued_q
            note: survivor 17 (all): rtl/axil_slave.sv:167: bit 1 of 'request_tag + 2'd1' stuck at 0, in the logic of u_axil_slave.request_tag (Yosys's $add, pin Y, bit 1 of 2)
            note: survivor 30 (all): rtl/field_sync.sv:249: u_field_sync.segment_q[2] inverted in 'segment_q + 9'd1', in the logic of u_field_sync.segment_q (Yosys's $add, pin A, bit 2 of 9)

The four survivors are those of release 1.5, read again from the RTL. No
test can reach them, for the following reasons, so no check was added.

- sweep_seq.sv:306 selects echo slots 1, 2, 3, 0 instead of 0, 1, 2, 3 in
  the updates of rounds 2 to 4. Each slot is still written once with its own
  address and amplitude, so the words after the round are the same. Only the
  order of the writes within a round changes, and a prof read during a
  sweep returns the word as it stands then, order free (doc/interface.rst,
  section 5.5), so a check that told the orders apart would judge more than
  the specification defines.
- sram_512x16.sv:79 clocks acc_bank0's read_data_q in every functional
  cycle. The macro changes A_DOUT only at a read (its model writes through
  only with A_REN high, which the wrapper never drives with a write), so the
  register takes the value that it already holds. Only power changes.
- axil_slave.sv:167 makes a write's tag 0 or 1 instead of the next count.
  The new tag still differs from the last, which is all that regs compares
  (served_tag_q), and axil_slave serves one transfer at a time, so no reply
  can meet a tag two requests old. After axi_aresetn the link sets
  served_tag_q from the restarted tag in both cases.
- field_sync.sv:249 counts segments as (segment_q XOR 4) + 1. From 0 this
  visits each group of eight values in another order and enters the next
  group at its first value, so it reaches 312 after exactly 312 steps and
  then 0. segment_q is compared only with 0 and 312.

Each survivor changes no output that the specification defines, but
sign-off's proof did not finish within its time. The score stands at the bar
of 26, so a new draw or a lost catch fails the check.

5 Power window and electromigration
===================================

The memory test window (signoff/vsb_sync_mbist.toml, vsb_sync_mbist_fast.toml,
vsb_sync_eco_mbist.toml, vsb_sync_eco_mbist_fast.toml) now takes the case
mbist_pass of ``+test=mbist``. make writes build/em/vsb_sync_mbist.json from
design.json with the design's bench and the one run ``+test=mbist
+case=mbist_pass``, and fails if design.json has no run ``+test=mbist``. The
configurations name that run as sign-off names it,
``test=mbist,case=mbist_pass``, with the window from the FIGURE lines as
before. A bench check on a configuration that names the copy passed the run
under that name with the same FIGURE values. ``signoff validate`` passes on
the four configurations and on vsb_sync.toml and vsb_sync_eco.toml without
their [[extra_bench]].

``make em-mbist em-mbist-eco`` then ran on a development build of both
levels whose final DEFs are byte for byte those of a clean clone of release
1.5 built with ``make finish gds eco`` (frozen 10f634ad..., ECO
abc8b610... by md5). The window's power and EM are those of release 1.5 to
the last digit printed, as given in the following table.

=============================== ================ ================
Figure                          vsb_sync         vsb_sync_eco
=============================== ================ ================
power in the window, typical    24.244 mW        24.379 mW
power in the window, fast       30.314 mW        30.463 mW
worst EM ratio, fast            0.1045 (Metal1)  0.1170 (Metal1)
=============================== ================ ================

.. code-block:: text

    EM PASS: 940346 rows of 2 cases within their limits, worst ratio 0.1045 on Metal1 VSS at (1501.56, 990.51) (memory test fast)
    EM PASS: 982506 rows of 2 cases within their limits, worst ratio 0.1170 on Metal1 VDD at (715.11, 1031.77) (memory test fast)

6 Gate-level memory runs
========================

Sign-off's gate simulation (``signoff run CONFIG --only gatesim``) ran the
twelve runs on the synthesized and final netlists of both levels of that
development build, each from three random starts and from all ones, with the
kit's SRAM models. Both levels passed 24 of 24 items (323 s and 339 s on four
jobs). Every ``+test=mbist`` log, eight at each level, ends with BENCH PASS
and no BENCH FAIL, and prints the same summary and figure as the RTL:

.. code-block:: text

    run mbist: 46 memory tests, longest 13860 cycles, outputs quiet for 586032 cycles
    FIGURE mbist_cycles 13844

The run took 16 to 19 s of simulator time on the frozen netlists and 17 to
30 s on the ECO level's. No finding came from the netlists. Release 1.5's
tests/mbist_tb.sv, run through the same check before it was removed (a copy
of design.json naming it as the bench), had also passed 24 of 24 items at
both levels. The release run repeats the gate simulation (runs/r26).

7 Not run
=========

- ``+test=mbist`` at 64 and 96 lanes: ``make lanes-check`` ran its three runs
  as before and passed.
- The whole sign-off of both levels, which the release run made (runs/r26).

``make standard-sync-case lanes-check xcheck mbist-faults mbist-faults-case``
passed (49 fault runs and both wrong records).
