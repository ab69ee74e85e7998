.. ----------------------------------------------------------------------
.. release_notes.rst
.. Release notes of bintan
.. ----------------------------------------------------------------------

=====================
Release Notes, bintan
=====================

1. Release 2.8
==============

Release 2.8 of ``bintan`` is release 2.7 with erratum 12 fixed
(specification section 22, integration notes section 18): in SFD1 a
decision of symbol 0 whose peak is below half the level, the peak of
the acquisition's confirmation window or of its decision before, is
faded and returns the channel to SEARCH instead of counting as
preamble, so a frame whose first chip comes at the end of another
sender's preamble is acquired on its own and starts at rest. It is a
drop-in for 2.0 to 2.7: the ports, clocks, modes, resets, register map,
die, pins, pin order, macro places, supply straps, spare plan and every
limit of 2.7 stay, the power goal included, and ``ID`` reads
0x42530107. 2.8 is a fresh layout by 2.7's stage scripts, settings and
ECO edits, unchanged. The whole sign-off of ``signoff/bintan_edge.toml``
(run 069) ended in SIGNOFF PASS: every check passed at both corners in
``func`` and ``shift``, the power goal included, and the mutation check
reached 26 of 30 and 16 of 20 by 2.8's own bench, which is what binds at
a release. No row of 2.8 is pending.

The release commit is ``ae01ef1``. The release run 072 gave SIGNOFF
PASS at the release bars, with record 17 of 17, 'control' at 17 of 20,
the own checks passing and a package of 25 files, so release 2.8 is
signed off. The kit's extra DRC rules were clean on 2.8's layout, and a
clean checkout rebuilt its DEFs byte-identical at 4 threads (run 070).

1.1 Changes
-----------

The changes against 2.7 are given in the following list.

* **Decisions.** The decision unit's peak register, which held the peak
  of the last decision for the tracking read, also takes the peak of
  the confirmation window, and in SFD1 a decision of symbol 0 below half
  of it takes the branch of any other symbol. The window is not quiet,
  so 2.7's rule keeps the frequency with the grid, and the next sender's
  preamble, one chip or more off that grid, is confirmed off it and
  saves frequency zero. No flop is added; the decision unit has 32 cells
  more.
* **Bench.** 2.8's copy of the locked bench changes only the expected
  ``ID`` and the folder of its cases, and the case ``edge_preamble`` is
  appended to an existing run (specification section 22.4). It fails on
  2.7's RTL. The ``offsets`` case now expects channel 1's frame, at
  10 kHz and -2,113 ppm outside the loops' bounds, which 2.7 lost and
  2.8 receives. The loop range study gained 10,000 frames 0 to 2 samples
  after a transmission that starts no frame and 3,000 frames alone drawn
  over the whole range.
* **Builds.** Every stage input of 2.7 and earlier is unchanged, which
  CI holds for 2.7's 217 inputs against its release commit
  ``86665c6``. The loop range study, which is no stage's input, gained
  options that 2.7's targets do not set.

1.2 Figures
-----------

The main sign-off figures of 2.8 (run 069) beside 2.7's (run 063) are
given in the following table. Every figure is in run 069's record.

============================  ===================  ===================
Figure                        2.7 (run 063)        2.8 (run 069)
============================  ===================  ===================
Verdict                       SIGNOFF PASS         SIGNOFF PASS
Power, workload run           23.80 mW             23.91 mW
Setup slack, slow             +0.727 ns            +0.677 ns
Hold slack, worst             +0.064 ns            +0.064 ns
Clock skew, insertion         0.626, 2.029 ns      0.887, 2.731 ns
Cells, synthesized            41,742               41,605
Cell area, final              887,808 um2          903,083 um2
Placed utilization            76.95%               77.79%
Wire length                   3,010,573 um         3,081,295 um
Static drop                   1.44 mV              1.86 mV
Timing exceptions             14                   14
Mutants, 'all' and 'control'  26 of 30, 16 of 20   26 of 30, 16 of 20
Coverage, lines and branches  99.3%, 99.0%         99.3%, 99.0%
Global route, derated         3 edges one track    1 edge one track
                              over, free tracks    over, free tracks
                              (run 062)            (run 068)
Detailed route                0 violations         0 violations
============================  ===================  ===================

The worst setup path of 2.8 runs from the self-test controller's
element register to the record clock gate of collar 1 (+0.677 ns); the
core reset's recovery has +3.87 ns. The loop range study lost no frame of 1,800 frames of 127
bytes, 400 pairs of opposite offset, 1,200 frames after a transmission
of the opposite offset that started no frame, 2,400 frames at short
gaps after such a transmission, 10,000 frames 0 to 2 samples after one
and 3,000 frames alone, where 2.7's model lost 9 of the 10,000 (run
067).

1.3 Errata
----------

2.8 fixes erratum 12, which holds in 1.0 to 2.7, and shares 2.7's status
for errata 1 to 11.

1.4 Open and Weak Items
-----------------------

The following items are open or weak in release 2.8. The items of 2.6
and earlier that 2.7 shares (section 2.4) hold for 2.8 as well, and so
does 2.7's item on the bench's time: the twelve runs took 125 s in run
069, above the 40 s that keeps gate simulation and mutants quick.

* **Global route.** The router's incremental route after the repairs of
  the global-route stage leaves one gcell edge one track over capacity,
  with free tracks, among despreader pipe 0's wires at (468, 367) um,
  and the project's congestion map counts 10 gcells over by one or two
  tracks on Metal5 (run 068). The first route ends without overflow. The
  target of no overflow is not met. Detailed routing ends with no
  violation.
* **Not a metal-only change.** The change is a comparator and a load
  enable, about thirty cells, and no script maps logic onto the spare
  cells, so 2.8 is a fresh layout and the chip takes its base layers as
  well.
* **ECO stage.** The scripted ECO added or resized 703 cells to reach
  its setup margin of 0.7 ns from +0.33 ns after routing, where 2.7's
  layout needed none; the worst paths before it were the sample
  writer's, which the change does not touch.
* **The rule's margin.** The faded threshold is set by model draws, not
  derived: a quarter or three eighths of the level lost frames after a
  wrong delimiter, and saving frequency zero on a faded fallback lost
  frames alone (run 067). At half, the study and its wider draw lost
  none, but a sender's own peaks can fall by more than half between two
  decisions, and such a fallback then costs a second confirmation.
* **Clock tree.** The tree's skew rose from 0.626 to 0.887 ns and its
  insertion from 2.029 to 2.731 ns, and the port skew of ``clk`` in
  ``func`` is 0.484 ns against the limit of 0.5 ns (run 069); the rise
  has not been traced.
* **Mutation survivors.** In run 069 'control' stopped at 16 of 20
  (80%), with survivor 112, pipe 0's confirmation off the kept grid,
  which no case exercised. ``edge_preamble`` gained channels 14 and 16
  for it, and the release run caught it (17 of 20, run 072). The other
  survivors are 2.7's or mutants of specification section 12.2.
* **Study and RTL.** The study runs the model, not the RTL; the RTL runs
  the case ``edge_preamble`` and the twelve bench runs. Transmissions
  that overlap the next one are not drawn.

2. Release 2.7
==============

Release 2.7 of ``bintan`` is release 2.6 with erratum 11 fixed
(specification section 21, integration notes section 17): a decision
window whose peak is below ``TH_PRE / 8`` is quiet, a quiet decision of
symbol 0 in SFD1 returns the channel to SEARCH instead of counting as
preamble, a fallback on a quiet window saves frequency zero, and the
frequency kept after any other fallback serves only a second
confirmation on the same symbol grid, so a frame that starts shortly
after another sender's preamble starts at rest and with its own
preamble count. It is a drop-in for 2.0 to 2.6: the ports, clocks,
modes, resets, register map, die, pins, pin order, macro places, supply
straps, spare plan and every limit of 2.6 stay, the power goal
included, and ``ID`` reads 0x42530106. 2.7 is a fresh layout by 2.6's
stage scripts, settings and ECO edits, unchanged. The whole sign-off of
``signoff/bintan_gap.toml`` (run 063) ended in SIGNOFF PASS: every
check passed at both corners in ``func`` and ``shift``, the power goal
included, and the mutation check reached 26 of 30 and 16 of 20 by
2.7's own bench, which is what binds at a release. No row of 2.7 is
pending.

The release commit is ``86665c6``. The release run 065 gave SIGNOFF
PASS at the release bars, with record 17 of 17, the own checks passing
and a package of 25 files, so release 2.7 is signed off. The kit's extra
DRC rules were clean on 2.7's layout, and a clean checkout of the
release commit rebuilt its DEFs byte-identical (run 066).

2.1 Changes
-----------

The changes against 2.6 are given in the following list.

* **Decisions.** In SFD1 a decision of symbol 0 counts as a preamble
  symbol only with a peak of ``TH_PRE / 8`` or more; a quiet one takes
  the branch of any other symbol and returns the channel to SEARCH.
* **Frequency loop.** A fallback from SFD1 or SFD2 on a quiet window
  saves frequency zero. After any other fallback the decision unit keeps
  the decision's position modulo 64 as the acquisition's grid, in bits
  48:42 of sync word 4 with its valid bit, for as long as the frequency
  is kept; a preamble confirmed more than one sample off it saves
  frequency zero at the end of its visit. The decision unit gains nine
  flops a pipe, and the scheduler's sum step is unchanged.
* **Bench.** 2.7's copy of the locked bench changes only the expected
  ``ID`` and the folder of its cases, and two cases, ``gap_frequency``
  and ``gap_count``, are appended to existing runs (specification
  section 21.4). Both fail on 2.6's RTL. The loop range study gained
  2,400 frames at short gaps after a transmission that starts no frame.
* **Builds.** Every stage input of 2.6 and earlier is unchanged, which
  CI holds for 2.6's 205 inputs against its release commit
  ``d16a225``. The loop range study, which is no stage's input, gained
  an option that 2.6's targets do not set.

2.2 Figures
-----------

The main sign-off figures of 2.7 (run 063) beside 2.6's (run 058) are
given in the following table. Every figure is in run 063's record.

