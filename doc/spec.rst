========================================
vsb_sync segment and field sync detector
========================================

1 Design
========

vsb_sync finds the segment sync and the field sync of an ATSC 8-VSB signal. It
takes two real samples per symbol from the front end's interpolator, returns one
timing error per segment to the interpolator's loop filter, gives segment and
field timing to the equalizer, and once per field measures the channel from the
known field-sync symbols. The channel estimate (main path and up to sixteen
echoes) leaves as a stream of valid/ready beats that the equalizer uses to seed
its taps in the same field.

The block is one flat partition on IHP SG13G2. It runs at 118.4 MHz, eleven
times the symbol rate, so a symbol lasts 11 cycles, a segment of 832 symbols
9,152 cycles and a field of 313 segments 2,864,576 cycles. The ports, the
registers and the rules for requests that meet on one resource are given in
doc/interface.rst. The floorplan, clocks and power grid are described in
doc/integration.rst.

The units are listed in the following table, in data-flow order.

========== ================================================================ =====================
Unit       Function                                                         Memories
========== ================================================================ =====================
seg_corr   segment-sync correlation per sample phase, leaky integration,    acc_bank0 to 3
           peak search, segment lock, early-late timing error
field_sync PN511 and middle PN63 correlation at lag 0 on the live symbols,  none
           flywheel, field parity, sync outputs
capture    on-time symbol selection and the history ring                    hist0, hist1
ref_gen    the 728 known symbols of the field-sync segment, in order        none
lane_array LANES correlator lanes, one lag each                             none
echo_pick  main path and echo ranking, profile writes                       prof
ghost_sub  rebuilds the chosen paths and subtracts them from the history    hist0, hist1
sweep_seq  clear pass, rounds, sweeps, subtraction passes, estimate updates acc_bank0 to 3, prof
est_out    estimate scan and the est stream                                 prof
axil_slave AXI4-Lite protocol on axi_aclk                                   none
regs       configuration, status and readback on clk                        acc_bank0 to 3, prof
========== ================================================================ =====================

2 Signal and timing reference
=============================

2.1 Samples
-----------

A sample is a 10-bit two's complement value on smp_data, accepted in a cycle
in which smp_valid is high and the block is ready (section 9.3). Samples come
two per symbol, and two accepted samples are always at least 5 cycles apart.
Samples are counted by a phase counter ``ph`` that runs from 0 to 1,663 (two
per symbol of one segment) and then wraps. The counter starts at 0 with the
first sample accepted after reset. It is free-running and is not aligned to the
signal, so a segment starts at any phase.

In the formulas below ``x(n)`` is the n-th accepted sample, ``>>>`` is an
arithmetic right shift (rounding towards minus infinity), ``satN(v)`` limits
``v`` to the range of an N-bit two's complement number, and all sums are exact.

2.2 Segment and field structure
-------------------------------

Each segment starts with four segment-sync symbols of values +5, -5, -5, +5.
The first segment of each field is the field-sync segment. Its symbols, indexed
by k from 0, are given in the following table. Known symbols are taken as +1 or
-1 (a binary 1 is +1) and the rest as 0.

========== ======= ================================================================
k          Count   Content
========== ======= ================================================================
0 to 3     4       segment sync +1, -1, -1, +1
4 to 514   511     PN511, bits p(0) to p(510)
515 to 577 63      PN63, bits q(0) to q(62)
578 to 640 63      PN63, inverted in the fields of parity 1
641 to 703 63      PN63
704 to 727 24      mode symbols, MODE_SYMBOLS bit 23 first
728 to 831 104     reserved and precode symbols, unknown (0)
========== ======= ================================================================

The PN sequences are those of the data field sync of ATSC A/53 Part 2,
RF/Transmission System Characteristics, section on the data field sync. They
are made by shift registers. PN511 uses a 9-bit register ``s`` preloaded with
``9'b000000010``. Its output bit is ``s[8]``, and each step shifts ``s`` left
by one with ``s[0] = s[1]^s[2]^s[4]^s[5]^s[7]^s[8]`` (generator x^9 + x^7 +
x^6 + x^4 + x^3 + x + 1). PN63 uses a 6-bit register preloaded with
``6'b111001``, output ``s[5]`` and ``s[0] = s[4]^s[5]`` (generator x^6 + x +
1). In this orientation the register holds the next output bits, so each
preload equals the first bits of its sequence.

The standard's own listing was not at hand. The phase of both sequences was
therefore set from published tables of the standard's sequences, from which
the following bits were typed (1 is the +5 level). Any 9 consecutive bits fix
the whole PN511 and any 6 the whole PN63, so these bits fix the phase.

=================== ===========================================================================
Sequence            Bits
=================== ===========================================================================
PN511, first 32     0000 0001 0111 1111 1100 1010 1010 1110
PN511, last 32      1000 0011 0110 0000 0100 1000 0000 1110
PN63, all 63        1110 0100 1011 0111 0110 0110 1010 1111 1100 0001 0000 1100 0101 0011 1101 000
8-VSB mode, 24      0000 1010 0101 1111 0101 1010
=================== ===========================================================================

The reset value of MODE_SYMBOLS is the 8-VSB mode of the same tables
(0x0A5F5A).

The reference ``r(j)`` is the +1/-1/0 value of symbol j of the field-sync
segment table for the current field's parity, with ``r(j) = 0`` outside 0 to
727. The reference ``r0(j)`` is the same with parity 0.

3 Segment sync and timing error (seg_corr)
==========================================

3.1 Correlation and integration
-------------------------------

For each accepted sample the pattern sum is

``S(n) = x(n) - x(n-2) - x(n-4) + x(n-6)``

where samples before the first one after reset count as 0. S(n) is a 12-bit
value. It belongs to the phase ``ph(n)``. Each phase p has a 16-bit accumulator
``acc(p)``, stored in bank ``p mod 4`` at address ``p div 4``. The update is

``acc'(p) = sat16(acc(p) - (acc(p) >>> leak) + S(n))``

with ``leak`` from SEG_CONFIG. A leak of 4 gives a time constant of 16 segments
and keeps a full-scale pattern sum of 2,046 within range.

3.2 Peak search and segment lock
--------------------------------

The phases of one pass of the counter (0 to 1,663) form a window. During a
window the largest updated accumulator value is tracked, with a strictly larger
value replacing the candidate, so that the earliest phase wins a tie. The
first sample of the window starts the candidate. When the phase-1,663 sample
has been updated, the candidate becomes the peak (``P``, ``peak_value``), and the
segment lock counter is updated.

A window is a hit when the new peak lies within one phase of the previous one,
counted around the 1,664 phases, and ``peak_value`` is greater than
SEG_THRESHOLD, compared as an unsigned number (so a negative peak is never a
hit). The counter increments on a hit, saturating at 15, and clears otherwise.
``seg_lock`` is a flag set at each window end to (counter >= lock_count), so a
write of lock_count acts at the next window end. P and seg_lock change only
between the phase-1,663 sample and the next sample, so the phase-1,663 sample
itself still uses the old values. The peak, the counter and seg_lock start at 0
after reset.

P is the phase of the on-time sample of the last segment-sync symbol (k = 3).
For a sample of phase ph, ``u = (ph - P + 6) mod 1664``. The sample is on time
when u is even, and it then carries symbol ``k = u / 2`` of its segment.

3.3 Timing error
----------------

The early and late samples are those of phases P - 1 and P + 1 (T/2 either side
of the peak). When the sample of phase ``(P + 1) mod 1664`` is updated while
seg_lock is asserted, the timing error is

``ted_error = sat12((acc'(P - 1) - acc'(P + 1)) >>> ted_shift)``

where acc'(P - 1) is the value written two samples earlier. ted_valid is
asserted for one cycle with the new value, exactly 6 cycles after that sample
is registered at the input. ted_error holds its value between updates. A
positive error means that the early value exceeds the late one, so the samples
are taken late. The pipeline has no shared resource and cannot stall.

3.4 Segment strobe
------------------

sync_seg is asserted for one cycle exactly 2 cycles after the sample of phase P
is registered, when seg_lock is asserted.

4 Field sync (field_sync)
=========================

4.1 Lag-0 correlation
---------------------

field_sync correlates the on-time samples of every segment with the known
symbols at lag 0:

``C511 = sum over k = 4 to 514 of p(k-4) ? x : -x``

``C63 = sum over k = 578 to 640 of q(k-578) ? x : -x``

C511 starts afresh with its first term at k = 4 and C63 at k = 578. C511 is
complete with the sample of k = 514 and C63 with that of k = 640. When P moves,
k can repeat or skip a value. A sample that repeats the previous on-time k is
left out of the sums, a k lower than the previous one starts a new segment, and
a skipped k = 514 means no test in that segment. A segment is detected as a field-sync segment when seg_lock is asserted and C511
is greater than FIELD_CONFIG.threshold. The parity measured in that segment is
1 when C63 is negative.

4.2 Flywheel
------------

field_sync counts segments from 0 to 312 and has two states. In SEARCH every
segment is tested. A detection moves it to LOCKED, with the current segment as
segment 0 and the miss counter at 0. In LOCKED only segment 0 is tested. A
detection there clears the miss counter. A miss increments it, and when it then
exceeds FIELD_CONFIG.max_misses the state returns to SEARCH. The segment count
advances at the first on-time sample of each segment in both states, and a
detection in SEARCH sets it to 0 at k = 514. A loss of seg_lock returns the state to SEARCH at the first
sample that sees seg_lock low (the sample after the window end). sync_lock is asserted in LOCKED and changes exactly 4 cycles after the
sample that changes the state is registered.

4.3 Field strobe and parity
---------------------------

A field strobe is armed when the segment is detected, and in LOCKED for
segment 0 unless its test returns the flywheel to SEARCH, so an untested
segment 0 (k = 514 skipped) arms it too. An armed strobe fires at the next
on-time sample of k = 640 and is disarmed at the first on-time sample of each
segment or by a loss of seg_lock. sync_field is asserted for one
cycle exactly 4 cycles after that sample is registered. sync_parity changes in
the same cycle and holds until the next sync_field. It takes the measured parity
(C63 negative) when the segment was detected, and the inverse of its previous
value when segment 0 was not detected. sync_parity starts at 0 after reset, and
STATUS.parity reads its level.

5 Capture (capture)
===================

capture writes every on-time sample, as ``16 * x`` in a 16-bit symbol, into a
ring of 2,048 symbols. Ring index i is held in hist0 for i below 1,024 and in
hist1 above, two symbols to a word with the even index in the low half. The
ring index advances by one for each symbol.

