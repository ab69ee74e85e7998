.. ----------------------------------------------------------------------
.. specification.rst
.. Bintan-DSSS block specification
.. ----------------------------------------------------------------------

==========================================
Bintan-DSSS Despreader and Correlator Pool
==========================================

1. Design
=========

Bintan-DSSS despreads and correlates all 32 hopping channels of the
Wi-SUN field-area-network concentrator at once. The channelizer delivers
every channel interleaved on one sample stream. The block buffers the
samples in SRAM, derotates and differentially detects them in two
despreader pipes, keeps the soft chips in a flop register file, matches
every 32-chip window on both sample phases of every channel against the
16 IEEE 802.15.4 O-QPSK chip sequences, and runs preamble and delimiter
acquisition, symbol decisions and tracking for each channel. Decided
symbols leave on a valid/ready stream to the MAC buffer. Control and
status are reached over AHB-Lite on the fabric clock.

The block is one flat hardened level, ``bintan``, in IHP SG13G2. It is
closed at 120 MHz at the slow corner (1.08 V, 125 C). The ports, registers
and the outcome of every collision are given in the interface document
(``doc/interface.rst``). The unit boundaries inside the block are given
in the microarchitecture document (``doc/microarchitecture.rst``).

1.1 Main figures
----------------

The main figures are given in the following table.

=============================  ==========================================
Item                           Value
=============================  ==========================================
Channels                       32, 1 Mchip/s each, 2 samples per chip
Sample stream                  64 Msample/s, 53.3% of 120 MHz beats
Despreader pipes               2 (pipe 0 even channels, pipe 1 odd)
Correlator lanes               ``NUM_LANES`` = 4 (3 to 6 allowed)
Window rate                    one window per lane every 5 cycles
Windows needed                 64 M/s (every window, both phases)
Decision latency               at most 12 cycles from last chip written
Core clock ``clk``             120 MHz (8.333 ns)
Fabric clock ``hclk``          50 MHz (20 ns), asynchronous to ``clk``
SRAMs                          4 x 512x32, 2 x 256x64
=============================  ==========================================

2. Data Flow
============

2.1 Sample buffering
--------------------

Each accepted beat carries one complex sample of the channel in TDEST.
The sample writer keeps a 7-bit sample count for every channel. Bit 6 of
the count is the half, bits 5:0 the sample index within the half. The
sample is written to bank ``{channel[0], half}`` at word
``{channel[4:1], index[5:1]}``, in the low 16 bits for an even index and
the high 16 bits for an odd index, under the bit mask. When index 63 is
written the half is complete and the channel is offered to its pipe
(pipe ``channel[0]``).

The writer never stalls. It has priority on a sample buffer bank, and a
pipe read that meets a write on the same bank in the same cycle is
retried in a later cycle.

2.2 Visits
----------

A pipe serves its 16 channels one visit at a time, in the order in which
their halves completed. A visit reads the half that the writer completed
last (the half opposite to the one the writer is filling) and processes
its 64 samples in index order. Sample ``i`` of the visit belongs to
sample phase ``i mod 2`` and gives chip ``32 + floor(i/2)`` of that
phase. The visit begins by loading the channel's context and ends by
saving it. A visit is started only for an enabled channel.

Every pipe and sample phase owns two register-file slots used by
alternate visits (ping-pong). A slot is a circular buffer of 40 soft
chips. Chip ``m`` of a visit (``m`` = 0 to 63) is held at slot position
``m mod 40``. Chips 0 to 31 are the 32 history chips of the phase, reloaded
from the context at the start of the visit. Chips 32 to 63 are the new
chips of the visit.

2.3 Windows
-----------

A window is 32 consecutive chips of one phase. The window at sample
position ``i`` (``i`` = 0 to 63) ends at chip ``m = 32 + floor(i/2)`` of
phase ``i mod 2`` and holds chips ``m - 31`` to ``m``. Every visit
searches its 64 windows, in order of ``i``. The two history windows at
positions -2 (phase 0, chip 31) and -1 (phase 1, chip 31) are read only by
tracking.

2.4 Write limit
---------------

Chip ``m`` overwrites chip ``m - 40``, which is used by the windows ending
at chips ``m - 40`` to ``m - 9`` of its phase. A pipe may therefore write
sample ``j`` only when every window at positions ``j - 18`` and below is
complete, that is ``j <= F + 17`` where ``F`` is the number of windows of
the visit already read. Until the visit's search begins, ``F`` is taken
as -2, so that the history windows stay intact for a tracking read
carried over from the previous visit. While a tracking read for a
decision at position ``b`` is outstanding, ``F`` is taken as
``min(F, b - 1)``. Right after
sample ``j`` is written, up to nine windows of its phase (ending at
chips ``m - 8`` to ``m``) can be outstanding.

3. Number Formats
=================

All arithmetic is two's complement. ``sat_n(x)`` clamps ``x`` to the
``n``-bit signed range. ``x >>> k`` is an arithmetic right shift (floor).

3.1 Input sample
----------------

``I = tdata[7:0]`` and ``Q = tdata[15:8]``, both signed 8-bit.

3.2 Derotation
--------------

The NCO holds a 24-bit phase ``phi`` and a 24-bit signed frequency ``f``.
Sample ``i`` of a visit is derotated with ``phi_i``, and
``phi_(i+1) = (phi_i + f) mod 2^24``. The sine table is indexed by
``p = phi[23:16]``:

* ``C(p) = floor(127 cos(2 pi p / 256) + 0.5)``
* ``S(p) = floor(127 sin(2 pi p / 256) + 0.5)``

The products are ``X = I C + Q S`` and ``Y = Q C - I S``. Each is rounded
to nearest with ties away from zero by 8 bits and saturated to 7 bits:
``r(x) = sign(x) floor((|x| + 128) / 256)``, ``I' = sat_7(r(X))`` and
``Q' = sat_7(r(Y))``.

3.3 Soft chip
-------------

The one-chip differential product of sample ``i`` is
``D_i = z'_i conj(z'_(i-2))`` with ``z' = I' + j Q'``. For ``i`` = 0 and 1
the older sample is the last derotated sample of that phase from the
previous visit (samples 62 and 63), which the carrier context holds.

* ``Im(D_i) = Q'_i I'_(i-2) - I'_i Q'_(i-2)``
* ``Re(D_i) = I'_i I'_(i-2) + Q'_i Q'_(i-2)``
* soft chip ``c_i = sat_4((Im(D_i) + 32) >>> 6)``, range -8 to 7

3.4 Correlation
---------------

The chip sequences ``c_k`` (``k`` = 0 to 31, chip value 1 taken as +1 and
0 as -1) are those of the IEEE 802.15.4 2.4 GHz O-QPSK PHY. Their
MSK-equivalent form follows the O-QPSK/MSK equivalence in
*SDR Implementation of IEEE 802.15.4 PHY on Transport Triggered
Architecture Processor*, Sections 2.6 and 3.2.2 (Table 4):

* ``M_s[k] = (-1)^(k+1) c_(k-1) c_k`` for ``k`` = 1 to 31
* ``M_s[0] = -c_31 c_0``, taking the symbol's own last chip as the chip
  before the first, because the chip of the previous symbol is not known

For ``k`` = 1 to 31 this is the reference's encoded sequence. The sum of a
window holding soft chips ``w_0`` to ``w_31`` (oldest first) against
symbol ``s`` is ``S_s = sum_k w_k M_s[k]``. It is exact and lies in
-256 to 256, so it is carried in 10 bits.

3.5 Symbol metric
-----------------

The argmax ``s*`` of a window is the symbol with the largest ``S_s``; on a
tie the lowest symbol wins. The peak metric sent with a symbol is
``max(S_s*, 0)``, an unsigned 10-bit value of at most 256. The value 1023
is reserved for the abort beat (section 5.6).

3.6 Frequency discriminator
---------------------------

This section and section 4.1 describe version 1.1. Version 1.0 is given
at the end of section 4.1.

A product counts for the frequency loop when ``|Im(D_i)| > 2 |Re(D_i)|``,
that is within about 27 degrees of a quarter turn. Its weight is
``w_i = min(|Re(D_i)|, floor(|Im(D_i)| / 2) - |Re(D_i)|)``, which follows
``|Re(D_i)|`` up to a quarter of ``|Im(D_i)|`` and falls to zero at the
limit. Over the counted products of a visit:

* ``E = sum -w_i sgn(Re(D_i)) sgn(Im(D_i))``, signed, ``|E| <= P / 4``,
  21 bits
* ``P = sum |Im(D_i)|``, unsigned, at most 64 * 8,128, below 2^19

The normalized discriminator ``N`` divides ``E`` by ``P`` with a factor
chosen by the leading one of ``P`` and the two bits after it. When
``P < 2^14``, ``t = 14`` and ``m = 0``. Otherwise ``t`` is the position
of the leading one of ``P`` (14 to 18) and ``m = P[t-1:t-2]``.

* ``K = 13, 11, 9, 8`` for ``m = 0, 1, 2, 3``
* ``N = (E K) >>> (t - 11)``, ``|N| <= 13 * 2^10``

For ``P >= 2^14``, ``N`` lies within 13.3% of ``1.875 * 2^14 * E / P``.

4. Loops
========

4.1 Frequency loop
------------------

When the visit ends with the channel in a tracking state (section 5.2),
the saved frequency is ``f = sat_24(f + ((N * 2^FREQ_GAIN) >>> 8))``,
with ``N`` from section 3.6, unless a preamble confirmed in the visit
lies off a kept grid (below), when ``f`` is saved as zero. A visit that
ends a frame, with the decision of a PHR high nibble that gives
``L = 0`` or of the last PSDU symbol, saves ``f`` as zero. Any other
visit that ends in SEARCH saves ``f`` as zero too, with two exceptions,
in which it is saved unchanged:

* a decision in the visit returned the channel to SEARCH from SFD1 or
  SFD2 (section 5.3) on a window that is not quiet;
* the channel holds a candidate at the visit's end that it keeps for the
  next visit (a preamble peak at position -3 or later, section 5.2), and
  no decision in the visit returned it to SEARCH on a quiet window.

A window is quiet when its peak ``S_s*`` is below ``TH_PRE / 8``,
rounded down (12 at the default ``TH_PRE``). Noise alone of sigma 6
gives peaks of at most about 4, since a soft chip is zero while
``Im(D_i)`` lies between -32 and 31 (section 3.3), so a quiet window is
one that holds no transmission.

A decision that returns the channel to SEARCH from SFD1 or SFD2 on a
window that is not quiet keeps, with the frequency, the acquisition's
symbol grid ``g``: the decision's position modulo 64, which the
rebasing of positions leaves unchanged. It is saved in bits 48:43 of
sync word 4, with bit 42 set while it is kept, and it is dropped
whenever the frequency is saved as zero and at the next confirmation. A
preamble confirmed at position ``i`` while a grid is kept lies on the
grid when ``(i - g) mod 64`` is 0, 1 or 63, and its acquisition
continues from the kept frequency. A preamble confirmed off the grid is
another transmission's: its visit saves ``f`` as zero, so that the
loop starts from rest at the channel's next visit.

The phase saved is ``phi_64``. A frequency correction therefore takes effect at the
first sample of the channel's next visit, whatever the traffic of the
other channels.

Each frame's offset is its own sender's, so every frame starts from zero
offset and the pull-in range below holds for each. A frame that follows
a transmission of the opposite offset at 40 kHz would otherwise start
80 kHz off, whether that transmission was a frame or a preamble that no
frame followed. An acquisition that falls back to SEARCH before its frame
starts keeps its frequency only for a second confirmation of the same
preamble, which lies on the first one's symbol grid within one sample,
since a sender's symbols move by at most 0.032 samples a symbol at
500 ppm. A quiet window ends the transmission and a preamble confirmed
off the grid is another sender's, so the next sender's frame starts at
rest, at any gap, once a decision window of the earlier acquisition has
fallen wholly in the silence between them or its preamble has been
confirmed off the grid.

Where the next sender's preamble starts less than a symbol after the end
of the earlier one, no decision window lies wholly in the silence
between them. The earlier pulse ends a chip period after its last chip
starts, so the next preamble lies at least a chip, two samples, after
the earlier acquisition's grid, and a decision on that grid sees it with
a peak far below the earlier sender's own (36 against 238 in the case
``edge_preamble``, section 22.4). In SFD1 such a decision is faded
(section 5.3): it does not count as a preamble symbol and returns the
channel to SEARCH on a window that is not quiet, so the frequency is
kept with the earlier grid, the next preamble is confirmed off it, and
its visit saves ``f`` as zero. A fallback that a fading peak of a
sender's own preamble causes is confirmed again on its grid within one
sample and continues from the kept frequency.

The update takes steps 0 to 3 of the save job (factor, product, scaled
correction, sum), and the carrier word is written in step 4, two steps
later than in version 1.0. A save job ends with the write of its fourth
pair of history words, which needs eight read requests of one cycle each
and their data after them, so no save job ends before step 9. Jobs run
one at a time, so the new frequency is in the carrier bank before any
later load of the channel. The visit's end values stay in place until
the job has used them, because the pipe's next visit cannot end before
its own search has begun, which follows this job.

A product near a quarter turn turns by a quarter turn plus the residual
turn per chip ``d``, so for those products ``E / P = tan d``. With
``d = 4 pi f_r / 2^24`` for a residual frequency ``f_r`` in NCO units,
the share of the residual that one visit corrects is

``G = 1.875 * 2^(FREQ_GAIN + 6) * 4 pi / 2^24 = 0.74 * 2^(FREQ_GAIN - 13)``

within 13.3%, whatever the amplitude, once ``P >= 2^14``, with the
samples on the chip boundary. At other sample timings a chip change turns
the product by less than a quarter turn, such products fall where their
weight decreases, and the gain is lower, down to about a quarter of
``G`` near 0.1 chip (run 017). A counted product gives ``|Im(D)|`` of
about the square of the derotated magnitude ``127 A / 256``, and a visit
has 32 to 48 of them, so ``P`` reaches 2^14 from amplitude ``A`` = 37 to
44, depending on the sample timing. Below that the gain falls with the
square of the amplitude. The floor keeps noise alone from moving the loop
at full gain. With no signal and noise of sigma 6, ``P`` is about 200,
so a visit of noise moves the frequency by about 1.3% of what a division
by ``P`` itself would give. The default ``FREQ_GAIN`` of 13 gives ``G``
of 0.64 to 0.81 on the chip boundary. ``FREQ_GAIN`` must not exceed 13,
because a gain of 1 or more overshoots.

The 2|Re| limit leaves out the products of an eighth turn that a chip
change gives on both phases when the samples lie a quarter chip from the
chip boundary. Taken in, they pull the loop away from zero offset. A
product that crosses the limit as the residual moves would also pull the
loop off zero if it counted fully, and did so at sample timings near 0.15
chip in a first form of 1.1 (run 017), so its weight falls to zero at the
limit. Products within the limit are lost once the residual exceeds 27
degrees a chip (73 kHz), which bounds the pull-in range.

The loops must receive every frame without a symbol error for carrier
offsets up to 40 kHz and sample clock drift up to 500 ppm of either
sign, at amplitudes from 50 LSB to full scale (127 LSB) and noise up to
a sigma of 6 LSB on each component. The bench fails a frame lost inside
these bounds. The loop range study (``make edge-loop-range``) measures
the model over the whole range, drift included, with frames of 127
bytes, with short frames alone drawn over the whole range, over pairs
of short frames of opposite offset on one channel, and over short
frames that follow a transmission that starts no frame: at the opposite
offset 0 to 1,600 samples after it, at the opposite offset less than a
visit after it, at one offset about one or two symbols after it, at
either up to five symbols after it, and at the opposite offset less
than two samples after it. It fails on any frame lost.

Version 1.0 counted the products with ``|Im(D_i)| > |Re(D_i)|``, had no
``P``, and saved ``f = sat_24(f + ((E * 2^FREQ_GAIN) >>> 8))`` with a
default ``FREQ_GAIN`` of 12. Its correction per visit grows with the
square of the amplitude, from 0.22 at amplitude 40 to 2.33 at 127, and
from amplitude 124 the loop can overshoot into a false lock a quarter
turn per chip away and lose the frame. With the samples a quarter chip
from the chip boundary, the eighth-turn products made it settle 33 to
35 kHz off (run 013).

4.2 Timing loop
---------------

Both sample phases are searched at every position, so symbol timing is a
position ``b`` within the 64-sample visit. The tracking unit re-reads the
two windows next to every decided symbol on the other phase, at
positions ``b - 1`` (early) and ``b + 1`` (late), and correlates each
against the decided symbol: ``Ce`` and ``Cl``. With ``C`` the decided
window's own sum (the peak), the timing integrator ``T`` counts half
votes (signed 6 bits) and takes the step of the following table.

===================================  ======
Condition                            Step
===================================  ======
``Cl > C`` and ``Cl >= Ce``          +2
``Ce > C`` and ``Ce > Cl``           -2
``Cl = C`` and ``Cl > Ce``           +1
``Ce = C`` and ``Ce > Cl``           -1
otherwise                            0
===================================  ======