============================  ===================  ===================
Figure                        2.6 (run 058)        2.7 (run 063)
============================  ===================  ===================
Verdict                       SIGNOFF PASS         SIGNOFF PASS
Power, workload run           23.67 mW             23.80 mW
Setup slack, slow             +0.568 ns            +0.727 ns
Hold slack, worst             +0.078 ns            +0.064 ns
Clock skew, insertion         0.712, 2.668 ns      0.626, 2.029 ns
Cells, synthesized            41,489               41,742
Cell area, final              887,042 um2          887,808 um2
Placed utilization            76.90%               76.95%
Wire length                   3,011,684 um         3,010,573 um
Static drop                   1.72 mV              1.44 mV
Timing exceptions             14                   14
Mutants, 'all' and 'control'  26 of 30, 17 of 20   26 of 30, 16 of 20
Coverage, lines and branches  99.3%, 99.0%         99.3%, 99.0%
Global route, derated         none by the router,  3 edges one track
                              own map 7 gcells     over, free tracks
                              over                 (run 062)
Detailed route                0 violations         0 violations
============================  ===================  ===================

The worst setup path of 2.7 runs from the sample stream's channel input
to the writer's clock gate (+0.727 ns), followed by correlator lane 0's
sums (+0.747 ns). The core reset's recovery has +3.06 ns. The loop range
study lost no frame of 1,800 frames of 127 bytes, 400 pairs of opposite
offset, 1,200 frames after a transmission of the opposite offset that
started no frame and 2,400 frames at short gaps after such a
transmission, where 2.6's model lost 56 of the last (run 061).

2.3 Errata
----------

2.7 fixes erratum 11, which holds in 1.0 to 2.6, and shares 2.6's status
for errata 1 to 10.

2.4 Open and Weak Items
-----------------------

The following items are open or weak in release 2.7. The items of 2.5
and earlier that 2.6 shares (section 3.4) hold for 2.7 as well, and so
does 2.6's item on the study, which runs the model with four frames a
cell; gaps below one visit are now swept.

* **Preambles that follow at once.** A preamble that starts before
  any decision window of the earlier acquisition lies wholly in the
  silence after another sender's preamble is seen by that acquisition's
  decisions, so its frame can be lost at opposite offsets. Probes of
  2.7's model lost 10 of 54,000 and 4 of 18,000 frames drawn at short
  gaps, each within three samples of the earlier preamble's end or after
  a preamble of three symbols whose acquisition took the frame's first
  two; the study's 36,000 lost none (run 061). This is erratum 12 of the
  integration notes, which 2.8 fixes (section 1).
* **Global route.** The router reports three gcell edges one track over
  capacity on the west die edge, at the pin channel between sample
  buffers 2 and 3, after its iterations and after its incremental route
  (run 062). The target of no overflow is not met. Detailed routing
  ends with no violation.
* **Not a metal-only change.** The change is eighteen flops and about
  170 cells, and no script maps logic onto the spare cells, so 2.7 is a
  fresh layout and the chip takes its base layers as well.
* **Mutation survivors.** 'control' stops at 16 of 20 (80%) against 17
  of 20 for 2.6, with a survivor that 2.6's draw had set aside: mutant
  112 holds ``history_ready`` of pipe 1 at the history count alone. By
  reasoning the count reaches four in the cycle that the fourth pending
  flag clears, and no fifth history word comes before the next visit's
  start, so it changes no output; it was not proved. The other
  survivors are 2.6's or mutants of specification section 12.2.
* **Bench time.** The twelve runs took 200 s in the sign-off, on a
  machine loaded by two other runs, against 140 s for 2.6, above the
  40 s that keeps gate simulation and mutants quick.

3. Release 2.6
==============

Release 2.6 of ``bintan`` is release 2.5 with erratum 10 fixed
(specification section 20, integration notes section 16): a visit that
ends in SEARCH saves frequency zero unless a decision in it returned the
channel from SFD1 or SFD2 or it keeps a candidate, so a frame no longer
starts from the frequency that an earlier sender's preamble left when
that preamble started no frame. It is a drop-in for 2.0 to 2.5: the
ports, clocks, modes, resets, register map, die, pins, pin order, macro
places, supply straps, spare plan and every limit of 2.5 stay, the power
goal included, and ``ID`` reads 0x42530105. 2.6 is a fresh layout by
2.5's stage scripts, settings and ECO edits, unchanged. The whole
sign-off of ``signoff/bintan_freq.toml`` (run 058) ended in SIGNOFF
PASS: every check passed at both corners in ``func`` and ``shift``, the
power goal included, and the mutation check reached 26 of 30 and 17 of
20 by 2.6's own bench, which is what binds at a release. No row of 2.6
is pending.

The release commit is ``d16a225``. The release run 059 gave SIGNOFF
PASS at the release bars, with record 17 of 17, the own checks passing
and a package of 25 files, so release 2.6 is signed off. The kit's extra
DRC rules were clean on 2.6's layout.

3.1 Changes
-----------

The changes against 2.5 are given in the following list.

* **Frequency loop.** The decision unit keeps a flag per pipe that a
  decision returning the channel from SFD1 or SFD2 sets, and hands the
  scheduler one flag at the visit's end: the frame's end, or SEARCH with
  neither that flag nor a kept candidate. The save job writes frequency
  zero on it. The frequency of an acquisition that falls back in the
  preamble is kept through that visit and while the preamble's peaks
  keep a candidate, so a second confirmation in the same preamble still
  starts from the first one's estimate.
* **Bench.** 2.6's copy of the locked bench changes only the expected
  ``ID`` and the folder of its cases, and two cases, ``lost_preamble``
  and ``lost_delimiter``, are appended to existing runs (specification
  section 20.4). Both fail on 2.5's RTL. The loop range study gained
  1,200 frames that follow a transmission of the opposite offset that
  starts no frame.
* **Builds.** Every file of 2.5 and earlier is unchanged, and CI holds
  2.5's 193 stage inputs to its release commit ``8286471``.

3.2 Figures
-----------

The main sign-off figures of 2.6 (run 058) beside 2.5's (run 051) are
given in the following table. Every figure is in run 058's record.

============================  ===================  ===================
Figure                        2.5 (run 051)        2.6 (run 058)
============================  ===================  ===================
Verdict                       SIGNOFF PASS         SIGNOFF PASS
Power, workload run           23.78 mW             23.67 mW
Setup slack, slow             +0.570 ns            +0.568 ns
Hold slack, worst             +0.088 ns            +0.078 ns
Clock skew, insertion         0.709, 2.575 ns      0.712, 2.668 ns
Cells, synthesized            41,478               41,489
Cell area, final              885,522 um2          887,042 um2
Placed utilization            76.82%               76.90%
Wire length                   3,028,758 um         3,011,684 um
Static drop                   2.00 mV              1.72 mV
Timing exceptions             14                   14
Mutants, 'all' and 'control'  26 of 30, 17 of 20   26 of 30, 17 of 20
Coverage, lines and branches  99.3%, 99.0%         99.3%, 99.0%
Global route, derated         1 edge, one track    none reported by the
                              over, free tracks    router; own map 7
                                                   gcells over (run 057)
Detailed route                0 violations         0 violations
============================  ===================  ===================

The worst setup path of 2.6 runs from the sample stream's channel input
to the writer's clock gate (+0.568 ns), followed by sample buffer 2's
reads into the capture registers (+0.720 ns). The core reset's recovery
has +3.06 ns. The loop range study lost no frame of 1,800 frames of 127
bytes, 400 pairs of opposite offset and 1,200 frames after a
transmission of the opposite offset that started no frame, where 2.5's
model lost 5 of the last (run 056).

3.3 Errata
----------

2.6 fixes erratum 10, which holds in 1.0 to 2.5, and shares 2.5's status
for errata 1 to 9.

3.4 Open and Weak Items
-----------------------

The following items are open or weak in release 2.6. 2.5's items on the
clock skew, the revival by the stream alone, the mutation survivors, the
spare-plan check after a metal edit and metal-only ECOs (section 4.4),
and 2.2's and 2.4's items that 2.5 shares, hold for 2.6 as well.

* **Global route.** The router wrote no overflow report after its
  incremental route, but its log reports an overflow of 417 before a
  reroute and gives no figure after it. The project's congestion map
  counts 7 gcells over capacity by one or two tracks, on Metal3 and
  Metal5, with free tracks on the other layers (run 057), where it
  counted 3 for 2.5's layout. The target of no overflow is not shown
  met. Detailed routing ends with no violation.
* **Not a metal-only change.** The change would fit the spare cells, but
  no script maps logic onto them, so 2.6 is a fresh layout and the chip
  takes its base layers as well.
* **ECO stage.** The scripted ECO resized 230 cells and inserted 190
  buffers to reach its setup margin of 0.7 ns, against 9 cells in 2.5;
  the worst slack was +0.637 ns before it.
* **Loop study.** The study runs the model with four frames a cell, and
  draws the gap between a transmission that starts no frame and the next
  frame uniformly from 0 to 1,600 samples; gaps below one visit were not
  swept on their own. The random draws lose no frame after a preamble
  alone even on 2.5's model, so that form is held by the bench case
  ``lost_preamble``.
* **Bench time.** The twelve runs took 140 s in the sign-off, against
  93 s for 2.5, above the 40 s that keeps gate simulation and mutants
  quick.

4. Release 2.5
==============

Release 2.5 of ``bintan`` is release 2.4 with errata 5 to 9 fixed
(specification section 19, integration notes section 15): ``config_busy``
covers the transfer after a configuration write, a fall of a channel
enable cancels its queued visit, the timing loop counts a tie with the
decided window as half a vote, the visit that ends a frame saves
frequency zero, and the crossings' assertions are off in scan shift. It
is a drop-in for 2.0 to 2.4: the ports, clocks, modes, resets, register
map, die, pins, pin order, macro places, supply straps, spare plan and
every limit of 2.4 stay, the power goal included, and ``ID`` reads
0x42530104. 2.5 is a fresh layout by 2.4's stage scripts, settings and
ECO edits, unchanged. The whole sign-off of
``signoff/bintan_errata.toml`` (run 051) ended in SIGNOFF PASS: every
check passed at both corners in ``func`` and ``shift``, the power goal
included, and the mutation check reached 26 of 30 and 17 of 20 by 2.5's
own bench, which is what binds at a release. No row of 2.5 is pending.

