.. ----------------------------------------------------------------------
.. 061_gap_model_bench.rst
.. Model, bench and loop study of release 2.7
.. ----------------------------------------------------------------------

===================================================
Run 061: Model, Bench and Loop Study of Release 2.7
===================================================

This run took the two faults of 2.6 that erratum 11 names, a frame lost
shortly after a preamble that started no frame, to the model and the
bench, chose the rules of the quiet window and of the kept grid by
model draws, and saw the new cases fail on 2.6 and pass on 2.7, on the
sources of commit ``e4507fc``.

Faults reproduced
=================

Both faults were reproduced on 2.6's model (``make freq-src``) before
any change, by 2.7's case generator run against 2.6's model in a folder
outside the repository. The generator reports a missed frame with the
decisions of its channel:

* ``gap_frequency``: channel 9's preamble at -40 kHz was confirmed, and
  the decision after it, whose window holds the 38.5 samples of silence
  and the frame's first chips, gave symbol 5 at peak 83 and returned
  the channel to SEARCH. The frame was confirmed in the next visit at
  position 49 from the kept frequency; its preamble then decided
  symbol 0 at peaks of 238, 235, 196, 164, 145 and 134, and the first
  delimiter symbol peaked at 103, below ``TH_SFD``. Channel 10, whose
  preamble is at +40 kHz like the frame, and channel 20 received it.
* ``gap_count``: channel 9's decision after the 0 Hz preamble decided
  symbol 0 at peak 0, and the frame's eight preamble symbols at 238 on
  the same grid, so the count reached ``PRE_MAX`` at the frame's last
  preamble symbol. Channel 20 received the frame.

With 2.7's model both frames are received on every channel, 14 beats
each.

Rules tried
===========

Candidate rules were tried on copies of 2.6's model with a probe harness
outside the repository, which draws a transmission of 2, 3 or 8 preamble
symbols, 8 with the delimiter symbols 7 and 3 and two more symbols, or 8
with a wrong first or second delimiter symbol, at 66 to 127 LSB, then a
6-byte frame at 50 to 127 LSB, with drift and noise drawn for each as
the study does. The gaps were drawn from 0 to 8, 0 to 64 and 0 to 320
samples at opposite offsets of 40 kHz, near one or two symbols and 0 to
320 samples at one offset, with the frame on the transmission's grid
0 to 2 symbols later at either, and 0 to 64 samples and near one or two
symbols after a noise-free transmission. Each candidate also ran the
loop range study's 1,800 frames, 400 pairs and 1,200 frames after a
transmission (``--bursts 200``). The main candidates are given in the
following table, with 300 draws of each transmission in seven of the
scenarios (12,600 frames) or 1,000 in nine (54,000 frames).

=============================================  ===============  ====================
Rule                                           Probe, lost      Study, lost
=============================================  ===============  ====================
2.6                                            170 of 12,600    none
Weak symbol 0 (below ``TH_PRE``) in SFD1       36 to 106 of     not run
returns to SEARCH, with 2.6's or other         9,000 (five
frequency rules                                scenarios)
Weak symbol 0 not counted, channel stays in    7 of 12,600      not run
SFD1; frequency kept only after a fallback at
the first decision
As the last, with zero after a visit whose     15 of 54,000     none
``P`` is below 2^11
Quiet symbol 0 (below ``TH_PRE / 8``) returns  30 of 54,000     one pair's first
to SEARCH; frequency kept only after a                          frame, one frame
fallback at the first decision that is not                      after a transmission
quiet
Quiet symbol 0 returns to SEARCH; frequency    10 of 54,000     none
kept with the grid, confirmation within one
sample of it (2.7)
As 2.7, within two or three samples            12 and 17 of     none
                                               54,000
=============================================  ===============  ====================

A threshold of ``TH_PRE`` on symbol 0 in SFD1 ends acquisitions whose
confirmation lies one sample off the symbol boundary: at 40 kHz the
peaks of such a lock fall to 40 or so before the timing loop moves the
boundary, which is finding DR-E3's mechanism, and a second confirmation
from rest then fails the same way. Keeping the frequency only after a
fallback at the first decision lost such frames too, since the lock can
last several decisions. Leaving weak decisions in SFD1 keeps a channel
there through silence with the earlier sender's frequency, which a
frame on the same grid then inherits; the ``P`` floor clears it only
when a whole visit is silent. The grid separates the same preamble's
second confirmation, which lies within a sample of the first, from
another sender's, and the quiet limit sits between the peaks of noise
alone, at most 4 at a sigma of 6, and those of a decaying lock.