Comparing the early and late windows with each other alone would step
the boundary off the better sample whenever the true boundary lies
between two samples, so a neighbour must at least equal the decided
window to count. Saturated soft chips (section 3.3) give neighbouring
windows equal sums over a span of boundary offsets at high amplitude. A
neighbour that ties the decided window and beats the other neighbour
shows the edge of that span, and counts half, so that the boundary
follows sample clock drift before the peak falls off the edge, while a
tie that one symbol pattern gives and another does not cannot move the
boundary alone within ``TL_LIMIT`` symbols. When a step up takes ``T``
to ``+2 * TL_LIMIT`` or above, the next boundary moves one sample later
(``d = +1``) and ``T`` clears; when a step down takes it to
``-2 * TL_LIMIT`` or below, one sample earlier (``d = -1``) and ``T``
clears. Otherwise ``d = 0``. A decision without a step moves nothing, so
with ``TL_LIMIT`` 0 every step moves the boundary. The next boundary is
``b + 64 + d``. ``T`` is saved with the decision state, its half vote in
bit 41 of sync word 4.

For a decision at position 63 the late window belongs to the next visit.
That tracking read is then done in the next visit, as position
``b = -1`` with the early window at -2 and the late window at 0 and the
peak saved with the state, after
the first phase-0 chip is written. No window is a decision point while
a tracking read is outstanding, and the write limit of section 2.4 keeps
the next boundary (at least 63 positions later) from being searched
before the read completes, so the outcome does not depend on contention.

5. Acquisition and Decisions
============================

The acquisition follows the two-threshold scheme of *An Ultra-Low-Power
Baseband Transceiver IC for Wireless Body Area Network*, Section II.A:
two preamble correlation peaks above a preamble threshold at the expected
spacing confirm the preamble, and a delimiter peak above a second
threshold confirms frame start. Here the preamble symbol is symbol 0 and
the delimiter (0xA7) is symbol 7 followed by symbol 10.

5.1 Channel state
-----------------

Each channel has a decision state saved in the sync context. Positions
are relative to the visit (sample index). When the state is saved every
stored position is rebased by -64, so that it is relative to the next
visit.

============  ===========================================================
State         Meaning
============  ===========================================================
SEARCH        looking for preamble peaks on every window
SFD1          preamble confirmed, expecting symbol 0 or the first SFD
SFD2          expecting the second SFD symbol
PHR_LO        next decision is the PHR low nibble
PHR_HI        next decision is the PHR high nibble
PSDU          next decision is a PSDU symbol
============  ===========================================================

SFD1 to PSDU are the tracking states. The defaults of a channel whose
context is not valid are all zero: SEARCH, no candidate, no kept grid,
NCO phase and frequency zero, last samples zero and history chips zero.

5.2 Search
----------

In SEARCH every window at position ``i`` with ``S_0 >= TH_PRE`` is a
preamble peak:

* with a candidate at ``a`` and ``62 <= i - a <= 66``, the preamble is
  confirmed: the state becomes SFD1, the next boundary is ``i + 64``,
  ``T`` and the preamble count clear, the candidate is dropped and the
  level ``V`` (section 5.3) takes the window's peak ``S_s*``
* with no candidate, or ``i - a > 66``, ``i`` becomes the candidate
* otherwise nothing changes

A candidate older than -67 after rebasing is dropped.

5.3 Decisions
-------------

In a tracking state, the window at the next boundary ``b`` is a decision
point, provided no tracking read is outstanding. Its argmax ``s*`` and
peak ``S_s*`` give:

===========  ===============================================  ============
State        Rule                                             Output
===========  ===============================================  ============
SFD1         ``s* = 0`` and peak ``>= TH_PRE / 8`` and        none
             ``>= V >>> 1``: the count rises by one, and the
             channel goes to SEARCH once it is ``PRE_MAX``
             or more (``PRE_MAX`` 0 acts as 1). ``s* = 7``
             and peak ``>= TH_SFD``: SFD2. Otherwise SEARCH,
             a quiet or faded window included.
SFD2         ``s* = 10`` and peak ``>= TH_SFD``: PHR_LO.      none
             Otherwise SEARCH.
PHR_LO       keep ``s*`` as the low nibble, go to PHR_HI      symbol
PHR_HI       length ``L = {s*[2:0], low nibble}``; with       symbol
             ``L = 0`` SEARCH, else PSDU with ``2L`` symbols
             to send
PSDU         count down; after the last, SEARCH               symbol
===========  ===============================================  ============

The level ``V`` is the peak of the confirmation window and then of each
decision, so each decision is compared with the one before it, the
first with the confirmation. A window whose peak is below ``V >>> 1``,
half the level rounded down, is faded: in SFD1 it holds another
sender's preamble one chip or more off the acquisition's grid, not the
acquisition's own (section 4.1). ``V`` is saved in bits 40:31 of sync
word 4.

After a decision that leaves the channel in a tracking state, a tracking
read is made for position ``b`` (section 4.2). A channel that returns to
SEARCH starts with no candidate.

5.4 Frames
----------

A frame is sent whole: its two PHR symbols and then exactly ``2L`` PSDU
symbols, each beat carrying the symbol, the channel and the metric. The
MAC buffer delimits frames from the PHR. A frame that cannot be finished
is closed by an abort beat (section 5.6).

5.5 Output order
----------------

Beats of one channel leave in decision order. Beats of different
channels leave in the order in which they were decided. When both pipes
decide in one cycle, pipe 0's beat goes first. An output FIFO of 16
beats absorbs backpressure. While it holds 12 or more beats no new window
is dispatched, so sustained backpressure slows the search and can cause
overruns.

5.6 Abort beat
--------------

An abort beat has symbol 0 and metric 1023. It is sent for a channel in a
frame (after its PHR low nibble and before its last PSDU symbol) when the
channel overruns or is disabled. After every release of the core reset,
one abort beat is sent for each channel 0 to 31, in channel order, before
any other beat, because the frame state of every channel was lost.

6. Context
==========

6.1 Context banks
-----------------

Both banks are addressed ``{channel, word[2:0]}``.

=============  ======  ======================================================
Bank           Word    Contents
=============  ======  ======================================================
carrier        0       ``[23:0]`` NCO phase, ``[47:24]`` NCO frequency
carrier        1       ``[6:0]`` I' and ``[13:7]`` Q' of sample 62,
                       ``[20:14]`` I' and ``[27:21]`` Q' of sample 63
sync           0, 1    32 history chips of phase 0, oldest first, chip
                       ``h`` at bits ``[4h+3:4h]`` of word ``h/16``
sync           2, 3    32 history chips of phase 1, as words 0 and 1
sync           4       decision state (section 5)
=============  ======  ======================================================

Unused bits and words are written as zero.

6.2 Context-valid flops
-----------------------

A context-valid flop per channel is cleared by the core reset, by a
rising channel enable and by an overrun. A visit whose bit is clear does
not read the banks and starts from the defaults. The save at the end of a
visit sets the bit, unless the visit was marked stale. A visit is marked
stale when its channel's enable changes (rises or falls) while it is in
progress, or when its channel overruns. A stale visit sends no beat.

6.3 Overrun
-----------

When a channel completes a half while its previous visit is still queued
or in progress, the channel overruns. The overrun is counted, an abort
beat is sent if the channel is in a frame, the context-valid bit is
cleared, a visit in progress is marked stale, and no second visit is
queued. A queued visit that has not started reads the newest half.

A channel whose enable falls while its visit is queued, not yet started,
leaves the queue. Its entry is cancelled and dropped when it reaches the
head of its pipe's queue, whatever the enable is by then, so the half is
neither visited nor counted in ``WINDOWS``. A half that the channel
completes, enabled again, while the cancelled entry still waits is
queued in that entry's place and is no overrun. Each channel therefore
holds at most one entry, and a queue of 16 entries never overflows. A
fall while the visit is in progress marks the visit stale instead
(section 6.2).

7. Throughput and Latency
=========================

A visit carries 64 windows. A pipe serves 16 channels in the 3,840 cycles
(32 us) before a half is rewritten, so a visit may take 240 cycles. With
four lanes the two pipes receive two lanes each on average, or 0.4
windows a cycle, and the 64 windows take 160 cycles. The context load,
history reload and the first window's fill overlap the previous visit's
last windows through the ping-pong slots.

The decision latency budget, from the last chip written to the state
update, is one cycle to dispatch, five reads, one for the last partial
sum, one to the decision unit, two for the argmax and one for the state
update: 11 cycles against the limit of 12.

8. Clocks, Resets and Modes
===========================

See the interface document for the port-level rules. The core reset
``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer. The fabric reset ``hresetn`` resets the AHB slave directly.

========  ============  ==============  ==========================
Clock     Functional    Scan shift      Setup / hold uncertainty
========  ============  ==============  ==========================
``clk``   8.333 ns      50 ns           250 / 50 ps
``hclk``  20 ns         50 ns           600 / 50 ps
========  ============  ==============  ==========================

The sign-off modes are ``func`` and ``shift``. In ``shift``,
``test_mode`` and ``scan_en`` are 1, both clocks run at 50 ns, the resets
are held inactive, the clock gates are forced on and the reset
synchronizer passes the raw pin through. The assertions of the crossings
are off in ``shift`` and in the two cycles after it, whose sampled values
still come from shift.

9. Floorplan
============

9.1 Outline
-----------

The starting utilization is the standard-cell area of the synthesized
netlist, with every flop counted as its scan equivalent, plus the macro
area, over the core area. The outline was computed from the netlist of
the frozen RTL at 56% and an aspect ratio of 1.4:1 (run record
``runs/009_signoff_timing_loop.rst``), and the chip reserves exactly that
rectangle for the block. Die and core are therefore fixed figures of the
floorplan settings, and no netlist change or ECO moves them.

The floorplan script reports the starting utilization of each new
netlist in the fixed core. The floorplan check fails when it leaves 56%
by more than 1.0 percentage point, that is outside 55.0% to 57.0%. One
point is 22,277 um2, about 3% of the standard-cell area with scan. A
change of that size is a change of plan that needs a new outline, while
RTL fixes after the freeze stay well inside it. The check is shown to
fail on the netlist with 800 flops added (58.3%).
The outline and the starting utilization of the netlist of the frozen
RTL have the following figures.

=============================  ================================
Item                           Value
=============================  ================================
Standard cells (synthesis)     651,711 um2
Scan allowance                 90,677 um2 (14.5 um2 a flop)
Macros                         505,241 um2
Core                           1,764.48 x 1,262.52 um
Die                            1,792.32 x 1,285.20 um
Starting utilization           56.01%
=============================  ================================

9.2 Macros
----------

Every SRAM has its pins on one long edge, and each is placed against a
core edge with that edge facing the logic.

=====================  ===========================  ===========  =========
Macro                  Place                        Orientation  Pins face
=====================  ===========================  ===========  =========
``u_sbuf0``            west edge, bottom            MX           up
``u_sbuf1``            west edge, above u_sbuf0     R0           down
``u_sbuf2``            west edge, below u_sbuf3     MX           up
``u_sbuf3``            west edge, top               R0           down
``u_ctx_carrier``      south edge, east of buffers  MX           up
``u_ctx_sync``         north edge, east of buffers  R0           down
=====================  ===========================  ===========  =========

The two buffers of a pair face each other across an 80 um pin channel,
which stays open to placement so that the capture flops and the write
drivers stand at the pins. The west column is four buffers of 191.34 um
and two channels of 80 um, 925.36 um in all, which leaves a gap of
337 um between the pairs for the sample writer and the stream pins.

9.3 Pins
--------

The sample stream enters on the west edge in the gap between the buffer
pairs, the symbol stream leaves on the east edge, the AHB-Lite port with
``hclk`` and ``hresetn`` is on the north edge east of ``u_ctx_sync``, and
the scan, ``test_mode``, ``clk`` and ``rst_n`` pins are on the south edge
east of ``u_ctx_carrier``. Signal pins are on Metal2 and Metal3.

9.4 Placement of the units
--------------------------

The placed standard cells of the routed layout, coloured by unit, are
shown in the following figure. Repair buffers and top-level cells take
the colour of the unit whose cells share their nets.

.. figure:: bintan_units.png

   Standard cells of the routed layout by unit

The data flow west to east as the floorplan intends. The sample writer
stands in the gap between the two buffer pairs, beside the sample stream
pins, and the capture flops of the sample buffers line both pin
channels. Despreader pipe 1 follows directly east of the writer, and
pipe 0 lies in the south-west above the carrier bank, with a part of
pipe 1 between its halves. The register file fills the centre of the
western logic, between the pipes and the correlator lanes, which lie
east of it. The decision unit takes the east of the block beside the
symbol stream pins, with a smaller part in the north next to the window
dispatcher. The context scheduler lies along the pin face of the carrier
bank and, north-east of the lanes, between the two parts of the decision
unit, and the AHB registers and crossings sit in the north-east under
the AHB-Lite pins.

10. Power Grid
==============

Metal1 carries the cell rails. Metal5 straps of 2.2 um on a 37.8 um
pitch run horizontally and TopMetal1 straps of 5.0 um on a 75 um pitch
run vertically. Over each SRAM, Metal5 straps of 2.2 um on a 20 um pitch
cross the macro's Metal4 supply pins. TopMetal2 belongs to the chip and
no signal uses a layer above Metal5. The static drop limit is 3% of the
supply on each rail. For the drop analysis each net is fed where the
chip's TopMetal2 straps, taken as 10 um wide on a 150 um pitch, cross
the block's TopMetal1 straps (``signoff/bintan_sources.toml``, written by
``flow/ir_sources.tcl``). The chip owner's own drop above the block adds
to this figure.

11. Test
========

Every flop is a scan flop, in eight chains of nearly equal length,
stitched by location after global placement. From release 2.3 the
spare flops are the exception and stay off the chains (section 17.5).
The flops of ``hclk`` form
one segment of chain 7, entered and left through lockup latches
(``sg13g2_dllrq_1``), so that every chain starts and ends on ``clk``. No
chain ends on a synchronizer's first stage. The 40 word clock gates of
the register file are ``sg13g2_slgcp_1``, with the test enable driven by
``scan_en``. ``scan_en`` has its own buffer tree. In ``shift``,
``test_mode`` makes the reset synchronizer pass ``rst_n`` through.

12. Verification
================

12.1 Benches
------------

The reference model (``model/bintan_model.py``) follows sections 3 to 6
bit for bit and generates the stimulus and the expected beats of every
bench run (``model/gen_cases.py``, into ``tests/cases/``). The top-level
testbench (``tb/bintan_tb.sv``) compares every channel's beats in order
with the model. Unit benches cover the register file (every write port
against every read port in consecutive cycles) and the dispatcher at its
limit. The project's own scripts cover the scan shift through every
chain, a four-state reset simulation, the starting utilization and the
register file's placed area and longest read-port net. Everything else is
judged by the sign-off command.

A run of the testbench takes one case or a comma-separated list of cases
(``+test=enables,stale_visit``). Every case starts from both resets with
the two clocks in their phase of time 0, so it keeps its cycle timing
wherever it stands in a list. The cases ``latch_window``, ``stale_visit``
and ``dropped_visit`` place a configuration snapshot or an enable edge on
a chosen cycle of one visit. Their offsets were measured on the scheduler
in simulation and must be measured again after any change to its timing.

Release 1.1 keeps its model, case generator and testbench as patches in
``eco/``, applied to a copy in ``build/bintan_eco/src/`` whose cases are
written again by the patched generator. Its run ``offsets`` also takes
the case ``frequency_loop``: full-scale frames from seeds that lose the
frame on 1.0, frames with the samples a quarter chip from the chip
boundary, a dead frame (PHR of 15 bytes, two sent, then the next frame)
and two clipped channels that reach the top of the power range. The
generator fails any frame whose channel ends more than 20 kHz off its
carrier. ``make eco-cases-1.0`` writes the same cases with the 1.0
model, whose frame check must fail every directed frame, and runs the
1.0 RTL on them, which must equal that model.

12.2 Mutation check
-------------------