The release commit is ``8286471``. The release run 052 gave SIGNOFF
PASS at the release bars, with record 17 of 17, the own checks passing
and a package of 25 files, so release 2.5 is signed off. The kit's extra
DRC rules were clean on 2.5's layout.

4.1 Changes
-----------

The changes against 2.4 are given in the following list.

* **Busy after a write.** ``cdc_config.v`` takes ``config_changed`` into
  ``config_busy``, so ``STATUS`` reads 0x3 from the first transfer after
  a write of any of the six registers that send a snapshot.
* **Queued visits.** The scheduler keeps a cancelled flag per channel.
  A fall of the enable while the visit is queued cancels it, the entry
  is dropped at the head, and a half that the channel completes while
  cancelled revives the entry in place, without an overrun.
* **Timing loop.** A neighbour that ties the decided window and beats the
  other neighbour counts one half vote, one that beats the decided window
  two, and the boundary moves at twice ``TL_LIMIT``. The half vote is
  bit 41 of the sync state word.
* **Frequency loop.** The decision unit flags the visit that ends a
  frame, and its save writes frequency zero, so each frame starts at
  rest. An acquisition that falls back in the preamble keeps its
  frequency.
* **Assertions.** Both ``snapshot_held`` assertions hold only outside
  scan shift and the two samples after it.
* **Bench.** 2.5's copy of the locked bench tightens the busy check of
  its register suite, adds a scan-shift event and four cases inside its
  twelve runs, reads its cases from ``build/bintan_errata/src`` and
  holds 128 halves of stream (specification section 19.5). The
  project's requeue bench holds a pipe's loads to revive cancelled
  entries, and the loop range study measures the model over the loops'
  bounds.
* **Builds.** Every file of 2.4 and earlier is unchanged, and CI holds
  2.4's 181 stage inputs to its release commit ``bc95cba``.

4.2 Figures
-----------

The main sign-off figures of 2.5 (run 051) beside 2.4's (run 046) are
given in the following table. Every figure is in run 051's record.

============================  ===================  ===================
Figure                        2.4 (run 046)        2.5 (run 051)
============================  ===================  ===================
Verdict                       SIGNOFF PASS         SIGNOFF PASS
Power, workload run           23.85 mW             23.78 mW
Setup slack, slow             +0.318 ns            +0.570 ns
Hold slack, worst             +0.079 ns            +0.088 ns
Clock skew, insertion         0.688, 2.575 ns      0.709, 2.575 ns
Cells, synthesized            40,957               41,478
Cell area, final              885,855 um2          885,522 um2
Placed utilization            76.84%               76.82%
Wire length                   3,031,286 um         3,028,758 um
Static drop                   1.36 mV              2.00 mV
Timing exceptions             14                   14
Mutants, 'all' and 'control'  26 of 30, 17 of 20   26 of 30, 17 of 20
Coverage, lines and branches  99.3%, 98.9%         99.3%, 99.0%
Global route, derated         2 edges, one track   1 edge, one track
                              over, free tracks    over, free tracks
Detailed route                0 violations         0 violations
============================  ===================  ===================

The worst setup path of 2.5 runs from the self-test sequencer's element
register to the clock gate of collar 1's fail record (+0.570 ns),
followed by the sample stream's channel input to the writer's gate
(+0.581 ns) and a read of the register file into lane 2 (+0.605 ns). The
core reset's recovery has +2.81 ns. The loop range study lost no frame
of 1,800 frames of 127 bytes over 50 to 127 LSB, 40 kHz and 500 ppm of
either sign and noise of sigma 0 to 6, and no frame of 400 pairs of
opposite offset, where 2.4's model lost 6 frames and 2 second frames
(run 049).

4.3 Errata
----------

2.5 fixes errata 5 to 9, which hold in 1.0 to 2.4 (5 to 8) and in the
RTL of 2.2 to 2.4 (9), and shares 2.4's status for errata 1 to 4.
Erratum 10, a frame lost after a preamble of the opposite offset that
started no frame, holds in 2.5 and is fixed in 2.6 (integration notes,
section 16.2).

4.4 Open and Weak Items
-----------------------

The following items are open or weak in release 2.5. The items of 2.2
(section 7.4) on the density rules, the static drop and glitch power,
and 2.4's items on the bench's time and its rules without a port test
(section 5.4), hold for 2.5 as well.

* **Global route.** One gcell edge exceeds the derated capacity by one
  track, with free tracks, 7 um east of sample buffer 2 just south of the
  upper pin channel's mouth, where wires from the channel turn towards
  the middle of the column. No trial was made for it, after 2.4's ten
  (run 050). Detailed routing ends with no violation.
* **Clock skew.** 0.709 ns, 2.4's tree rebuilt; the port skew is
  0.484 ns against a limit of 0.5 ns. Both pass, but neither was traced
  to its branch.
* **Static drop.** 2.00 mV against 2.4's 1.36 mV on the same grid, 0.17%
  of the rail; the rise was not traced.
* **Revival by the stream alone.** The bench's stream never makes a
  queue wait for more than a half period, so only the requeue bench,
  which forces a pipe's busy flag inside the RTL, reaches the revival of
  a cancelled entry. It runs on the RTL only.
* **Loop study.** The study has four frames a cell and runs the model,
  not the RTL; the RTL agrees with the model on every bench case.
* **Mutation survivors.** 'all' keeps 2.4's survivors 9, 10, 21 and 24.
  'control' keeps 104 (the carrier bank's enable held high, seen only by
  the enable-rule assertion), 90 (2.4's 91, the tracking read's done
  pulse of pipe 1 inverted in the dispatcher) and 94 (a visit queue's
  count lowered when a push and a pop meet). By reasoning, not by proof,
  94's count falls one short, the last entry then waits for the next
  half's first pushes and its visit still reads its half before that is
  overwritten, so the outputs change only when the entry's own channel
  completes its next half first, which no bench case makes.
* **Spare-plan check after a metal edit, and metal-only ECOs.** 2.3's
  items hold for 2.5.

5. Release 2.4
==============

Release 2.4 of ``bintan`` is release 2.3 with a built-in self-test of
the six SRAMs through their BIST ports, which the chip's test program
runs over AHB at the core clock (specification section 18, interface
document section 2.1, integration notes section 14). It replaces 2.3 as
the base for the spin's tape-out. It is a drop-in for 2.0 to 2.3: the
ports, clocks, modes, resets, die, pins, pin order, macro places, supply
straps, spare plan and every limit of 2.3 stay, the power goal included.
The register map grows by the self-test registers, and ``ID`` reads
0x42530103. 2.4 is a fresh layout by 2.3's stage scripts, with its own
global placement stage, which places the register file and the
sequencer in regions and plans the core reset, and its own tree stage.
The whole sign-off of ``signoff/bintan_mbist.toml`` (run 046, on
commit ``713c993``) ended in SIGNOFF PASS: every check passed at both
corners in ``func`` and ``shift``, the power goal included, and the
mutation check reached 26 of 30 and 17 of 20 by 2.4's own bench, which
is what binds at a release. No row of 2.4 is pending.

The release commit is ``bc95cba``. The release run 047 gave SIGNOFF
PASS at the release bars, with record 17 of 17, the own checks passing
and a package of 25 files, so release 2.4 is signed off. The kit's
extra DRC rules were clean on 2.4's layout. Run 048 rebuilt all seven
releases from a clean checkout of the release commit in 2 h 10 min,
with 2.4's final DEF byte-identical to the signed-off one: 1.0, 1.1,
2.0, 2.1 and 2.4 ended in SIGNOFF PASS and 2.2 and 2.3 in SIGNOFF OPEN
on their tool rows, each record 17 of 17.

5.1 Changes
-----------

The changes against 2.3 are given in the following list.

* **Memory self-test.** ``mbist/07_mbist.patch`` adds the sequencer
  ``mbist_ctrl``, one collar ``mbist_collar`` a macro and the self-test
  registers, and connects the wrappers' BIST ports, with ``A_BIST_CLK``
  on the ``A_CLK`` net. A run is a March C- over four backgrounds and an
  element of masked writes, 21,509 ``clk`` cycles (179.2 us). Each
  macro has a fail record of its first failing element and address, and
  a fail-injection field lets a bench check the read-out with a clean
  array.
* **Mode rules.** A start is an event carried by one configuration
  snapshot, so the resend after a core reset never replays it. A start
  is refused unless every channel is disabled and the datapath idle.
  The functional SRAM enables are blocked from the cycle before
  ``A_BIST_EN`` rises to the cycle after it falls, channel enables
  written during a run are held, and each channel's first half after a
  run is not visited. A core reset drops ``A_BIST_EN`` one edge after
  the other enables.
* **Layout.** The register file stands in a region between the pipes
  and the lanes, on the line of the two streams, and its median moved
  from (767, 790) to (1,036, 578) um. The sequencer stands north of it,
  east of the upper pin channel's mouth, and the collars beside their
  macros' capture registers. The pin channels take cells up to 55%
  during global placement. The core reset's synchronizer stands at the
  centre of its registers with a planned tree of two levels, and its
  recovery slack rose from 2.3's +0.508 ns to +3.12 ns. Both clock pins
  of each SRAM hang on one leaf. 2.4's ECO stage repairs setup with a
  margin of 0.7 ns on the routed database.
* **Bench.** 2.4's copy of the locked bench adds four self-test cases
  inside its existing runs and the self-test registers to its register
  suite, and removes or loosens nothing (specification section 18.8).
  The project's fault-table simulation plants a stuck bit and a
  coupling fault in each macro.
* **Builds.** Every file of 2.3 and earlier is unchanged, and CI holds
  2.3's 155 stage inputs to its release commit ``7b0fa35``. ``make
  signoff`` runs the releases in chains side by side.

5.2 Figures
-----------

The main sign-off figures of 2.4 (run 046) beside 2.3's (run 041) are
given in the following table. Every figure is in run 046's record.