2.7's ten losses are frames whose preamble starts within three samples
of the earlier preamble's end: nine of them on its grid, 0.9 to 2.8
samples before its last pulse ends, where the two transmissions
overlap, and one 1.0 sample after a noise-free preamble, whose
acquisition's decisions carried on into the frame's preamble at weak
peaks of symbol 0. A further probe of 18,000 frames after preambles of 2, 3 and
8 symbols at gaps of 0 to 64 samples at opposite offsets, with and
without noise, lost four on 2.7's model: three 0.5 to 1.0 samples after
a noise-free preamble, and one 52.6 samples after a preamble of three
symbols, whose acquisition took the frame's first two symbols (the
second decided as the first delimiter symbol at peak 133), so that the
frame's confirmation off the grid came one visit late and its own lock
one sample off the boundary had no preamble left for a second one.
These are the limits that specification section 21.2 states and finding
DR-G3 of the design review lists.

Loop range study
================

The study (``errata/scripts/loop_range_study.py``) gained ``--gaps``:
frames of 6 bytes after a preamble alone, a preamble with the delimiter
symbols 7 and 3 and two more symbols, or a preamble with a wrong first
or second delimiter symbol, at 66 to 127 LSB, with the frame's first
chip drawn 0 to 64 samples after the end of the last pulse at opposite
offsets of 40 kHz, 60.5 to 63.5 or 124.5 to 127.5 samples at one offset
drawn within 40 kHz, or 0 to 320 samples at either. ``make
gap-loop-range`` and ``make gap-loop-range-bad`` run it with
``--bursts 200 --gaps 200`` (6 workers here), which gives the following
losses.

=====================================================  ============  ===========
Frames                                                 2.6's model   2.7's model
=====================================================  ============  ===========
1,800 frames of 127 bytes                              0             0
400 pairs of opposite offset, A and B                  0, 0          0, 0
1,200 after a transmission, 0 to 1,600 samples         0             0
800 at opposite offsets, 0 to 64 samples               4             0
800 at one offset, near one or two symbols             48            0
800 at either, 0 to 320 samples                        4             0
=====================================================  ============  ===========

2.6's 48 losses near one or two symbols all follow a preamble alone,
at gaps of 60.9 to 127.5 samples; its losses at opposite offsets follow
a preamble alone at 22.1 to 61.1 samples and one wrong second delimiter
symbol at 312.6 samples. A wider run of the same script on 2.7's model,
``--trials 0 --pair-trials 0 --gaps 3000`` (36,000 frames, 122 s on 6
workers, ``build/bintan_gap/loop_range_wide``), lost none.

Bench
=====

The bench copy of 2.7 (``build/bintan_gap/src/tb/bintan_tb.sv``)
changes only 2.6's expected ``ID`` and the two lines that name the
folder of its cases. Two cases were written by the patched generator and
appended to existing runs, since the sign-off bench has twelve runs at
most:

* ``gap_frequency``, in ``+test=core_reset,mbist_core_reset,gap_frequency``,
  stream 22: the issue's first input on channels 9, 10 and 20;
* ``gap_count``, in ``+test=fabric_reset,mbist_fabric_reset,gap_count``,
  stream 23: the issue's second input on channels 9 and 20.

``make gap-on-2.6`` runs both by 2.7's bench on 2.6's RTL, where each
fails at channel 9's first beat of the frame::

    gap_frequency failed on 2.6's RTL: ERROR 2086434.7 ns gap_frequency: channel 9 beat 144 missing: symbol 6 metric 238 (half 22, position 50)
    gap_count failed on 2.6's RTL: ERROR 2086434.7 ns gap_count: channel 9 beat 144 missing: symbol 6 metric 238 (half 23, position 8)

On 2.7's RTL both pass, and so do the twelve bench runs (``make
gap-bench-rtl``, 161.3 s in all with 4 jobs of 4 threads). The existing
cases are unchanged but for the ``ID`` read in ``smoke`` and three of
channel 9's metrics in ``lost_preamble``: the quiet decision after its
preamble saves frequency zero in visit 12, where 2.6's count saved it
in visit 21, so the NCO phase differs when the frame arrives, and the
frame is received whole in both.

Not run
=======

The study and the probes run the model, not the RTL; the RTL runs the
two cases and the twelve bench runs. Overlapping transmissions are in
the probe only, and the study draws no preamble shorter than 8 symbols.