The mutants in the following table change no port in any reachable
state, so no bench can catch them. Each was judged from the RTL.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Place
     - Change
     - Why no port sees it
   * - ``decision_unit``, ``next_count`` of pipe 1, case item ``PHR_LO``
     - bit 2 of ``mode`` stuck at 0 in the compare
     - The item then also matches code 7. ``mode`` is only set to a state
       constant or loaded from a saved state word, which holds one of the
       six codes 0 to 5, so codes 6 and 7 never occur.
   * - ``context_scheduler``, ``sync_word``
     - bit 1 of the constant 4 inverted
     - The state read and the state save of a visit take the same arm of
       the address multiplexer, so the decision state moves to word 6 of
       the channel, which nothing else uses, and reads back unchanged.
   * - ``window_dispatch``, ``done_pulse`` of pipe 1
     - inverted
     - ``windows_done`` only sets ``windows_seen`` in the decision unit,
       and a visit ends when its 64th window result has been processed.
       A result follows its read by a fixed latency, so ``windows_seen``
       is set three cycles before that count completes and never decides
       the end of a visit.
   * - ``context_scheduler``, entries of the visit queues
     - never reset
     - An entry is read only while the queue count covers it, after its
       push has written it, so its value after reset is never used. The
       reset stays, because every flop of the kit has a reset pin, and an
       entry without it would take a tie cell instead.
   * - ``context_scheduler``, entry write of the pipe 1 queue
     - write enable stuck at 1
     - A write without a push lands in the free slot at the tail, which
       is a counted entry only when the queue holds 16. A channel in a
       visit is pending and cannot be queued, so 16 entries need an idle
       pipe whose loads the job engine refuses while all 16 channels
       complete a half (56 cycles). The other pipe's jobs hold the engine
       for a load, a save and a state read in a row at most (28 cycles).
       A write between completions would also carry code 0, which is
       channel 1 at the head of the queue.

13. RTL Freeze
==============

The RTL was frozen at commit ``85e1150`` (run 006). The timing-loop fix
of design review DR-18 changed the decision unit after the freeze, and
the RTL is frozen again at commit ``f0f1e3b`` with the figures below,
from the whole sign-off of run 014. The removal of the visit-queue
reset, tried in run 012, was reverted. After the freeze an RTL change
needs a reason from a report, a review finding or a failing test, and
goes through the same review.

=============================  ================================
Item                           Frozen value
=============================  ================================
``NUM_LANES``                  4
Synthesized cells              42,431
Die                            1,792.32 x 1,285.20 um
Core                           1,764.48 x 1,262.52 um
Starting utilization           56.0%
=============================  ================================

Release 1.1 is an exception to the freeze, made for run 013, which
found frames lost inside the specified range at high amplitude and a
settled frequency error at quarter-chip sample timing. Its RTL change
(the frequency discriminator of sections 3.6 and 4.1, the default
``FREQ_GAIN`` and the version in ``ID``) stands as patches in ``eco/`` on
the frozen RTL, which ``make`` applies to a copy, and is laid out as an
ECO of the routed 1.0 database that keeps the outline, the pins and the
placement of every unchanged cell (runs 017 and 018). The frozen RTL and
scripts stay as they are, so ``make`` still rebuilds the 1.0 database.

The block is flat, so its sign-off timing is already flat timing: every
path from port to port and register to register is timed in one
netlist with one set of parasitics.

14. Release 2.0: Compact Outline
================================

14.1 Derivative
---------------

Release 2.0 is the function of release 1.1 in a smaller outline, for the
concentrator's cost-reduced spin. Its RTL is 1.1's, the frozen sources
with the patches in ``eco/`` applied to a copy by ``make``, and ``ID``
keeps 0x42530101, since the function and its errata are 1.1's. The
bench that judges it is 1.1's as it stands. Ports, SRAMs, clocks,
modes, scan, the power grid and every limit of 1.0 stay; only the
outline changes. 2.0 is a new implementation, not an ECO: a fresh
synthesis of that RTL with 1.0's synthesis script and constraints,
then every layout stage from floorplan to the scripted ECO stage, fill
and GDS, in ``build/bintan_compact``.

The outline target is 2.0's own, for the derivative alone (design
review DR-C3): at most 1,900,000 um2 of die, an aspect ratio of 1.4:1,
and 70% starting utilization within one percentage point, by the
definition of section 9.1 and as measured by the floorplan check with
2.0's settings (``compact/flow/settings.tcl``). Requirement 11 and the
exit criteria fix 56%, and 1.0 and 1.1 remain the block at 56% that
they ask for; sections 9 and 13 stay theirs. The die-area goal is in
the limits of 2.0's sign-off configuration.

14.2 Outline
------------

The outline is derived from the first synthesis of the 1.1 sources with
1.0's synthesis settings (run 021), in place of the plan's estimates.
At 70% the core is 1,812,300 um2, 1,592.9 x 1,137.8 um at 1.4:1. Rows
are 3.78 um high and sites 0.48 um wide, so the core is 301 rows high
and the die takes 1.0's margins of 11.34 um at the south and north
edges. The west margin is 15.36 um, 1.44 um more than 1.0's, so that
the east edge of the buffer column falls on the 7.2 um grid of the
global router (section 14.3); the east margin is 1.0's 13.92 um.

=============================  ================================
Item                           Value
=============================  ================================
Standard cells (synthesis)     670,121 um2 (43,718 cells)
Scan allowance                 93,246 um2 (6,424 flops)
Macros                         505,241 um2
Core                           1,591.20 x 1,137.78 um
                               (1,810,436 um2)
Die                            1,620.48 x 1,160.46 um
                               (1,880,502 um2, 18.4% less than
                               1.0's 2,303,490 um2)
Die aspect ratio               1.396
Starting utilization           70.07%
=============================  ================================

One percentage point is 18,104 um2, about 2.4% of the standard-cell
area with scan. The floorplan check of 2.0 fails outside 69.0% to
71.0%, and it is shown to fail on the netlist with 800 flops added
(``make compact-check-outline-bad``).

14.3 Floorplan
--------------

The data flow of the block is the same as 1.0's, so its arrangement
stays: samples enter on the west edge and are written into the four
sample buffers; the two despreader pipes read them and write the
register file; the correlator lanes read the register file, east of it,
and the decision unit sends symbols out on the east edge; the context
scheduler loads and saves each visit through the two context banks. The
flow's floorplan script sets every macro and pin group against the
core's edges and the macros already placed, not at fixed coordinates,
and runs unchanged on 2.0's core. The positions that follow from the
compact outline are given in the following table (lower left corners).

=====================  =====================  ===========  =========
Macro                  Lower left (um)        Orientation  Pins face
=====================  =====================  ===========  =========
``u_sbuf0``            15.36, 11.34           MX           up
``u_sbuf1``            15.36, 282.68          R0           down
``u_sbuf2``            15.36, 686.44          MX           up
``u_sbuf3``            15.36, 957.78          R0           down
``u_ctx_carrier``      434.00, 11.34          MX           up
``u_ctx_sync``         434.00, 1,030.34       R0           down
=====================  =====================  ===========  =========

The west column is 925.36 um of buffers and pin channels in a core of
1,137.78 um, which leaves a gap of 212.4 um between the pairs (337 um in
1.0) for the sample writer and the stream pins. East of the context
banks a strip of 388.1 um (577 um in 1.0) holds the decision unit with
the symbol pins on the east edge, the AHB registers under the AHB-Lite
pins on the north edge, and the clock, reset and test pins on the south
edge.

Two points of the compact outline were found at its first global routes
(run 021). The sample writer drives one write-data bus into all four
buffers, whose pins face the two pin channels, and Metal2 and Metal4,
the vertical layers, do not cross an SRAM, so that bus runs along the
east edge of the buffer column. With the column's edge 5.76 um into a
7.2 um gcell of the global router, that gcell kept four vertical tracks,
and it overflowed at the upper channel's mouth. The column's east edge
therefore lies on the router's grid (432.00 um), and the gcell beside it
keeps its full capacity. A region that held the sample writer between
the pairs was tried as well: the router then took the bus round the
west end of the channels, in the die margin, and overflowed there, so
the writer is left to the placer, which puts it between the pairs with
despreader pipe 1, as the following figure of the routed layout shows
(colours as in section 9.4).

.. figure:: bintan_compact_units.png

   Standard cells of 2.0's routed layout by unit

14.4 Placement budget
---------------------

The register file routed clean at 1.0 only at a target density of 0.62
with one site of padding on its read logic (run 011), and its levers
are spent: the rail vias already have two cuts, and the Metal5 grid over
the SRAMs does not reach it (design review DR-C1). In 2.0 the rest of
the core is placed at a target density of 0.67, and the register file's
combinational cells carry three sites of padding on their right, which
holds its local cell density at 1.0's: 0.556 after placement against
1.0's 0.573, and 0.614 in the final layout against 1.1's 0.640 (mean
cell density of the 30 um windows whose cells are mostly the register
file's, ``make compact-area``). With two sites, the register file was
the tightest area of the first global route, with one overflowing edge.

14.5 Pins
---------

Pins keep their names, edges, layers and order, spread over the edges
of the new outline by the same rules as 1.0's: the stream input between
the buffer pairs with 20 um kept from each, the symbol stream over the
middle half of the east edge, the AHB-Lite port and the clock, reset
and test pins east of the context banks with 20 um kept from the banks
and the core's east edge. The AHB-Lite pins stand on a pitch of about
3.8 um, against 5.8 um in 1.0. The pin table with positions is in the
Integration Notes, section 10.1.

14.6 Power grid and drop
------------------------

The grid keeps 1.0's layers, widths, pitches and two-cut rail vias
(section 10). The drop analysis takes the chip's TopMetal2 straps on
2.0's outline, written from 2.0's grid into
``signoff/bintan_compact_sources.toml``; 1.0's feed points stay in
``signoff/bintan_sources.toml``. The static drop limit stays 3%; the block's own drop is 0.192%
(2.30 mV), against 0.138% in 1.0 (run 022).

14.7 Clock tree
---------------

The trees are built whole by the flow's tree stage, with 1.0's buffers,
cluster size and distance, the SRAMs hung on nearby leaves of the
``clk`` tree after the build. The builder groups cells by distance, and
in the compact outline it drove a leaf buffer in the gap between the
buffer pairs from inside a pin channel, a wire of 1,136 um round the
SRAM. 2.0's tree stage (``compact/flow/cts.tcl``) therefore moves every
tree buffer whose driver stands across an SRAM from it to the nearest
driver of the same level on its side, and repairs timing again (run
021). The figures of the signed-off layout are given in the following
table beside 1.0's and 1.1's (run 022, slow corner; insertion delay is
the mean arrival at the registers; the same in ``func`` and ``shift``
but where stated).

==============================  ===========  ======================  ========
Figure (ns)                     1.0          1.1                     2.0
==============================  ===========  ======================  ========
Insertion delay ``clk``         2.558        2.582                   2.424
Insertion delay ``hclk``        0.672        0.672                   0.682
Clock skew                      0.226        0.990                   0.333
Port-register skew ``clk``      0.148        0.143, 0.847 in shift   0.234
Port-register skew ``hclk``     0.007        0.007                   0.006
==============================  ===========  ======================  ========

The skew stays above 1.0's: the latest registers are the sample
writer's, in a gap between the buffer pairs that is 212 um high against
337 um in 1.0 and that the tree reaches only round the SRAMs.

14.8 Reset removal
------------------

1.0 signs off its scripted ECO stage's database, whose two delay cells
in front of the reset synchronizer's reset pins close ``rst_n`` removal
in ``shift`` at the fast corner (design review DR-C2). 2.0's flow ends
with the same stage, and 2.0's layout constraints
(``compact/constraints/bintan_compact_flow.sdc``) time that removal as
the ``shift`` constraints do: ``rst_n`` launched at the mean clock
arrival of the registers and no hold exception from it. A first form
that kept the ideal clock edge made hold repair delay the whole reset
tree by the clock insertion, which left 0.08 ns of the one-period bound
on ``rst_n`` (run 021).

14.9 Figures for verification
-----------------------------

2.0 is judged by 1.1's bench and its figures: 64 windows per
microsecond and no overrun in the workload run, the coverage and
mutation figures of section 12. The project's own checks run on 2.0's
layout and RTL: scan shift through all eight chains (803 flops each),
four-state reset of RTL and netlist, decision latency of at most 12
cycles, register-file metrics, the floorplan check at 70% within one
point with 2.0's settings, the plain SDC read back, the abstract
against the layout, and the views against flat timing. No timing
exception is added; the register-file read paths close without one.

14.10 Builds of 1.0 and 1.1
---------------------------

Release 1.1's ECO needs 1.0's database exactly, so every file that a 1.0
stage reads stays byte-identical (design review DR-C4). 2.0 runs the
stage scripts of ``flow/`` through ``compact/flow/stage.tcl``, which
reads 2.0's settings after the flow's own each time a stage has read
them, and has its own floorplan settings, layout constraints, feed
points, design description, build folder and committed views
(``compact/``). ``make check-inputs-1.0`` compares every input of a 1.0
stage with the SHA-256 that it had at 1.0's design commit ``ad978a9``
(``compact/inputs_1.0.sha256``), and fails on any difference, missing
file or new input.

15. Release 2.1: Clock Gating
=============================

15.1 Derivative
---------------

Release 2.1 is release 2.0 with its power cut by clock gating, for the
same cost-reduced spin. The function, ports, SRAMs, clocks, modes, scan
and every limit of 2.0 stay, and ``ID`` keeps 0x42530101, since the
function is 1.1's and 1.1's bench judges it as it stands. 2.1 is a
drop-in for 2.0: the same die (1,620.48 x 1,160.46 um), pin names,
layers and positions, and macro places, so the chip's floorplan does not
change. Its goal is at most 40.0 mW on the workload run at the typical
corner in ``func``, 83% of 2.0's 48.12 mW (run 022), in the limits of
its own sign-off configuration (``signoff/bintan_gated.toml``), which
also take the whole workload run as the power window.

The gating is written in the RTL, as one more patch
(``gated/04_clock_gating.patch``) that ``make`` applies to a copy after
1.1's three, so the frozen sources and the locked patches stay as they
are. 2.1 is a new implementation of the base layers, not an ECO: a fresh
synthesis of the gated RTL with 1.0's synthesis script and constraints,
then every layout stage to the scripted ECO stage, fill and GDS, in
``build/bintan_gated``.

15.2 Power of 2.0
-----------------

The breakdown below is taken from 2.0's signed-off layout and the
sign-off's own power run on the workload (``make gated-power-tables``).
Flops without a gate take more than half of the block's power, and the
leaf level of the clock tree most of the clock network's.

.. include:: bintan_gated_power_2.0.inc

15.3 Register groups
--------------------

A group is the set of registers that load together on one condition, and
its gate's enable is exactly that condition, so a register behind a gate
loads on every gated edge and needs no hold multiplexer. Each gate is a
``clock_gate`` wrapper (``sg13g2_slgcp_1``) whose test enable is
``scan_en``, so every gate is open in ``shift``. A gate's enable comes
from registers or shallow logic, is known after either reset, and the
registers behind a gate keep their asynchronous resets. Registers that
reset to one are held inverted behind a gate, since a two-state
simulation that starts in reset gives a gated register no clock edge
while the reset is low.

A gate is clocked on every edge, whether it is open or not. The net
saving of a group is therefore the power of its registers while the gate
is closed, less the gate's own power, with the per-register figures of
the table in section 15.2: a register clocked on every edge takes
6.51 uW with its share of the leaf buffers, one behind a closed gate
0.31 uW, and a gate 1.99 uW. A gate pays where

   n x (1 - s) x 6.20 uW > 1.99 uW

for ``n`` registers with load share ``s``. The load shares are measured
on the workload run of the gated RTL, with a watch on every gate that
counts its enabled cycles (``gated/tb/gate_activity.sv``,
``make gated-gating-table``). The writer's 7-bit channel counts, each
idle in 98% of cycles, pass the test with 31 uW each, and so do the
single gates of the decision unit's 16 beat entries. Registers that load
in most cycles (the lanes' read steps, the dispatcher's lane
assignments) and one-bit valids and pulses stay on the free clock.

.. include:: bintan_gated_gates.inc

15.4 Load conditions
--------------------

Registers that loaded on every cycle in 1.1 save nothing behind a gate
until they get a load condition. The following registers load only when
their value can be read, so every port and decision is as in 1.1.

===========================  ===============================  ==================================
Registers                    Load condition                   Why the function is unchanged
===========================  ===============================  ==================================
Sample buffer captures       registered read grant of the     the read data is selected only in
                             bank and half                    the cycle after that grant
Context bank captures        registered read request          as above, by the bank's ready flag
Lane current and previous    the lane's read steps            they are read only into the sums
words                                                         at the steps that follow a read
Decision unit lane results   a lane result for the pipe       read only behind the registered
(position and sums)                                           valid of the same result
Decision unit first and      the stage's input valid          read only behind that stage's
best stages                                                   valid
Writer request word          an accepted sample               bank and address are read only
                                                              with ``write_valid``, data and
                                                              mask only by a write
Despreader write port        a write or the cycle after it,   every field is zero outside a
fields                       to clear them                    write, as before
===========================  ===============================  ==================================

The writer's request word and the decision unit's beat fields now hold
their last value where 1.1 returned to zero, which no port shows.

15.5 Power budget
-----------------

The gating table gives a net saving of 24.86 mW, which takes 2.0's
48.12 mW to an estimate of 23.3 mW, 16.7 mW under the goal. The other
levers were judged from the same breakdown. The SRAMs draw 5.12 mW, all
but 0.16 mW of it on reads and writes that the function needs; their
idle read enable costs 0.32 pJ a cycle each, 0.23 mW for the six, and is
left as it is. Operands of idle lanes are held by the gated word and sum
registers, so the lanes' logic is quiet between windows. The leaf
buffers under a closed gate switch only when it opens, so their sizes
matter little once gated. The estimate was checked at the first gated
placement, before the rest of the flow, with the workload's activity on
the placed netlist and wires estimated from placement
(``make gated-power-estimate``): 14.7 mW placed, without a clock tree,
and 20.3 mW after the tree (run 025), against 22.91 mW at sign-off
(run 026).

15.6 Floorplan and drop-in
--------------------------

2.1 keeps 2.0's die, core, rows, macro places and orientations, pins,
keep-outs and layers: its settings (``gated/flow/settings.tcl``) repeat
2.0's die and core, and the flow's floorplan script, which sets macros
and pins against the core's edges, gives the positions of section 14.3.
Gating removes the hold multiplexer of each gated register and adds a
gate of 30.84 um2, so the gated netlist starts at 68.18% of the
core where 2.0's started at 70% (design review DR-G1). The die is fixed
by the chip, so 2.1's floorplan check records the starting utilization
without a window, holds the eight scan chains balanced within one flop,
and a second check (``scripts/check_dropin.py``) holds die, rows,
macros, pins, blockages, keep-outs and routing layers to 2.0's final
layout exactly, from an outline file written from 2.0's database
(``gated/outline_2.0.json``, ``make gated-outline-2.0``). Both run in CI
(``make gated-check-floorplan``), and the second is seen to fail on a
pin moved by 4.2 um (``make gated-check-floorplan-bad``). The hand-off
abstract is compared with 2.0's committed abstract: outline, and every
pin's direction, use, layer and shapes (``make gated-check-abstract``,
seen to fail on a moved pin). Each pin's antenna figures follow the
block's own routing and differ from 2.0's; they are listed in section
11 of the integration notes.

The placer's target density scales with the movable area, 713,527 um2
against 2.0's 768,609, from 0.67 to 0.62, so that the cells spread over
the same core as in 2.0. At 0.67 they drew together, the gap between the
buffer pairs filled with despreader pipe 1, and the global route
overflowed at the west end of the upper pin channel.

15.7 Clock tree
---------------

2.1 has its own tree stage (``gated/flow/cts.tcl``, design review
DR-G3), since the flow's stage, which 1.0 and 2.0 read, puts one
unbalanced buffer under every gate that the builder left unbuffered.
Before the build, every gate moves to the centre of the registers that
it clocks, so that the branch it heads is built where they are. The
builder then takes the gates as sinks of the tree and balances each
gated branch with the free registers (``-balance_levels``); a gate left
with no buffer under it stops the stage, so no buffer is put outside
the balanced tree. The SRAMs hang on the nearest leaf of the free clock
that drives no gate, as in 2.0. 2.0's stage moved two tree buffers to
drivers 704 and 450 um away, round an SRAM; 2.1's needs no such move,
and the tree sinks that stand across an SRAM from their driver are only
counted (eight, in the stage's report). The clock-gating checks at
every gate's enable are timed with the other paths, and no exception is
added. The figures of the signed-off layout are given in the following
table beside 2.0's (runs 022 and 026; slow corner, insertion delay the
mean arrival at the registers; the same in ``func`` and ``shift``).

==============================  ========  ========
Figure                          2.0       2.1
==============================  ========  ========
Clock gates                     40        217
Registers behind a gate         1,280     6,276
Insertion delay ``clk`` (ns)    2.424     2.379
Insertion delay ``hclk`` (ns)   0.682     1.160
Clock skew (ns)                 0.333     0.354
Port-register skew ``clk``      0.234     0.276
Port-register skew ``hclk``     0.006     0.023
Clock slew at registers (ps)    53.7      59.1
Hold buffers at the tree stage  396       472
Clock network power (mW)        11.29     6.35
==============================  ========  ========

The latest port registers are still the sample writer's, in the gap
between the buffer pairs, 0.276 ns after the mean; the gated branches of
the writer and of despreader pipe 1 cross the SRAMs to reach it. The
``hclk`` registers now stand behind gates, and the builder balances
their branches to the gates' depth, which adds 0.48 ns of insertion at
slow.

15.8 Routing
------------

The global router reports an overflow of three gcell edges in the die
margin at the west end of the upper pin channel (x 7.2 to 14.4 um,
y 856.8 to 878.4 um), one track each, and detailed routing ends with no
violation. The nets there run from despreader pipe 1 and the sample
writer in the gap between the buffer pairs up to the upper channel,
past the buffer column, whose SRAMs Metal2 and Metal4 do not cross.
2.0's margin there was at capacity with the same number of nets. The
congestion maps of the first and final global routes are in run 025,
which also states what the map counts that the router does not.

15.9 Figures for verification
-----------------------------

2.1 is judged by 1.1's bench as it stands and its figures: 64 windows
per microsecond and no overrun in the workload run, and the coverage and
mutation figures of section 12 on 2.1's RTL. The project's own checks
run on 2.1's layout and RTL (``make gated-own-checks``): the floorplan
and drop-in checks of section 15.6, scan shift through all eight chains
with every gate open, four-state reset of RTL and netlist with a watch
on every gate's clock and enable (``gated/tb/gate_state_watch.sv``),
decision latency of at most 12 cycles, register-file metrics, the plain
SDC read back, the abstract against the layout and against 2.0's, and
the views against flat timing.

The mutation check on 2.1's RTL catches 24 of the 30 mutants of its
'all' class, under the bar of 26, and 17 of 20 in control logic. Five of
the six survivors change no output of the block, so no test can catch
them, and the sixth is a miss of the bench:

======  ====================================  ========================================
Mutant  Change                                Why no output changes
======  ====================================  ========================================
6       status capture gate enabled while     observable: with the core reset
        the acknowledge is still high         asserted alone during a capture, the
                                              status registers load the cleared
                                              snapshot, where the Interface document
                                              says they hold the last one; the
                                              locked bench never does this
7       lane sums of lane 3 never reset       the sums are loaded at the first group
                                              of every window before they are read
17      scheduler queue 0 entries never       an entry is read only after a push has
        reset                                 written it
20      pipe 1's ``PHR_LO`` case also taken   mode code 7 is never reached
        for mode code 7 in the count logic
28      a history save's sync word index      the word is written and read back only
        bit inverted                          as a whole history (section 12.2)
31      scheduler job kind never reset        the kind is read only while a job is
                                              active, and every job loads it
======  ====================================  ========================================

The check's own proof that a mutant changes no output stops after 20 s
of CPU, which its patience setting does not extend, and left all six
undecided, so the class reads 80% and cannot reach 26 of 30 whatever
the bench. The item is listed in ``signoff/pending`` with a reason that
starts with 'tool:'. The project's own proofs stand in (``make
gated-mutant-proofs``, ``gated/formal/``): a miter of each mutant's unit
against the unit as written, on the same free inputs after both resets,
with an assertion on every output and every register that the edit does
not touch, proved by signal correspondence and property directed
reachability or by k-induction, each run once more on an observable
fault of the same unit, which must give a counterexample. The results
are given in the following table (run 027).