============================  ===================  ===================
Figure                        2.3 (run 041)        2.4 (run 046)
============================  ===================  ===================
Verdict                       SIGNOFF OPEN         SIGNOFF PASS
Power, workload run           24.05 mW             23.85 mW
Setup slack, slow             +0.508 ns            +0.318 ns
Hold slack, worst             +0.079 ns            +0.079 ns
Clock skew, insertion         0.300, 2.140 ns      0.688, 2.575 ns
Cells, synthesized            39,257               40,957
Cell area, final              836,957 um2          885,855 um2
Placed utilization            74.14%               76.84%
Wire length                   2,808,834 um         3,031,286 um
Static drop                   1.56 mV              1.36 mV
Timing exceptions             14                   14
Mutants, 'all' and 'control'  25 of 30, 18 of 20    26 of 30, 17 of 20
Coverage, lines and branches  99.2%, 98.8%         99.3%, 98.9%
Global route, derated         42 edges, one track  2 edges, one track
                              over, free tracks    over, free tracks
Detailed route                0 violations         0 violations
============================  ===================  ===================

The worst setup path of 2.4 is a read of the register file into a
lane, and the core reset's recovery, 2.3's worst path, has +3.12 ns. The
register file's longest read-port net is 642 um against 703 um, with its
region at (732 to 1,342, 333 to 824) um. The self-test's sequencer and
collars take 1,308 cells and 18,933 um2 of the final layout, and the
final cell area rose by 48,898 um2, 2.7 points of the core (run 045). One
self-test run of all six macros takes 30.4 mW at the typical corner,
22.7 mW of it in the SRAMs (run 046). The project's own checks passed on
2.4's layout (run 046): the drop-in check against the outlines of 2.0 to
2.3, the abstract against the layout and the abstracts of 2.0 to 2.3,
the scan shift through every chain, the four-state reset and the
self-test register bench on the RTL, the synthesized and the final
netlists, the decision latency, the register file's metrics, the
spare-plan check on the placed and final layouts, the plain SDC read
back, the views against flat timing, the snapshot-hold bench and 2.4's
bench copy on the RTL and both netlists, and the fault table, each with
its bad case where it has one. The equivalence proof of the placed
netlist ended EQUIVALENT in CI.

5.3 Errata
----------

2.4 shares 2.3's errata status: errata 1 and 2 of 1.0 do not apply, and
errata 3 and 4 of 1.0 to 2.1 are fixed.

5.4 Open and Weak Items
-----------------------

The following items are open or weak in release 2.4. The items of 2.2
(section 7.4) on the density rules, the static drop and glitch power
hold for 2.4 as well.

* **Clock skew.** The tree's skew rose from 0.300 to 0.688 ns and its
  insertion delay from 2.140 to 2.575 ns, and the port skew of ``clk`` in
  ``func`` is 0.365 ns against a limit of 0.5 ns. Both pass, but the
  skew was not traced to its branch.
* **Global route.** Two gcell edges exceed the derated capacity by one
  track each, with free tracks, in the die margin west of the upper
  corner of sample buffer 1. Their wires, among them despreader pipe 0's,
  run from the gap between the buffer pairs to the lower pin channel. Ten placement trials were judged
  at global route (run 045): the register-file region removed 2.3's 42
  edges at the upper mouth, and spreading the pin channels cleared both
  mouths, but the last edges moved between the lower mouth and the die
  margin, and cutting the margin's capacity raised them to 167. Detailed
  routing ends with no violation.
* **Bench time.** The twelve runs of 2.4's bench take about 90 to 110 s
  in the sign-off's simulator against its advice of 40 s (2.3: about
  60 s), which makes the gate simulation and mutation check slow. The
  self-test cases add about 10 s, and the rest is the larger RTL.
* **Rules without a port test.** A channel enable written during a run
  is held to its end, and a start clears every context-valid bit. No
  port shows either, because no half is visited during a run or just
  after it, so the bench cannot catch their loss; the model covers them.
* **Mutation survivors.** The class 'all' reaches the bar of 26 of 30
  exactly. Its survivors are in units that 2.4 changes little or not at
  all: the status crossing's capture (9), resets of registers written
  before they are read (10, 21) and a mode compare (24). Of class
  'control', 104 holds the carrier bank's functional enable high, which
  only the wrappers' enable-rule assertion sees, and the mutation check
  leaves assertions out. The other two survivors of class 'control', 91
  (the tracking read's done pulse of pipe 1 in the window dispatcher,
  inverted) and 94 (a visit queue's count lowered without a pop), are in
  units that 2.4 leaves as they are; no bench case catches them, and
  their effect on the outputs has not been analysed.
* **Spare-plan check after a metal edit, and metal-only ECOs.** 2.3's
  items hold for 2.4.

6. Release 2.3
==============

Release 2.3 of ``bintan`` is release 2.2's function on a base that takes
later fixes in metal alone, for the tape-out of the same spin. It is a
fresh layout by 2.1's stage scripts in 2.0's outline, with 48 islands of
spare cells placed and fixed before global placement, the low half of
``ID`` driven by kit tie cells that a metal edit can rewire, and the
settle chain's three flops on the scan chains (specification section
17, integration notes section 13). It is a drop-in for 2.0 to 2.2: the
ports, registers, clocks, modes, resets, die, pins, pin order, macro
places, supply straps and every limit of 2.2 stay, the power goal
included, and ``ID`` reads 0x42530102. The whole sign-off of
``signoff/bintan_spares.toml`` (run 041, on commit ``1004e16``) ended
in SIGNOFF OPEN: every check passed at both corners in ``func`` and
``shift``, and the mutation check's 'all' class stays open on a tool row
like 2.2's (section 7.4). Release 2.3 is therefore not signed off. The
release commit is ``7b0fa35``. The release run 042 gave SIGNOFF FAIL at
the release bars on the mutation row alone, with record 17 of 17, the own
checks passing and a package of 25 files, and the kit's extra DRC rules
were clean on 2.3's layout. Run 044 rebuilt all six releases from a
clean checkout of the release commit: 1.0, 1.1 and 2.0 ended in SIGNOFF
PASS, and 2.1, 2.2 and 2.3 in SIGNOFF OPEN on their tool rows, each
record 17 of 17, with six hand-off packages.

6.1 Changes
-----------

The changes against 2.2 are given in the following list.

* **ID from tie cells.** ``spares/06_id_tie.patch`` adds the wrapper
  ``id_tie`` and takes ``ID[15:0]`` from it, one ``sg13g2_tielo`` or
  ``sg13g2_tiehi`` a bit. 2.3's synthesis script keeps the 16 cells, and
  the island stage holds them against timing repair; each drives one
  gate of the ``ID`` read, at most 5.7 um away in the final layout.
* **Spare islands.** 48 islands on an 8 by 6 grid, each of 19 spares and
  six tie cells that hold their inputs, 1,200 cells and 16,199 um2 in
  all, placed and fixed after the power grid (``spares/flow/islands.tcl``).
  Every register lies within 207.8 um of a spare of each kind, against
  the plan's 220 um.
* **Scan.** Every flop but the 96 spare flops is on the eight chains,
  three of 804 flops and five of 803; the settle flops are on chain 7.
* **Layout.** 2.3 has its own make include, settings read after 2.1's,
  global placement stage and view script; every file of 2.1 and 2.2 is
  unchanged, and CI holds 2.2's stage inputs to its release commit
  ``ce0ecb0``.
* **Views.** The model margin is 25 ps at the slow and typical corners,
  against 10 ps in 1.1 to 2.2, since with 10 ps one early
  clock-to-output arc of ``ahb_hrdata[1]`` read 12.5 ps later than flat
  timing on 2.3's layout (``spares/flow/views.tcl``).

6.2 Figures
-----------

The sign-off figures of 2.3 (run 041) beside 2.2's (run 037) are given
in the following table.

============================  ===================  ===================
Figure                        2.2 (run 037)        2.3 (run 041)
============================  ===================  ===================
Verdict                       SIGNOFF OPEN         SIGNOFF OPEN
Power, workload run           22.94 mW             24.05 mW
Setup slack, slow             +0.625 ns            +0.508 ns
Hold slack, worst             +0.042 ns            +0.079 ns
Cells, synthesized            39,261               39,257
Cell area, placed             815,424 um2          836,957 um2
Placed utilization            72.95%               74.14%
Wire length                   2,721,140 um         2,808,830 um
Timing exceptions             14                   14
Mutants, class 'all'          24 of 30             25 of 30
Coverage, lines and branches  99.2%, 98.8%         99.2%, 98.8%
Global route, derated         2.1's three edges    42 edges, one track
                                                   over, free tracks
Detailed route                0 violations         0 violations
============================  ===================  ===================

The worst setup path of 2.3 is the core reset's recovery into the
register file, through the reset buffers of timing repair. 2.3's power is
1.11 mW over 2.2's, from the 96 spare flops on the ``clk`` tree and the
new tree. The placed utilization rises by 1.19 points from 2.2's final
layout, and the spares are 1.9% of the 49,048 placed cells. The project's
own checks passed on 2.3's layout (run 040): the drop-in check against
the outlines of 2.0, 2.1 and 2.2, the abstract against the layout and
against 2.2's, 2.1's and 2.0's abstracts, the scan shift through every
chain, the four-state reset on the RTL, the synthesized and the final
netlists, the decision latency, the register file's metrics (150,980 um2,
longest read-port net 703 um), the spare-plan check on the placed and
final layouts, the plain SDC read back, the views against flat timing and
the snapshot-hold bench on the RTL and both netlists, each with its bad
case where it has one. The equivalence proof of the placed netlist ended
EQUIVALENT.

6.3 Errata
----------

2.3 shares 2.2's errata status: errata 1 and 2 of 1.0 do not apply, and
errata 3 and 4 of 1.0 to 2.1 are fixed.

6.4 Open and Weak Items
-----------------------

The following items are open or weak in release 2.3. The items of 2.2
(section 7.4) on the density rules, the static drop and glitch power
hold for 2.3 as well.

* **Mutation check, tool row.** The class 'all' stops at 25 of 30
  against 26. Its five survivors, 6, 17, 20, 28 and 31, are 2.2's draw
  in units that 2.3 leaves byte-identical to 2.2's, and none changes an
  output. The check's 20 s proof leaves them undecided. The project's own
  proofs on 2.3's copy stand in (run 043): 6, 7 and 31 proved, 17 with
  scan_en low, 20 and 28 only under stated assumptions.
