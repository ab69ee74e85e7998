.. ----------------------------------------------------------------------
.. 067_edge_model_bench.rst
.. Model, bench and loop study of release 2.8
.. ----------------------------------------------------------------------

===================================================
Run 067: Model, Bench and Loop Study of Release 2.8
===================================================

This run took the fault that erratum 12 names, a frame lost when its
first chip comes less than about two samples after the end of another
sender's preamble that started no frame, to the model and the bench,
chose the rule of the faded decision by model draws, and saw the new
case fail on 2.7 and pass on 2.8, on the sources of commit ``67de78f``.

Fault reproduced
================

The fault was reproduced on 2.7's model (``make gap-src``) before any
change, by a trace harness outside the repository that builds the
fault's two inputs with the loop range study's transmitter and logs the
model's confirmations and decisions with the frequency saved after each
visit:

* Eight preamble symbols at -40 kHz, then the frame at +40 kHz from
  sample 714.5: confirmation at sample 328, six decisions of symbol 0 at
  peak 238 pulling ``f`` to -336,352, and a saved -419,616 after the
  visit that holds the end of the preamble. The decisions at samples 776
  to 1033 took the frame's preamble, one chip after the grid, as symbol
  0 at peaks 36, 55, 58, 60 and 57 while ``f`` fell to -671,168
  (-80.0 kHz); after the timing loop moved the boundary, the last three
  preamble symbols decided at 158, 154 and 152, and the first delimiter
  symbol at sample 1290 peaked at 125, below ``TH_SFD``.
* Three preamble symbols at -40 kHz, then the frame from sample 394.75:
  the decisions at samples 456, 520 and 584 took the frame's first three
  preamble symbols at peaks 36, 37 and 37, the decision at 648 gave
  symbol 5 and returned the channel to SEARCH with ``f`` at +190,752,
  the preamble was confirmed at 714 off the grid, so ``f`` was saved as
  zero, and the first delimiter symbol at 970 peaked at 110.

Both frames were received on 2.7's model alone and after the same
preambles at +40 kHz. With 2.8's model both frames are received: the
decision at 776 (first input) and at 456 (second input), at peak 36
against a level of 238, is faded and returns the channel to SEARCH with
the frequency kept; the preamble is confirmed at 842 and at 522, two
samples off the grid, the visit saves ``f`` as zero, and the loop pulls
in before the delimiter.

A probe of the draw that first measured the fault, outside the
repository (the earlier
sender's first chip 200 to 202 samples from the reset, its amplitude
66 to 127 LSB, the frame's 50 to 127 LSB at +500 ppm, random phases and
6 random bytes, no noise) lost on 2.7's model 100 of 4,000 frames at
gaps of 0 to 1 sample after eight preamble symbols, 64 of 4,000 after
three, and 2 of 4,000 at 1 to 2 samples after eight, and on 2.8's model
none of the 16,000.

Rules tried
===========

Candidates were tried on copies of 2.7's model with the fraction of the
level as a parameter, in a folder outside the repository; in these
copies the first level was the confirmation window's sum of symbol 0,
where 2.8 takes the window's peak. Most ran the loop range study with
``--trials 0 --pair-trials 0 --bursts 1000 --edges 4000 --alone 20000``
(6,000 frames after a transmission, 40,000 after a gap under two
samples and 20,000 alone); one ran the committed draws with ``--bursts
200 --gaps 200 --edges 1000 --alone 5000``. The candidates are given in
the following table; a faded decision returns the channel to SEARCH in
each, and they differ in the fraction of the level and in the frequency
that the fallback saves.

==================================  ============  ===========  ===========  ==========
Rule                                After a       Gap under    Alone, lost  Draw
                                    transmission  two samples
==================================  ============  ===========  ===========  ==========
A quarter, frequency zero           0 of 6,000    4 of 40,000  0 of 20,000  large
Three eighths, frequency zero       0 of 6,000    2 of 40,000  1 of 20,000  large
Half, frequency zero                3 of 1,200    0 of 10,000  1 of 5,000   committed
A quarter, frequency and grid kept  0 of 6,000    4 of 40,000  0 of 20,000  large
Three eighths, kept                 0 of 6,000    2 of 40,000  0 of 20,000  large
Half, kept (2.8)                    0 of 6,000    0 of 40,000  0 of 20,000  large
==================================  ============  ===========  ===========  ==========

Every loss in the edge draw followed a preamble with a wrong delimiter:
an acquisition confirmed on the symbols after the
wrong delimiter, on a grid that is neither sender's, carried on into
the frame's preamble at peaks of 81, 34 and 33, or 39 and 32, which a
quarter of the level does not end. Saving frequency zero on a faded
fallback lost frames alone and after a transmission at 116 to 126 LSB,
whose own peaks fall while the loop pulls in at one sample from the
best timing (133, 101, 65 and 38 in one trace), since their second
confirmation then starts from rest; keeping the frequency with the grid
lets that second confirmation, on the same grid within one sample, go
on from the estimate. The chosen rule, at
half the level, was then run with ``--trials 8 --pair-trials 500
--bursts 1000 --gaps 1000 --edges 10000 --alone 50000`` (276,600
frames, 170 s on 14 workers) and lost none.