======  ====================  ================================================
Mutant  Result                Conditions
======  ====================  ================================================
6       counterexample        14 steps, reachable from the pins: ``rst_n``
                              alone during a status handshake
7       proved                none
17      proved                ``scan_en`` low; with every gate open the visit
                              record reads an entry never written
20      proved conditionally  the mode field of a loaded state word is at
                              most 5, which depends on the context banks
28      proved conditionally  the bank returns the last write and each
                              history read is answered once
31      proved                none
======  ====================  ================================================

The target therefore fails, and the item stays open. Mutant 6 is
caught by a bench of the project's own (``gated/tb/status_hold_tb.sv``,
``make gated-status-hold``), which checks the reset table's row for
``rst_n`` asserted alone by resetting the core just after a status
capture has been seen at the ports; it is an added bench of 2.1's
configuration, which the mutation check counts except at a release, and
the class then reads 25 of 30. Mutant 6 showed one more weakness, found by reasoning while its test
was written and then shown by a run: the status capture as written also
loads the cleared snapshot when the core reset falls within about two
``hclk`` cycles before a capture edge, so the status registers can read
zero after a core reset in 1.0 to 2.1, where the Interface document
says that they hold the last snapshot. The status-hold bench with
``+window`` (``make gated-status-window``) places core resets 1 to 47 ns
ahead of a capture edge and fails on the RTL, 18 of 24 resets leaving
``WINDOWS`` at zero (run 030); it is a listed miss, run by hand and not
in CI, and the defect is erratum 3 of the integration notes.

15.10 Builds of 1.0, 1.1 and 2.0
--------------------------------

Every input of a 1.0 or 2.0 stage stays byte-identical. 2.1 has its own
settings, floorplan-check settings, layout constraints, feed points,
tree stage, design description, build folder and committed views
(``gated/``), and runs the stage scripts of ``flow/`` through
``gated/flow/stage.tcl`` where it does not have its own.
``make check-inputs-2.0`` compares every input of a 2.0 stage with the
SHA-256 that it had at 2.0's design commit ``41a3f33``
(``gated/inputs_2.0.sha256``), and fails on any difference, missing
file or new input; ``make check-inputs-2.0-bad`` sees it fail on a
changed 2.0 input. Both run in CI with 1.0's.

16. Release 2.2: Snapshot Crossings Held Through a Reset
========================================================

16.1 Derivative
---------------

Release 2.2 is release 2.1 with erratum 3 fixed, for the same
cost-reduced spin. Its function, ports, SRAMs, clocks, modes, scan,
outline and every limit of 2.1 stay, the power goal of 40.0 mW included,
and ``ID`` becomes 0x42530102, since firmware tells the errata apart by
the low byte. 2.2 is a functional ECO of 2.1's routed database, as 1.1
was of 1.0's: 2.1's sources and scripts stay as they are, and the change
is one more patch (``gated_eco/05_snapshot_hold.patch``) that ``make``
applies to a copy of 2.1's sources in ``build/bintan_gated_eco``. The
patch also changes the locked bench's copy as 1.1's version patch did:
its expected ``ID`` and the two lines that name the folder of its cases,
since the patched model writes the cases again and its smoke case reads
``ID`` too. No other line of the bench copy changes (design review
DR-S3).

16.2 Fault and cause
--------------------

Both configuration and status cross between ``clk`` and ``hclk`` as a
snapshot register held under a four-phase request and acknowledge. The
source side loads its snapshot at the edge that raises its request, the
destination side samples the request through a two-flop synchronizer,
and it captures the snapshot one cycle after the second stage has seen
the request, that is two cycles of its own clock after the first-stage
sample. The snapshot is held until the acknowledge has returned and
fallen again.

In 1.0 to 2.1 each snapshot is reset by the reset of its own side.
``rst_n`` clears the status snapshot, and a capture whose request has
already reached the first stage of the ``hclk`` synchronizer still
follows about two ``hclk`` cycles later, so a core reset in that window
loads zeros into the status registers, where the Interface document's
reset table says that they hold the last snapshot (erratum 3). The same
clear changes qualified data asynchronously to the capturing clock, so a
capture near it can also take a mix of old and cleared bits. The
configuration crossing has the mirror structure: ``hresetn`` sets its
snapshot to the reset configuration, and a capture already in flight on
``clk`` loads that configuration while the bus reset is still asserted,
where the core should keep its last configuration until the next
snapshot. Whether that case shows at the ports is given in section 16.7.

16.3 Rule and fix
-----------------

The reset of a crossing's source side never changes the qualified data
while the other side may capture it. 2.2 keeps this rule in its simplest
form: neither snapshot register has a reset. Each loads at the edge that
raises its request, and the other side captures only after it has seen
that request, so no unknown value is captured, and after either reset
the first new snapshot replaces the held one. The request, acknowledge
and synchronizer flops keep their resets, so each handshake still starts
from a known state.

After a core reset the status request side also waits for its settle
chain: ``core_ready`` and three flops behind it, all reset by ``rst_n``.
The first status request after the release, and with it the first
reload, comes only once the last stage is high, at the fifth ``clk``
edge after the synchronizer's release rather than the third. By then the
acknowledge synchronizer has sampled any acknowledge that ``hclk`` gives
to a request sampled before the reset (section 16.4), so a stale
acknowledge can no longer end the next request early. The configuration
side needs no such chain, since ``hresetn`` is longer than the whole
handshake on ``clk``.

The load condition of each snapshot stays false throughout its own
side's reset. The status snapshot loads when ``request`` and the
synchronized acknowledge are both low, and the configuration snapshot
when an update is pending and the same two are low. In both crossings
the acknowledge synchronizer comes out of reset high, as in 1.0, so no
load happens during the reset, and none after it until the far side's
acknowledge has been seen low. A long reset of the source side with an
update due therefore leaves the snapshot as it was.

16.4 Reset widths and the capture window
----------------------------------------

The Interface document gives each reset a minimum assertion of two
cycles of its own clock: 16.7 ns for ``rst_n`` and 40 ns for
``hresetn``. From these widths each crossing's first reload after a reset
of its source side comes later than the last capture that a request seen
before the reset can cause. The figures are given in the following
table, with ``t = 0`` at the far side's first-stage sample of the
request and the reset asserted at ``t = 0`` or later.

==============================  ==========================  ==========================
Step                            Status (``rst_n``)          Configuration (``hresetn``)
==============================  ==========================  ==========================
Capture of the sampled request  two ``hclk`` edges, 40 ns   two ``clk`` edges, 16.7 ns
Reset asserted                  at least 16.7 ns            at least 40 ns
Reset released on the source    two ``clk`` edges, the      synchronous to ``hclk``
side                            first at once, 8.3 ns
Acknowledge synchronizer low    two ``clk`` edges, 16.7 ns  two ``hclk`` edges, 40 ns
Settle chain high               four ``clk`` edges, 33 ns   none
First reload                    next ``clk`` edge           next ``hclk`` edge
First reload, earliest          66.7 ns                     100 ns
==============================  ==========================  ==========================

In both crossings the earliest reload comes after the capture, so the
captured snapshot is the one loaded before the reset. Without the settle
chain, a shorter reset than the minimum can let the status snapshot
reload before the capture (an ``rst_n`` of 1 ns at ``t = 1 ns`` gives a
reload from about 35 ns), and the capture then takes a mix of old and
new bits. With the chain the same reset gives a reload from about 52 ns,
after the capture, so 2.2's status crossing held through every 1 ns core
reset of the bench; that is a margin, not a rule of the Interface
document, and bus resets shorter than 40 ns were not tried.

The table is at 50 MHz. After a core reset of the minimum width, the
first status request is raised at least 66.7 ns after ``hclk``'s
first-stage sample of a request in flight, and that request's capture
comes two ``hclk`` periods after the sample, so a reload can meet the
capture once the period exceeds 33.3 ns. The project's rate bench
(``errata/tb/hclk_rate_tb.sv``) runs the reset synchronizer and the
status crossing of 2.5 alone, steps such resets over two ``hclk``
periods after the first-stage sample in 0.25 ns, and counts the
captures that take a changing snapshot. No capture did at 20 to 34 ns,
and 3 of 280 offsets failed at 35 ns and 22 of 320 at 40 ns, each with
20 such captures in the 40 ``hclk`` cycles after its reset, so the
handshake stayed out of step until the next reset (run 055, the same
on 2.4's RTL). ``make errata-hclk-rate`` requires none at 20 and
30 ns, and ``make errata-hclk-rate-bad`` some at 40 ns. The sign-off and
the proofs run ``hclk`` at 50 MHz only.

An RTL assertion in each crossing (``snapshot_held``) checks in every
simulation of the RTL that the snapshot at a capture edge equals its
value at the two edges before it, that is from the far side's
first-stage sample of the request to its capture.

The derivation above covers the first capture after a reset. The
second needs the settle chain. The release of a core reset of minimum
width can come before ``hclk`` has acknowledged a request that it
sampled just before the reset: the acknowledge rises at the capture, at
most 40 ns after the sample, and the synchronizer's release can come
25 ns after it. Without the chain, as at 2.2's first release commit
``13d2b40``, the request side read the acknowledge synchronizer at the
first edge after the release, could see the low acknowledge of before
the capture, and raised its next request at the third edge; the stale
acknowledge then ended that request within one ``clk`` cycle, the
snapshot reloaded while ``hclk`` still saw the short request, and
``snapshot_held`` failed. With the chain, the first request is raised at
the fifth edge after the release and reads the synchronizer's sample of
the third, at least 50 ns after the far side's first-stage sample, when
any such acknowledge has already risen; the request then waits for it to
fall. The project's formal model of the status crossing at the two
clocks' fixed rates and the minimum reset widths (``make
gated-eco-handshake-proof``, run 037) proves ``snapshot_held`` on 2.2's
RTL and finds the failing sequence on a copy without the chain. The
snapshot-hold bench's ``slip`` case shows it in simulation (section
16.7).

16.5 Reset crossings
--------------------

Every register that one reset clears and the other clock domain reads is
given in the following table, with the outcome when that reset is
asserted alone during a handshake and the bench case that shows it.