* **Global route.** 42 gcell edges exceed the derated capacity by one
  track each, all with free tracks, at the mouth of the pin channel
  between the upper sample buffers, where the register file's cells reach
  into the channel. A trial without islands gave 33 edges in the same
  place, so the fresh placement of 2.3's netlist causes most of them and
  the islands add the rest. Detailed routing ends with no violation.
  The congestion map of run 040 boxes 33 overflows: those are the gcells
  that the incremental route's report lists, and they hold the 42 edges
  that the router's summary counts for the same route.
* **Setup slack.** The worst setup slack fell from 0.625 to 0.508 ns, on
  the core reset's recovery path, which is shorter than the 0.55 ns that
  the longest detour through a spare adds (specification section 17.2).
  A fix on a path with less slack than its detour must take the
  island's X4 inverter or buffer, or a nearer island.
* **Spare-plan check after a metal edit.** The check holds each ``ID``
  tie cell to one load, so the layout of a metal edit of ``ID`` would
  fail it; such an ECO is checked by its own frozen table and run record.
* **No metal-only ECO has been made yet**, so the frozen check of design
  review DR-P1 has not run on one.

7. Release 2.2
==============

Release 2.2 of ``bintan`` is release 2.1 with errata 3 and 4 fixed, for
the same cost-reduced spin: a reset of one side alone no longer changes
a snapshot that the other clock domain may still capture, so the status
registers hold the last snapshot through a core reset and the core keeps
its last configuration through a bus reset, as the Interface document's
reset table says. It is an ECO of 2.1's routed layout, and a drop-in for
2.0 and 2.1: the ports, registers, clocks, modes, scan, die, pins and
every limit of 2.1 stay, the power goal included, and ``ID`` reads
0x42530102 (integration notes, section 12). The release is commit
``ce0ecb0``, which replaces 2.2's first release commit ``13d2b40``: after
that commit the project's formal model found a handshake slip after a
core reset (design review DR-S4, run 036), and 2.2 now holds its first
status request after a core reset behind a settle chain of three flops.
The 2.1 sources with the patch in ``gated_eco/`` are laid out by the ECO
stages of ``gated_eco/flow/``. Its whole sign-off (run 037, on the
design of the release commit) ended in SIGNOFF OPEN: every check passed
at both corners in ``func`` and ``shift``, the ECO's goals and the
``frozen`` check included, and the mutation check's 'all' class stays
open on the same tool row as 2.1's (section 8.4). Release 2.2 is
therefore not signed off. The release run 038 on the release commit
gave the same figures and SIGNOFF FAIL, because the release bars admit
no open item. Run 039 rebuilt all five releases from a clean checkout
of the release commit by ``make signoff`` and ``make handoff``. Releases
1.0, 1.1 and 2.0 ended in SIGNOFF PASS and 2.1 and 2.2 in SIGNOFF OPEN
on their tool rows, each record 17 of 17, with five hand-off packages.
The final DEFs of 2.2 and 2.1 were byte-identical to those of the
working build.

7.1 Changes
-----------

The changes against 2.1 and their reasons are the following.

* RTL (specification sections 16.2 and 16.3): neither snapshot register
  has a reset. Each loads at the edge that raises its request and is
  captured only after the other side has seen that request, and its load
  condition stays false throughout its own side's reset. After a core
  reset the status request waits for a settle chain, ``core_ready`` and
  three flops behind it, so that an acknowledge of a request sampled
  before the reset is seen before the next request (DR-S4). An RTL
  assertion (``snapshot_held``) holds each snapshot unchanged from the
  far side's first-stage sample of a request to its capture. ``ID``
  becomes 0x42530102. The change is one more patch
  (``gated_eco/05_snapshot_hold.patch``) after 2.1's, and the locked
  bench's copy changes its expected ``ID`` and the folder of its cases,
  whose smoke case the patched model writes with the new ``ID``
  (design review DR-S3).
* Interface: each reset is asserted for at least two cycles of its own
  clock, from which the specification derives that the first reload
  after a reset of the source side comes after the last capture of a
  request seen before it, and that with the settle chain the next
  request is not ended early by a stale acknowledge (section 16.4,
  DR-S1, DR-S4). The reset table gets the in-flight cases. The first
  status update after a core reset comes two ``clk`` edges later than in
  2.1.
* ECO (section 16.6): on a copy of 2.1's final routed database, which
  ``make`` rebuilds, the reset pins of the 176 snapshot registers go to
  49 new tie cells, ten registers that 2.1 held complemented get an
  inverter at ``D`` and one at ``Q``, the ``ID`` read gets a tie cell and
  an OR gate, the settle chain adds three flops on a clock tree leaf and
  three gates, and two reset buffers left without a load are removed: 77
  cells added, 2 removed, none moved or resized, 168 nets rerouted, with
  no overflow and no violation. The ``frozen`` check holds 2.1's outline,
  pins, pin order, placement and clock tree, with the three added sinks
  listed. No timing exception is added.
* Verification (section 16.7): the snapshot-hold bench, an added bench
  of 2.2's configuration, with six cases that pass on 2.2's RTL and
  netlists; four fail on 1.0, 1.1 and 2.1 (run 031), and the ``slip``
  case fails on ``13d2b40``'s logic (``make gated-eco-slip-bad``, in CI).
  ``make gated-eco-handshake-proof`` proves ``snapshot_held`` of the
  status crossing under the Interface timing (run 037).
* Every input of a 2.1 stage stays byte-identical, which CI checks
  against 2.1's design commit ``fcc28af`` (``make check-inputs-2.1``),
  as it does for the inputs of 1.0 and 2.0 stages.
* CI's lock, design, bench, coverage and mutation runs moved from 2.1's
  configuration to 2.2's. The status-hold bench of 2.1 and its fault
  case gave way to 2.2's snapshot-hold bench and its assertion cases on
  the RTL without the settle chain, the four-state reset moved to 2.2's
  RTL and netlist, and the input check of 2.1 joined those of 1.0 and
  2.0. 2.1's flow to placement, early sign-off and equivalence proof
  stay in CI, since 2.2 is an ECO of 2.1's layout.

7.2 Figures
-----------

Every sign-off figure of 2.2 beside 2.1's is given in run 037's record;
the main ones are given in the following table (runs 026 and 037).

============================  ===================  ===================
Figure                        2.1 (run 026)        2.2 (run 037)
============================  ===================  ===================
Setup slack, func slow (ns)   +0.62463             +0.62455
Hold slack, worst (ns)        +0.042               +0.042
Clock skew (ns)               0.354                0.354
Port skew, func / shift (ns)  0.276 / 0.276        0.276 / 0.276
Placed cells                  47,456               47,531
Cell area (um2)               814,785              815,424
Wire length (um)              2,719,663            2,721,140
Power, workload (mW)          22.91                22.94
Static drop (%)               0.096                0.096
Lines, branches covered (%)   99.2, 98.8           99.2, 98.8
Mutants, all and control (%)  80, 85               80, 90
Windows per us, overruns      64, 0                64, 0
============================  ===================  ===================

Run 037 held 2.2 to 2.1's locked limits, the power goal of 40.0 mW
included, and to the ECO's goals on cells added, removed, moved and
resized, on nets rerouted, on setup within 1 ps of 2.1's and on hold at
2.1's. 2.2 keeps 2.1's scan chains and clock tree, with three more sinks
on one leaf, and the incremental route adds no overflow to 2.1's three
edges. The kit's extra DRC rules found nothing beside run 038.

The project's own checks passed on the same layout in the release run
038. They comprise the drop-in check against 2.0's and 2.1's layouts,
scan shift, four-state reset of the RTL and of the synthesized and final
netlists, decision latency, register-file metrics, plain SDC, the
abstract against the layout and against 2.1's and 2.0's abstracts, and
the views against flat timing.

The cells that the ECO added are shown in the following figure.

.. figure:: bintan_gated_eco_cells.png

   Cells added by the ECO of release 2.2

7.3 Errata
----------

Errata 3 and 4 of the integration notes (sections 9.3 and 9.4), which
hold for 1.0 to 2.1, are fixed in 2.2. Errata 1 and 2 of 1.0 do not
apply. Firmware that reads ``ID`` 0x42530102 may drop their
workarounds. The handshake slip of DR-S4 was never released as an
erratum: it lies in ``13d2b40`` alone, which this release replaces.

7.4 Open and Weak Items
-----------------------

The following items are open or weak in release 2.2. The items of 2.1
(section 8.4) on its three global-route edges in the die margin, the
congestion map's count of Metal5 under supply shapes, the density rules,
the static drop and the missing glitch power hold for 2.2 as well, since
the ECO keeps 2.1's layout.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Item
     - Figure
     - Source
   * - Not signed off: mutation check open on a tool row
     - 'all' class 24 of 30 (80%, bar 85%), 2.1's draw, by the locked
       bench alone and with the snapshot-hold bench. All six survivors
       change no output, and the check's own proof stops after 20 s of
       CPU before it decides them, so the class cannot reach 26 whatever
       the bench. The project's own proofs stand in (``make
       gated-eco-mutant-proofs``: 6, 7 and 31 proved, 17 with
       ``scan_en`` low, 20 and 28 only under assumptions on neighbouring
       units, as in 2.1)
     - runs 036 to 039
   * - Mutant 6, the sixth survivor
     - on ``13d2b40`` it captured a newer snapshot after the handshake
       slip. With the settle chain it changes no output, which the
       project's model proves under the Interface document's reset
       widths with the clocks at 120 and 50 MHz, near-coincident clock edges included (98
       minutes), so no bench can catch it
     - run 037
   * - Settle flops without scan
     - the chain's three flops are not on a scan chain, so their faults
       are not tested by scan
     - run 037
   * - Positions of the bench's trials
     - the next capture edge is predicted from the spacing of the last
       two only to within one ``hclk`` cycle, so the positions that the
       ``window``, ``width`` and ``long`` cases give against the
       predicted edge can lie 20 ns from the real one. The ``slip`` case
       aims every other trial at the edge before the predicted one
     - run 037
   * - Base layers not kept
     - 2.1's base has no spare tie cell or flop, so the ECO adds 77
       base-layer cells in free sites (specification section 16.6 says
       which and why)
     - run 037
   * - Resets below the minimum width
     - resets shorter than two cycles of their own clock are outside the
       derivation. With the settle chain the status crossing held
       through every 1 ns core reset of the bench (``make
       gated-eco-snapshot-short``), which is a margin and not a rule.
       Without the chain the RTL assertion ``snapshot_held`` fails on
       them (``make gated-eco-snapshot-assert-bad``). Bus resets below
       40 ns were not tried, and the bench stops checking once a
       snapshot taken after the release may arrive
     - run 038
   * - ``slip`` case on earlier releases
     - fails on 2.1's RTL, with the status held in 22 of 40 trials
       (erratum 3); not run on 1.0 and 1.1
     - run 038

