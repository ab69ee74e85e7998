.. ----------------------------------------------------------------------
.. interface.rst
.. Ports, registers and ordering rules of bintan
.. ----------------------------------------------------------------------

==============
Interface
==============

1. Ports
========

All ports are synchronous to the clock named in the table, except
``rst_n``. Inputs are sampled on the rising edge. Every output of a
stream or bus holds zero when its valid or data phase is not active.

1.1 Sample stream
-----------------

The sample stream is an AXI4-Stream slave on ``clk`` on the west edge.

==================  ===  =====  ==============================================
Port                Dir  Width  Meaning
==================  ===  =====  ==============================================
s_axis_tvalid       in   1      beat valid
s_axis_tready       out  1      beat accepted when both are high
s_axis_tdata        in   16     ``[7:0]`` I, ``[15:8]`` Q, signed
s_axis_tdest        in   5      channel 0 to 31
==================  ===  =====  ==============================================

``s_axis_tready`` is low while ``rst_n`` is asserted. It rises after
the third rising ``clk`` edge that follows the release of ``rst_n``, so
a beat is first accepted at the fourth, and it is never lowered
otherwise. A release within the synchronizer's recovery time of an edge
may count from the next edge. A channel's samples are counted from the
release of the core reset, in halves of 64.

1.2 Symbol stream
-----------------

The symbol stream is a valid/ready master on ``clk`` on the east edge.
A beat is transferred when ``m_sym_valid`` and ``m_sym_ready`` are both
high. ``m_sym_valid`` is not lowered and the data do not change until
the beat is transferred.

==================  ===  =====  ==============================================
Port                Dir  Width  Meaning
==================  ===  =====  ==============================================
m_sym_valid         out  1      beat valid
m_sym_ready         in   1      MAC buffer ready
m_sym_symbol        out  4      decided symbol (PHR low, PHR high, PSDU ...)
m_sym_channel       out  5      channel
m_sym_metric        out  10     peak metric 0 to 256, or 1023 for an abort beat
==================  ===  =====  ==============================================

The beats of one channel are its frames, each sent whole (two PHR
symbols, then twice the PHR length in PSDU symbols), or cut short by an
abort beat. After every release of the core reset the first 32 beats are
abort beats for channels 0 to 31 in order.

1.3 AHB-Lite slave
------------------

The AHB-Lite slave runs on ``hclk`` on the north edge, with ``hresetn``
applied directly.

==================  ===  =====  ==============================================
Port                Dir  Width  Meaning
==================  ===  =====  ==============================================
ahb_hsel            in   1      slave select
ahb_haddr           in   12     byte address, bits [1:0] ignored
ahb_htrans          in   2      NONSEQ and SEQ start a transfer
ahb_hwrite          in   1
ahb_hsize           in   3      ignored, every access is 32 bits
ahb_hwdata          in   32     write data, in the data phase
ahb_hready          in   1      previous transfer complete
ahb_hreadyout       out  1      always 1, no wait states
ahb_hresp           out  1      always 0 (OKAY)
ahb_hrdata          out  32     read data, zero outside a read data phase
==================  ===  =====  ==============================================

1.4 Clocks, resets and test
---------------------------

==================  ===  =====  ==============================================
Port                Dir  Width  Meaning
==================  ===  =====  ==============================================
clk                 in   1      core clock, 120 MHz, south edge
rst_n               in   1      core reset, asynchronous, active low
hclk                in   1      fabric clock, 50 MHz, and no slower than
                                33.3 MHz (period at most 30 ns), north edge
hresetn             in   1      fabric reset, active low, released
                                synchronously to ``hclk``
test_mode           in   1      1 in scan shift, 0 in function
scan_en             in   1      scan shift enable, clock gate test enable
scan_in             in   8      chain inputs
scan_out            out  8      chain outputs (0 in the RTL)
==================  ===  =====  ==============================================

2. Registers
============

Registers are 32 bits wide. Fields not listed read as zero and ignore
writes. Addresses not listed read as zero and ignore writes.

==========  ============  ====  ===========  ==================================
Offset      Name          Type  Reset        Fields
==========  ============  ====  ===========  ==================================
0x000       ID            RO    0x42530107   block identity and version
0x004       CH_ENABLE     RW    0x00000000   [31:0] channel enables
0x008       TH_PRE        RW    0x00000060   [9:0] preamble threshold, unsigned
0x00C       TH_SFD        RW    0x00000080   [9:0] delimiter threshold, unsigned
0x010       LOOP          RW    0x000F040D   [3:0] FREQ_GAIN, [11:8] TL_LIMIT,
                                             [19:16] PRE_MAX
