==================
vsb_sync interface
==================

1 Ports
=======

Every port is named with the prefix of its interface. Inputs on clk and axi_aclk
are registered at the pin, and every output is driven by a register. The ports
are listed in the following table.

=============== ===== ====== ========= ==============================================
Port            Dir   Width  Clock     Function
=============== ===== ====== ========= ==============================================
clk             in    1                core clock, 118.4 MHz
rst_n           in    1      async     clk domain reset, active low
axi_aclk        in    1                AXI4-Lite clock, 59.2 MHz, divided from clk
axi_aresetn     in    1      async     axi_aclk domain reset, active low
smp_data        in    10     clk       sample, two's complement
smp_valid       in    1      clk       sample strobe
ted_error       out   12     clk       timing error, two's complement
ted_valid       out   1      clk       one-cycle strobe with a new ted_error
sync_seg        out   1      clk       segment strobe
sync_field      out   1      clk       field strobe
sync_parity     out   1      clk       field parity, valid from the first sync_field
sync_lock       out   1      clk       field lock (flywheel in LOCKED)
est_data        out   32     clk       estimate beat
est_valid       out   1      clk       estimate beat valid
est_ready       in    1      clk       estimate beat ready
axil_awaddr     in    14     axi_aclk  write address (byte address)
axil_awvalid    in    1      axi_aclk
axil_awready    out   1      axi_aclk
axil_wdata      in    32     axi_aclk
axil_wstrb      in    4      axi_aclk
axil_wvalid     in    1      axi_aclk
axil_wready     out   1      axi_aclk
axil_bresp      out   2      axi_aclk  OKAY (0) or SLVERR (2)
axil_bvalid     out   1      axi_aclk
axil_bready     in    1      axi_aclk
axil_araddr     in    14     axi_aclk  read address (byte address)
axil_arvalid    in    1      axi_aclk
axil_arready    out   1      axi_aclk
axil_rdata      out   32     axi_aclk
axil_rresp      out   2      axi_aclk  OKAY (0) or SLVERR (2)
axil_rvalid     out   1      axi_aclk
axil_rready     in    1      axi_aclk
scan_en         in    1                scan shift enable, 0 in functional mode
test_mode       in    1                test mode, 0 in functional mode
scan_in         in    10               scan chain inputs
scan_out        out   10               scan chain outputs
=============== ===== ====== ========= ==============================================

2 Latency
=========

A latency of N cycles means that the output register takes the new value on the
N-th rising clk edge after the edge that registers the input sample. The
latency of every clk output is given in the following table.

============================ ============================================= ========
Output                       Counted from the sample that                  Cycles
============================ ============================================= ========
ted_error, ted_valid         has phase P + 1 (late sample)                 6
sync_seg                     has phase P                                   2
sync_field, sync_parity      is the on-time sample of k = 640              4
sync_lock                    changes the field state (spec section 4.2)    4
est_data, est_valid          none (section 4)
============================ ============================================= ========

The timing error pipeline has no shared resource, so these latencies hold in
every case. The segment strobe and timing error are given only while seg_lock is
asserted.

3 Samples
=========

A sample is accepted in each cycle in which smp_valid is high and the block is
ready (STATUS.ready). Accepted samples must be at least 5 cycles apart. There
is no ready output, because the front end cannot wait. Samples presented while
the block is not ready are ignored and do not advance the phase counter.

4 Estimate stream
=================