8. Release 2.1
==============

Release 2.1 of ``bintan`` is release 2.0 with clock gating by register
group, for the same cost-reduced spin. It takes 22.91 mW on the workload
run at the typical corner in ``func``, against 48.12 mW for 2.0 and the
goal of 40.0 mW. It is a drop-in for 2.0: the function, ports, SRAMs,
clocks, modes, scan and limits are 2.0's, ``ID`` reads 0x42530101, and
the die, pin names, layers and positions and the macro places are
2.0's, so the chip's floorplan does not change (integration notes,
section 11). The release is commit ``b742158``, whose design files,
those of commit ``fcc28af``, went through the whole sign-off of run
026. That run (SIGNOFF OPEN) and the release run 027 (SIGNOFF FAIL) did
not end in SIGNOFF PASS: every check passed at
both corners in ``func`` and ``shift``, the power goal included, but
the mutation check's 'all' class stays open on a tool row (section
2.4). Release 2.1 is therefore not signed off. Run 028 rebuilt
1.0, 1.1, 2.0 and 2.1 from a clean checkout of the release commit to
their records: 1.0, 1.1 and 2.0 in SIGNOFF PASS, 2.1 in SIGNOFF OPEN
with the same figures as run 026, each record 17 of 17, with four
hand-off packages. Run 029 repeated the mutation check on the
sign-off's version 1.6d with the same result.

Two later runs repeated 2.1's whole sign-off with the status-hold bench
added to its configuration. In run 035, at 2.2's first release commit
``13d2b40``, it ended in SIGNOFF PASS, because the added bench catches
mutant 6 and the check's own proof of mutant 7 ended within its 20 s
limit. That proof had stopped at the limit in runs 026 to 029, and it
stopped again for 2.2's byte-identical unit in the same run, so its
outcome depends on the machine's load. In run 039, from a clean
checkout of 2.2's release commit, it ended in SIGNOFF OPEN as in run
026, with 25 of 30 caught. Only the locked bench counts at the release
bars, and it caught at most 25 of 30 (run 035), so 2.1's pending row
stays.

8.1 Changes
-----------

The changes against 2.0 and their reasons are the following.

* RTL (specification sections 15.3 and 15.4): 177 new clock gates
  through the ``clock_gate`` wrapper, 217 in all, with ``scan_en`` as
  test enable, written as one more patch after 1.1's
  (``gated/04_clock_gating.patch``). Each group's enable is exactly its
  load condition, and a group is gated only where its net saving, after
  the gate's own power, is positive on the workload (design review
  DR-G2). Registers that loaded on every cycle (SRAM captures, lane
  words, decision results, the writer's request word) load only when
  their value is read.
* Synthesis and layout: a fresh synthesis with 1.0's settings, then
  every stage in 2.0's outline with 2.0's macro places and pins. 2.1 has
  its own settings, floorplan and drop-in checks, layout constraints,
  feed points, tree stage, design description, build folder and views
  under ``gated/``; every input of a 1.0 or 2.0 stage stays
  byte-identical, which CI checks (``make check-inputs-2.0``).
* Floorplan (section 15.6): the starting utilization of the gated
  netlist is recorded (68.18%), not held to 2.0's 70% window, and a
  second check holds die, rows, macros, pins, blockages and layers to
  2.0's layout exactly (DR-G1). Placement density 0.62, scaled from
  2.0's 0.67 by the movable area.
* Clock tree (section 15.7): 2.1's own tree stage moves each gate to
  its registers and builds every gated branch inside the balanced tree;
  no tree buffer is moved, where 2.0 moved two (DR-G3).
* CI runs 2.1's flow to placement with its floorplan, drop-in and scan
  checks, its early sign-off and equivalence proof, and 2.1's lock,
  design, bench, coverage and mutants, with the lock check for 1.0, 1.1
  and 2.0 and the input checks of 1.0 and 2.0. 2.0's own checks left CI
  with this release.
* After the release commit, a bench of the project's own checks that
  the status registers hold through a core reset alone, which the
  locked bench never does (mutant 6, specification section 15.9). It
  catches mutant 6, which is a miss of the locked bench and not a masked
  mutant (run 027). It ran in CI with its fault case until 2.2 and is an
  added bench of 2.1's configuration; the release's design files do not
  change.

8.2 Figures
-----------

The main sign-off figures of 2.1 beside those of 2.0 are given in the
following table (runs 022 and 026); run 026 gives every figure.

============================  ===================  =============
Figure                        2.0 (run 022)        2.1 (run 026)
============================  ===================  =============
Die area (um2)                1,880,502            1,880,502
Starting utilization (%)      70.07                68.18
Placed utilization (%)        73.64                72.91
Cell density, free core (%)   64.87                63.85
Setup slack, func slow (ns)   +0.727               +0.625
Hold slack, worst (ns)        +0.048               +0.042
Clock insertion, slow (ns)    2.424                2.379
Clock skew (ns)               0.333                0.354
Port skew, func / shift (ns)  0.234 / 0.234        0.276 / 0.276
Clock slew, typical (ps)      53.7                 59.1
Clock gates                   40                   217
Synthesized cells             43,712               39,377
Placed cells                  50,529               47,456
Cell area (um2)               827,907              814,785
Power, workload (mW)          48.12                22.91
Static drop (%)               0.192                0.096
DRC, router violations        0, 0                 0, 0
Lines, branches covered (%)   99.3, 98.8           99.2, 98.8
Mutants, all and control (%)  90, 90               80, 85
Windows per us, overruns      64, 0                64, 0
Register file area (um2)      151,192              150,760
Longest read-port net (um)    755.4                403.8
============================  ===================  =============

Run 026 held 2.1 to its locked limits, which are 2.0's with the power
goal of 40.0 mW. Both hold figures are at the fast corner, and ``hclk``
meets its budgets with an insertion delay of 1.160 ns behind the bus
gates. Seven scan chains of 803 flops and one of 802 were flushed with
every gate open, and 6,276 registers stand behind the 217 gates. The
static drop of 0.096% is 1.15 mV. The decision latency stays at 11
cycles, and the frequency loop is 1.1's, as the function is.

The project's own checks passed on the same layout and RTL in run 026.
They comprise the floorplan check with the starting utilization
recorded, the drop-in check against 2.0's layout, scan shift with every
gate open, four-state reset with a watch on every gate, decision
latency, register-file metrics, plain SDC, the abstract against the
layout and against 2.0's abstract, and the views against flat timing.
Every input of a 1.0 and of a 2.0 stage is unchanged since its design
commit, so 1.0, 1.1 and 2.0 still rebuild (run 028).

The routed layout of 2.1, with 2.0's outline and pins, is shown in the
following figure.

.. figure:: bintan_gated_layout.png

   Routed layout of release 2.1

8.3 Errata
----------

2.1 shares 1.1's and 2.0's errata status: errata 1 and 2 of 1.0 do not
apply, and erratum 3, found after the release commit, does: a core
reset within about two ``hclk`` cycles before a status capture leaves
the status registers at zero, where the Interface document says that
they hold the last snapshot (integration notes, sections 9.3 and 11.4;
run 030). Erratum 4, shown after it, does too: a bus reset while a
configuration snapshot is in flight leaves the core on its reset
configuration until the registers are written again (section 9.4, run
031). Both are fixed in 2.2.

8.4 Open and Weak Items
-----------------------

The following items are open or weak in release 2.1. The items of 2.0
(section 9.4) and those of 1.1 that concern its function and bench
(section 10.4) hold for 2.1 as well.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Item
     - Figure
     - Source
   * - Not signed off: mutation check open on a tool row
     - 'all' class 24 of 30 (80%, bar 85%); five of the six survivors
       change no output, and the check's own proof stops after 20 s of
       CPU; the project's own proofs stand in (``make
       gated-mutant-proofs``: 7 and 31 proved, 17 with ``scan_en`` low,
       20 and 28 under assumptions on neighbouring units)
     - runs 026 to 029
   * - Global-route overflow
     - three gcell edges one track over in the die margin west of the
       upper pin channel, where nets from despreader pipe 1 and the
       sample writer pass the buffer column; detailed routing clean
     - run 025
   * - Congestion map against the router
     - the map counts one or two Metal5 tracks fewer than the router
       under supply shapes, so it shows gcells over 1.0 (3 in 2.1, 2 in
       2.0) that the router did not report
     - run 025
   * - Clock skew and hold below 2.0's
     - skew 0.354 ns (2.0: 0.333), port skew 0.276 ns (0.234), hold
       +0.042 ns (+0.048) on a scan data input of the sample writer, setup
       +0.625 ns (+0.727)
     - run 026
   * - ``hclk`` insertion delay
     - 1.160 ns at slow against 0.682 ns, with the bus registers behind
       gates; port budgets met
     - run 026
   * - Kit's density rules
     - not run; the extra DRC rules found nothing on 2.1's layout
     - run 026
   * - Static drop only, with assumed chip straps
     - 0.096% on the block; the chip's share of the 3% adds
     - run 026
   * - Power without glitches
     - the power run's activity has no cell delays, so glitch power is
       left out
     - run 026
   * - Status registers through a core reset
     - mutant 6 (status capture enabled while acknowledged) is a miss of
       the locked bench; and the capture as written in 1.0 to 2.1 loads
       the cleared snapshot when the core reset falls within about two
       ``hclk`` cycles before a capture edge, so a status read after a
       core reset can return zero where the Interface document says the
       last snapshot is held (erratum 3). This case was found by
       reasoning while the test of mutant 6 was written, and then shown
       by a run: 18 of 24 such resets left ``WINDOWS`` at zero on the RTL
       of 1.0, 1.1 and 2.1. ``make gated-status-window`` stays in as a
       failing bench, a listed miss that is run by hand and not in CI.
       The configuration crossing has the mirror fault, erratum 4 (run
       031)
     - specification section 15.9, run 030