0x014       STATUS        RO    0x00000000   [0] core_ready, [1] config_busy
0x018       WINDOWS       RO    0x00000000   [31:0] windows searched, those of
                                             stale visits included
0x01C       OVERRUNS      RO    0x00000000   [15:0] overruns
0x020       FRAMES        RO    0x00000000   [15:0] frames started
0x024       ABORTS        RO    0x00000000   [15:0] abort beats sent
0x028       OVERRUN_MAP   RO    0x00000000   [31:0] channels that overran
0x040       MBIST_CTRL    RW    0x00003F00   [0] START, [13:8] SELECT,
                                             [21:16] INJECT
0x044       MBIST_INJECT  RW    0x00000000   [8:0] ADDRESS, [20:16] ELEMENT
0x048       MBIST_STATUS  RO    0x00000000   [0] BUSY, [1] DONE, [2] REFUSED,
                                             [3] PASS, [13:8] FAIL
0x04C       MBIST_FAIL0   RO    0x00000000   fail record of sample buffer 0
0x050       MBIST_FAIL1   RO    0x00000000   fail record of sample buffer 1
0x054       MBIST_FAIL2   RO    0x00000000   fail record of sample buffer 2
0x058       MBIST_FAIL3   RO    0x00000000   fail record of sample buffer 3
0x05C       MBIST_FAIL4   RO    0x00000000   fail record of the carrier bank
0x060       MBIST_FAIL5   RO    0x00000000   fail record of the sync bank
==========  ============  ====  ===========  ==================================

The registers from 0x040 are those of the memory self-test and exist
from release 2.4. Earlier releases read them as zero and ignore writes.

From release 2.7, ``TH_PRE / 8``, rounded down, is also the peak below
which a decision window is quiet (specification sections 4.1 and 5.3):
a quiet decision ends an acquisition before its frame.

The low byte of ``ID`` gives the release: 0x00 for 1.0, 0x01 for 1.1,
2.0 and 2.1, 0x02 for 2.2 and 2.3, 0x03 for 2.4, 0x04 for 2.5, 0x05
for 2.6, 0x06 for 2.7 and 0x07 for 2.8.
``FREQ_GAIN`` sets the gain of the frequency loop (specification section
4.1), and its meaning changed in 1.1, as the following table shows.
Firmware reads ``ID`` to tell which meaning and which erratum apply.

=======  ==========  ===============================================  =====
Release  ``ID``      ``FREQ_GAIN``                                    Reset
=======  ==========  ===============================================  =====
1.0      0x42530100  scales the discriminator sum, so the correction  12
                     per visit grows with the square of the
                     amplitude; erratum 1 of 1.0 sets 11
1.1      0x42530101  correction per visit of ``0.74 * 2^(FREQ_GAIN``  13
                     ``- 13)`` of the residual offset at any
                     amplitude from about 40, with the samples on
                     the chip boundary; 14 and 15 overshoot
2.2      0x42530102  as 1.1; 2.0 and 2.1 read 0x42530101 and behave   13
                     as 1.1
2.4      0x42530103  as 1.1; 2.3 reads 0x42530102                     13
2.5      0x42530104  as 1.1                                           13
2.6      0x42530105  as 1.1                                           13
2.7      0x42530106  as 1.1                                           13
2.8      0x42530107  as 1.1                                           13
=======  ==========  ===============================================  =====

``TL_LIMIT`` sets how many votes of the timing loop move the symbol
boundary by one sample (specification section 4.2). From 2.5 a
neighbouring window that ties the decided one counts half a vote, so
the boundary moves after ``TL_LIMIT`` votes, or after twice as many
ties. Releases up to 2.4 count no tie.

The configuration registers (0x004 to 0x010) are copied to the core as
one snapshot after every write, and writes close together share one
(section 3). ``config_busy`` is high from the transfer that follows a
write of a configuration or self-test register until the core has taken
the snapshot that carries it, and while any other snapshot is in
flight. On 2.4 and earlier the transfer right
after the write reads it low (erratum 5 of the integration notes). The status registers (0x014 to 0x028) are a snapshot of
the core's counters, renewed continuously, a few ``hclk`` cycles old.
Counters wrap. ``core_ready`` is the core's reset state seen through a
synchronizer. The status counters and ``OVERRUN_MAP`` clear with the
core reset.

2.1 Memory self-test
--------------------

The memory self-test runs a March test through the BIST ports of the
six SRAMs, at the core clock. The macro index used by ``SELECT``,
``INJECT`` and ``FAIL`` is 0 to 3 for sample buffers 0 to 3 (bank
``{channel[0], half}``), 4 for the carrier bank and 5 for the sync bank.
The fields of the self-test registers are given in the following table.