est_data and est_valid follow the valid/ready rule: once est_valid is high,
est_data holds and est_valid stays high until a cycle in which est_ready is
high. The beat format is given in the specification (section 7.6). A field
sends 1 to 17 beats, main path first, then the other paths in rising lag, with
bit 31 set on the last beat. est_ready may be held low for any time. A field
whose field sync arrives while the previous estimate is still being sent is
skipped and counted in FIELD_COUNT.skipped. A field starts only when the
engine has been idle (the previous field's last beat accepted) during the 575
on-time samples that end with its k = 514, that is since before its k = -60,
a repeated k included, and is otherwise skipped and counted in the same way.
After a reset the engine counts as idle during all 575 samples
(specification section 5).

5 AXI4-Lite
===========

5.1 Protocol
------------

axil_slave serves one transfer at a time. It raises axil_awready and
axil_wready together, for one cycle, only when axil_awvalid and axil_wvalid are
both high, so a write address is never accepted without its data. A request
is taken only at a rising axi_aclk edge at which its valid and ready are both
high, so one whose valids are withdrawn before that edge (as the master does
at axi_aresetn) is dropped. A read is accepted with axil_arready when no write
is in progress. When a write (address and data) and a read are both valid
while the slave is idle, the write is accepted first. The response
(axil_bvalid or axil_rvalid) holds until axil_bready or axil_rready is high.
axil_awaddr and axil_araddr are byte addresses, and bits 1:0 are ignored.
axil_wstrb selects the bytes written to a register.

Each request to regs carries a tag, and axil_slave takes only the reply with the
tag of its current request.

5.2 Address map
---------------

The 14-bit address space is mapped as given in the following table. An access
to an unmapped address, and any write to a window, is answered with SLVERR and
changes nothing (read data 0).

================= ======== ==================================================
Address           Words    Contents
================= ======== ==================================================
0x0000 to 0x002F  12       registers (section 5.3)
0x0040 to 0x004B  3        memory test registers (section 5.4)
0x0800 to 0x0FFF  512      prof window, word l + 64 at 0x0800 + 4 * (l + 64)
0x2000 to 0x39FF  1,664    accumulator window, phase p at 0x2000 + 4 * p
================= ======== ==================================================

A prof word reads as {E(l), profile(l)}. An accumulator word reads as acc(p)
sign-extended to 32 bits.

5.3 Registers
-------------

The registers are listed in the following table. Writes to read-only registers
are ignored and answered with OKAY.

======= ================ ==== ============ ==========================================================
Offset  Name             Type Reset        Fields
======= ================ ==== ============ ==========================================================
0x000   ID               RO   0x5653_01xx  [31:16] 0x5653, [15:8] version 1, [7:0] LANES
0x004   STATUS           RO   0            [0] ready, [1] seg_lock, [2] field lock, [3] parity,
                                           [4] busy, [5] parity_mismatch, [10:8] rounds of the last
                                           field
0x008   SEG_CONFIG       RW   0x0000_0344  [2:0] leak, [6:4] ted_shift, [11:8] lock_count
0x00C   SEG_THRESHOLD    RW   0x0000_1000  [15:0] peak threshold (unsigned)
0x010   FIELD_CONFIG     RW   0x0201_0000  [19:0] threshold (unsigned), [27:24] max_misses
0x014   ECHO_THRESHOLD   RW   0x0008_0000  [24:0] echo threshold on magnitude (unsigned)
0x018   ROUNDS           RW   0x0000_0004  [2:0] rounds per field
0x01C   MODE_SYMBOLS     RW   0x000A_5F5A  [23:0] mode symbols, bit 23 first
0x020   PEAK             RO   0            [10:0] peak phase P, [31:16] peak_value
0x024   MAIN             RO   0            [9:0] main lag of the last field, [31:16] E(m)
0x028   FIELD_COUNT      RO   0            [15:0] estimates sent, [31:16] fields skipped
0x02C   ACC_DEBUG        RO   0            [21:0] B(m) of the last field's round 1
======= ================ ==== ============ ==========================================================

Unused bits read 0 and ignore writes. The counters wrap. Addresses 0x030 to
0x03F are unmapped.

5.4 Memory test registers
-------------------------

The memory test (specification section 16) is controlled and read through the
registers given in the following table. Each resets with rst_n only.

======= ================ ==== ======= ==========================================================
Offset  Name             Type Reset   Fields
======= ================ ==== ======= ==========================================================
0x040   MBIST_CONTROL    RW   0       [0] start (write 1, reads 0), [1] abort (write 1, reads
                                      0), [2] inject_every, [7:4] inject_element,
                                      [14:8] inject_macros, [24:16] inject_address
0x044   MBIST_STATUS     RO   0       [0] pending, [1] running, [2] done, [3] aborted, [4] pass,
                                      [14:8] fail flag of each macro, [23:16] failure count
                                      (saturates at 255)
0x048   MBIST_FAIL       RO   0       [8:0] address, [15:12] element code, [17:16] operation,
                                      [19:18] expected pattern code, [26:24] macro, [31] valid
======= ================ ==== ======= ==========================================================

A test is busy from the cycle after its start write is decoded, in which the
start waits in a flop of regs, until done or aborted rises (specification
section 16.5). A write of MBIST_CONTROL with start set while no test is busy
stores the injection fields of the same write, clears MBIST_STATUS (except
pending) and MBIST_FAIL, and sets pending. A write without start while no test
is busy stores the injection fields only. While a test is busy, a write
changes nothing, except that abort cancels a pending start. Start and abort
set in one write start nothing, keep the previous results and store the
injection fields, as a write without start does. An abort while no test is
busy cancels nothing and likewise stores the injection fields. The strobes
select the bytes written, as for any register. done, aborted, pass, the flags,
the count and MBIST_FAIL hold until the next start or rst_n. A read of
MBIST_STATUS or MBIST_FAIL returns the whole word of one test, never fields of
two. A test returns PEAK, MAIN, ACC_DEBUG, STATUS.rounds and
STATUS.parity_mismatch to 0 with the detector, and FIELD_COUNT keeps its
count.

5.5 Requests that meet
----------------------

The rules where requests can meet on one address or resource are given in the
following table.

=========================================== ===============================================================
Case                                        Outcome
=========================================== ===============================================================
Accumulator read while samples arrive       The read is served in a cycle that the sample pipeline leaves
                                            free and returns the stored value before or after the update
                                            of that phase (order free). It never delays a sample.
prof read during a sweep or the estimate    The read waits for a cycle in which the engine does not use
scan                                        prof and returns the word as it stands then (order free).
                                            The wait is at most one batch (about 800 cycles).
Configuration write during a field          Sections 10 of the specification: live registers act on the
                                            next sample, ECHO_THRESHOLD, ROUNDS and MODE_SYMBOLS from the
                                            next field.
Write and read valid in the same cycle      The write is accepted first.
Write address without write data            Not accepted until the data is valid too.
est_ready low past the next field sync      That field is skipped and counted; the estimate in progress
                                            is completed unchanged.
rst_n during an accepted transfer           Answered with SLVERR. No further transfer is accepted until
                                            STATUS.ready.
axi_aresetn during an outstanding readback  The request is dropped by regs and its reply never reaches the
                                            bus. A read after the reset gets only its own reply.
Access in the first cycle after a reset     Accepted once the ready outputs rise, and completed normally.
Start while an estimate is sent, est_ready  The start stays pending. The beat on est_data holds until it is
held low                                    taken, and the start takes effect once the last beat is taken.
Abort of a pending start                    The start is cancelled, MBIST_STATUS.aborted is set, and the
                                            detector runs on undisturbed. An abort decoded in the cycle in
                                            which the start takes effect is too late, and the test runs.
Window read while a start is pending        Answered with SLVERR (read data 0). It takes no readback slot.
Window read in flight as a start takes      The start waits until regs has no window read in flight, so the
effect                                      read returns its data. Should one still be in flight when the
                                            detector reset asserts, regs answers it with SLVERR and returns
                                            to idle.
Register access during a memory test        Accepted while STATUS.ready is low. Registers are read and
                                            written as usual, and window accesses are answered with SLVERR
                                            until the clear pass after the test has ended.
rst_n alone during a memory test            The test ends and its results return to 0, and the block is
                                            reset as by any rst_n (section 9.2 of the specification).
axi_aresetn alone during a memory test      The test runs on, and its results are read once the ready
                                            outputs rise again.
Access in the first cycle after a test      Completed normally. A window read returns its data, because the
                                            clear pass has ended when done rises.
Start write and MBIST_STATUS or MBIST_FAIL  The write is accepted first (section 5.1). The read returns the
read valid on the same axi_aclk edge, after whole new word: MBIST_STATUS pending (0x0000_0001) or running
a failing test                              (0x0000_0002) with every result field 0, MBIST_FAIL 0. A read
                                            valid on an earlier edge is accepted before the write and returns
                                            the whole word of the failing test. No read returns a mix.
Start and abort in one write                Nothing starts. MBIST_STATUS and MBIST_FAIL keep the previous
                                            results, aborted is not set, the injection fields are stored, and
                                            the detector runs on undisturbed (sync_lock held).
Abort decoded in the cycle after the start  The start is cancelled while pending: MBIST_STATUS reads
write's decode                              0x0000_0008, MBIST_FAIL 0, no detector reset asserts and
                                            sync_lock is held. Over AXI4-Lite the abort is decoded at least
                                            eight cycles after the start, and then cancels the start if it is
                                            still pending (held by an estimate) and is ignored by a running
                                            test.
Second start write back to back             Answered with OKAY and changes nothing. The first test runs with
                                            the injection fields of the first write and reports its own
                                            results.
MBIST_STATUS read in the first cycle after  Shows pending or running (0x0000_0001 or 0x0000_0002), never the
the start write's response                  previous test's result. The read is decoded at least seven clk
                                            cycles after the start flop is set.
rst_n alone or axi_aresetn alone as a start rst_n clears the start with the clk domain: no test runs and the
write is decoded                            memory test registers read 0. axi_aresetn alone leaves a decoded
                                            start, so the test runs and its results are read once axil_slave
                                            is ready, even if the reset took the write response.
=========================================== ===============================================================