9. Release 2.0
==============

Release 2.0 of ``bintan`` is the function of release 1.1 in a compact
outline, for the concentrator's cost-reduced spin: a die of
1,620.48 x 1,160.46 um (1,880,502 um2), 18.4% less than 1.0's and 1.1's,
at 70.07% starting utilization. Its RTL is 1.1's, synthesized again
with 1.0's synthesis settings, and ``ID`` reads 0x42530101; ports,
SRAMs, clocks, modes, scan and every limit are 1.1's.
It is a new implementation, not an ECO, so the chip takes a new abstract
with the same pins on the same edges at new positions (integration
notes, section 10). The release is commit ``c9ad4b6``. Its design
files are those of commit ``41a3f33``, signed off by the whole sign-off
of run 022 with nothing pending; the release run 023 on the release
commit gave the same figures, and run 024 rebuilt it from a clean
checkout. Releases 1.0 and 1.1 stay released and rebuild from the same
checkout. Run 022 ended in SIGNOFF PASS at both corners in ``func`` and
``shift`` under the locked limits of the compact outline, which are
1.0's with the die-area goal at 1,900,000 um2. The die of 1,880,502 um2
is that of the first outline tried.

9.1 Changes
-----------

The changes against 1.1 and their reasons are the following.

* Outline (specification section 14.2): derived from the first
  synthesis of the 1.1 sources, 1.4:1, at most 1,900,000 um2 of die and
  70% within one point, as 2.0's own target (design review DR-C3). The
  west core margin is 1.44 um wider than 1.0's, so that the edge of the
  buffer column lies on the global router's grid and the sample
  buffers' write-data bus beside it keeps its tracks (run 021).
* Placement (section 14.4): target density 0.67, and three sites of
  padding on the register file's read logic, which holds its local
  density at 1.0's (DR-C1). The first global route overflowed by one
  edge in the register file; the final one has no overflow.
* Layout constraints (section 14.8): ``rst_n`` removal is timed as in
  ``shift``, and the flow ends with 1.0's scripted ECO stage (DR-C2).
* Clock tree (section 14.7): built whole; four tree buffers whose driver
  stood across an SRAM were moved to a driver of their level on their
  side, which took the flow's setup slack from +0.67 to +0.85 ns and
  the latest port registers from 0.335 to 0.234 ns after the mean.
* 2.0 has its own settings, floorplan settings, layout constraints, feed
  points, design description, build folder and committed views under
  ``compact/``; every input of a 1.0 stage stays byte-identical, which
  ``make check-inputs-1.0`` checks in CI (DR-C4).
* CI runs 2.0's flow to placement, early sign-off and equivalence proof,
  and 2.0's lock, design, bench, coverage and mutants, with only the
  lock check for 1.0 and 1.1 (DR-C5). 1.0's and 1.1's other checks left
  CI with this release.

9.2 Figures
-----------

The main sign-off figures of 2.0 beside those of 1.1 are given in the
following table (runs 019 and 022); run 022 gives every figure.

============================  ===================  =============
Figure                        1.1 (run 019)        2.0 (run 022)
============================  ===================  =============
Die area (um2)                2,303,490            1,880,502
Starting utilization (%)      56.01                70.07
Placed utilization (%)        60.29                73.64
Cell density, free core (%)   49.48                64.87
Setup slack, func slow (ns)   +0.819               +0.727
Hold slack, worst (ns)        +0.073               +0.048
Clock insertion, slow (ns)    2.582                2.424
Clock skew (ns)               0.990                0.333
Port skew, func / shift (ns)  0.143 / 0.847        0.234 / 0.234
Clock slew, typical (ps)      94.6                 53.7
Synthesized cells             44,773               43,712
Placed cells                  51,707               50,529
Cell area (um2)               837,841              827,907
Power, workload (mW)          48.5                 48.1
Static drop (%)               0.138                0.192
DRC, router violations        0, 0                 0, 0
Lines, branches covered (%)   99.3, 98.8           99.3, 98.8
Mutants, all and control (%)  90, 90               90, 90
Windows per us, overruns      64, 0                64, 0
Register file area (um2)      151,417              151,192
Longest read-port net (um)    738.5                755.4
============================  ===================  =============

Both hold figures are at the fast corner, and ``hclk`` meets its budgets
as in 1.0. Run 022 flushed eight scan chains of 803 flops. The static
drop of 0.192% is 2.30 mV. The SRAMs are 1.0's at new places. The
decision latency is 11 cycles and the frequency loop is 1.1's, as the
RTL is.

The project's own checks passed on the same layout and RTL in run 022.
They comprise the floorplan check at 70% with 2.0's settings, scan
shift, four-state reset, decision latency, register-file metrics, plain
SDC, the new abstract and the views against flat timing. Every input of
a 1.0 stage is unchanged since 1.0's design commit, which CI checks, so
1.0 and 1.1 still rebuild.

The routed layout of 2.0 is shown in the following figure. 2.1 and 2.2
keep its outline and pins.

.. figure:: bintan_compact_layout.png

   Routed layout of release 2.0

9.3 Errata
----------

2.0 shares 1.1's errata status: errata 1 and 2 of 1.0 do not apply,
and errata 3 and 4, found after 2.0's release, do (integration notes,
sections 9.3, 9.4 and 10.3; runs 030 and 031).

9.4 Open and Weak Items
-----------------------

The following items are open or weak in release 2.0. The items of 1.1
that concern its function, bench and mutants (section 10.4) hold for 2.0
as well.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Item
     - Figure
     - Source
   * - Clock skew above 1.0's
     - 0.333 ns against 0.226; port skew 0.234 ns against 0.148, at the
       sample writer's registers in the 212 um gap between the buffer
       pairs, which the tree reaches only round the SRAMs (limits 0.5 and
       1.5 ns)
     - run 022
   * - Hold and setup margins below 1.1's
     - hold +0.048 ns (1.1: +0.073) on the context banks' write data;
       setup +0.727 ns (1.1: +0.819) on a correlator lane's word path
     - run 022
   * - Tree buffers moved far
     - two of the four moved tree buffers went to drivers 704 and 450 um
       away, as long as the wires round the SRAMs that they replaced
     - run 021
   * - Kit's density rules
     - not run; the extra DRC rules found nothing on 2.0's layout
     - run 022
   * - Static drop only, with assumed chip straps
     - 0.192% on the block; the chip's share of the 3% adds
     - run 022

10. Release 1.1
===============

Release 1.1 of ``bintan`` fixes the frequency loop of 1.0, which lost
frames at high amplitude inside the specified range and settled 33 to
35 kHz off with the samples a quarter chip from the chip boundary (run
013). It is an ECO of the routed 1.0 database: the outline, the pins and
the place of every cell that 1.0 kept are unchanged, so a chip that has
integrated 1.0 keeps its floorplan. The release is commit ``9f1bb04``.
Its design files are those of commit ``396f308``, signed off by the
whole sign-off of run 018 with nothing pending, and the release run 019
on the release commit and its reproduction from a clean checkout by
``make signoff`` and ``make handoff`` (run 020) gave the same figures. ``ID`` reads
0x42530101.

Run 018 ended in SIGNOFF PASS at both corners in ``func`` and ``shift``
under the same locked limits as 1.0. Its ``[frozen]`` check holds the
outline, the pins and their order and the place of every cell that 1.0
kept. The RTL of 1.0 stays frozen at commit ``f0f1e3b``, and 1.1's
change stands as patches in ``eco/`` (specification section 13). The
block is flat, so its sign-off timing is flat timing.

10.1 Changes
------------

The changes and their reasons are the following.

* The frequency discriminator is divided by the power of the same
  products, floored at 2^14, so the correction per visit no longer grows
  with the square of the amplitude (specification sections 3.6 and 4.1).
  Noise alone, whose power stays far below the floor, moves the loop
  little.
* Only products within 27 degrees of a quarter turn count, and their
  weight falls to zero at that limit, so neither the eighth-turn products
  of quarter-chip timing nor products crossing the limit bias the loop.
* ``FREQ_GAIN`` now sets the gain of the normalized loop, 0.74 * 2^(
  FREQ_GAIN - 13) on the chip boundary, with a default of 13, and ``ID``
  reads 0x42530101 (Interface document, section 2).
* The save job computes the correction in steps 0 to 3 and writes the
  carrier word in step 4. No save job ends before step 9, so the new
  frequency is written before any later load.
* The bench adds the ``frequency_loop`` case to the run ``offsets``, and
  the case generator fails any frame that ends more than 20 kHz off its
  carrier. The same cases on the 1.0 model fail all 24 directed frames
  (``make eco-cases-1.0``).
* The timing views are written from the sign-off's own extraction of each
  corner and checked against flat timing (integration notes, section 8).

The RTL, model and bench changes stand as patches in ``eco/`` on the
frozen 1.0 sources, and ``make eco-all`` lays them out on the 1.0
database (run 018).

10.2 Figures
------------

The sign-off figures of 1.1 beside those of 1.0 are given in the
following table (runs 014 and 018).

============================  ===================  =============
Figure                        1.0 (runs 014, 015)  1.1 (run 018)
============================  ===================  =============
Setup slack, func slow (ns)   +0.816               +0.819
Setup slack, shift slow (ns)  +23.582              +23.162
Hold slack, worst (ns)        +0.072               +0.073
Clock insertion, slow (ns)    2.558                2.582
Clock skew (ns)               0.226                0.990
Port skew, func / shift (ns)  0.148 / 0.148        0.143 / 0.847
Clock slew, typical (ps)      53.7                 94.6
Synthesized cells             42,431               44,773
Placed cells                  49,709               51,707
Registers                     6,247                6,423
Cell area (um2)               809,466              837,841
Utilization (%)               59.02                60.29
Die area (um2)                2,303,490            2,303,490
Power, workload (mW)          47.1                 48.5
Static drop (%)               0.138                0.138
DRC violations                0                    0
Router violations             0                    0
Lines covered (%)             99.9                 99.3
Branches covered (%)          99.3                 98.8
Mutants, all and control (%)  90, 90               90, 90
Windows per us, overruns      64, 0                64, 0
Vias                          392,266              411,406
Cells added, removed          --                   3,632, 1,634
Cells moved, resized          --                   0, 0
Nets rerouted                 --                   6,730
============================  ===================  =============