================  ==========  ===================================================
Register          Field       Meaning
================  ==========  ===================================================
``MBIST_CTRL``    START       write 1 to start a run; reads 0
``MBIST_CTRL``    SELECT      macros that the run tests; the others stay idle
``MBIST_CTRL``    INJECT      macros whose expected word is inverted at
                              ``MBIST_INJECT``, to check the read-out without a
                              faulty array
``MBIST_INJECT``  ADDRESS     word of the injected mismatch; the context banks
                              use bits 7:0
``MBIST_INJECT``  ELEMENT     first March element in which the mismatch is
                              injected; it is injected in every later one too
``MBIST_STATUS``  BUSY        a run is in progress
``MBIST_STATUS``  DONE        the last accepted run has ended
``MBIST_STATUS``  REFUSED     the last start was refused
``MBIST_STATUS``  PASS        DONE, and no selected macro failed
``MBIST_STATUS``  FAIL        one bit a macro, set by the first failing read
``MBIST_FAILn``   [31]        the macro failed
``MBIST_FAILn``   [20:16]     March element of the first failing read
``MBIST_FAILn``   [8:0]       address of the first failing read
================  ==========  ===================================================

A write of ``MBIST_CTRL`` or ``MBIST_INJECT`` sends a configuration
snapshot like the other configuration registers. A write with START set
is an event. It is carried by the next snapshot, and the core acts on it
once, with the ``SELECT``, ``INJECT`` and ``MBIST_INJECT`` values of that
snapshot, which the run keeps to its end. The snapshot that the fabric
side sends after a core reset never carries a start. ``MBIST_STATUS``
and the fail records are part of the status snapshot, so they are a few
``hclk`` cycles old, and they clear with the core reset.

A start is accepted when no run is in progress, every channel enable is
0 in the snapshot that carries it and was 0 before it, and the datapath
is idle (no visit queued or in progress and no symbol beat held or
owed). An accepted start clears DONE, REFUSED, PASS and the fail
records, sets BUSY and clears every channel's context. Otherwise the
start is refused: REFUSED is set, and nothing else changes.

A run takes 21,509 ``clk`` cycles from the start's acceptance to the
fall of BUSY, 179.2 us at 120 MHz. The March elements, their order and
the data backgrounds are given in specification section 18.2. A
sequence that the test program can use is the following:

1. Write ``CH_ENABLE`` with 0 and wait until ``config_busy`` is 0 and
   the last symbol beat has left.
2. Write ``MBIST_CTRL`` with 0x00003F01.
3. Poll ``MBIST_STATUS`` until BUSY has been seen and has fallen again,
   or REFUSED is 1. A run ends 180 us after the write at the latest.
4. Read PASS. Where it is 0, read the fail record of each macro whose
   FAIL bit is set.
5. Write ``CH_ENABLE`` with the channels to run.

3. Ordering and Collisions
==========================

The outcome where requests meet on one address or resource is given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Register-file write and read of one word in one cycle
     - The read returns the old word.
   * - Register-file write, then read of that word in the next cycle
     - The read returns the new word.
   * - Both register-file write ports on one chip
     - Cannot occur: write port ``p`` reaches only pipe ``p``'s slots.
   * - Sample writer and a pipe on one SRAM bank in one cycle
     - The writer wins, the pipe's read is retried in a later cycle.
       No sample is lost and the pipe reads the same data.
   * - Two pipes on one context bank
     - Served one after the other. The order is free and does not
       change any result.
   * - Two lane results for different pipes in one cycle
     - Both are processed. If both give a beat, pipe 0's goes first.
   * - Configuration write during a visit
     - The visit keeps the thresholds and loop settings it latched at
       its start. The next visit of every channel uses the new values.
   * - Channel enable falls
     - The channel is no longer queued. If it is in a frame an abort
       beat is sent. A visit in progress is marked stale and sends no
       further beat.
   * - Enable falls and rises again while the channel's visit is
       queued
     - The queued half is not visited and not counted in ``WINDOWS``,
       and the next visit starts from the defaults. A half that the
       channel completes while the dropped visit would still have been
       queued is queued in its place and is no overrun. On 2.4 and
       earlier the queued half is visited (erratum 6).
   * - Channel enable rises
     - The channel's context is invalid, so its next visit starts from
       the defaults. A visit in progress is marked stale.
   * - Enable falls and rises again within one visit
     - The visit is stale, sends no beat after the first change, and
       its save leaves the context invalid. The next visit starts in
       SEARCH.
   * - Overrun (a half completes while the previous visit of the
       channel is queued or in progress)
     - Counted in OVERRUNS and OVERRUN_MAP. Abort beat if in a frame.
       Context invalid, a visit in progress is stale, no second visit
       is queued.
   * - Output FIFO full
     - No window is dispatched while 12 or more beats are held. The
       search slows, and a long stop of ``m_sym_ready`` causes
       overruns.
   * - AHB write, then read of the same register in the next transfer
     - The read returns the written value.
   * - AHB write while a snapshot is in flight, or in the transfer
       right after another write
     - One snapshot follows with the newest values, and a value that a
       later write replaced before it never reaches the core. Waiting
       until ``config_busy`` reads 0 between two writes makes the core
       act on both. On 2.4 and earlier this needs the workaround of
       erratum 5 of the integration notes.
   * - Self-test start with a channel enabled, with enables that
       changed in the same snapshot, with the datapath busy, or during
       a run
     - Refused. REFUSED is set, and a run in progress goes on.
   * - Sample stream during a self-test run
     - Accepted at the rate of section 1.1, ``s_axis_tready`` stays
       high. Each beat advances its channel's sample count but is not
       written. No symbol beat is sent.
   * - ``CH_ENABLE`` written during a self-test run
     - The core's channel enables stay 0 until the run ends, then take
       the newest value. A channel enabled then has an invalid context.
   * - First half that a channel completes after a self-test run
     - Not visited, since the run overwrote part of its samples. Visits
       start with the next half of that channel, so the first symbol
       beat after a run comes from samples written after it.
   * - Functional SRAM access and the BIST port
     - No functional access reaches an SRAM from the cycle before its
       ``A_BIST_EN`` rises to the cycle after it falls. Beats of that
       window are dropped as during the run.