.. list-table::
   :header-rows: 1
   :widths: 28 12 42 18

   * - Register
     - Reset
     - Outcome of that reset alone
     - Bench case
   * - ``u_cdc_status.snapshot``
     - none
     - Held, so a capture in flight takes the last snapshot. The next load follows the first handshake after the release.
     - ``window``, ``width``, ``long``
   * - ``u_cdc_status.request``
     - ``rst_n``
     - Falls, so ``hclk`` sees it fall two edges later and the handshake ends. A capture of a request already sampled still follows.
     - ``after``, ``long``
   * - ``u_cdc_status.core_ready``
     - ``rst_n``
     - ``core_ready`` reads 0 after the synchronizer delay.
     - ``after``
   * - ``u_cdc_status.settle``
     - ``rst_n``
     - Read by ``clk`` alone: the first request after the release waits four ``clk`` edges, so an acknowledge of a request sampled before the reset is seen before it.
     - ``slip``
   * - ``u_cdc_status.acknowledge_h``
     - ``hresetn``
     - Falls, so the core sees the acknowledge fall and raises a new request. The status registers reset with the bus.
     - ``width``
   * - ``u_cdc_config.snapshot``
     - none
     - Held, so a capture in flight takes the last configuration written.
     - ``config``, ``width``, ``long``
   * - ``u_cdc_config.request``
     - ``hresetn``
     - Falls, so ``clk`` sees it fall and the handshake ends. A capture of a request already sampled still follows.
     - ``config``
   * - ``u_cdc_config.acknowledge_c``
     - ``rst_n``
     - Falls, and the core configuration returns to its reset values with the core. The bus side sends a full snapshot once ``core_ready`` rises.
     - ``after``

The synchronizer stages of each crossing are reset by the reset of their
own clock's side and read only by it.

16.6 ECO
--------

The ECO runs on a copy of 2.1's final routed database, the one that
``make`` rebuilds for 2.1, in three stages with a database each
(``gated_eco/flow/``): the edits and the places of the new cells, the
incremental route, and fill with the netlists, extraction and reports.
The edits are found from the netlists by
``gated_eco/scripts/eco_edits.py``. The registers that the 2.2 netlist
has without a reset are looked up in 2.1's netlist by name, and the bits
of the bus read that change with ``ID`` are located by evaluating 2.1's
read logic at every address. The script stops unless the edited logic
reads the new ``ID`` at address 0 and the old values everywhere else.
The settle registers of the 2.2 netlist must form one chain behind
``core_ready``, and 2.1 must lack them; 2.1's request must take the
complemented acknowledge as its next state and its snapshot gate
NOR(request, acknowledge) as its enable, or the script stops.

Every flop of the kit has a reset pin, so the 176 snapshot registers
(112 of status and 64 of configuration; the 12 constant bits of the
configuration have no register) keep their cells, and their reset pins
are tied high. 2.1's base has no spare tie cell, so tie cells are added:
one for each of the 49 reset nets that the registers leave, placed at
the centre of its group, with at most eight pins each. Ten configuration
bits have a reset value of 1, which 2.1 holds complemented on the kit's
reset-to-0 flop, with the logic around them reading them so. Without a
reset they must hold the true value, as in the 2.2 netlist, so each gets
an inverter at ``D`` and one ahead of the logic that its ``Q`` feeds,
while the scan path keeps ``Q`` itself. ``ID`` changes two bits of the
bus read: bit 0 loses the OR term of the address-0 decode, whose pin is
tied low by a new tie cell, and bit 1 gets that decode ORed into its
term ahead of the read qualifier by a new OR gate. The settle chain's
three flops are the kit's reset flop without scan, named as in the 2.2
netlist and placed beside ``core_ready`` on its clock tree leaf (four
sinks before, seven after, within the fanout limit of eight) and its
reset net. Its last stage is ANDed into the request's next state through
OR(request, settled), and into the snapshot gate's enable. The new flops
are not on a scan chain, so their stuck-at faults are not tested by
scan. Two reset buffers that drove only snapshot registers are left
without a load and removed.

The cells added and removed are given in the following table.

======================================  =====  ===============================
Cells                                   Count  Why
======================================  =====  ===============================
``sg13g2_tiehi``                        49     reset pins of the snapshot
                                               registers tied high
``sg13g2_inv_1``                        20     complemented configuration
                                               bits turned true
``sg13g2_tielo``                        1      ``ID`` bit 0 term removed
``sg13g2_or2_1``                        1      ``ID`` bit 1 term added
``sg13g2_dfrbpq_1``                     3      settle chain of the status
                                               request
``sg13g2_or2_1``, ``sg13g2_and2_1``     3      settled into the request's
                                               next state and the snapshot
                                               gate's enable
``sg13g2_buf_1``, ``sg13g2_buf_2``      -2     reset buffers left without a
                                               load
======================================  =====  ===============================

Every other cell of 2.1 keeps its place and size, and no clock tree
cell is added, moved or resized. The new cells take free sites, so the
base layers change by these 77 cells and the fill cells around them. The
routes of 152 nets, the clock leaf of the settle chain included, are
redone by the incremental global route and the detailed router, which
end with no overflow and no violation. The sign-off's ``frozen`` check
holds the outline, pins, pin order, placement and clock tree to 2.1's
final layout, with the two removed buffers and the three added sinks
listed, and its goals
bound the cells added, removed, moved and resized, the nets rerouted,
and setup and hold to 2.1's figures. No timing exception is added.

16.7 Figures for verification
-----------------------------

2.2 is judged by the locked bench, whose copy expects ``ID`` 0x42530102
(design review DR-S3), and its figures: 64 windows per microsecond and
no overrun in the workload run, and the coverage and mutation figures of
section 12 on 2.2's RTL. The snapshot-hold bench
(``gated_eco/tb/snapshot_hold_tb.sv``) is an added bench of 2.2's
configuration, so it counts for coverage and mutants except at a
release. Its six cases are given in the following table, each with its
result on 2.2 (run 037) and on the RTL of 1.0, 1.1 and 2.1 (run 031;
the ``slip`` case on 2.1 in run 038, where the other four failing cases
gave run 031's counts again).

==========  ============================================  ===========  ===============
Case        Stimulus                                      2.2          1.0 to 2.1
==========  ============================================  ===========  ===============
``after``   core reset 1 to 15 ns after a status capture  12 of 12     12 of 12
``window``  core reset 1 to 47 ns ahead of a predicted    24 of 24     9 of 24
            status capture edge
``width``   core resets of 16.7 to 100 ns and bus         40 of 40,    15 of 40,
            resets of 40 to 400 ns across the other       16 of 16     0 of 16
            clock's phase
``long``    core and bus resets of 2 us with an update    held         not held
            due
``config``  bus reset at steps across a configuration     36 of 36     29 of 36
            capture window
``slip``    core reset 0.2 to 2.0 ns after a request's    40 of 40     22 of 40 on
            first-stage sample, released two ``clk``                   2.1; not run
            edges before its capture where that edge is                on 1.0, 1.1
            under 4 ns ahead of it
==========  ============================================  ===========  ===============

The ``slip`` case fails on 2.2's first release commit ``13d2b40``:
``snapshot_held`` failed 9 times in its 40 trials, and the case is seen to
fail on a copy of the RTL without the settle chain (``make
gated-eco-slip-bad``, in CI). The position of each trial comes from the
spacing of the last two captures, which predicts the next capture edge
only to within one ``hclk`` cycle, since the handshake's length follows
the phase of the two clocks; the ``slip`` case therefore aims every other
trial at the edge before the predicted one, and the positions of the
``window``, ``width`` and ``long`` cases, given against the predicted
edge, can lie 20 ns from the real one. In run 037, 14 of the 40 ``slip``
trials and 9 of the 24 ``window`` trials saw a capture within 40 ns of
the reset.

Every case passes on the 2.2 RTL, its synthesized netlist and the ECO's
final netlist. The failing runs on 1.0 to 2.1 stay in as listed misses
of those releases (``make gated-eco-on-2.1``, ``-1.1``, ``-1.0``), run
by hand and not in CI. The RTL assertion ``snapshot_held`` is seen to
fail on core resets of 1 ns, below the minimum width, on the copy of the
RTL without the settle chain (``make gated-eco-snapshot-assert-bad``,
24 failures), while 2.2's RTL holds through the same resets (``make
gated-eco-snapshot-short``, 12 of 12). The four-state reset bench shows no
status or control output unknown after either reset with the snapshots
unreset, on the RTL, the synthesized netlist and the final netlist.

16.8 Builds of 1.0 to 2.1
-------------------------

Every input of a 1.0, 2.0 or 2.1 stage stays byte-identical, so every
earlier release rebuilds to its record. 2.2 has its own design
description, patch, ECO stage scripts, make includes, build folder
(``build/bintan_gated_eco``), sign-off configuration, frozen table, feed
points and committed views (``gated_eco/``), and runs its stages through
2.1's stage wrapper, so they read 2.1's settings. ``make
check-inputs-2.1`` compares every input of a 2.1 stage with the SHA-256
that it had at 2.1's design commit ``fcc28af``
(``gated_eco/inputs_2.1.sha256``), and fails on any difference, missing
file or new input; ``make check-inputs-2.1-bad`` sees it fail on a
changed 2.1 input. Both run in CI with those of 1.0 and 2.0. The
sign-off configuration of 2.1 and its make include of checks are held by
the lock and record checks instead, since they gained the added
status-hold bench after 2.1's design commit.

The mutation check on 2.2's RTL draws 2.1's thirty mutants and leaves
the same six undecided, so the 'all' class reads 24 of 30, under the bar
of 26, with or without the added bench; the control class reads 18 of
20 (run 037, with the settle chain). The check's own proof stops after
20 s of CPU; in run 035 it decided 2.1's mutant 7 and not 2.2's, on a
byte-identical unit, so its outcome depends on the machine's load. Five
survivors change no output of the block, so no bench can catch them.
The sixth, mutant 6, now changes none either. It captures the status
snapshot on every ``hclk`` cycle in which the synchronized request is
high. On 2.2's first release commit
``13d2b40`` the project's model found it observable (run 036): after the
handshake slip of section 16.4, with ``hclk`` edges 30 ps after ``clk``
edges, it captured a newer snapshot one ``hclk`` cycle after the capture.
With the settle chain the snapshot changes only while the synchronized
request is low, so in the model the mutant changes no output, with
near-coincident clock edges or without. The item is
listed in ``signoff/pending`` with a reason that starts with 'tool:'.
The project's own proofs (``make gated-eco-mutant-proofs``,
``gated_eco/formal/``) use 2.1's miters for the five units that 2.2 does
not change, and a miter of 2.2's status crossing for mutant 6, under the
Interface document's reset widths and the fixed rates of the two clocks,
with the unit's own assertion left out, once with near-coincident clock
edges and once without. The results are given in the following table
(runs 036 and 037).

======  ====================  ================================================
Mutant  Result                Conditions
======  ====================  ================================================
6       proved                no two clock edges closer than a flop's
                              clock-to-output delay, ``scan_en`` low (run 037,
                              410 s)
6       proved                near-coincident clock edges allowed, ``scan_en``
                              low (run 037, 5,870 s; undecided in a first run
                              of 30 minutes)
7       proved                none
17      proved                ``scan_en`` low
20      proved conditionally  the mode field of a loaded state word is at
                              most 5, which depends on the context banks
28      proved conditionally  the bank returns the last write and each
                              history read is answered once
31      proved                none
======  ====================  ================================================

Every survivor of 2.2 therefore changes no output of the block under
the Interface document's reset widths with the clocks at 120 and
50 MHz; 20 and 28 rest on assumptions on neighbouring units, as in 2.1,
and 17 on ``scan_en`` low.

17. Release 2.3: Spare Cells and a Metal-Programmable ID
========================================================

17.1 Derivative
---------------

Release 2.3 is the function of release 2.2 on a base that carries spare
cells and an ``ID`` that metal alone can change, for the same
cost-reduced spin. 2.1's base has no spare gate, flop or tie cell, so
2.2's ECO added 77 cells to the base layers (section 16.6, run 037): 49
tie cells, 20 inverters, a tie cell and an OR gate in the ``ID`` read,
and the three flops and three gates of the settle chain. 1.1's ECO of
1.0 added 3,632 cells (run 018). On such a base every later fix of the
spin would need a full mask set.

2.3 keeps 2.2's function, ports, registers, clocks, modes, resets and
every limit, the power goal of 40.0 mW included. ``ID`` stays
0x42530102, as 2.0 and 2.1 kept the ``ID`` of the function that they
carry, and the locked bench's copy is 2.2's. The RTL is 2.2's with one
more patch (``spares/06_id_tie.patch``, section 17.3), which ``make``
applies to a copy of 2.2's sources in ``build/bintan_spares``. 2.3 is a
new implementation, not an ECO. Its RTL is synthesized afresh with 1.0's
synthesis script, read by a script that keeps the ``ID`` tie cells, and
1.0's constraints, and 2.1's stage scripts lay it out in
2.0's outline, with the die, pins, pin order, macro places and supply
straps of 2.0 to 2.2. It is therefore a drop-in for 2.0 to 2.2.

17.2 Spare plan
---------------

The spares stand in islands, each with the same mix of cells. The mix
follows the kinds of cell that the project's two ECOs needed. 1.1's ECO
copied whole fan-in cones of gates, with their new registers as scan
flops (run 018). 2.2's needed tie cells, inverters in pairs around a
register, an OR gate, flops with a reset, and AND and OR gates (run
037). An island therefore holds 19 spares: two scan flops with a reset
(``Q`` and ``Q_N`` give either polarity), the common two-input gates,
inverters and buffers of drive 1 and 4, a multiplexer, an exclusive OR,
an AND-OR-invert, an OR-AND-invert and one tie cell of each value. Every
output of a spare is left open. The inputs are held by tie cells of the
island, 34 inputs low on five ``sg13g2_tielo`` and the two flops'
``RESET_B`` high on one ``sg13g2_tiehi``. No tie cell
drives more than eight loads, the kit's fanout limit, which sign-off
holds on every net. An island is 25 cells in two rows, 46.56 x 7.56 um.
Its cells are given in the following table.

======================  ====================  =====  ==============================
Kind                    Cell                  Count  Inputs held at
======================  ====================  =====  ==============================
Scan flop with reset    ``sg13g2_sdfrbp_1``   2      ``D``, ``SCD`` and ``SCE`` low,
                                                     ``RESET_B`` high, ``CLK`` on
                                                     ``clk``
NAND                    ``sg13g2_nand2_1``    2      low
NOR                     ``sg13g2_nor2_1``     2      low
AND                     ``sg13g2_and2_1``     1      low
OR                      ``sg13g2_or2_1``      1      low
Inverter                ``sg13g2_inv_1``      2      low
Inverter                ``sg13g2_inv_4``      1      low
Buffer                  ``sg13g2_buf_1``      1      low
Buffer                  ``sg13g2_buf_4``      1      low
Multiplexer             ``sg13g2_mux2_1``     1      low
Exclusive OR            ``sg13g2_xor2_1``     1      low
AND-OR-invert           ``sg13g2_a21oi_1``    1      low
OR-AND-invert           ``sg13g2_o21ai_1``    1      low
Spare tie cell          ``sg13g2_tielo``      1      none, output open
Spare tie cell          ``sg13g2_tiehi``      1      none, output open
Input tie cell          ``sg13g2_tielo``      5      none, 34 spare inputs on them
Input tie cell          ``sg13g2_tiehi``      1      none, 2 ``RESET_B`` on it
======================  ====================  =====  ==============================

The islands stand on an 8 by 6 grid over the core of
1,591.20 x 1,137.78 um, at a pitch of 198.9 x 189.6 um. Each island is
centred on its grid point, on two adjacent rows and on the site grid.
Where the point lies on a macro, within 8 um of one, or on another
island, the island moves to the nearest free place, searched outward in
steps of one row and 10 um. At placement 16 of the 48 islands moved more than 20 um.
Eight are in columns 0 and 1, whose rows 0, 1, 4 and 5 lie on the sample
buffers, and moved into the space between the buffers or east of their
column. The other eight are rows 0 and 5 of columns 2 to 5, which moved
about 38 um off the context banks.

The pitch follows from the delay that a fix adds. A metal-only fix that
takes a net from its driver to a spare and back adds a detour of twice
the distance. The delay that such a detour adds through an X1 spare at
the slow corner is given in the following table, with ``sg13g2_inv_1``
as driver and spare, an input slew of 0.2 ns and the flow's signal wire
values of 2.07 ohm/um and 0.173 fF/um (``make spares-reach``).

============  ================
Detour (um)   Added delay (ns)
============  ================
200           0.326
300           0.426
400           0.514
440           0.549
500           0.600
============  ================