The loop figures of the model, with run 013's method, are given in the
following table (run 017; 3,600 frames an amplitude within 40 kHz,
noise sigma 2 unless stated).

======================================  ===================  ===================
Loop figure                             1.0, run 013         1.1, run 017
======================================  ===================  ===================
Frames lost, amplitude 40 to 127        374 at 124 and 127   none
Frames lost at sigma 6, 50 to 127       not run              none
Gain per visit, amplitude 40 to 127     0.22 to 2.33         0.40 to 0.48
Settled error, median                   up to 40.7 kHz       at most 0.9 kHz
Frames settled over 20 kHz off          10 to 82%            none
Pull-in from 40 kHz at amplitude 50     5 visits             3 visits
Frames lost at amplitude 34 and 37      1,727 and 12         1,653 and 1
Drift over a dead frame, largest        3.2 kHz              4.0 kHz
======================================  ===================  ===================

In run 018 the setup slack through the new logic is +1.14 ns, and the
worst hold is at the fast corner. ``hclk`` meets its budgets as in 1.0.
41,519 logic cells are placed, the scan chains of 802 and 803 flops
were flushed, and the incremental route has no overflow. The static
drop of 0.138% is 1.66 mV, the SRAMs and the register file are
unchanged, and the decision latency is 11 cycles.

The project's own checks passed on the same layout and RTL in run 018.
They comprise scan shift, four-state reset, decision latency,
register-file metrics, plain SDC, the views against flat timing and the
1.0 model on the 1.1 cases.

The routed layout of 1.0 and 1.1 is shown in the following figure.

.. figure:: bintan_layout.png

   Routed layout of releases 1.0 and 1.1

The cells that the ECO added are shown in amber among the cells of 1.0,
which kept their places, in the following figure.

.. figure:: bintan_eco_cells.png

   Cells added by the ECO of release 1.1

10.3 Errata of 1.0
------------------

Two errata of 1.0 are published in the integration notes, section 9.
Erratum 1: with ``FREQ_GAIN`` set to 11, 1.0 loses no frame from
amplitude 40 to 127 within 60 kHz, and its pull-in at the weak end takes
twice as long (run 017). Erratum 2: 1.0's Liberty views and SPEF came
from the layout tool's extraction with a tenth of the via resistance,
and its hold and clock-to-output arcs are up to 58 and 73 ps optimistic
against flat timing; a chip that times with them must add 60 ps of hold
margin at the inputs and 75 ps of setup margin from the outputs.
Erratum 3, found after the releases of 1.0 and 1.1, holds for both: a
core reset within about two ``hclk`` cycles before a status capture
leaves the status registers at zero, where the Interface document says
that they hold the last snapshot (integration notes, section 9.3; run
030). So does erratum 4: a bus reset while a configuration snapshot is
in flight leaves the core on its reset configuration (section 9.4; run
031).

10.4 Open and Weak Items
------------------------

The following items are open or weak in release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Item
     - Figure
     - Source
   * - Clock skew from the new flops' clock leaves
     - the clock pin of each new flop was hooked to the leaf that best
       balances its launch and capture slack. The skew rose to 0.990 ns
       against 0.226 in 1.0, the port skew to 0.847 ns in ``shift``
       (limit 1.5), with 0.143 ns in ``func``, and the clock slew at new
       flops to 94.6 ps (limit 150), from leaves up to 386 um away
     - run 018
   * - Size of the patch
     - the whole fan-in cone of each of 447 differing points, 3,279 cells
       and 214 new registers for a change of a few hundred gates of RTL,
       because the ECO cannot tell which gates of a cone are unchanged
     - run 018
   * - Dead frame in the bench
     - shortened to a PHR of 15 bytes with two sent, as a case holds at
       most 64 halves. The full dead frame (127 bytes announced) was run
       on the model only (400 trials)
     - run 017, specification 12.1
   * - Mutants with no port-visible effect
     - 19, 20, 28 and 92 of 1.1's draw survive, and the pipe 1 queue
       write-enable mutant (101) cannot be reached. The frequency never
       saturates in any case and the power never reaches 2^19, so those
       lines of the scheduler are not covered
     - specification 12.2, run 018
   * - Kit's density rules
     - not run; the extra DRC rules found nothing on 1.0 and 1.1
     - runs 018, 019
   * - Static drop only, with assumed chip straps
     - 0.138% on the block, with the chip's TopMetal2 straps taken as
       10 um wide on a 150 um pitch; the chip's share of the 3% adds
     - run 018
   * - Cells above the requirements' estimate
     - about 44,800 synthesized against about 32,000, which the sizing
       parameter in range could not meet. Three lanes (38,853 cells)
       overran, so four lanes were frozen and the planned size is 42,000
       cells
     - run 001

11. Release 1.0
===============

Release 1.0 of ``bintan`` is the 32-channel O-QPSK DSSS despreader and
correlator pool as one flat IHP SG13G2 block of 1,792.32 x 1,285.20 um,
closed at 120 MHz on ``clk`` and 50 MHz on ``hclk`` in the modes ``func``
and ``shift``. The release is commit ``e41f59d``. Its design
files are those of commit ``ad978a9``, with the RTL frozen at commit
``f0f1e3b``, and its figures come from the whole sign-off of run 014 and
the release run 015 on the same layout, both ending in SIGNOFF PASS with
nothing pending. The reproduction of both from a clean checkout of the
release commit, by ``make signoff`` and ``make handoff``, is recorded in
run 016.

11.1 Contents
-------------

The release holds the RTL, the reference model and the testbench, the
constraints of both modes, the synthesis and layout scripts, the
sign-off configuration and the documents. ``make handoff`` builds the
hand-off package from a checkout, as listed in the following table.

=======================  ===================================================
Item                     Where
=======================  ===================================================
GDS, DEF                 ``build/handoff/``, from the routed ECO database
Abstract LEF             ``views/bintan.lef``, also in the package
Liberty, three corners   ``views/bintan_{slow,typ,fast}.lib``, also in the
                         package
Netlists                 with and without supply pins, in the package
SPEF, three corners      in the package
Plain SDC                ``func`` and ``shift`` at each corner, in the
                         package
Timing reports           each mode and corner, in the package
Sign-off report          ``report.json`` of the release run, in the package
Manifest                 SHA-256, make target and commit of every file
Integration notes        ``doc/integration.rst``
=======================  ===================================================

11.2 Figures
------------

The main figures of the release are given in the following table, from
run 014, repeated within the recorded bounds by run 015.

==========================  ==========================  ========================
Figure                      Target                      Release 1.0
==========================  ==========================  ========================
Setup slack, ``func`` slow  not negative at 120 MHz     +0.816 ns
Hold slack, worst           not negative                +0.072 ns (fast)
Throughput                  64 windows/us, no overrun   64.0 windows/us, none
Decision latency            at most 12 cycles           11 cycles
Die                         frozen outline              1,792.32 x 1,285.20 um
Starting utilization        56%, within 1 point         56.01%
Synthesized cells           planned 42,000              42,431
Power, workload run         recorded                    47.1 mW
Static drop, worst rail     3%                          0.138%
Lines, branches covered     90%                         99.9%, 99.3%
Mutants, all and control    85% and 70%                 90% and 90%
DRC, LVS, antennas          clean                       clean
Global-route overflow       none                        none
Clock insertion, slow       recorded                    2.56 ns
==========================  ==========================  ========================

11.3 Changes since the Last Sign-off
------------------------------------

The changes against run 009 are the following.

* The outline is fixed in the floorplan settings, and the floorplan check
  fails when a netlist's starting utilization leaves 56% by more than one
  percentage point (specification section 9.1).
* The rail vias under the TopMetal1 straps have two cuts, and the
  register file's read logic keeps a free site beside each cell. Global
  routing ends without overflow, where run 009 had 69 gcell edges over
  the adjusted capacity (run 011).
* Three directed bench cases reach the configuration latch window of
  pipe 1 and enable changes inside and around a channel's own visit
  (run 012).
* The hand-off views: plain SDC of each mode and corner, the abstract
  with its pins open to the chip, Liberty and SPEF at the sign-off
  corners' capacitance, timing reports and the package with its manifest.

11.4 Open and Weak Items
------------------------

The following items are open or weak in this release, each with its
figure and run.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Item
     - Figure
     - Source
   * - Frequency loop overshoot at high amplitude, a functional defect
       inside the specified range
     - 9.0% of 100-byte frames lost at full scale (amplitude 127) within
       40 kHz, 1.4% at amplitude 124, none from 40 to 122
     - run 013
   * - Frequency loop bias with the samples a quarter chip from the chip
       boundaries
     - settles 33 to 35 kHz off the true offset in 10 to 14% of frames;
       no frame lost to it from amplitude 40 to 122
     - run 013
   * - Mutants with no port-visible effect
     - 18, 19 and 26 of the full set and 92 of the control set survive;
       the queue write mutant (101) cannot be reached, as a queue never
       holds 16 entries
     - specification 12.2, run 014
   * - Rise-only enable change inside a visit (DR-16)
     - cannot occur; the nearest reachable case, a dropped queued visit,
       has a run
     - run 012
   * - Kit's extra DRC rules and density rules
     - not run (``decks.extra_rules = false``, allowed over 10,000 cells);
       the extra rules, run later on the 1.0 layout, found nothing
     - runs 015, 018
   * - Static drop only, with assumed chip straps
     - 0.138% on the block; the chip's share of the 3% adds
     - run 014
   * - Hand-off parasitics
     - one nominal extraction, scaled by 1.12 and 0.88 for the slow and
       fast corners; Liberty hold arcs up to 45 ps optimistic against
       flat timing
     - integration notes 1.2, 4.3
   * - Cells above the requirements' estimate
     - 42,431 against about 32,000; three lanes overran
     - run 001
   * - Flow's view of the 256x64 SRAM
     - the platform's Liberty, which the flow reads, gives its outputs a
       load limit of 6.4e-14 pF where the kit's view, which sign-off
       reads, gives 0.064 pF
     - the two views