A detected field-sync segment starts the processing of its field when the
engine is idle, as given below. capture then takes as the base the ring index
514 below the one at which the on-time symbol of k = 514 was written, writes
on until the symbol at base + 1,150 has been written, and stops. Because every
on-time sample is written, a repeated k included, the base is the index of
k = 0 only when P did not move between k = 0 and k = 514. While stopped,
capture neither writes nor advances the ring index. The ring then holds the
history ``h(i)`` for i = -60 to +1,150 relative to the base. capture resumes
writing when the last subtraction pass or sweep of the field has ended.

The engine is busy from the detection that starts a field until the last beat
of its estimate is accepted. A detection while the engine is busy skips its
field, which is counted in FIELD_COUNT.skipped. A detection starts its field
only when the engine has been idle (the previous field's last beat accepted)
during the 575 on-time samples that end with its k = 514, that is since before
its k = -60, and otherwise its field is skipped and counted in the same way. A
repeated k counts, since each on-time sample is written to the ring, and after
a detector reset the engine counts as idle during all 575. capture resumes
before the last beat, so the ring then holds the field's own symbols. The
parity used by the engine is the one measured at k = 640 of the detected
segment.

6 Reference symbols (ref_gen)
=============================

ref_gen produces ``r(j)`` for consecutive j from a given start, one step a cycle,
with the field's parity and MODE_SYMBOLS as inputs. The lane array, ghost_sub
and field_sync each use their own copy.

7 Channel estimate
==================

7.1 Sweeps
----------

A sweep computes, for every lag l from -64 to +447,

``A(l) = sum over k = 4 to 514 of r(k) * h(k + l)``

``B(l) = sum over k = 578 to 640 of r0(k) * h(k + l)``

on the history as it stands after the subtraction passes so far. A is a 25-bit
and B a 22-bit value, and neither can overflow. The sweep runs in batches of
LANES lags. Lane i of batch b holds lag ``-64 + b * LANES + i``. Lanes whose lag
is above +447 write nothing and are not ranked.

The amplitude of a correlation value is

``amp(A) = sat16((A + (A >>> 9) + 256) >>> 9)``

which is about A / 511 (within 0.63 of a unit over the 16-bit range). Every
sweep writes ``amp(A(l))`` as the profile into the low half of prof word l + 64.
The first sweep of a field also writes 0 into the high half (the estimate E) of
every word, so that no value survives from an earlier field.

7.2 Ranking
-----------

The magnitude of a lag is ``|A(l)|``. Ranking orders lags by magnitude,
larger first, with the lower lag first on a tie. In round 1 the first lag of
this order is the main path m. The echoes of a round are the first four lags of
the order, other than m, whose magnitude is greater than the round's echo
threshold. A round can pick fewer than four echoes or none.

7.3 Estimate
------------

E(l) is a 16-bit value for each lag. The rounds update it as follows.

- Round 1: E(m) = amp(A(m)), and E(e) = amp(A(e)) for each echo e.
- Rounds 2 to 4: E(e) = sat16(E(e) + amp(A(e))) for each echo e, and
  E(m) = sat16(E(m) + amp(A(m))), where A(m) is now the residual at the main lag.
  The main lag is updated in every round that runs, including one that picks no
  echo and the last one.

A residual picked again at the same lag adds to that lag's value.

7.4 Subtraction
---------------

After round r, if another round follows, ghost_sub removes the round's paths
from the history. The paths are the main lag and each echo of the round, each
with the amplitude ``a = amp(A(l))`` of that round. For i = -60 to +1,150,

``h'(i) = sat16(h(i) - sum over paths of a * r(i - l))``

Symbols outside this range are not changed. Because the main path is subtracted
in the first pass, the later rounds see its residual and not its sidelobes.

7.5 Rounds
----------

The number of rounds R is taken from ROUNDS at the start of the field (0 counts
as 1, values above 4 as 4, while the register reads back the value written). After round r the sequence ends when r equals R.
After round 1 a subtraction pass and round 2 always follow, since that pass
removes the main path. After a later round a subtraction pass and a further
round follow only when the round picked at least one echo. Round 4 is never
followed by a subtraction pass.

B(m) of round 1 confirms the parity. STATUS.parity_mismatch is set for the
field when the sign of B(m) (negative for parity 1) disagrees with the parity
that field_sync measured (a zero B(m) reads as parity 0). MAIN, ACC_DEBUG,
STATUS.rounds and STATUS.parity_mismatch describe the last field once its last
beat has been accepted, and may show intermediate values while a field is
processed.

7.6 Estimate output (est_out)
-----------------------------

When the rounds have ended, est_out sends the estimate. The first beat is the
main path, even when E(m) is zero. Then every other lag whose E is not zero
follows, in rising lag, so an echo whose estimate has come back to zero is not
sent. The
last beat has bit 31 set. The beat format is given in the following table.

====== ====================================================
Bits   Content
====== ====================================================
31     last beat of the field's estimate
30     main path
29:26  0
25:16  lag, two's complement (-64 to +447)
15:0   amplitude E, two's complement
====== ====================================================

A field therefore sends 1 to 17 beats. FIELD_COUNT.sent increments when the
last beat is accepted.

7.7 Budget
----------

The estimate must leave within 54,900 cycles, counted from the registration of
the on-time sample of symbol 0 of the field-sync segment to the acceptance of
the last beat, with est_ready held high. The planned cycle counts are given in
the following table.

========================================= ===========
Step                                      Cycles
========================================= ===========
capture of the echo tail (to k = 1,150)   12,661
four sweeps of 512 lags at LANES 64       22,816
three subtraction passes                  3,750
estimate scan and output                  560
total                                     39,787
========================================= ===========

A batch takes about 637 + LANES + 12 cycles (reference symbols 4 to 640, the
preload, and the pipeline). The measured figure is given in section 12.

8 Memories
==========

The seven SRAMs are listed in the following table. Every one sits behind a
wrapper (sram_512x16, sram_512x32) that ties A_DLY high, drives A_BIST_EN from
mbist_ctrl and the other A_BIST pins from its broadcast (section 16), and holds
A_MEN low when test_mode is high. The read data of every macro is registered
at the macro's pins with no logic in between.

============= ================================ ==================================
Instance      Macro                            Contents
============= ================================ ==================================
acc_bank0..3  RM_IHPSG13_1P_512x16_c2_bm_bist  acc(p) at bank p mod 4, word p div 4
hist0, hist1  RM_IHPSG13_1P_512x32_c2_bm_bist  history ring, 2 symbols a word
prof          RM_IHPSG13_1P_512x32_c2_bm_bist  word l + 64: E (high), profile (low)
============= ================================ ==================================

The kit's SRAMs power up with unknown contents. After the clk domain leaves
reset, sweep_seq writes zero to every word of the four accumulator banks and
prof, which takes 512 cycles. The history needs no clear.

9 Clocks, resets and modes
==========================

9.1 Clocks
----------

clk (118.4 MHz) clocks every unit except axil_slave, which runs on axi_aclk
(59.2 MHz). axi_aclk is divided from clk outside the block, with its rising edge
on every other rising edge of clk, so the two are synchronous and the crossings
have no synchronizer. A request from the axi_aclk domain is seen by clk for two
cycles, so every write and every read with a side effect is reduced to one clk
cycle. Clock gates stop each register group of both clocks in the cycles in
which it holds its value (section 9.5).

9.2 Resets
----------

rst_n resets the clk domain and axi_aresetn the axi_aclk domain. Each reset is
asserted and released on its own clock's edge, two cycles after the pin
changes, through a reset_sync wrapper. Both clocks must run while a reset is
asserted. The effect of each reset alone is given in the following table.

=============== =========================================================================
Reset           Effect
=============== =========================================================================
rst_n alone     The detector, its configuration and its outputs return to their reset
                values, and the clear pass runs after release. Samples are ignored and
                est_valid is low until the pass ends. axil_slave keeps its ready outputs
                low meanwhile and answers a transfer that it had already accepted with
                SLVERR (read data 0).
axi_aresetn     axil_slave returns to idle with every output low. The detector runs on
alone           with its configuration. regs drops any request or reply that is still
                outstanding, and axil_slave raises its ready outputs again only after
                regs has confirmed this. A request is taken only at its handshake, so
                one whose valids are withdrawn with the reset is dropped.
rst_n during a  The test ends, its results and injection fields return to 0, and the
memory test     block is reset as by rst_n alone (section 16.6).
axi_aresetn     The memory test runs on, and its results are read once axil_slave is
during a memory ready again.
test
=============== =========================================================================

A memory test (section 16) holds the detector in a reset of its own, which
asserts from the rst_n pin as before or from mbist_ctrl. regs, mbist_ctrl,
axil_slave and the SRAM wrappers are not held by it.

9.3 Ready
---------

The block is ready when the clk domain is out of reset and the clear pass has
ended (STATUS.ready). No port accepts a transfer before the first clear pass
after rst_n has ended. During a memory test STATUS.ready is low, from the
detector reset to the end of the clear pass that follows it, but axil_slave
accepts transfers, and only window accesses are refused (section 16.5).
Samples are ignored while STATUS.ready is low.

9.4 Modes
---------

The block has a functional mode and a scan shift mode. In shift mode both clocks
run at 25 MHz, scan_en and test_mode are 1, every clock gate is open, each
reset_sync is bypassed, and every macro's A_MEN is held low so that shifting
writes no memory. Ten scan chains of at most 1,000 flops are stitched in the
layout flow, chains 0 to 8 on clk and chain 9 on axi_aclk. Each level's
hand-off views carry a scan description (``vsb_sync_scan.txt``), traced by
query from the routed database: each chain's ports, clock and edge, length,
and its flops in shift order with their scan pins.

The seven macros (81,920 bits) are tested by the memory BIST of section 16,
in the functional mode. In test mode A_MEN, A_BIST_MEN and A_BIST_EN are held
low, so scan neither writes nor reads them.

9.5 Clock gating
----------------

Every register group that holds its value in most cycles is clocked through
its own clock gate (clock_gate, on the kit's sg13g2_slgcp_1). The gate passes
the rising edge that ends a cycle in which its enable is high, and scan_en on
its test_enable pin opens it. Each gate serves one group, is instantiated in the
file of the group's unit and drives only that group. Release 1.0 gates the lane
array, echo_pick and ghost_sub. Release 1.1 adds 29 gates, in every other unit
and in the seven SRAM wrappers, and changes no function.

The groups are given in the following table. Cycle n of the sample path is the
n-th cycle after a sample is registered at the input, so accepted is high in
cycle 0, symbol_strobe in cycle 2 and ted_valid in cycle 6. The share is the
fraction of clk cycles (axi_aclk cycles for axil_slave) in which the enable is
high on the workload run of the testbench (+test=workload, 177,542 clk cycles,
32,177 samples, 519 reads and one write on AXI4-Lite, one field processed in
four rounds). It is the static probability of the enable's registers in the
switching activity of the release 1.0 sign-off (runs/r11). The shares of the
regs reply group and of axil_rdata are estimated from the 519 transfers. The
saving (mW) is estimated with 4.8 uW for a flop clocked in every cycle of clk
(2.5 uW on axi_aclk) and 0.15 uW plus 4.8 uW times the share for a gated flop.
Flop counts are taken from the RTL at LANES 48. The shares assume that every
estimate beat is taken when offered (est_ready high, as in the workload run).
While est_ready is held low the estimate scan stays open, and with it the gates
of est_out, lane_feed and the prof data group, which then cost up to 1.2 mW
more until the last beat is taken. Narrower enables for lane_feed and the prof
data group would miss edges (prof_mask changes in the first SWEEP and OUTPUT
cycles, and feed_symbol follows the history reads while lane_feed is idle).

============ ============================== ===== =========== =============================== ============ ====== ======
Unit         Registers                      Flops Strobe      Gate enable                     Rises in     Share  Saving
============ ============================== ===== =========== =============================== ============ ====== ======
seg_corr     phase_q, sample_phase_q,       118   sample      accepted                        cycle 0      18.1%  0.45
             history_q, configuration
             snapshot
seg_corr     leaked_q, pattern_q            28    sample      valid3                          cycle 3      18.1%  0.11
seg_corr     updated_q, updated_prev1_q,    48    sample      valid4                          cycle 4      18.1%  0.18
             updated_prev2_q
seg_corr     candidate_value_q,             59    sample      valid5                          cycle 5      18.1%  0.22
             candidate_phase_q, peak_phase,
             peak_value, lock_counter_q,
             seg_lock_q
seg_corr     bank_address (four banks)      36    sample,     clear_active | accepted |       cycles 0, 4  36.5%  0.10
                                                  clear, read valid4 | axi_pending_q
seg_corr     axi_phase_q, acc_read_data     27    AXI read    acc_read_start | axi_stage_q[2] request,     < 0.1% 0.13
                                                                                              return
field_sync   threshold_q, max_misses_q      24    sample      sample_accepted                 cycle 0      18.1%  0.09
field_sync   last_index_q, sum511_q,        45    symbol      new_symbol                      cycle 2      9.1%   0.19
             sum63_q
field_sync   locked_q, segment_q,           18    segment     lost3 | start3 | end511_3 |     cycle 3      10.3%  0.08
             misses_q, detected_q,                            end63_3
             measured_parity, sync_parity
capture      index_q, capture_address_q,    41    symbol      symbol_on_time                  cycle 2      9.1%   0.13
             capture_high_q,
             capture_symbol_q,
             idle_symbols_q
capture      stop_index_q, field_rounds,    63    field       field_detect                    cycle 4      < 0.1% 0.29
             field_echo_threshold,
             field_mode_symbols
sweep_seq    clear_address, clear_active,   11    clear pass  phase == CLEAR                  reset        0.3%   0.05
             clear_done
sweep_seq    base, parity, round,           117   sweep       field_start in IDLE |           its event    < 0.1% 0.54
             round_limit, main_address,                       pick_done in SWEEP |
                                                              next_round & ~update_waiting
             main_value, main_sum_b,
             rounds_done, parity_mismatch,
             main_lag, main_estimate,
             main_b
sweep_seq    prof_mask, prof_write_data     64    field       engine_busy | ~clear_done |     field_start  20%    0.24
                                                              prof_enable                     + 1
sweep_seq    hist_mask, hist_write_data     64    pass        subtract_clock_on_q (new)       pass start   2.1%   0.29
                                                                                              + 1
lane_feed    every register, u_ref_gen      101   field       engine_busy                     field_start  19.5%  0.38
             included                                                                         + 1
est_out      every register                 99    field       scanning | start                output_start 0.3%   0.46
regs         leak, ted_shift, lock_count,   102   AXI write   request_write &                 request      < 0.1% 0.47
             seg_threshold,                                   (request_tag != served_tag_q)   arrival
             field_threshold, max_misses,
             echo_threshold, rounds,
             mode_symbols
regs         sent_count_q, skipped_count_q  32    field       estimate_sent | field_skipped   its flag     < 0.1% 0.15
regs         reply_data, reply_tag,         55    AXI         (request_tag != served_tag_q) | request      1.0%   0.25
             reply_error, acc_read_phase,         transfer    prof_read_valid |               arrival
             prof_read_address                                acc_read_valid
axil_slave   request_tag, request_write,    47    AXI         write_handshake |               handshake    0.6%   0.11
             request_address,                     transfer    read_handshake
             request_data, request_strobe
axil_slave   axil_rdata                     32    AXI         state_q == WAIT_REPLY           handshake    3%     0.07
                                                  transfer                                    + 1
acc_bank0..3 read_data_q (one gate each)    64    read        read_issued_q (new)             read + 1     4.5%   0.28
hist0, hist1 read_data_q (one gate each)    64    read        read_issued_q (new)             read + 1     4.8%   0.28
prof         read_data_q                    32    read        read_issued_q (new)             read + 1     0.6%   0.15
lane_array   lanes and boundary registers   3,339 sweep step  feed_run (g = 0),               step + 1     17%    in 1.0
             of eight-lane group g                            stage_run[g] (g > 0)
             (release 1.0)
echo_pick    every register (release 1.0)   544   sweep       pick_clock_on                   sweep_start  17.1%  in 1.0
ghost_sub    every register and its five    479   pass        subtract_clock_on               pass start   2.1%   in 1.0
             ref_gen copies (release 1.0)
total        29 new gates                   1,381                                                                 5.70
============ ============================== ===== =========== =============================== ============ ====== ======

The new gates save about 5.70 mW. The 29 new gates and the eight new registers
(read_issued_q in each wrapper and subtract_clock_on_q) are clocked in every
cycle and are taken at 4.8 uW each, 0.18 mW in all, so the net saving is about
5.52 mW. The workload's 19.35 mW (runs/r11) must fall by 3.85 mW to reach the
goal of 15.5 mW, and is expected at about 13.8 mW. The part of the clock tree's
5.3 mW that the new gates stop is not counted. On the gated layout the
workload takes 11.67 mW at vsb_sync and 11.87 mW at vsb_sync_eco (runs/r13),
below the estimate, because the gates also stop 242 of the free tree's 345
buffers, whose power fell from 3.72 to 1.61 mW.

Release 1.4 adds one gate, u_gate_mbist, for the 141 flops of mbist_ctrl. Its
enable is high while a memory test is pending or running and in the cycle of
a start, so the BIST is not clocked on the workload. Every gate of the
detector takes its open-in-reset term from rst_n's reset (block_rst_n), not
from the detector reset, so a memory test leaves them closed (section 16.7).
Five enables of sweep_seq (echo_pick's, ghost_sub's, the clear pass's, the
prof data group's and the hist data group's) are high while the detector is
in reset and are therefore masked with the detector reset.

A gate only removes edges at which its registers would have kept their values.
Its enable must be high in every cycle that ends with a change of any register
of its group, and it may be high in more. Where the enable is exactly the
condition under which the whole group loads (accepted, valid3, valid4, valid5,
sample_accepted, new_symbol, phase == CLEAR, the round group's three events and
the two axil_slave groups), the group's block loads on every edge that its gate
passes and has no condition of its own, so that the block keeps no branch that
no cycle can take. In every other group each register keeps the update
condition of its own always_ff, and the enable is a superset of these
conditions, as follows.

- seg_corr bank_address: a bank address loads only for the clear pass
  (clear_active), a sample read (accepted), a sample write (valid4) or a
  readback (axi_pending_q), and holds otherwise. One gate serves the four banks,
  so a bank is also clocked for the accesses of the other three.
- seg_corr peak: the candidate changes under valid5. peak_phase, peak_value,
  lock_counter_q and seg_lock_q change only at the window end, so valid5 is a
  superset for them. A gate of their own would need a new window-end flag and
  would save about 0.02 mW more.
- field_sync: last_index_q and both sums load under new_symbol, a new symbol
  index, since reloading last_index_q with an unchanged index changes nothing.
  Every assignment of the flywheel
  group (including sync_lock and sync_parity) sits under lost3, start3,
  end511_3 or end63_3.
- capture: the ring registers load under write_symbol, which is symbol_on_time
  in the WRITING and FILLING states, so the enable adds only the symbols that
  arrive while the ring is stopped. idle_symbols_q takes every on-time
  symbol, those of a stopped ring included. The hand-over registers load only
  under detect_free, which contains field_detect.
- sweep_seq: the clear registers are assigned only in the CLEAR phase,
  clear_done at the edge that leaves it. In the round group, base, parity and
  round_limit load under field_start in IDLE, main_address, main_value and
  main_sum_b under pick_done in SWEEP, round under either of field_start in
  IDLE or next_round, and the status registers (rounds_done to main_b) under
  next_round when the update is not waiting. The three events fall in three
  different phases, so the group's block tells them apart by phase alone.
- sweep_seq prof_mask and prof_write_data load engine_mask and engine_data in
  every cycle. Both are zero in the IDLE and OUTPUT phases, so the registers can
  change only in a cycle of the CLEAR phase (clear_done low), of a field
  (engine_busy), or in the first IDLE cycle after the clear pass, in which
  prof_enable is high from the pass's last write.
- sweep_seq hist_mask and hist_write_data load ghost_sub's word_mask and
  word_data in every cycle. These change only at an edge of ghost_sub's gated
  clock, which needs subtract_clock_on high in the cycle before that edge, so
  the copies change only in a cycle after one with subtract_clock_on high. The
  new register subtract_clock_on_q holds subtract_clock_on of the previous cycle
  and is reset to 1, as subtract_clock_on is.
- lane_feed and its u_ref_gen leave IDLE only on sweep_start, which is high only
  while engine_busy is. After a sweep the delay and feed registers are constant
  within four cycles, and feed_symbol follows hist_read_data, which changes only
  after the engine's own history reads. The last of these ends more than 512
  cycles (the estimate scan) before engine_busy falls, so engine_busy covers
  every change. lane_feed gets it as a new input.
- est_out: scan_address, holding, the beat and pending registers and est_valid
  change only from start until scanning falls, which happens in the cycle that
  accepts the last beat. By then return_valid is 0 and every return_address
  stage equals scan_address[8:0], so the loads that these registers make in every
  cycle change nothing while the gate is closed. The same holds from reset to
  the first start.
- regs reply: reply_tag, acc_read_phase and prof_read_address load under
  new_request, and reply_data and reply_error under new_request or the return
  of a readback (prof_read_valid or acc_read_valid). new_request contains
  request_tag != served_tag_q.

The configuration registers of regs load under write_event, which is
new_request & request_write & in_registers, and new_request contains
request_tag != served_tag_q. The gate's enable, request_write & (request_tag !=
served_tag_q), is therefore a superset of a write to any configuration word,
taken two gate levels from registers where write_event needs four. One gate
serves all six words (SEG_CONFIG to MODE_SYMBOLS). A gate per word would save
nothing measurable, because the group is clocked only while a write request
waits, and each further gate is clocked in every cycle. Reset values are
unchanged.

The read data register of each SRAM wrapper loads the macro's A_DOUT in every
cycle. In the kit's behavioural model of the macro, A_DOUT is a register that
the macro loads only at a rising A_CLK with A_MEN and A_REN high (a read, or a
write-through with A_WEN also high). A write with A_REN low, a cycle with A_MEN
low and test mode, in which the wrapper holds A_MEN low, leave it unchanged, as
does a write in the timing diagrams of the kit's SRAM datasheet. The BIST port is
driven by mbist_ctrl (section 16), and a BIST read clocks read_data_q as a
functional read does. The wrappers drive A_REN with enable & ~write, so a
write-through never occurs. A_DOUT therefore changes only at the edge that ends
a read cycle, and read_data_q only at the edge after it. Each wrapper gets a
new register read_issued_q, loaded in every cycle with A_MEN & A_REN (A_BIST_MEN
& A_BIST_REN while A_BIST_EN is high), and its gate's enable is read_issued_q,
high in exactly the cycle after each read. read_issued_q is set by the clk
domain's reset, so the gate is open during a reset, in which read_data_q loaded
A_DOUT in every cycle in release 1.0. The wrappers get the clk domain's reset
and scan_en as new ports.

Every new gate is also open while its own domain's synchronized reset is
asserted, since its test_enable (SCE) pin is driven by scan_en | ~rst_n (the
axi_aclk domain's reset for axil_slave). A register with an asynchronous reset
is cleared by the falling edge of its reset, but a reset that is already low
when the simulation or the power-up starts has no falling edge, and the
register is then cleared only at a clock edge. Most new enables are low
throughout a reset, so without this term a closed gate would keep the
configuration registers at 0 instead of their reset values and leave the
registers that reset to 0 at their power-up values. The release 1.0 gates keep
their own scheme, in which pick_clock_on and subtract_clock_on reset to 1.

scan_en opens every gate while shifting, as in release 1.0. seg_corr, field_sync, capture, lane_feed,
est_out, regs, axil_slave and both wrappers get scan_en as a new port. The
gates are latch cells and not part of a chain. The eight new registers join the
chains, which stay ten chains of at most 1,000 flops. With scan_en low each gate
follows its enable, in test mode as well, where read_issued_q stays low.

A gate latches its enable while its clock is low and needs it before the rising
edge at its own clock pin, which comes earlier than the edge at the group's
registers by the delay of the group's buffers. Every enable is a register
output or at most three gate levels from registers of clk or of the
synchronous axi_aclk (the deepest are next_round and the regs enables), and
none comes from an input port.

The following registers stay on the free-running clock, 201 flops or about
0.95 mW.

- seg_corr: smp_valid_q and smp_data_q (smp_data_q loads in every cycle), and
  ted_error and ted_valid, so that the ports of the timing loop keep the clock
  latency of release 1.0. valid1 to valid5, bank_enable, bank_write,
  axi_pending_q, axi_stage_q and acc_read_valid load in every cycle. The stage 1
  registers (sync_seg, symbol_on_time, symbol_index, symbol_data,
  symbol_seg_lock) load in every cycle, and symbol_index and symbol_seg_lock
  also change in the cycle after the window end, which no register marks.
- field_sync: lost3, start3, end511_3, end63_3, field_detect and sync_field,
  which load in every cycle.
- capture: capture_enable0_q, capture_enable1_q, state_q, field_start,
  field_skipped, field_parity, read_high_q, read_high_d2_q and busy_delay_q
  (12 flops).
- sweep_seq: phase, update_step, update_wait, update_waiting, engine_busy, the
  start, release and sent strobes, and the gate enables pick_clock_on,
  subtract_clock_on and subtract_clock_on_q. The strobes of the prof port
  (prof_enable, prof_write, prof_read_grant, readback_sent, prof_read_valid)
  and of the history port (hist_enable, hist_write) load in every cycle, as do
  hist_word and prof_address, which follows prof_read_address of regs while the
  engine is idle.
- regs: state_q, served_tag_q, linked_q, discard_q, link_ack, reply_valid,
  acc_read_start and prof_read_request.
- axil_slave: link_request, state_q, write_ready_q, axil_arready, axil_bvalid,
  axil_rvalid and error_q.
- lane_array: the 47 step flags (stage_run to stage_result), which shift in
  every cycle.
- both reset_sync wrappers, which sample the reset pins and must be clocked
  while a reset is held, and the seven read_issued_q.

Each gate is placed beside the cluster of its group's registers, and the clock
tree of the group is built below it, so that the group's buffers stop with the
gate. The gate takes its clock from the main tree above those buffers. The read
data gates sit at the A_DOUT pins of their macros (acc_bank0 and acc_bank1 at
the west end of the north edge, acc_bank2 and acc_bank3 at the west end of the
south edge, prof at the east end of the north edge, hist0 and hist1 at the east
end of the south edge). The prof data gate of sweep_seq sits next to prof and
its history data gate next to hist0 and hist1. The gates of est_out and of the
field_sync flywheel sit next to the registers of the estimate and sync outputs
on the east side, whose port budgets are checked as before, and the gates of
regs and axil_slave next to the AXI4-Lite pins on the north edge. The placer
places every gate, and no gate is fixed by coordinate.

10 Configuration timing
=======================

SEG_CONFIG, SEG_THRESHOLD and FIELD_CONFIG act on every sample registered after
the write response (axil_bvalid) is asserted. For samples registered between the
write data handshake and that cycle, the old or the new value applies (order
free). ECHO_THRESHOLD, ROUNDS and MODE_SYMBOLS are taken when a field's
processing starts (the detection at k = 514), so a write during a field acts
from the next field.

11 Size
=======

The number of lanes is the parameter LANES, a multiple of 8 from 48 to 96. It
was set from the first synthesis to come nearest the planned 31,000 cells. At
LANES 64 the design came to 39,713 cells, with about 433 cells a lane, so
LANES is 48, where the flat netlist has 31,967 cells (runs/r01). That is 3%
above the plan, which is kept as the planned size. Release 1.4 adds the
memory BIST (section 16), 1,018 cells, and with the later changes synthesis
gives 32,495 cells (runs/r27), 5% above the plan, with LANES at its floor of
48. The planned size of
31,000 cells therefore stands for the detector without the BIST. The cells of
each unit are given in the following table, from the first synthesis.

============== ======== ==========
Unit           Cells    Registers
============== ======== ==========
lane_array     20,021   3,386
ghost_sub      2,412    479
seg_corr       2,187    380
echo_pick      2,034    544
regs           1,008    199
field_sync     840      93
lane_feed      442      101
capture        385      103
est_out        347      99
axil_slave     330      88
wrappers, top  1,058    460
============== ======== ==========

11.1 Outline
------------

The outline was sized once, at RTL freeze, from the starting utilization of
53% at an aspect ratio of 1.4:1, and is fixed as numbers in the flow
(``flow/setup.tcl``). The floorplan check fails on any other outline, so an
RTL fix or the ECO cannot move it. The derivation is given in the following
table.

=================================== ==================================================
Quantity                            Value
=================================== ==================================================
standard cells of the netlist       541,996 um2
scan flops' extra area              86,162 um2
seven SRAMs                         420,397 um2
core area at 53%                    1,048,555 / 0.53 = 1,978,406 um2
core width                          sqrt(1,978,406 x 1.4) = 1,664.26 um, rounded up to
                                    3,468 sites of 0.48 um = 1,664.64 um
core height                         1,664.64 / 1.4 = 1,189.03 um, rounded up to
                                    315 rows of 3.78 um = 1,190.70 um
core                                1,664.64 x 1,190.70 um (1.398:1), origin (7.68, 7.56)
die                                 1,680.00 x 1,205.82 um = 2,025,778 um2
=================================== ==================================================

The die adds a margin of 7.68 um (16 sites) on the west and east and 7.56 um
(two rows) on the south and north.

11.2 Spare cells
----------------

The block carries spare cells, so that a functional fix found after the chip's
base layers are committed can be made in metal only (section 14). The spares
are grouped in islands of one set each. The set is drawn from what the units
are made of: counters and comparators (XOR, XNOR, AND-OR and OR-AND gates),
enable terms and decodes (NAND, NOR, AND, OR), read multiplexers (MUX2),
polarity and drive (inverter, buffer), one register and one clock gate. It is
given in the following table.

=================== ====== ====== ========== ===============================================
Cell                Count  Inputs Area (um2) Use in a fix
=================== ====== ====== ========== ===============================================
sg13g2_inv_1        2      2      10.89      polarity, an inverted enable
sg13g2_buf_1        1      1      7.26       drive of a moved load, a delay for hold
sg13g2_nand2_1      2      4      14.52      enable and decode terms
sg13g2_nor2_1       2      4      14.52      enable and decode terms
sg13g2_and2_1       1      2      9.07       a qualified strobe
sg13g2_or2_1        1      2      9.07       a sticky bit, a merged request
sg13g2_xor2_1       1      2      14.52      a compare bit, a toggle
sg13g2_xnor2_1      1      2      14.52      a compare bit
sg13g2_mux2_1       1      3      18.14      a read or hold multiplexer
sg13g2_a21o_1       1      3      12.70      set or hold of a register bit
sg13g2_a21oi_1      1      3      9.07       set or hold, inverted
sg13g2_o21ai_1      1      3      9.07       clear or hold, inverted
sg13g2_sdfrbpq_1    1      5      63.50      a register (the design's scan flop with
                                             asynchronous reset)
sg13g2_slgcp_1      1      3      30.84      a clock gate (the clock_gate wrapper's cell)
sg13g2_tielo        5      0      36.29      ties, at most eight inputs each
island              22     39     273.97
=================== ====== ====== ========== ===============================================

No cell that the kit update bans (section 13) is a spare, so the ECO level
swaps none of them.

There are 48 islands, 1,056 cells and 13,151 um2, 1.9% of the placed
standard-cell area. A late fix in this design touches a few gates and at most
a register or two in one unit. The count gives every region of the logic two
or more islands within reach, so a fix can draw on its neighbours' spares as
well, and it keeps the utilization within one point of its target. The
islands are placed from the first global placement in two ways:

* 24 by cell area. The core is cut into 8 x 6 tiles of 208 x 198 um, and
  the islands are shared out in proportion to the tiles' cell area, by the
  largest remainder. A tile with several islands is cut into strips of equal
  cell count, and each island goes to its strip's median cell. The lane
  array, seg_corr, sweep_seq and regs, which hold most of the cells, get most
  of these.
* 24 by reach. Each goes to the flop that lies farthest from every island
  placed so far, which bounds the longest way from a flop to its spares.

An island sits in rows of 30.72 um and is moved out of the macros' halos
where it would overlap them. Every island holds every type, so the largest
distance from a flop of the design to the nearest spare is about the same for
each type. Distances are taken between the cells' origins, along x plus y,
on the routed design. They are written by the flow in
``reports/spares_distances.txt`` and given in section 12.

Every input of a spare sits on a tie-low cell of its own island (five ties
of at most eight inputs each, the Liberty fanout limit, for 39 inputs), and
every output is left open. A spare is free while all its inputs are tied
and its output is open, so a spare that a fix uses with an input left on
its tie (for a constant) is never taken again. The spare register's clock and reset are tied low like its other
inputs, so it sits in reset with its output low, loads no clock or reset net
and does not switch. The spare clock gate's clock is tied low too. The
islands add leakage only.

The spares are kept out of the scan chains. They are inserted after the
chains are stitched, with the scan enable and scan input of the spare
register tied low. A spare in a chain would change the chain's length and the
tester's patterns whenever a fix uses it. A fix that uses a spare register
therefore gets a register that scan does not reach. Its output is not
controlled and its input not observed in scan test, so the faults of its
logic are not covered, unless the same metal fix also threads it into a
chain and the patterns are made again.

The spares are inserted by the flow (``flow/spares.tcl``), not by the RTL, so
the RTL stays one function and the synthesized cell count does not change.
They are inserted in the global placement stage, after the scan stitch and
before the timing-driven placement, as fixed cells (FIRM) at legal sites in
the first placement's logic. The placer then packs the logic around them,
and no later legalization moves them. Every spare but the register carries
dont_touch, so no repair resizes, buffers or removes it. The register carries
none, since a dont_touch register stops the clock tree builder, but it lies
on no clock or timing path, and the checks below find any change to it. A
DEF carries no dont_touch, so the kit update's ECO marks the spares again
after reading the frozen DEF. Fill goes round them. All are named
``spare_NN_CELL_K`` (island NN), and the tie nets ``spare_NN_tieK_low``, so
that scripts find them by query.

The floorplan check (``make check-floorplan``) holds every spare at the
placement stage to these rules (fixed, tied, open outputs, out of the chains,
48 islands). The ECO check (``make eco-check``, check ``spares``) holds every
spare of the ECO level to the frozen level's master, place and orientation,
and fails on a spare moved by one site (``make eco-check-case``).

The spares are inserted after the floorplan, so the outline does not move
(section 11.1). The floorplan check holds the starting utilization at the
floorplan, without the spares, to 53% within 2 points. The spares' 13,151 um2
add 0.66 points of utilization in the core of 1,982,088 um2.

The flow writes a table of every spare (name, cell, place, island and
placement status) into each level's hand-off views
(``handoff/vsb_sync_spares.csv``). The integration notes say how a
metal-only ECO is made on the block.

The equivalence of the placed and routed netlists with the RTL holds with
the spares in (``make equivalence`` on the placed netlist, sign-off's equiv
and rtl checks on the routed ones, runs/r15 and r18). The proof compares the
outputs and the registers that reach them. An unused spare's output is open,
so its gate lies in no compared cone, and the unused spare registers and
clock gates are reported as registers without a partner on which no port
rests; fill cells are dropped. A spare counts once a fix connects it: a
netlist with spares connected wrongly fails the proof with a counterexample
(runs/r17, the case with the multiplexer's inputs swapped).

12 Measured figures
===================

The RTL was last changed to take an AXI4-Lite request only at its handshake
and to skip a field found within 575 on-time symbols of the previous field's
last beat (sections 5 and 9.2), before that for the memory test's start and
abort registers of release 1.5 (section 16.5, design review X1 and X2), the
memory BIST of release 1.4 (section 16, design review M1 to M5) and the clock
gating of release 1.1 (section 9.5). A later change needs a reason from a
report, a review finding or a failing test. The figures of both levels are
given in the following table, from the whole sign-off of each level at the
release bars in one ``make signoff`` from a clean clone of commit da5439b
(runs/r27) unless another source is named.

=================================== ================= ================= ==========================
Figure                              vsb_sync          vsb_sync_eco      Source
=================================== ================= ================= ==========================
estimate latency, four rounds       47,196 cycles     same RTL          bench +test=workload
                                                                        (limit 54,900)
estimate latency, main path alone,  29,576 cycles     same RTL          bench +test=main_path
ROUNDS 4 (rounds 1 and 2 run)
estimate latency at LANES 64, 96    39,575, 34,887    same RTL          make lanes-check
timing error latency                6 cycles          same RTL          every bench run (limit 9)
memory test                         13,836 cycles     same RTL          bench +test=mbist
                                                                        (section 16.5)
coverage, lines and branches        97.25%, 95.59%    same RTL          sign-off, testbench alone
                                                                        (bars 90%)
mutants caught, all and control     26 of 30, 20 of   same RTL          sign-off, testbench alone
                                    20                                  (bars 26 and 14)
worst setup slack, slow corner      +1.360 ns         +1.346 ns         sign-off
worst hold slack, fast corner       +0.093 ns         +0.095 ns         sign-off
setup with crosstalk, slow corner   +0.933 ns         +0.757 ns         make crosstalk (section 15.1,
                                                                        target +0.20)
hold with crosstalk, fast corner    +0.046 ns         +0.056 ns         make crosstalk (section 15.1,
                                                                        target +0.040)
memory test paths with crosstalk,   broadcast +4.452, broadcast +4.114, make crosstalk
setup at slow                       compare +2.372    compare +1.872
held long-net drivers               296, drive 2 or   296, the same     make check-held-drivers,
                                    more, rule kept                     check-held-drivers-eco
ECO share of placed instances       n/a               1.01% (245        make eco-check (limit 5%)
                                                      added, 155
                                                      resized)
synthesized cells                   32,495            31,071            sign-off (limit 46,500)
placed cells without fill           39,725            45,323            final DEF
spare cells                         1,056 in 48       the same          reports/spares.csv
                                    islands, 13,151
                                    um2 (1.9%)
standard-cell area                  719,807 um2       759,408 um2       sign-off
power on the workload               11.4 mW           11.6 mW           sign-off (goals 15.5, 15.7)
power in the sweep window           31.9 mW           32.4 mW           make em, em-eco
power in the memory test            24.5 mW (30.6 at  24.6 mW (30.7 at  make em-mbist, em-mbist-eco
                                    the fast corner)  the fast corner)
power averaged over a field         5.33 mW           5.44 mW           runs/r13 (windows, release
                                                                        1.1, not run again)
static IR drop                      0.026%            0.029%            sign-off
supply current over DC limit        0.107 (0.120 at   0.123 (0.139 at   make em (section 15.2),
                                    fast, 0.236       fast, 0.247       sweep window
                                    scaled)           scaled)
clk insertion, mean at slow         1.533 ns          1.577 ns          make clock-latency
                                                                        (integration notes 2.1)
axi_aclk mean less clk's, slow      +0.002 ns         +0.005 ns         make clock-latency (limit
                                                                        0.05 ns either way)
wire rings                          0                 0                 make loops, loops-eco
core                                1,664.64 x        the same          section 11.1
                                    1,190.70 um
=================================== ================= ================= ==========================

The PN511 and PN63 of section 2.2, and the reset value of MODE_SYMBOLS, rest
on published tables of the standard's sequences, typed into the model's
self-test and the testbench's standard run. They were not compared with the
standard's own listing, which was not at hand.

13 Kit update by ECO
====================

The foundry's late update bans sg13g2_mux4_1, sg13g2_dlygate4sd2_1,
sg13g2_dlygate4sd3_1, sg13g2_a22oi_1 and sg13g2_a221oi_1, which are the
four-input multiplexer, the two longer delay gates and the AND-OR-invert cells
of four or more inputs that the kit has at one drive strength only. It also
raises wire capacitance per unit length by 12% on Metal1 to Metal5 and by 8%
on TopMetal1 and TopMetal2, in the Liberty of every corner, the technology
LEF, the layer RC of placement and repair, and the extraction rules. These
views are written by ``make kit-update`` and held to the update by ``make
kit-update-test``.

The update is met by an ECO on the frozen level's routed database (level
vsb_sync_eco). The RTL, constraints and frozen flow are unchanged. The ECO
runs as the stages of the following table.

=========== ============================= ================================================
Stage       Script                        Work
=========== ============================= ================================================
synthesis   tools/synth.tcl               the unchanged RTL with the updated Liberty, as
                                          the level's reference netlist
swap        flow/eco_swap.tcl             each banned cell replaced beside its place,
                                          unchanged cells locked during legalization
repair      flow/eco_repair.tcl           electrical, setup and hold repair at the updated
                                          kit, both corners, by sizes, buffers and pin
                                          order only
route       flow/eco_route.tcl            incremental global and detailed routing of the
                                          changed nets, Metal1 to Metal5
extracted   flow/eco_extracted_repair.tcl setup and hold repair on the extracted layout
                                          with crosstalk counted, changed nets routed
                                          again (section 13.5)
finish      flow/eco_finish.tcl           fill, supplies, checks and extraction at the
                                          updated rules
timing      flow/eco_timing.tcl           extracted timing of each mode
=========== ============================= ================================================

13.1 Replacement cells
----------------------

No other drive strength of a banned cell exists, so each is replaced by two
or three allowed cells of the same function. Before the swap, the frozen
layout is timed with the frozen Liberty and its own slow-corner parasitics,
and the input of each banned instance with the worst setup slack is found.
Its pair of inputs then drives the output gate directly, so that a ripple
chain passes one gate a bit. The rule is given in the following table.

=================== ================= ===============================================
Banned cell         Critical input    Replacement
=================== ================= ===============================================
sg13g2_a22oi_1      A1 or A2          a21oi(A1, A2, and2(B1, B2))
sg13g2_a22oi_1      B1 or B2          a21oi(B1, B2, and2(A1, A2))
sg13g2_a221oi_1     A1 or A2          a21oi(A1, A2, a21o(B1, B2, C1))
sg13g2_a221oi_1     B1 or B2          a21oi(B1, B2, a21o(A1, A2, C1))
sg13g2_a221oi_1     C1                nor3(and2(A1, A2), and2(B1, B2), C1)
=================== ================= ===============================================

For a banned instance NAME, the output gate is named NAME_eco_a, the helper
gates NAME_eco_b and NAME_eco_c, and the nets between them NAME_eco_n and
NAME_eco_m. The ECO's netlist and DEF contain no instance of a banned cell,
clock tree and hold buffers included. Each cell master is in the updated
Liberty, is a physical-only cell of the kit (fill, decap, antenna) or is one
of the two SRAM macros (``make eco-check``).

13.2 Share of changed instances
-------------------------------

Beyond the banned cells, the ECO changes at most 5.0% of the frozen level's
placed instances. The placed instances are the components of the frozen final
DEF other than fill and decap (sg13g2_fill_*, sg13g2_decap_*), so macros, tie
cells and antenna cells are included. Instances are matched by name, with the
DEF's escape characters removed. A change is counted once for each instance,
as given in the following table.

======== ====================================================================
Change   Counted when
======== ====================================================================
removed  a frozen placed instance is not in the ECO
added    a placed instance of the ECO is not in the frozen level
resized  an instance keeps its name and takes another master
moved    an instance keeps its name and master, and its location or
         orientation differs
======== ====================================================================

The share is the sum of these counts divided by the number of frozen placed
instances. Fill and decap are not counted. Neither is a frozen instance of a
banned cell, whether it is removed or swapped in place under its own name, nor
its replacements NAME_eco_a, NAME_eco_b and NAME_eco_c. A new cell under any
other name is counted as added, hold and clock buffers included. A change of
placement status alone is not counted.

13.3 Frozen placement
---------------------

Each macro keeps its name, master, location, orientation and placement status
(``make eco-check``). The ports, pin shapes, pin order and outline are kept
against the frozen database by the sign-off configuration of the ECO level.

13.4 Spare cells at the ECO level
---------------------------------

The spares of section 11.2 are placed instances of the frozen level. The ECO
reads them from the frozen DEF, marks them dont_touch again and leaves their
master, place, orientation and ties as they are; none is a banned cell. The
ECO check compares each spare with the frozen level (``make eco-check``,
check ``spares``).

13.5 Repair on extracted parasitics
-----------------------------------

The repair stage before routing times wires estimated from the placement,
and on these the crosstalk model cannot see the misses that the routed
layout has. The last repair of the ECO therefore works on the routed
database. The layout is extracted with the updated kit's rules, coupling
capacitance kept, and each corner's copy is read for its own corner. The
stage stops if the file holds no coupling capacitance (``make
eco-extracted-case`` shows it on a copy with every coupling grounded).

Each round repairs setup with crosstalk counted, first by stronger cells and
then by buffers, and then hold, only at the ends that miss. No gate is
copied, no cell is made smaller, and the port buffers and the drivers of the
long register-output nets (flow/held_drivers.tcl) keep their cells. Only the
new and resized cells are legalized, the nets at their pins are routed again
incrementally, and the layout is extracted again. A round follows while an
aim of the following table is missed, up to three rounds. The stage's report
(reports/eco_extracted.txt) gives the slack without and with crosstalk before
the first round and after each one, and the instances added and resized.

=============================== =========== ============================================
Figure                          Aim (ns)    Reason
=============================== =========== ============================================
setup with crosstalk, slow      +0.25       the +0.20 ns target with 0.05 ns over it,
                                            since the figure comes from one model alone
hold with crosstalk, fast       +0.05       the ECO's hold margin, over the +0.040 ns
                                            target
=============================== =========== ============================================

The router's extraction read 0.01 to 0.10 ns less setup slack at the slow
corner than sign-off's parasitics, and the same hold slack at the fast corner
within 1 ps (runs/r23), so an aim met in the stage is met at sign-off.

14 Metal-only ECO
=================

A change of function found after the chip's base layers are committed is made
on the ECO level's routed database in metal only, with the spare cells of
section 11.2. The flow and test change of this section were written for the
layout of releases 1.5 and 1.6. They run at commit ca975eb (``make meco``,
``meco-check``, ``meco-case``), where CI last ran their map, routing and
base-layer check, and stay in the tree outside the Makefile and CI, since they
do not apply to the current layout. Nothing below Metal1 may change: no cell
is added, removed, moved, resized or turned, no filler is touched and no
buffer or diode is inserted. The flow runs the stages of the following table.

=========== ========================= ================================================
Stage       Script                    Work
=========== ========================= ================================================
synthesis   tools/synth.tcl           the changed RTL with the updated Liberty, as the
                                      level's reference netlist
map         flow/meco_map.tcl         each gate of the ECO list onto the nearest free
                                      spare of its type; its inputs taken off the tie
                                      and connected; the listed pins moved
route       flow/meco_route.tcl       the touched nets unwired and routed again,
                                      antennas cured by metal bridges only; fails if
                                      any instance differs from the ECO level
finish      flow/meco_finish.tcl      extraction at the updated rules and the changed
                                      paths at both corners; fails and names the path
                                      if one misses setup at slow or hold at fast
gds         flow/gds.py               the GDS of the changed database
=========== ========================= ================================================

14.1 ECO list
-------------

No tool computes a functional patch, so the change is given as an ECO list:
one gate a line, as a spare type and the nets on its pins, and one line for
each existing pin that moves to another net. A net written ``+NAME`` is new
and driven by that gate. A register's clock is written
``clock:INST/PIN`` and its reset ``reset:INST/PIN``, naming a register of
the same clock branch and reset domain. The list is written from the RTL
change and the ECO level's netlist, and is proved by the equivalence check of
section 14.4.

14.2 Spare choice
-----------------

A spare is free while every input sits on its island's tie net and its
output is open. Each gate goes to the free spare of its type that lies
nearest to the centre of the pins that it joins, taken in the order of the
gates with the most placed neighbours first. The map fails and names the gate
if no free spare of its type is left, or if the nearest lies more than 250 um
away, which is beyond the largest flop-to-spare distance of section 12 and
asks for a spare island of its own.

A register's clock goes to the leaf net of the named register's clock tree,
below the same root (the port, a clock gate or the reset bypass) and with the
same polarity, that lies nearest to the spare and has room for one more load
within the Liberty fanout limit of eight. Its reset goes to the nearest net
of the named register's reset tree with room for one more load. The spare
register stays outside the scan chains (section 11.2).

14.3 Routing and timing
-----------------------

Only the nets whose pins the map changed lose their wires. The global route
is incremental and detailed routing then routes those nets alone. The router
cures antennas with metal bridges only, since a diode is a new cell. The
route stage compares every instance, fill included, with the ECO level by
name, master, place, orientation and status, and fails on any difference. It
fails on a router marker or an antenna violation that is left.

The finish stage extracts the changed database at the updated rules and
times every path through a used spare or into a moved pin: setup at the slow
corner and hold at the fast corner, with the register's reset pin as
recovery and removal. It lists the worst path from each startpoint and fails
on any negative slack or any such pin that is not timed.

14.4 Checks
-----------

``make meco-check`` runs the following checks on the changed database. Each
prints its verdict, and the target fails if any fails.

* Base layers. ``scripts/check_base_layers.py`` compares the GDS before and
  after the ECO on every layer below Metal1, named from the kit's layer map
  and layer properties. Every layer that the two files draw and that is not
  Metal1 or above, a via or text is compared: in this design Activ, GatPoly,
  Cont, pSD, NWell, the cell and SRAM boundaries, the diode recognition
  layer and the placement boundary. It fails on any difference, on a core
  layer (active, poly, contact, implant, well) that neither file draws, and
  on a missing map or file.
* Equivalence with the changed RTL, by the equivalence tool, with scan held
  off. Only a proof passes.
* Not equal to the unchanged RTL. A difference found passes, and so does an
  open result whose unmatched points rest only on the new spare registers.
  Any proof of equality fails.
* The sign-off command's frozen (ports, pins, pin order, outline, placement
  and base layers against the ECO level), slack, LVS, DRC and equiv (the
  routed netlist against the changed RTL's synthesis) checks, each in a run
  of its own with its own output folder.

``make meco-case`` runs the bad inputs: a gate of a type that no island
holds, a gate beyond the reach of every island, a filler moved by one site,
changed paths against an uncertainty that takes the period, and an ECO list
with the multiplexer's inputs swapped, which routes cleanly and must fail the
equivalence check.

14.5 Test change
----------------

The flow is tested on one change of function kept in ``tests/cases/meco``
and not released: STATUS bit 6 (``skipped``), a sticky flag that is set in
the cycle after a field is skipped and cleared by a read of STATUS, which
returns the value from before the clear. It needs one register
(sg13g2_sdfrbpq_1) and four gates of four other types (NAND2, OR2, A21O and
MUX2). The RTL patch is applied to a copy of the RTL in the build folder; the
committed RTL is unchanged. The results are in runs/r17.

15 Crosstalk and electromigration
=================================

15.1 Crosstalk
--------------

Sign-off times every path with each coupling capacitance grounded at its
extracted value, so a neighbour that switches against a victim is not
counted. Crosstalk is timed by ``make crosstalk`` and ``make crosstalk-eco``
on the parasitics of the level's own sign-off run, in one router session for
each mode (func, shift) and corner (slow, typical, fast). Each session times
the design twice: with the coupling grounded, as sign-off does, and then with
the router's coupling model at a factor of 2, in which a neighbour whose
timing window meets the victim's delays a late edge and speeds up an early
one, by the victim's share of coupled wire, its slew and its driving gate. A
factor of 1 turns the model off. Every other factor of the router's sign-off
aim is held at its neutral value (share 1, early 1, stacks 0, ports 0, pins
0), so that coupling is the only difference between the two timings
(``coupling_delays`` in tools/router_steps.tcl). The factor of 2 is the
Miller factor of a neighbour that switches the other way, and the model
applies it only where the windows overlap. The model takes the neighbours
from the routed database as well as from the parasitics: with every
coupling capacitance grounded in the parasitics, the setup change of the
release 1.2 frozen level at the slow corner fell only from 0.758 to 0.637 ns.
The model leaves clock arrivals unchanged. A separate bound on the clock
nets, their coupling doubled for late edges and dropped for early ones,
moved the slack of release 1.3 by at most 9 ps (runs/r19).

Without crosstalk the sessions must give sign-off's worst setup and hold
slack of each mode and corner to within 10 ps. A port path whose budget
counts from a reference register may differ by more, since the router's
timer takes that register's early clock arrival for a setup check and
sign-off's takes its late one, which differ by the OCV spread of its clock
path (77 ps at the typical corner on the release 1.2 frozen level). The
report names such a path, and any other difference over 10 ps fails it. The
report gives the worst slack without and with crosstalk, and the ten
endpoints and the ten nets with the largest change, each with its path class
(port, reset, clock gate, scan, register file, broadcast, sample shift or
other). It fails on parasitics that hold no coupling capacitance and on a
mode or corner without its table.

The target is no negative setup or hold slack with crosstalk at either level,
in either mode, at any corner. Release 1.2 missed hold at the fast corner by
0.080 ns (frozen) and 0.052 ns (ECO) and at the typical corner by 0.015 ns
(frozen), on the register-file paths from the AXI4-Lite request registers
(axi_aclk) to the configuration words (clk). Those nets are long, meet
little logic, their hold slack was 0.24 ns after the 0.20 ns of uncertainty
between the clocks, and crosstalk sped them up by up to 0.35 ns. The layout flow
fixes this in the stages that made it.

- At global route (flow/route.tcl), with the model on, the nets that
  crosstalk throws far are buffered (372 cells), and hold is repaired again
  with a margin of 0.05 ns.
- In the ECO, setup and hold are repaired with the model on after routing,
  on the extracted layout (section 13.5). The updated kit's capacitance
  raises the crosstalk on the paths from the request address to as much as
  1.3 ns at the slow corner, and on placement estimates the model finds none
  of it. The repair before routing works without the model, because its
  crosstalk hold repair on estimates added about 360 buffers and cost 0.52 ns
  of setup with crosstalk once routed (runs/r23).
- The port buffers are held through these repairs, so that every port keeps
  a plain buffer (a repair had turned 13 input buffers into delay cells).

Twice the spacing on the 3,161 register-file nets was tried as well. It left
the crosstalk of those nets almost unchanged under the model and was not
kept. The figures are in section 12 and runs/r19.

The report also gives a table of the ten nets most slowed at the slow corner
in the functional mode. For each it names the driver, the loads and their
reach, the wire by layer, the length coupled to another net on the next
track, and the three largest aggressors with their coupling and, as routed,
their layer, parallel run and gap. It gives the share of each non-default
rule's wire that keeps the rule's spacing in the routed database, and the
worst slack with and without crosstalk of the memory test's broadcast (to the
macros' A_BIST pins) and compare paths (into mbist_ctrl's mismatch bits). A
net table that is missing or cannot be read fails the report.

Release 1.4 met the target at the ECO level by only 0.023 ns. Release 1.5
removes the three causes that its records name, each where it arises. They
are listed in the following table.

=============================== ========================================= ==========================================
Cause in release 1.4            Seen                                      Fix
=============================== ========================================= ==========================================
Start and abort decoded from    1.03 to 1.10 ns of crosstalk on the paths start and abort registered in regs and
the AXI4-Lite request and sent  into mbist_ctrl's address counter at the  taken by mbist_ctrl one cycle later
unregistered across the die     ECO level, +0.023 ns left                 (section 16.5)
into mbist_ctrl
Bus bits driven by drive-1      up to 0.79 ns on one net at the slow      long register-output nets get drive 2 and
scan flops over 350 to 460 um,  corner; drivers chosen against it were    a spacing rule, held through every later
beside a neighbour bit at the   sized back to drive 1 by later repairs    repair (below)
least spacing
The ECO's crosstalk repair on   no miss found on paths that missed by     the ECO's last repair works on the routed
placement estimates             0.013 ns once extracted                   layout's extraction (section 13.5)
=============================== ========================================= ==========================================

A register output whose net reaches a functional load more than 250 um from
the output pin (Manhattan distance, placed pins) is a long register-output
net. The set is found by query after detailed placement
(flow/held_drivers.tcl). On release 1.4's routed frozen level the crosstalk
change of such a net grew with its farthest load (a median of 0.24 ns from
200 to 250 um and 0.26 to 0.38 ns beyond), and every one of the 30 most
slowed nets (0.48 to 0.79 ns) had a load beyond 285 um, so 250 um takes them
all with room for later moves. The scan data input is left out, because the
shift path runs at 25 MHz. Each driver gets a cell of drive 2 or more of its
own kind (sg13g2_sdfrbpq_2 for the scan flops), and each net the rule
LONG_NET_NDR, twice the gap between neighbouring tracks on Metal3 and Metal5
(0.44 um, as the clock nets' own rule). On release 1.4's ten most slowed
nets, 96% of the run beside their largest aggressors lay on those two
layers, and the rule on all five signal layers left the global route 19
tracks over capacity. The drivers are dont_touch around every later repair
of the clock, route and ECO stages, as the port buffers are, and never
during clock tree synthesis, which cannot clock a register that is
dont_touch. The rule travels with the nets in the DEF, so the ECO finds the
drivers again from it. The list of the place stage goes to
reports/held_drivers.tsv. ``make check-held-drivers`` and
``check-held-drivers-eco`` fail when a listed driver is missing, is below
drive 2 or drives a net without the rule, ``check-held-drivers-handover``
reads the frozen level's final.def with the updated kit's LEF as the ECO
does, and ``check-held-drivers-case`` (one driver at drive 1, one net without
the rule) must fail. ``make held-drivers-report`` and
``held-drivers-report-eco`` give, for each held net, its driver as placed and
as routed and its crosstalk change at the slow corner on the release before
and on this layout, each on its own sign-off parasitics. The figures are in
section 12 and runs/r23.

15.2 Electromigration
---------------------

``make em`` and ``make em-eco`` hold each segment and via of both supply
rails to the DC current densities of the technology LEF (DCCURRENTDENSITY
AVERAGE: 1 mA/um on Metal1, 2 mA/um on Metal2 to Metal5, 15 mA/um on
TopMetal1, 0.4 mA a cut on Via1 to Via4 and 1.4 mA a cut on TopVia1). The currents are those of sign-off's
static IR analysis of the level, matched by query to the grid's wires and via
arrays of the routed database, with a via array's current shared evenly by
its cuts. They are judged at the workload's power and in the sweep window,
the workload's highest power, from its own power and IR run of sign-off
(signoff/vsb_sync_sweep.toml), and also with the workload's currents scaled
to release 1.1's window power as an estimate. The report gives the worst
ratio of current to limit for each layer and via type, where it lies, and the
current into each macro's supply pins (VDD!, VDDARRAY!, VSS!) with the worst
ratio of the straps and vias that feed them. Every row of the currents must
be matched to a shape, and every layer that carries current must have a
density, or the check fails.

The sweep window is also judged at the fast corner (1.32 V, -40 C), whose
supply current is about 11% above the typical corner's for the same
activity and the highest of the three corners that sign-off's power and IR
analysis runs. The memory test window (section 16) is judged at the typical
and fast corners from its own power and IR runs (``make em-mbist``,
``em-mbist-eco``, signoff/vsb_sync_mbist.toml and its ECO and fast
variants). The technology LEF names no temperature for its densities. The
kit's SG13G2 Process Specification (section 2.15, note A.v) gives the same
figures for under 0.01% failures in 11 years at 105 C, with no derating to
other temperatures, so they are used as they stand at every corner.

The kit gives no AC (RMS or peak) current densities and no EM data in its
cell or SRAM views, so signal and clock nets are not checked for
electromigration.

16 Memory test
==============

16.1 Units
----------

A memory BIST tests the seven macros at speed through their own BIST ports.
It is started and read over AXI4-Lite in the functional mode at 118.4 MHz, so
that the chip's test access or software in the field can run it. The test
destroys the contents of every macro and resets the detector, and the
configuration registers keep their values. The units that take part are given
in the following table.

=========== ====================================================================
Unit        Part in the test
=========== ====================================================================
mbist_ctrl  March sequencer for all seven macros on clk, broadcast of address,
            operation and data pattern, expected pattern and compare enable,
            fail injection and the fail record. On rst_n's reset, and clocked
            through its own gate only while a test is pending or running.
sram_512x16 A_BIST_EN from mbist_ctrl, the other A_BIST pins from the broadcast,
sram_512x32 with data and bit mask expanded to the word at the wrapper.
            read_data_q is clocked after a BIST read as after a functional one,
            and compared with the expected pattern, giving one mismatch bit.
regs        MBIST_CONTROL, MBIST_STATUS and MBIST_FAIL (doc/interface.rst),
            the start and abort flops (one each, on clk), and SLVERR on window
            accesses from the start flop until the test has ended.
vsb_sync    The detector reset, which holds every unit except regs,
            mbist_ctrl, axil_slave and the SRAM wrappers.
=========== ====================================================================

The macros are numbered as given in the following table. The number is used
in MBIST_CONTROL, MBIST_STATUS and MBIST_FAIL.

====== ==========
Number Macro
====== ==========
0 to 3 acc_bank0 to acc_bank3
4      hist0
5      hist1
6      prof
====== ==========

16.2 Algorithm
--------------

Every macro has 512 words, so one address counter serves all seven and they
are tested in parallel. The test runs March C- on a solid background, March
C- on a checkerboard background, and a bit-mask pass, 26 operations per
address and 13,312 operation cycles in all, back to back. The elements are
given in the following table. Each element visits every address in the order
given, and performs its operations (0, 1, 2) at each address before it moves
to the next.

==== ============ ======= ===== ===========================================
Code Pass         Element Order Operations
==== ============ ======= ===== ===========================================
0    solid        M0      up    w0
1    solid        M1      up    r0, w1
2    solid        M2      up    r1, w0
3    solid        M3      down  r0, w1
4    solid        M4      down  r1, w0
5    solid        M5      up    r0
6    checkerboard M0      up    w0
7    checkerboard M1      up    r0, w1
8    checkerboard M2      up    r1, w0
9    checkerboard M3      down  r0, w1
10   checkerboard M4      down  r1, w0
11   checkerboard M5      up    r0
12   bit mask     B0      up    w1, w0 with mask E, r
13   bit mask     B1      up    w1, w0 with mask O, r
==== ============ ======= ===== ===========================================

Up runs from address 0 to 511 and down from 511 to 0. In the solid pass 0 is
the all-zero word and 1 the all-one word. In the checkerboard pass 0 is the
word E (every even bit set, 0x5555 or 0x5555_5555) at even addresses and the
word O (every odd bit set) at odd addresses, and 1 is its inverse. A write
without a mask writes every bit. In B0 the second write has A_BIST_BM equal to
E, so only the even bits are cleared and the read expects O. In B1 the mask
is O and the read expects E. The bit-mask pass therefore finds a bit that is
written although its mask bit is low.

The expected value of each read is one of four patterns, which the fail
record names by a code: 0 (all zeros), 1 (all ones), 2 (E) and 3 (O).

16.3 Compare and fail record
----------------------------

The broadcast leaves registers in mbist_ctrl and reaches the BIST pins of
every macro without a further register. A read's data is registered in the
wrapper's read_data_q at the next edge, as in the functional mode, and
compared there with the expected pattern expanded to the word. The one
mismatch bit of each wrapper is registered in mbist_ctrl at the edge after
that, three edges after the operation left mbist_ctrl. The expected pattern,
the compare enable and the address, element code and operation that the fail
record names are delayed through the same three stages, so the record names
the read that failed.

A failure is a compare in which a macro's read_data_q differs from the
expected word in any bit. The failure count adds one for each macro that
fails in a compare and saturates at 255. Each macro has a fail flag that is
set by its first failure. MBIST_FAIL holds the first failing compare of the
test: the macro (the lowest number where several fail in that compare), the
address, the element code, the operation (0 to 2) and the expected pattern
code. The record is valid when MBIST_FAIL.valid is set.

16.4 Fail injection
-------------------

Fail injection lets a test on a good die see the fail path work. The fields
of MBIST_CONTROL that are written with start choose a macro mask, an element
code and either one address or every address. At each read of the chosen
element at the chosen address (or at every address), each chosen macro fails
its compare, as an inverted expected word would on a good macro. Injection is
off when the macro mask is 0. An element code without a read (0 and 6) or
above 13 injects nothing.

16.5 Sequence
-------------

A write of MBIST_CONTROL with start set is decoded by regs in the clk cycle
after axil_slave registers the request, and regs sets its start flop at the
end of that cycle. mbist_ctrl takes the start from the flop one cycle later. It
then clears the results of the previous test, keeps the injection fields of
the same write and sets MBIST_STATUS.pending. A write with abort set sets the
abort flop in the same way, whatever the state of the test, and mbist_ctrl
acts on it one cycle later. The flops hold a start or an abort for one cycle
only and are not visible in MBIST_CONTROL.

The start flop counts as part of the test. From the cycle in which it is set,
a second start and an injection write change nothing, an abort is taken as
the abort of a pending start, and window accesses are answered with SLVERR.
While the start flop is set (and the abort flop is not), MBIST_STATUS and
MBIST_FAIL read as mbist_ctrl will hold them one cycle later: pending set, every other field of
MBIST_STATUS zero, and MBIST_FAIL zero. A read therefore returns either the
whole word of the previous test or the whole word of the new one.

The start takes effect in the first cycle in which mbist_ctrl holds it pending,
no estimate is being sent and regs has no window read in flight. An estimate
is being sent from the start of sweep_seq's output phase, at least five cycles
before its first beat is offered, to its last beat taken. A beat already
offered therefore stays on est_data until it is taken, and the last beat is
sent. Field work that has not reached the estimate output is dropped. An abort
that reaches mbist_ctrl while the start is pending cancels it and sets
MBIST_STATUS.aborted, and the detector is not disturbed.

When nothing holds the start back, the write proceeds as given in the
following table. Edges are rising clk edges, numbered from the axi_aclk edge
at which axil_slave takes the write's address and data (edge 0). axi_aclk
rises with every even edge. A request decoded in the cycle after edge n reads
the state that edge n has left. The write response leaves axil_slave no
earlier than the edge after the start flop is set.

==== ======== ========================= ========================== =============================== ==============
Edge axi_aclk regs                      mbist_ctrl                 AXI4-Lite port                  MBIST_STATUS
                                                                                                   read after it
==== ======== ========================= ========================== =============================== ==============
0    rises    decodes the write in the  IDLE                       address and data taken, request previous word
              next cycle                                           registered
1             start flop set, reply     IDLE, start seen           axil_bvalid low                 0x0000_0001
              registered
2    rises    start flop clear          PENDING                    axil_bvalid rises (OKAY)        0x0000_0001
3                                       ENTER, detector reset                                      0x0000_0002
                                        request set
4    rises                                                         earliest response handshake     0x0000_0002
                                                                   (axil_bready high)
5                                       detector reset asserts                                     0x0000_0002
6    rises                                                         axil_arready for a read valid   0x0000_0002
                                                                   since edge 4 or earlier
8    rises    decodes the read in the                              read address taken              0x0000_0002
              next cycle
9             reply registered                                                                     0x0000_0002
10   rises                                                         axil_rvalid with the word       0x0000_0002
==== ======== ========================= ========================== =============================== ==============

The earliest read that follows the write's response is therefore decoded
seven cycles after the start flop is set, and shows pending or running. A read
whose address is valid on the same axi_aclk edge as the write's address and
data is accepted after the write (doc/interface.rst, section 5.1) and is the
read of this table.

When the start takes effect, pending falls, running rises and the sequence
runs in the following order. The edges of this list are counted from the one
at which pending falls (edge 3 of the table above when nothing holds the start
back).

1. At edge 0 mbist_ctrl sets the detector reset request. The detector reset
   asserts through its reset_sync at edge 2.
2. A_BIST_EN rises at edge 4, after two cycles in which no macro is accessed.
3. The first operation leaves mbist_ctrl at edge 5, and the 13,312 operations
   follow back to back. The last compare is registered three edges after the
   last operation leaves.
4. A_BIST_EN falls at that edge, two cycles after the macros take the last
   access.
5. The detector reset request is released one edge later, and the detector
   reset follows through its reset_sync two edges after that.
6. The clear pass writes zero to the four acc_banks and prof (section 8).
7. STATUS.ready rises. One cycle later running falls, done rises, and pass is
   set if no macro failed. The detector acquires lock again from the
   unlocked state.

The test takes 13,836 cycles (116.9 us at 118.4 MHz), from the edge at which
pending falls to the edge at which done rises. When nothing holds the start
back, done rises 13,839 edges after the start write is taken, one edge later
than in release 1.4 because of the start flop. An MBIST_STATUS read taken on
an axi_aclk edge up to 13,838 cycles after the start write shows running, and
one taken 13,840 cycles or more after it shows done (case mbist_meet of the
testbench's run +test=mbist). That run holds every case of the memory test,
each from a reset of both domains, and ``+case=NAME`` runs one case alone. It
prints ``FIGURE mbist_cycles`` from the acceptance of the start write to that
of the first MBIST_STATUS read that shows done, with a read every 10 cycles.
Its case mbist_pass gives 13,844 cycles, as in release 1.4, because that read
is taken 5 cycles after done rises (6 in release 1.4).

While the detector reset is asserted, the detector's outputs are as in a
reset of rst_n (ted_valid, sync_seg, sync_field, sync_parity, sync_lock and
est_valid low) and samples are ignored. STATUS.ready is low, but axil_slave
accepts transfers. Registers are read and written as usual, and a write to a
configuration register takes effect as in section 10. Window accesses are
answered with SLVERR from the cycle in which the start flop is set until
running falls after the clear pass that follows the test. If a window read is
in flight when the detector reset asserts, regs answers it with SLVERR and
returns to idle. axil_slave serves one transfer at a time, so no bus sequence
leaves a window read in flight as a start takes effect, and this answer is a
guard. While the start flop is set or a test is pending or running, a write of
MBIST_CONTROL changes nothing except that abort cancels a pending start.

16.6 Resets
-----------

rst_n during a test ends it. The results and the injection fields return to
their reset values with the rest of the clk domain, and the clear pass runs
after release as after any rst_n. rst_n may cut a BIST access, so one word
may be corrupted. The clear pass overwrites the acc_banks and prof, and
capture rewrites the history before it is used. axi_aresetn alone leaves the
test running, and its results can be read when axil_slave is ready again.

The start and abort flops are cleared by rst_n's reset with the rest of the
clk domain, so a start that rst_n meets in its flop never reaches mbist_ctrl
and no test runs. axi_aresetn alone leaves both flops. A start write that
regs has decoded therefore runs, even when the reset takes its write response
from the bus. A write that the reset meets in axil_slave before regs has
decoded it is dropped, as any request is (section 9.2).

16.7 Clocks, test mode and timing
---------------------------------

The detector's clock gates open in rst_n's reset but not in the detector
reset, so they stay closed during the test and only mbist_ctrl, the wrappers'
read registers, regs and axil_slave are clocked. No group of the detector
needs its clock while the detector reset is asserted, because each register
that the clear pass and acquisition rely on is reset asynchronously. The
lanes' and boundary registers have no reset, and each batch loads them before
use.

A_BIST_CLK of each macro is on the same net as A_CLK, and the clock stage moves
both together onto the early macro clock net. The macros' Liberty times
A_DOUT from A_CLK alone, so a BIST read is timed only because both pins share
one arrival. A_BIST_EN has no setup or hold check in the Liberty, and the
macro's datasheet allows no access in the cycle before and after it changes.
mbist_ctrl changes it only when A_MEN and A_BIST_MEN have been low in that
cycle and the one before, and an assertion in each wrapper checks this in
every simulation, except while rst_n's reset is asserted or, in a four-state
simulation, still unknown.

In test mode A_BIST_EN and A_BIST_MEN are held low, as A_MEN is, so scan
shifting writes no memory. mbist_ctrl's flops are on the scan chains, and the
detector reset is bypassed to rst_n, as each reset_sync is. The test runs
only in the functional mode. A test started with test_mode high reaches no
macro, so every read compares the read data from before the test, and every
macro fails with the failure count saturated. done then rises without the
clear pass, at a cycle that is not specified.

16.8 Requests that meet the start
---------------------------------

A write with start and abort both set starts nothing. regs sets both flops,
and mbist_ctrl takes the abort first and stays idle: the results of the
previous test and MBIST_FAIL are kept, aborted is not set, and the detector
is not disturbed. The injection fields of the write are stored, as by a write
without start. While both flops are set, MBIST_STATUS and MBIST_FAIL read the
previous words, since no test will start.

An abort decoded in the cycle in which the start sits in its flop sets the
abort flop as mbist_ctrl enters PENDING, so mbist_ctrl cancels the test there.
pending falls one cycle later, aborted is set, the results read zero, and the
detector reset never asserts, so sync_lock and the detector's outputs run on.
An abort that reaches mbist_ctrl after it has taken the start acts as in
release 1.4: it cancels the start while mbist_ctrl holds it pending, and a
running test ignores it and ends with its clear pass and relock. Because the
abort reaches mbist_ctrl one cycle after its decode, an abort decoded in the
cycle in which a held start takes effect arrives too late, and the test runs.

axil_slave serves one transfer at a time, and two requests are decoded by regs
at least eight cycles apart. A second write, a read or an abort sent over
AXI4-Lite therefore finds the start taken by mbist_ctrl, and the rules of this
section for the start flop's cycle hold at regs' request port. The outcome of
each case at the AXI4-Lite port is given in doc/interface.rst (section 5.5).