A register at the corner of its grid cell lies half a pitch from the
grid point each way, 99.5 um and 94.8 um along the routes. A spare's
centre lies less than half the island's width and half a row from the
island's centre. Every register is therefore within 220 um of a spare
of each kind, and the longest detour of 440 um adds 0.55 ns. This is
less than the worst setup slack of 0.625 ns with which 2.2 signs off at
the slow corner (run 037), and more than 2.3's worst of 0.508 ns (run
041), which lies on the core reset's recovery path into the register
file, a reset tree that a fix of the function does not touch. A path
with less slack than its detour takes the X4 inverter or buffer of the
island, or a nearer island. The derivation does not cover
the moved islands, so the spare-plan check (section 17.6) holds every
register within 220 um of each kind in the placed and the final layout.
Its figures for the final layout are given in the release notes.

The 48 islands hold 912 spares and 288 input ties, 1,200 cells of
16,199 um2. At the island stage they raise the standard-cell density
over the core free of macros from 55.90% to 57.14%, before the clock
tree and repair. The spares are 1.9% of the 49,048 placed cells of the
final layout (run 040).

Every cell of an island is named after its column and row. A spare is
``spare_<column>_<row>_<cell>_<n>`` (``spare_3_2_nand2_1_0``), and the
spare tie cells are therefore ``spare_<column>_<row>_tielo_0`` and
``spare_<column>_<row>_tiehi_0``. The input ties are
``spare_<column>_<row>_tie_low_<n>`` and
``spare_<column>_<row>_tie_high_<n>``, and their nets
``spare_<column>_<row>_low_<n>`` and ``spare_<column>_<row>_high_<n>``.
Spare cells are found by name (``spare_*``).

The island stage (``spares/flow/islands.tcl``) runs after the power grid
and before global placement. Every island is placed and fixed, so that
the placer plans around it. The gates and tie cells are marked
dont_touch, which keeps timing repair and the tie-fanout repair away
from them. The flops are not marked, since the tree builder stops at a flop that
is marked dont_touch.

The ``CLK`` pins of the 96 spare flops are joined to ``clk`` before
placement, and the tree builder balances them with the other sinks. A
spare flop that a later fix hooks up then has the tree's skew rather
than an unbalanced wire from a leaf. A flop with its clock pin tied
would also be an unclocked register, which the timing checks report.
The flops' ``D``, ``SCD`` and ``SCE`` are low and ``RESET_B`` is high,
so each holds 0. Their clocks were estimated to cost about 0.3 mW,
against about 17 mW of headroom under the goal of 40 mW. On the workload
run 2.3's clock power is 7.09 mW against 2.2's 6.35 mW, with the new
tree, and its total 24.05 mW (run 041).

17.3 Metal-programmable ID
--------------------------

The high half of ``ID`` (0x4253) names the design. The low half (bits
15:0, 0x0102) is the part that a release changes, and in 2.3 it comes
from tie cells that a metal edit can rewire. The wrapper ``id_tie``
(``rtl/id_tie.v``, added by ``spares/06_id_tie.patch``) instantiates one
kit tie cell a bit, ``sg13g2_tielo`` for a 0 and ``sg13g2_tiehi`` for a
1, in the way that the synchronizers and clock gates stand behind
wrappers. The instances are ``u_ahb_regs.u_id_tie.g_bit[k].g_zero.u_cell``
for a zero and ``u_ahb_regs.u_id_tie.g_bit[k].g_one.u_cell`` for a one.
Bits 1 and 8 are ones and the other 14 bits are zeros.

Synthesis would fold the constants into the read logic and drop the
cells. 2.3's synthesis script (``tools/synth_spares.tcl``) marks them
dont_touch before the build, in the way that the clock gates are kept,
and then runs 1.0's script unchanged. Each tie cell therefore drives one gate of the
``ID`` read. The island stage marks them dont_touch in the layout too,
so timing repair does not replace them, and the placer puts each beside
its load (at most 5.7 um away in the placed and final layouts, run 040).

A bit is changed by a metal edit. The wire of the bit's net is cut from
its tie cell's output, and the net is joined to a tie cell of the other
value nearby. That is one of the ``ID`` ties of the other value, since
all 16 lie beside the ``ID`` read, or the spare tie cell of the nearest
island. The old tie cell stays in place with its output open. Only
metal and via layers change.

17.4 Metal-only ECOs
--------------------

A later fix of 2.3 starts from a copy of 2.3's final routed database.
It takes the spares that it needs by name from the nearest island, cuts
and reconnects nets, and routes only the changed nets, while every other
wire stays. Its sign-off's ``[frozen]`` table keeps ``placement`` and
``base_layers``, with the outline, pins and pin order, which shows that
only metal changed. The spares that it used are recorded in its run
record.

The ``frozen`` check fails every name in ``frozen.except`` that matches
no change, and a spare that keeps its master and place shows no change.
The except list of such an ECO therefore names only changes that the
check prints, for example a spare flop hooked to another clock-tree leaf
where the clock tree is kept as well, or a cell that the check counts as
added or removed. It never lists the spares used (design review DR-P1).
No metal-only ECO of 2.3 has been run yet.

17.5 Scan
---------

Section 11 holds for 2.3 with one exception. Every flop except the spare
flops is a scan flop, in eight chains of nearly equal length. The spare
flops are ``sg13g2_sdfrbp_1``, which no design register maps to, and
2.3's settings leave that cell out of the scan flops, so the stitch
leaves them off the chains. The 6,427 scan flops form three chains of
804 and five of 803, with two lockup latches. The three flops of the
settle chain (``u_cdc_status.settle[0]`` to ``[2]``), which 2.2 left
without scan, are on chain 7 (design review DR-P2).

17.6 Layout
-----------

2.3 is laid out afresh by 2.1's stage scripts, from floorplan to the
scripted ECO stage and GDS, with a make include (``spares/spares.mk``)
and settings (``spares/flow/settings.tcl``, read after 2.1's) of its
own. Two stages are its own as well, the island stage and a global
placement stage that starts from the island stage's database
(``spares/flow/islands.tcl`` and ``spares/flow/place.tcl``). No file of
2.1 or 2.2 changes. The build folder is ``build/bintan_spares``, and no
timing exception is added beyond 2.2's. The hand-off views are written
by 1.1's view script with a model margin of 25 ps at the slow and typical
corners, against 10 ps, through ``spares/flow/views.tcl``. With 10 ps the
earliest clock-to-output arc of ``ahb_hrdata[1]`` in the model came out
12.5 ps later than flat timing on 2.3's layout (run 040).

The project's spare-plan check (``spares/scripts/check_spares.py``,
``make spares-check-plan`` and ``make spares-check-plan-final``) holds
the placed and the final layout to the plan. It fails on any of the
following:

* an island whose count or kind of cells differs from the plan,
* a spare that is not fixed,
* a spare input that is not tied to a tie cell of its own island, or a
  tie cell with more than eight loads,
* a spare output that drives a net,
* a spare on a scan chain, or any other scan flop on no chain,
* a register farther than 220 um from a spare of any kind,
* an ``ID`` tie cell that is missing or does not have exactly one load.

The check is seen to fail on a copy of the placed layout with island
``spare_3_2`` removed (``make spares-check-plan-bad``).

17.7 Figures for verification
-----------------------------

2.3 is judged by the locked bench, whose copy is 2.2's and expects
``ID`` 0x42530102, and by 2.2's snapshot-hold bench as an added bench,
on the RTL, the synthesized netlist and the final netlist. Their figures
are those of section 16.7: 64 windows per microsecond and no overrun in
the workload run, every case of the snapshot-hold bench, and the
coverage and mutation figures of section 12 on 2.3's RTL. The
four-state reset bench runs on the same RTL and netlists. The sign-off
configuration (``signoff/bintan_spares.toml``) includes 2.1's locked
limits (``signoff/bintan_gated.limits.toml``) and a ``[frozen]`` table
from 2.2's final layout that keeps the outline, pins and pin order.

The project's own checks run on 2.3's layout and RTL (``make
spares-own-checks``): the floorplan check with the starting utilization
recorded and the chains within one flop, the drop-in check against the
outlines of 2.0, 2.1 and 2.2, the spare-plan check of section 17.6, scan
shift through all eight chains, four-state reset, decision latency,
register-file metrics, the plain SDC read back, the views against flat
timing, and the abstract against the layout and against the abstracts
of 2.2, 2.1 and 2.0.

17.8 Builds of 1.0 to 2.2
-------------------------

Every input of a 1.0, 2.0, 2.1 or 2.2 stage stays byte-identical. 2.3
has its own patch, settings, island and placement stages, stage
wrapper, make includes, design description and input list
(``spares/``), as well as its own synthesis script, sign-off
configuration, frozen table, feed points and build folder. It runs the
other stages from 2.1's scripts through its stage wrapper
(``spares/flow/stage.tcl``). ``make check-inputs-2.2`` compares every
input of a 2.2 stage with the SHA-256 that it had at 2.2's
release commit ``ce0ecb0`` (``spares/inputs_2.2.sha256``), and fails on
any difference, missing file or new input. ``make check-inputs-2.2-bad``
sees it fail on a changed 2.2 patch stage. Both run in CI with those of
1.0, 2.0 and 2.1.

18. Release 2.4: Memory Built-In Self-Test
==========================================

18.1 Derivative
---------------

No earlier release tests its six SRAMs. Each macro of the kit has a
BIST port beside its functional one: a clock pin ``A_BIST_CLK``, its own
address, data, bit mask, memory, write and read enables, and the select
``A_BIST_EN``. Every release up to 2.3 ties that port off in the SRAM
wrappers. Scan covers the logic but not the arrays, so a chip with a
defective word passes its production test. Release 2.4 adds a memory
built-in self-test (MBIST) that drives the macros through their BIST
ports at speed on ``clk``. It is controlled over AHB, so that the
chip's test program runs it through the fabric.

2.4 replaces 2.3 as the base for the spin's tape-out. It keeps 2.3's
function, ports, clocks, modes, resets, spare plan and every limit, the
power goal included. The register map grows by the self-test registers
of the interface document, section 2.1, and ``ID`` becomes 0x42530103.
The low half of ``ID`` stays on 2.3's tie cells. The RTL is 2.3's with
one more patch (``mbist/07_mbist.patch``), which ``make`` applies to a
copy of 2.3's sources in ``build/bintan_mbist``. It adds the wrappers'
BIST ports, the block of the functional enables, the sequencer
``mbist_ctrl``, the collar ``mbist_collar`` and the registers, each
module in its own file. Like 2.3, 2.4 is a new implementation, synthesized by
2.3's script and laid out by 2.3's stage scripts and island stage in
2.0's outline, die, pins, pin order, macro places and straps, so it is
a drop-in for 2.0 to 2.3.

18.2 Self-test
--------------

The self-test has one sequencer and one collar a macro. The sequencer
steps a March C- test over every word for four data backgrounds, then
one element of masked writes. It broadcasts each operation through one
register stage to all six macros at once, so the four sample buffers
run in parallel and so do the two context banks. A 256-word context
bank takes part in the lower half of each sweep and stays idle in the
upper half. The elements are given in the following table, with ``D``
the background of the element's group and ``b`` the group (0 to 3).

=======  ===============  =========  ===============================
Element  Order            Reads      Operations on each word
=======  ===============  =========  ===============================
6b       up               none       write D
6b+1     up               D          read D, write ~D
6b+2     up               ~D         read ~D, write D
6b+3     down             D          read D, write ~D
6b+4     down             ~D         read ~D, write D
6b+5     up               D          read D
24       up               masked     write ~D of group 3 under the
                                     mask, then read
=======  ===============  =========  ===============================

The backgrounds are all zeros (group 0), all ones (group 1), a
checkerboard whose bit ``i`` at address ``a`` is ``i[0] XOR a[0]``
(group 2, so even bits hold ``a[0]`` and odd bits its inverse), and the
inverse checkerboard (group 3). Each group is a whole March C-, which
covers the background and its inverse. Element 24 writes ``~D`` with a
bit mask of the odd bits only, so its read expects ``D`` in the even bits
and ``~D`` in the odd bits, and every bit of ``A_BIST_BM`` is exercised
at both values.

Each group takes 10 operations a word over 512 words, 5,120 cycles, and
element 24 takes 1,024, so a run has 21,504 operation cycles. Three
cycles come before the first operation (the block of the functional
enables, the rise of ``A_BIST_EN`` and one idle cycle) and two after
the last (the fall of ``A_BIST_EN`` and the final check). A run therefore
holds BUSY for exactly 21,509 ``clk`` cycles, 179.2 us at 120 MHz.

Each collar forms its macro's BIST pins from the broadcast: the write
data and mask are the even and odd bits of the broadcast, repeated over
the word, and the memory enable is the broadcast's, gated by the
macro's SELECT bit and, for a context bank, by address bit 8. It
compares the macro's read word two cycles after each read with the
expected word of the broadcast, inverted where the run's INJECT applies,
and keeps a sticky fail record: the fail bit and the element and address
of the first failing read. The sequencer's status and the six records
reach the fabric through the status crossing.

18.3 Read timing and BIST pins
------------------------------

The kit's Liberty at the slow corner gives an access time of at most
6.52 ns for the 512x32 macro and 5.29 ns for the 256x64 macro, of the
8.333 ns period. A BIST read is therefore captured, like a functional
one, by the capture registers beside the macro, which have nothing in
front of them. Their clock gate takes the BIST read as a second enable,
one cycle after the read, and the collar checks the captured word in
the cycle after that. The collar adds no register on the read path.

The BIST pins are driven from the broadcast stage, through the collar's
gates and repair's buffers. The Liberty asks for hold of up to 0.85 ns
on ``A_BIST_ADDR`` and 0.91 ns on ``A_BIST_DIN`` and ``A_BIST_BM`` of
the 512x32 macro at the slow corner, and up to 1.05 ns at the largest
slew of the 256x64 macro. The broadcast's fanout trees give part of
that delay, and hold repair adds the rest at both corners.

Each wrapper connects ``A_BIST_CLK`` to the same clock net as
``A_CLK``, and 2.4's tree stage hangs both pins of a macro on the same
leaf. The Liberty times ``A_DOUT`` from ``A_CLK`` alone and gives
``A_BIST_EN`` no timing arc, while the behavioural model clocks the
macro from ``A_BIST_CLK`` when ``A_BIST_EN`` is high. A BIST clock of
its own or behind a gate would launch reads that no report times, and
the macro's internal clock select would switch between two clocks. On
one net the timed clock is the launching clock, and the select never
sees two clocks (design review DR-M5). The Liberty gives that pin no
internal power while the BIST enables are low.

``A_BIST_EN`` has no arc, so its settling is held by the datasheet's
enable rule instead of a timing check: no read, write or write-through
in the cycle before and the cycle after ``A_BIST_EN`` changes, with
``A_MEN`` and ``A_BIST_MEN`` low. ``A_BIST_EN`` is a register of the
sequencer that changes only in those cycles. Each SRAM wrapper carries
an assertion of the rule on both enables, which every bench run
checks.

18.4 Start and mode changes
---------------------------

The start crosses to ``clk`` through the configuration crossing.
Because that crossing sends the whole configuration again when
``core_ready`` rises after a core reset, a start is an event and not a
level. A write with START sets a flag on ``hclk``, which the next
snapshot carries and which is cleared when that snapshot is loaded. The
core acts on a start only in the cycle after it captures a snapshot, so
it acts once for each start written, and the resend after a core reset,
which no longer carries the flag, starts no run and sets no REFUSED
(design review DR-M2). A start whose snapshot is in flight when a core
reset comes, or that is written while the core is in reset, is captured
just after the release, while the 32 abort beats are owed, and is
refused.

The outcome of each change of mode is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Change
     - Outcome
   * - Start while no run is in progress, every channel enable is 0 in
       the snapshot and was 0 before it, no visit is queued or in
       progress, the pipes and lanes are idle and no symbol beat is
       held or owed
     - Accepted. DONE, REFUSED, PASS and the fail records clear, BUSY
       rises, every context-valid bit clears, and the run keeps the
       snapshot's SELECT and injection fields.
   * - Any other start, a run in progress included
     - Refused. REFUSED is set and nothing else changes.
   * - Sample stream during a run
     - Accepted at the rate of the interface document. The channels'
       sample counts advance and the beats are dropped. No beat is sent
       on the symbol stream, since every channel is disabled.
   * - ``CH_ENABLE`` written during a run
     - The core's enables are held at 0 until the run ends and then
       take the newest value.
   * - The cycle before ``A_BIST_EN`` rises to the cycle after it falls
     - The functional enables of every buffer and bank are blocked and
       ``A_BIST_MEN`` is low in the first and last of these cycles. The
       sample writer writes every accepted beat whatever the channel
       enables, so without the block its ``A_MEN`` would meet the rule's
       cycles in most runs under traffic (design review DR-M1).
   * - End of a run
     - Every context-valid bit is clear. Each channel's first half
       completed after the run is not offered to its pipe, since the
       run overwrote part of it. The first beat after a run therefore
       comes from samples written after the run ended.
   * - Core reset during a run
     - The run is aborted and its results clear. The reset drops
       ``A_BIST_MEN`` and the functional enables at once, as their
       registers have an asynchronous reset, and ``A_BIST_EN`` at the
       next ``clk`` edge, since its register has no reset and takes 0
       from the sequencer's reset state. That edge lies within the
       reset's minimum width of two cycles, so the enable rule holds
       through the reset (design review DR-M5). The memories' contents
       are undefined after any core reset, as before.
   * - Fabric reset alone during a run
     - The run goes on to its end. Its results are read once the
       fabric reset has ended and the next status snapshot has
       arrived.
   * - Access in the first cycle after either reset ends
     - Served as in the interface document. The self-test registers
       read their reset values until the first status snapshot after a
       core reset.
   * - ``test_mode`` high
     - ``A_BIST_EN`` and every BIST enable are held low, so that
       shifted values never select the BIST port.