A copy of 2.7's model whose quiet limit was raised to ``TH_PRE / 2``,
the bare threshold on the peak, lost 2 of the study's 3,000 frames
alone (``--alone 3000``), at 125.5 and 116.5 LSB, -34.6 and +30.9 kHz
and a sigma of 5.4 and 4.8, which 2.7's and 2.8's models receive.

Loop range study
================

The study (``errata/scripts/loop_range_study.py``) gained ``--edges``
and ``--alone``. ``--edges N`` draws, N times each way, frame B of
6 bytes at the opposite offset of 40 kHz after eight or three preamble
symbols, a preamble with the delimiter symbols 7 and 3, or a preamble
with a wrong first or second delimiter symbol, at 66 to 127 LSB with
its first chip 200 to 202 samples from the reset, B's first chip 0 to 2
samples after the end of the last pulse; half of the trials are
without noise and with B at an end of the drift range. ``--alone N``
draws N frames of 6 bytes alone, with amplitude, offset, drift and
sigma drawn over the whole range. ``make edge-loop-range`` and ``make
edge-loop-range-bad`` run it with ``--bursts 200 --gaps 200 --edges 1000
--alone 3000`` on 4 workers, in 178 s and 128 s beside the sign-off of
run 069, which gives the following losses.

=====================================================  ============  ===========
Frames                                                 2.7's model   2.8's model
=====================================================  ============  ===========
1,800 frames of 127 bytes                              0             0
400 pairs of opposite offset, A and B                  0, 0          0, 0
1,200 after a transmission, 0 to 1,600 samples         0             0
2,400 at short gaps after a transmission               0             0
10,000 at 0 to 2 samples after a transmission          9             0
3,000 frames alone                                     0             0
=====================================================  ============  ===========

2.7's nine losses all follow a transmission at -40 kHz: six after eight
preamble symbols at gaps of 0.31 to 0.99 samples, two after three at
0.20 and 0.35, and one after a wrong second delimiter symbol at 0.04.

Bench
=====

The bench copy of 2.8 (``build/bintan_edge/src/tb/bintan_tb.sv``)
changes only 2.7's expected ``ID`` and the two lines that name the
folder of its cases. The case ``edge_preamble``, stream 24, was written
by the patched generator and appended to ``+test=overrun,requeued_visit``,
since the sign-off bench has twelve runs at most. It holds the fault's
two inputs, the first on channels 9, 10 and 20 and the second on
channels 12, 13 and 21. After run 069 it gained channels 14 and 16 of
pipe 0 (section below).

``make edge-on-2.7`` runs it by 2.8's bench on 2.7's RTL, where it
fails: the log names the missing first beats of channels 9 and 12, and
the target requires and prints channel 12's::

    edge_preamble failed on 2.7's RTL: ERROR 2086434.7 ns edge_preamble: channel 12 beat 178 missing: symbol 6 metric 238 (half 17, position 11)

On 2.8's RTL it passes, and so do the twelve bench runs (``make
edge-bench-rtl``, 69.6 s in all with 4 jobs of 2 threads on an idle
machine). The existing cases are unchanged but for the ``ID`` read in
``smoke`` and the ``offsets`` case, whose channel 1 carries a frame at
10 kHz and -2,113 ppm, outside the loops' bounds, which 2.7 lost and
2.8 receives: its first decision after its first confirmation peaked at
70, so 2.8 returns it to SEARCH a decision before 2.7's fallback on
symbol 9 at peak 32, and its preamble is confirmed again one symbol
earlier, at sample 400 against 464, within one sample of the first
grid; its six beats are now expected.

Case for the survivor of run 069
================================

The mutation check of run 069 left mutant 112 of 'control' alive:
pipe 0's ``confirm`` held at 0 as the condition of the update of its
``off_grid`` flag, so that a preamble of an even channel confirmed off
the kept grid would not clear the frequency. The cases on the grid rule,
``gap_frequency`` and the first form of ``edge_preamble``, put the
channels that need the clear on pipe 1 (channel 9), and channel 12's
frame at the end of three preamble symbols, on pipe 0, is received from
the kept -21.7 kHz too. ``edge_preamble`` therefore gained channel 14,
which takes channel 9's input on pipe 0, and channel 16, which takes
``gap_frequency``'s channel 9 input on pipe 0. A copy of 2.8's model
that never sets the flag still received channel 14's frame, whose loop
pulled in from the kept -50 kHz before the delimiter, and lost channel
16's. A copy of 2.8's RTL with the flag's update held off in pipe 0
alone, standing in for the mutant, passed the first form of the case
and ``gap_frequency`` and failed the new form at channel 16's first beat
of the frame::

    ERROR 2086434.7 ns edge_preamble: channel 16 beat 228 missing: symbol 6 metric 238 (half 22, position 50)

2.8's RTL passes the new form. 2.7's RTL still fails it: its log names
the missing first beats of the frames of channels 9, 12 and 14, and
``make edge-on-2.7`` requires and prints channel 12's. The release run 072 runs the mutation check on it.

Not run
=======

The study and the probes run the model, not the RTL; the RTL runs the
case and the twelve bench runs. The RTL was not run on the study's
draws. Overlapping transmissions, where the next sender starts before
the earlier one ends, are not drawn.