4. Resets
=========

The two resets are independent. Each is asserted for at least two
cycles of its own clock: 16.7 ns for ``rst_n`` and 40 ns for
``hresetn`` at 50 MHz. The outcome of each alone is given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Outcome
   * - ``rst_n`` asserted alone
     - The core stops at once. ``s_axis_tready`` and ``m_sym_valid`` go
       low, beats in the output FIFO are lost, queues, counters,
       context-valid and in-frame flags clear, the core configuration
       returns to its reset values. SRAM contents are kept but are
       invalid. AHB transfers complete with zero wait states and OKAY.
       Configuration registers keep their values, status registers hold
       the last snapshot and ``core_ready`` reads 0 after the
       synchronizer delay.
   * - ``rst_n`` released
     - ``s_axis_tready`` rises as section 1.1 gives. The 32 abort beats
       are sent first. The AHB side sees ``core_ready`` rise and sends a
       full configuration snapshot, so the core runs with exactly the
       register values. Until that snapshot arrives all channels are
       disabled.
   * - ``rst_n`` asserted alone while a status snapshot is in flight
     - The capture that the request has already started still follows,
       about two ``hclk`` cycles after the request was first sampled,
       and the status registers take the last snapshot taken before the
       reset. In 1.0 to 2.1 they take zeros (erratum 3). In 2.2 the first
       snapshot after the release is taken at the fifth ``clk`` edge after the
       core leaves reset, two later than in 2.1, so that its request
       follows the acknowledge of the capture in flight.
   * - ``hresetn`` asserted alone
     - Registers return to their reset values. The core keeps running
       on its last configuration until the next snapshot.
   * - ``hresetn`` asserted alone while a configuration snapshot is in
       flight
     - The capture that the request has already started still follows,
       about two ``clk`` cycles after the request was first sampled, and
       the core takes the configuration written before the reset.
   * - ``hresetn`` released
     - A transfer in the first cycle is served. A full snapshot of the
       reset values is sent to the core, which then disables all
       channels (abort beats for channels in a frame), exactly as the
       registers read.
   * - ``rst_n`` asserted alone during a self-test run
     - The run is aborted. The BIST memory enables and every functional
       SRAM enable fall at once, and ``A_BIST_EN`` at the next ``clk``
       edge. ``MBIST_STATUS`` and the fail records read 0 once the
       first status snapshot after the release has arrived. SRAM
       contents are invalid, as after any core reset. The snapshot that
       follows ``core_ready`` starts no run and sets no REFUSED.
   * - ``rst_n`` asserted alone while a start is in flight, or a start
       written while the core is in reset
     - The snapshot that carries the start is taken just after the
       release, while the 32 abort beats are still owed, so the start
       is refused and REFUSED reads 1.
   * - ``hresetn`` asserted alone during a self-test run
     - The run goes on to its end. The self-test registers read their
       reset values while ``hresetn`` is low and the results once the
       first status snapshot after the release has arrived. The
       snapshot of reset values starts no run.
   * - ``test_mode`` high
     - ``A_BIST_EN`` and every BIST enable of the SRAMs are held low,
       so that shifted values never select the BIST ports.