18.5 Area
---------

The self-test's area follows from its registers and gates, before the
layout. Its registers are listed in the following table, with their
scan flops at about 64 um2 after the scan swap.

===============================  =====  ==============================
Part                             Flops  Contents
===============================  =====  ==============================
Sequencer                        109    stage, counters, run settings,
                                        broadcast, capture and check
                                        stages, status
Six collars                      90     fail bit, element, address
Configuration crossing           55     27 bits on each side, a
                                        capture pulse
Status crossing                  186    93 bits on each side
AHB registers                    27     settings and start flag
Sample writer                    32     halves overwritten by a run
Total                            499    about 32,000 um2
===============================  =====  ==============================

The gates are the collars' comparators (32 or 64 exclusive ORs and
their reduction, about 60 cells for a buffer and 105 for a bank), the
sequencer's decode of about 160 cells and the read multiplexer of nine
more registers. Synthesis gives 2.4 1,700 cells and 36,609 um2 more
than 2.3, before scan. The scan swap adds about 15 um2 a flop, 7,500
um2, so the self-test takes about 44,000 um2, 2.4 points of the
1,810,435 um2 core, inside the plan's 1 to 2.5 points. The placed
figures are given in the release notes.

18.6 Layout
-----------

2.4 runs 2.3's stage scripts and island stage from floorplan to the
scripted ECO stage and GDS, through its own make include
(``mbist/mbist.mk``), settings (``mbist/flow/settings.tcl``, read after
2.1's and 2.3's) and stage wrapper. Two stages are its own. The global
placement stage (``mbist/flow/place.tcl``) places the register file and
the sequencer in regions, plans the core reset and spreads the pin
channels, and the tree stage (``mbist/flow/cts.tcl``) is 2.1's with both
clock pins of each SRAM on one leaf. No timing exception is added
beyond 2.3's. Every region is found by query from the macros and pins
of the floorplan, not at fixed coordinates.

2.3 left the register file to the placer. Its median moved from
(959, 488) um in 2.1 to (767, 790) um in 2.3, into the mouth of the
upper pin channel, where 2.3's 42 edges over the adjusted capacity lay
(run 040). Samples enter on the west edge and symbols leave on the east
edge at about the same height (the mean of the two streams' pins,
580 um), and the register file lies between the pipes, which read the
buffers, and the lanes, which read the file. Its region is therefore a
box on the line of the streams, 500 um high, that starts a band of
300 um east of the buffer column, which the pipes and the sample writer
take, and is as wide as the register file's cells and padding need at a
local density of 0.68. That is 9,183 cells and about 209,000 um2 in a
box of about 614 x 500 um (732 to 1,346 um in x, 330 to 830 um in y).

The mouth of a pin channel is the 200 um east of the buffer column
across the channel's height, with 20 um either side. Each channel holds
the functional and BIST pins of two buffers, about 370 pins, and every
wire to them leaves through the mouth. No region reaches into a mouth,
and the stage stops if one does. During global placement each channel
and its mouth also take cells up to a density of 55% only, through a
partial blockage that is removed again before the database is saved.
The capture registers and the collars then keep their place beside the
pins, while the pipes do not fill the channel. With the register-file
region alone, the pipes were pushed into the lower channel and its
mouth overflowed.

The sequencer takes its settings from the configuration crossing at the
bus corner in the north-east and broadcasts to all six macros. Its
region lies between the two, north of the register file and east of the
upper mouth, beside the sync bank, at a density of 0.55. The collars are
left to the placer. It puts each collar's comparator beside the capture
registers of its macro, in the pin channels west of their mouths and
along the pin edges of the context banks, so that one wire a macro
leaves the channel, and most of the fail-record flops beside the status
crossing in the north-east, which reads them. A region that held the
buffers' collars beside the column between the mouths pulled the
capture registers out of the channels and raised the overflow to 188
edges.

2.3's worst setup path was the recovery of the core reset into the
register file (+0.508 ns, run 041). Its synchronizer stood at the reset
pin on the south edge, and repair had grown the reset net into long
chains of buffers to the far registers. 2.4's placement stage therefore
plans the reset. After global placement the placer's buffers on the
core reset net are removed. The synchronizer and its scan multiplexer
move to the centroid of the registers that the reset clears, and a tree
of two levels of ``sg13g2_buf_16`` is built. The registers are split
into quadrants of equal count, a buffer stands at the centroid of each
quadrant, and under it one at the centroid of each of 3 x 2 tiles of
that quadrant, about 260 registers a tile. Repair then buffers each tile
for slew and load.

The global routes of 2.4 were judged with the regions, the reset tree
and the self-test in place from the first. The attempts and their
congestion maps are given in the run record, and the remaining overflow
in the release notes.

18.7 Scan
---------

Section 11 holds for 2.4 as for 2.3. Every flop except the spare flops
is a scan flop, in eight chains within one flop of each other, the
sequencer's and collars' flops included. The register of ``A_BIST_EN``
has no reset and maps to a scan flop with its reset tied, like the
crossings' snapshot registers. ``test_mode`` holds every BIST enable
low, so shifting never reaches the BIST ports. The chain lengths are
given in the integration notes.

18.8 Figures for verification
-----------------------------

2.4 is judged by its copy of the locked bench and by 2.2's
snapshot-hold bench as an added bench, run with 2.4's ``ID``, on the RTL,
the synthesized netlist and the final netlist. The mutation check counts
an added bench except at a release, and the locked bench's twelve runs
are all in use, so the self-test cases join 2.4's copy inside existing
runs. The copy reads its cases from ``build/bintan_mbist/src``. Against
2.3's copy it changes three lines, the expected ``ID`` and the two lines
that name the folder of the cases, and adds 172. It removes or loosens
no check. The additions are the following:

* the self-test registers in the register suite: reset values,
  writable fields with START left at 0, read-only registers that
  ignore writes, unmapped offsets and aliases that still read 0, and
  ``config_busy`` after a write of ``MBIST_CTRL`` and ``MBIST_INJECT``,
* a check that no symbol beat is valid from an accepted start until
  BUSY is seen low,
* a check of BUSY's length, polled every ``hclk`` cycle, within 200 ns
  (the status snapshot is renewed every 120 to 160 ns and read every
  20 ns, so the error is at most 180 ns, and a sweep 26 cycles short is
  caught),
* an AHB read of ``MBIST_STATUS`` in the first cycle after the release
  of a core reset, beside the read after a fabric reset that the bench
  already has,
* four cases, appended to existing runs, which the model generates
  with the expected status words and beats.

The four cases are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Case
     - Run
     - What it holds
   * - ``mbist_runs``
     - ``+test=smoke,mbist_runs``
     - Starts refused while the reset's abort beats are owed and with a
       channel enabled in the start's own snapshot. Fail injection in all
       six macros with ELEMENT 0 (element 1 in every record) and with
       ELEMENT 12 at 0x1C3 (element 13, and 0x0C3 in the banks). A start
       during a run refused, with the run's settings kept. Results
       cleared by the next accepted start. A clean run.
   * - ``mbist_traffic``
     - ``+test=registers,mbist_traffic``
     - Enables and START in one snapshot refused. A run after the traffic
       stopped, with two writes of ``CH_ENABLE`` held during it. The 68
       beats and 9 frames after the run equal to the model from the
       first fresh half, and ``WINDOWS`` exact. A later start with
       channels enabled refused.
   * - ``mbist_core_reset``
     - ``+test=core_reset,mbist_core_reset``
     - A core reset in mid-run. The status is held through the reset,
       read in the first cycle after it, and then reads 0. No run and no
       REFUSED after the resend. A start written during the reset is
       refused.
   * - ``mbist_fabric_reset``
     - ``+test=fabric_reset,mbist_fabric_reset``
     - A fabric reset held past the end of a run. ``MBIST_STATUS`` reads
       0 in the first cycle after the release, then DONE and PASS.
       Injected macros that are not selected do not fail. The reset
       snapshot starts nothing.

The enable rule is held by the assertion in each SRAM wrapper, so every
run checks it on every macro, in the RTL. ``make mbist-bench-synth`` and
``make mbist-bench-final`` run the twelve runs on the netlists, where
the wrappers are gone. ``make mbist-enable-rule-bad`` sees the assertion
fail in the mid-traffic run on a copy of the RTL without the block of
the buffers' enables.

The ports cannot show two rules of section 18.4. A channel enable
written during a run and the clear of context-valid at the start change
nothing that the bench sees, because no half is offered to a pipe
during a run or just after it, and a channel enabled after it starts
from the defaults anyway. The model takes both into account, and they
are listed as rules without a port test.

A physical fault in an array cannot be planted by a sign-off bench,
which does not reach inside the design. The project's own simulation
(``make mbist-faults``) therefore wraps the kit's behavioural array of
each macro with a fault table (``mbist/tb/sram_fault_models.sv``,
written by ``mbist/tb/fault_table.py``). The table holds, for each of
the six macros, a bit stuck at a value once written and a coupling
fault in which a write to one address flips a bit of another. The bench
(``mbist/tb/mbist_fault_tb.sv``) drives the ports alone. It runs a clean
run, a run with the six stuck bits and a run with the six couplings,
and checks each fail record against the element and address that the
table's entry gives from the March sequence. ``make mbist-faults-bad``
gives one entry a wrong address, and the bench must fail on that entry
alone.

The project's own checks run on 2.4's layout and RTL (``make
mbist-own-checks``): the floorplan check with the starting utilization
recorded and the chains within one flop, the drop-in check against the
outlines of 2.0 to 2.3, the spare-plan check, scan shift through every
chain, four-state reset on the RTL and both netlists, decision latency,
register-file metrics, the plain SDC read back, the views against flat
timing, the abstract against the layout and the abstracts of 2.0 to
2.3, the snapshot-hold bench, and the benches and fault table above.
The power of one run (``make mbist-run-power``) is taken from the
activity of the final netlist during a run of all six macros, with the
sample stream idle, and the final layout's wires at the typical corner.
It is recorded, and is not part of the workload goal.

18.9 Builds of 1.0 to 2.3
-------------------------

Every input of a 1.0, 2.0, 2.1, 2.2 or 2.3 stage stays byte-identical.
2.4 has its own patch, settings, placement and tree stages, stage
wrapper, make includes, design description, input list and outline of
2.3 (``mbist/``), as well as its own sign-off configuration, frozen
table, feed points and build folder. ``make check-inputs-2.3`` compares
every input of a 2.3 stage, 155 files, with the SHA-256 that it had at
2.3's release commit ``7b0fa35`` (``mbist/inputs_2.3.sha256``), and
fails on any difference, missing file or new input. ``make
check-inputs-2.3-bad`` sees it fail on a changed 2.3 settings file. Both
run in CI with those of 1.0 to 2.2.

19. Release 2.5: Errata of 2.4 Mended
=====================================

19.1 Derivative
---------------

Release 2.5 is 2.4's function, ports, registers, clocks, modes, resets,
spare plan and limits, power goal included, with five rules changed. It
is synthesized and laid out afresh in 2.4's outline, pins and pin order
with 2.4's stage scripts and settings. ``ID`` reads 0x42530104, its low
half on 2.3's tie cells. The rules that change are the following, and
releases 1.0 to 2.4 keep the earlier ones, whose outcomes the
integration notes give as errata.

=====================================  =====================================
Rule                                   Where it is given
=====================================  =====================================
``config_busy`` from the transfer      interface document, section 2
after a configuration write
A fall of a channel enable cancels     section 6.3
its queued visit
Ties count half a vote in the timing   section 4.2
loop
The visit that ends a frame saves      section 4.1
frequency zero
Assertions of the crossings off in     section 8
scan shift
=====================================  =====================================

19.2 Scheduler
--------------

The scheduler keeps a cancelled flag per channel beside its pending
flag. A fall of the channel's enable sets it when the channel is pending
and holds no visit record, which is when its entry waits in the queue. A
cancelled entry at the head is dropped, which clears both flags, and is
never granted a load. A half that the channel completes while cancelled
clears the flag and leaves the pending flag set, so the entry is live
again where it stands and the half counts no overrun. The entry is
revived in place rather than pushed at the tail, because with a pipe
stalled by the output stream a tail push could hold two entries for a
toggled channel beside 15 live ones, 17 in a queue of 16. The flags
clear with the core reset.

19.3 Loops
----------

The decision unit flags the visit that ends a frame, from the decision
that returns the channel to SEARCH out of PHR_HI or PSDU, and hands the
flag to the scheduler with the state at the visit's end. The save job's
sum step then writes frequency zero. The timing integrator keeps its
five bits of whole votes in sync word 4 and its half vote in bit 41, so
a visit's tie carries over to the channel's next visit. With the
default ``TL_LIMIT`` of 4 the boundary moves after four votes of a
neighbour that beats the decided window, or eight ties, or a mix worth
eight half votes.

19.4 Layout
-----------

The change adds 39 flops and about 520 cells, 32 of the flops and most
of the cells in the scheduler. The 48 spare islands hold two flops each,
so the scheduler's flags alone would take the flops of 16 islands spread
over the die, and 2.5 is laid out afresh rather than as an ECO of 2.4's
routed database. No ECO or metal change was written for it.

2.5 runs 2.4's layout stages unchanged on its own netlist: the island
stage, the register file's and the sequencer's regions, the pin-channel
density during global placement, the planned core reset tree, the clock
tree with both SRAM clock pins on one leaf, and the scripted ECO with its
setup margin of 0.7 ns. The die, rows, macro places and orientations,
pins and pin order are 2.4's, which ``make errata-check-floorplan`` and
``make errata-check-dropin`` hold against 2.4's final layout
(``errata/outline_2.4.json``) and the outlines of 2.0 to 2.3.

19.5 Figures for verification
-----------------------------

2.5 is judged by its copy of the locked bench and by 2.2's snapshot-hold
bench as an added bench, run with 2.5's ``ID``, on the RTL, the
synthesized netlist and the final netlist. The copy reads its cases from
``build/bintan_errata/src/tests/cases``. The patch carries them with the
model and the generator, and the build writes them again into a folder
of its own and stops unless both are equal. Against 2.4's copy it changes the expected ``ID``, the two lines
that name the folder of the cases and the stream memory, which holds 128
halves, and it tightens one check: after a write of each of the six
registers that send a snapshot, ``STATUS`` must read 0x3 in the first
transfer and must not read busy again once it has read idle. It adds an
event that enters scan shift from function, and four cases, appended to
existing runs because the sign-off bench has twelve runs at most. They
are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Case
     - Run
     - What it holds
   * - ``requeued_visit``
     - ``+test=overrun,requeued_visit``
     - All channels enabled. Three times, within 40 cycles of channel
       31's last sample of a half, its enable is cleared and, up to 96
       cycles after the snapshot, set again, while its visit waits
       behind 15 others. ``WINDOWS`` exact, and the beats of the
       channel's next frame from the defaults.
   * - ``drift_full_scale``
     - ``+test=backpressure,drift_full_scale``
     - A frame of 127 bytes at full scale, a transmitter chip period of
       2 x (1 - 500e-6) samples and +40 kHz, without noise, alone on
       channel 5. The run ends after 84 halves, in the PSDU, 68 beats
       into the frame.
   * - ``offset_flip``
     - ``+test=boundaries,offset_flip``
     - A frame at -40 kHz, then one at +40 kHz and +500 ppm, on channel
       9, and the second alone on channel 20.
   * - ``scan_entry``
     - ``+test=collisions,scan_entry``
     - Scan shift for 1,000 cycles at 50 ns from function with both
       resets high, then both resets, the registers' reset values and
       17 halves of traffic on all channels.

The revival of a cancelled entry needs a pipe whose queue waits for more
than a half period, which the stream alone never makes. The project's
requeue bench (``errata/tb/requeue_tb.sv``, ``make errata-requeue``)
holds pipe 1's loads inside the RTL for one half period, clears and sets
four of its channels and requires each of them to be visited after the
hold without an overrun, and no queue to exceed 16 entries.

Each new or tightened case fails on 2.4's RTL with its fault (``make
errata-on-2.4``), and so does the requeue bench (``make
errata-requeue-on-2.4``). The loop range study (``make
errata-loop-range``) runs 2.5's model over 1,800 frames of 127 bytes, 4
in each cell of 6 amplitudes, 5 offsets, 5 drifts and 3 noise levels,
and 400 pairs of frames of opposite offset, and fails on any frame lost.
On 2.4's model it must lose some (``make errata-loop-range-bad``).

19.6 Builds of 1.0 to 2.4
-------------------------

Every input of a stage of 1.0 to 2.4 stays byte-identical. 2.5 has its
own patch, make includes, design description, benches, study, input
list and outline of 2.4 (``errata/``), and its own sign-off
configuration, frozen table, feed points and build folder. ``make
check-inputs-2.4`` compares every input of a 2.4 stage, 181 files, with
the SHA-256 that it had at 2.4's release commit ``bc95cba``
(``errata/inputs_2.4.sha256``), and fails on any difference, missing
file or new input. ``make check-inputs-2.4-bad`` sees it fail on a
changed 2.4 settings file. Both run in CI with those of 1.0 to 2.3.

20. Release 2.6: Frequency After a Lost Acquisition
===================================================

20.1 Derivative
---------------

Release 2.6 is 2.5's function, ports, registers, clocks, modes, resets,
spare plan and limits, power goal included, with one rule changed. It is
synthesized and laid out afresh in 2.5's outline, pins and pin order
with 2.5's stage scripts and settings, which are 2.4's. ``ID`` reads
0x42530105, its low half on 2.3's tie cells. The rule that changes is
the following, and releases 1.0 to 2.5 keep the earlier one, whose
outcome the integration notes give as an erratum.

=====================================  =====================================
Rule                                   Where it is given
=====================================  =====================================
A visit that ends in SEARCH saves      section 4.1
frequency zero, unless it returned
the channel from SFD1 or SFD2 or
keeps a candidate
=====================================  =====================================

20.2 Loops
----------

The decision unit keeps a flag per pipe beside the flag of a frame's
end. A decision that returns the channel to SEARCH from SFD1 or SFD2
sets it, and a visit's load clears both. At the visit's end the unit
hands the scheduler one flag with the state: the frame's end, or the
channel in SEARCH with neither that flag nor a candidate that it keeps.
The save job's sum step then writes frequency zero, as it did for the
frame's end alone in 2.5. The change adds two flops and about ten cells.

A rule that saved zero at every visit that ends in SEARCH would also
reset an acquisition that falls back in the preamble before its second
confirmation (finding DR-E3 of the design review). The frequency is
therefore kept through the visit of the fallback and while the
preamble's peaks keep a candidate, and the first visit without one
saves zero.

20.3 Layout
-----------

The change adds two flops and about ten cells in the decision unit and
the scheduler, which the spare islands could hold. It is laid out
afresh nonetheless, because the project has no script that maps a
change of logic onto the spare cells of a routed database, and a run of
2.5's scripted stages takes about three minutes and repeats 2.5's
closure. The chip therefore takes 2.6's base layers as well as its
metal. No ECO or metal change was written for it.

2.6 runs 2.5's layout stages, which are 2.4's, unchanged on its own
netlist: the island stage, the register file's and the sequencer's
regions, the pin-channel density during global placement, the planned
core reset tree, the clock tree with both SRAM clock pins on one leaf,
and the scripted ECO with its setup margin of 0.7 ns. The die, rows,
macro places and orientations, pins and pin order are 2.5's, which
``make freq-check-floorplan`` and ``make freq-check-dropin`` hold
against 2.5's final layout (``freq/outline_2.5.json``) and the outlines
of 2.0 to 2.4.

20.4 Figures for verification
-----------------------------

2.6 is judged by its copy of the locked bench and by 2.2's snapshot-hold
bench as an added bench, run with 2.6's ``ID``, on the RTL, the
synthesized netlist and the final netlist. The copy reads its cases from
``build/bintan_freq/src/tests/cases``. Against 2.5's copy it changes
only the expected ``ID`` and the two lines that name the folder of the
cases. Two cases are added, appended to existing runs because the
sign-off bench has twelve runs at most. They are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Case
     - Run
     - What it holds
   * - ``lost_preamble``
     - ``+test=config_latch,latch_window,lost_preamble``
     - Channels 9 and 20 enabled, zeros on the others. On channel 9 a
       preamble of 8 symbols at -40 kHz and 66.6 LSB that no delimiter
       follows, then a frame at +40 kHz, +500 ppm and 120 LSB with its
       first chip at sample 2300.32; the frame alone on channel 20.
   * - ``lost_delimiter``
     - ``+test=collisions,scan_entry,lost_delimiter``
     - As ``lost_preamble``, with the delimiter symbols 7 and 3 and the
       nibbles 6 and 0 after channel 9's preamble.

Each fails on 2.5's RTL, at channel 9's first beat of the frame (``make
freq-on-2.5``). The loop range study (``make freq-loop-range``) runs
2.6's model over 2.5's 1,800 frames and 400 pairs and over 1,200 frames
that follow a transmission of the opposite offset that starts no frame,
a preamble alone or with a wrong first or second delimiter symbol, 0 to
1,600 samples after its last chip, and fails on any frame lost. On
2.5's model it must lose some (``make freq-loop-range-bad``).

20.5 Builds of 1.0 to 2.5
-------------------------

Every input of a stage of 1.0 to 2.5 stays byte-identical. 2.6 has its
own patch, make includes, design description, input list and outline of
2.5 (``freq/``), and its own sign-off configuration, frozen table, feed
points and build folder. ``make check-inputs-2.5`` compares every input
of a 2.5 stage, 193 files, with the SHA-256 that it had at 2.5's release
commit ``8286471`` (``freq/inputs_2.5.sha256``), and fails on any
difference, missing file or new input. 2.5's checks and benches,
``errata/signoff.mk``, ``errata/bench.mk`` and what they run, are no
stage's input and are not held. ``make check-inputs-2.5-bad`` sees the
check fail on a changed 2.5 patch. Both run in CI with those of 1.0 to
2.4.

21. Release 2.7: Frames at Any Gap
==================================

21.1 Derivative
---------------

Release 2.7 is 2.6's function, ports, registers, clocks, modes, resets,
spare plan and limits, power goal included, with the rules of the
following table changed. It is synthesized and laid out afresh in 2.6's
outline, pins and pin order with 2.6's stage scripts and settings, which
are 2.4's. ``ID`` reads 0x42530106, its low half on 2.3's tie cells.
Releases 1.0 to 2.6 keep the earlier rules, whose outcome the
integration notes give as an erratum.

=====================================  =====================================
Rule                                   Where it is given
=====================================  =====================================
In SFD1 a decision of symbol 0 on a    section 5.3
quiet window returns the channel to
SEARCH and does not count as a
preamble symbol
A fallback on a quiet window saves     section 4.1
frequency zero; after any other
fallback the frequency is kept with
the acquisition's symbol grid, and a
preamble confirmed off that grid
saves frequency zero
=====================================  =====================================

21.2 Loops
----------

The decision unit compares each decided peak with ``TH_PRE / 8`` (bits
9:3 of ``TH_PRE``). In SFD1 a quiet decision of symbol 0 takes the
branch of any other symbol. A decision that returns the channel to
SEARCH from SFD1 or SFD2 sets 2.6's fallback flag, sets a second flag
when its window is quiet, and otherwise loads the grid register of its
pipe with its position and marks it valid. A confirmation clears the
valid bit, and sets a third flag when the bit was set and the
confirmation's position differs from the grid by more than one modulo
64. The grid and its bit travel with the decision state in sync word 4
(bits 48:42), and are saved only when the visit keeps its frequency.
The flag that the scheduler receives is the frame's end; in SEARCH, the
quiet flag, or neither the fallback flag nor a kept candidate; in a
tracking state, the third flag. The scheduler's sum step writes zero on
it, as in 2.6. The change adds nine flops a pipe.

A decision window of the earlier acquisition that lies wholly in the
silence after it is quiet and ends it at rest, and a preamble confirmed
elsewhere than on its grid starts from rest. 2.7 has no rule for a
preamble that starts before any of the earlier acquisition's decision
windows lies wholly in that silence, which 2.8 adds (section 22).

21.3 Layout
-----------

2.7 runs 2.6's layout stages, which are 2.4's, unchanged on its own
netlist, as 2.6 ran 2.5's: the change adds eighteen flops and about 170
cells in the decision unit, and the project has no script that maps a
change of logic onto the spare cells of a routed database. The chip
therefore takes 2.7's base layers as well as its metal. No ECO or metal
change was written for it. The die, rows, macro places and
orientations, pins and pin order are 2.6's, which ``make
gap-check-floorplan`` and ``make gap-check-dropin`` hold against 2.6's
final layout (``gap/outline_2.6.json``) and the outlines of 2.0 to 2.5.

21.4 Figures for verification
-----------------------------

2.7 is judged by its copy of the locked bench and by 2.2's snapshot-hold
bench as an added bench, run with 2.7's ``ID``, on the RTL, the
synthesized netlist and the final netlist. The copy reads its cases from
``build/bintan_gap/src/tests/cases``. Against 2.6's copy it changes only
the expected ``ID`` and the two lines that name the folder of the cases.
Two cases are added, appended to existing runs because the sign-off
bench has twelve runs at most. They are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Case
     - Run
     - What it holds
   * - ``gap_frequency``
     - ``+test=core_reset,mbist_core_reset,gap_frequency``
     - Channels 9, 10 and 20 enabled, zeros on the others. On channel 9
       a preamble of 8 symbols at -40 kHz and 114 LSB with its first
       chip at sample 200.86 and no delimiter, on channel 10 the same
       preamble at +40 kHz, and on channels 9, 10 and 20 a frame at
       +40 kHz, +500 ppm and 112.6 LSB with its first chip at sample
       753.36, 38.5 samples after the preamble's last pulse ends.
   * - ``gap_count``
     - ``+test=fabric_reset,mbist_fabric_reset,gap_count``
     - Channels 9 and 20 enabled, zeros on the others. On channel 9 a
       preamble of 8 symbols at 0 Hz and 66.6 LSB with its first chip at
       sample 200.14 and no delimiter, and on channels 9 and 20 a frame
       at 0 Hz and 120 LSB with its first chip at sample 775.14, 61
       samples after the preamble's last pulse ends.

Each fails on 2.6's RTL, at channel 9's first beat of the frame (``make
gap-on-2.6``). The loop range study (``make gap-loop-range``) runs 2.7's
model over 2.6's 1,800 frames, 400 pairs and 1,200 frames after a
transmission that starts no frame, and over 2,400 frames that
follow a preamble alone, a preamble with the delimiter symbols 7 and 3,
or a preamble with a wrong first or second delimiter symbol, 200 of each
in each of three scenarios of section 4.1's short gaps, and fails on any
frame lost. On 2.6's model it must lose some (``make
gap-loop-range-bad``).

21.5 Builds of 1.0 to 2.6
-------------------------

Every input of a stage of 1.0 to 2.6 stays byte-identical. 2.7 has its
own patch, make includes, design description, input list and outline of
2.6 (``gap/``), and its own sign-off configuration, frozen table, feed
points and build folder. ``make check-inputs-2.6`` compares every input
of a 2.6 stage, 205 files, with the SHA-256 that it had at 2.6's release
commit ``d16a225`` (``gap/inputs_2.6.sha256``), and fails on any
difference, missing file or new input. 2.6's checks and benches,
``freq/signoff.mk``, ``freq/bench.mk`` and what they run, are no stage's
input and are not held; the loop range study, which 2.6's bench runs,
gained the short-gap scenarios behind an option that 2.6's targets do
not set. ``make check-inputs-2.6-bad`` sees the check fail on a changed
2.6 patch. Both run in CI with those of 1.0 to 2.5.

22. Release 2.8: Frames at the End of a Preamble
================================================

22.1 Derivative
---------------

Release 2.8 is 2.7's function, ports, registers, clocks, modes, resets,
spare plan and limits, power goal included, with the rule of the
following table changed. It is synthesized and laid out afresh in 2.7's
outline, pins and pin order with 2.7's stage scripts and settings, which
are 2.4's. ``ID`` reads 0x42530107, its low half on 2.3's tie cells.
Releases 1.0 to 2.7 keep the earlier rule, whose outcome the integration
notes give as an erratum.

=====================================  =====================================
Rule                                   Where it is given
=====================================  =====================================
In SFD1 a decision of symbol 0 whose   sections 4.1, 5.2 and 5.3
peak is below half the level, the
peak of the confirmation window or of
the decision before it, returns the
channel to SEARCH and does not count
as a preamble symbol
=====================================  =====================================

22.2 Loops
----------

The decision unit's peak register, which held the peak of the last
decision for the tracking read, now also takes the peak of the
confirmation window, so it holds the level ``V`` of section 5.3 and
travels with the decision state in bits 40:31 of sync word 4 as before.
Each decision compares its peak with ``V >>> 1``, and in SFD1 a faded
decision of symbol 0 takes the branch of any other symbol. Its window
is not quiet, so 2.7's rules keep the frequency with the grid, and the
next sender's preamble, which lies a chip or more after that grid, is
confirmed off it and starts its loop at rest. The change adds no flop,
and the decision unit 32 cells (run 068).

The threshold is relative to the acquisition's own peaks, not absolute:
a copy of 2.7's model with its quiet limit raised to ``TH_PRE / 2`` lost
2 of the loop range study's 3,000 frames alone, at 116 and 126 LSB and
31 and 35 kHz, which 2.7 and 2.8 receive (run 067).

22.3 Layout
-----------

2.8 runs 2.7's layout stages, which are 2.4's, unchanged on its own
netlist, as 2.7 ran 2.6's, since the project has no script that maps a
change of logic onto the spare cells of a routed database. The chip
therefore takes 2.8's base layers as well as its metal. No ECO or metal
change was written for it. The die, rows, macro places and
orientations, pins and pin order are 2.7's, which ``make
edge-check-floorplan`` and ``make edge-check-dropin`` hold against 2.7's
final layout (``edge/outline_2.7.json``) and the outlines of 2.0 to 2.6.

22.4 Figures for verification
-----------------------------

2.8 is judged by its copy of the locked bench and by 2.2's snapshot-hold
bench as an added bench, run with 2.8's ``ID``, on the RTL, the
synthesized netlist and the final netlist. The copy reads its cases from
``build/bintan_edge/src/tests/cases``. Against 2.7's copy it changes only
the expected ``ID`` and the two lines that name the folder of the cases.
One case is added, appended to an existing run because the sign-off
bench has twelve runs at most. It is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Case
     - Run
     - What it holds
   * - ``edge_preamble``
     - ``+test=overrun,requeued_visit,edge_preamble``
     - Channels 9, 10, 12, 13, 14, 16, 20 and 21 enabled, zeros on the
       others. On channels 9 and 14 a preamble of 8 symbols at -40 kHz,
       1.0 rad and 90 LSB with its first chip at sample 200.5 and no
       delimiter, and on channel 10 the same preamble at +40 kHz; on
       channels 9, 10, 14 and 20 a frame at +40 kHz, +500 ppm, 3.0 rad
       and 60 LSB with its first chip at sample 714.5, where the
       preamble's last pulse ends. On channels 12 and 13 a preamble of
       3 symbols at -40 and +40 kHz, 3.0 rad and 70 LSB from sample
       200.5, and on channels 12, 13 and 21 the same frame at 5.0 rad
       from sample 394.75, a quarter sample after that preamble's last
       pulse ends. On channel 16 the input of ``gap_frequency``'s
       channel 9, whose frame needs the frequency cleared by its
       confirmation off the kept grid, on pipe 0 where
       ``gap_frequency`` tests pipe 1.

The case fails on 2.7's RTL, at channel 12's first beat of the frame
(``make edge-on-2.7``). The loop range study (``make edge-loop-range``)
runs 2.8's model over 2.7's draws and over 10,000 frames at the opposite
offset that follow, 0 to 2 samples after its last pulse ends, eight or
three preamble symbols, a preamble with the delimiter symbols 7 and 3,
or a preamble with a wrong first or second delimiter symbol, 1,000 of
each each way, and over 3,000 frames alone drawn over the whole range,
and fails on any frame lost. On 2.7's model it must lose some (``make
edge-loop-range-bad``).

22.5 Builds of 1.0 to 2.7
-------------------------

Every input of a stage of 1.0 to 2.7 stays byte-identical. 2.8 has its
own patch, make includes, design description, input list and outline of
2.7 (``edge/``), and its own sign-off configuration, frozen table, feed
points and build folder. ``make check-inputs-2.7`` compares every input
of a 2.7 stage, 217 files, with the SHA-256 that it had at 2.7's release
commit ``86665c6`` (``edge/inputs_2.7.sha256``), and fails on any
difference, missing file or new input. 2.7's checks and benches,
``gap/signoff.mk``, ``gap/bench.mk`` and what they run, are no stage's
input and are not held; the loop range study, which 2.7's bench runs,
gained the edge and frames-alone draws behind options that 2.7's targets
do not set. ``make check-inputs-2.7-bad`` sees the check fail on a
changed 2.7 patch. Both run in CI with those of 1.0 to 2.6.
