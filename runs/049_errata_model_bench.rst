.. ----------------------------------------------------------------------
.. 049_errata_model_bench.rst
.. Model, bench and loop study of release 2.5
.. ----------------------------------------------------------------------

===================================================
Run 049: Model, Bench and Loop Study of Release 2.5
===================================================

This run took the five faults of 2.4 to the model and the bench, chose
the rules of the timing and frequency loops by the loop range study,
and saw every new test fail on 2.4 and pass on 2.5, on the sources of
commit ``ed5137e`` with the runs as in ``54138f7``.

Faults reproduced
=================

Each fault was first reproduced on 2.4's sources before any change. The
model alone gave the loops' faults exactly as they had been seen: the
drifting full-scale frame on channel 5 decided 256 beats with 6 wrong
symbols from beat 54, and on channel 9 the frame at +40 kHz gave no beat
after the frame at -40 kHz, whose end left the channel's frequency at
-331,552. The RTL agrees with the model bit for bit on both. These
model runs were made by a probe script outside the repository, which
renders the two inputs as the datasheet gives them. With 2.5's model
(``build/bintan_errata/src/model``) the same probe receives the drifting
frame whole, 256 beats without an error, and on channel 9 both frames,
with the frequency saved as zero in the visit that ends frame A. The
bench cases ``drift_full_scale`` (its first 68 beats) and
``offset_flip`` hold the same on the RTL.

Loop rules
==========

The loop range study (``errata/scripts/loop_range_study.py``) runs a
model over 1,800 frames of 127 bytes, 4 in each cell of amplitudes 50,
64, 80, 96, 112 and 127 LSB, offsets of -40 to +40 kHz in steps of 20,
drifts of -500 to +500 ppm in steps of 250 and noise of sigma 0, 2 and 6,
and over 400 pairs of 6-byte frames at -40 and +40 kHz, 2,100 samples
apart, in either order. Every trial has a seed of its own, so the same
frames meet every model. The candidate rules were tried on copies of the
model, which were not kept; the rules of 2.5 are the last row. The
results are given in the following table.

============================================  ===========  ============  =========
Timing rule, frequency rule                   Frames lost  Pairs, A, B   Time
============================================  ===========  ============  =========
2.4: ties cast no vote, ``f`` kept            6 of 1,800   0, 2 of 400   125 s
Ties whole votes, ``f`` zero in SEARCH        1            1, 0          93 s
Ties whole votes after the SFD only,          4            0, 0          95 s
``f`` zero at a frame's end
Ties whole votes, ``f`` zero at a frame's     1            0, 0          92 s
end
Ties whole votes after the SFD only,          4            1, 0          92 s
``f`` zero in SEARCH
No ties, ``T`` cleared at the SFD, ``f``      5            0, 0          45 s
zero at a frame's end
Ties whole votes, ``T`` cleared at the SFD,   2            0, 0          46 s
``f`` zero at a frame's end
Ties half votes, ``f`` zero at a frame's      0            0, 0          95 s
end (2.5)
============================================  ===========  ============  =========

The times differ with the workers, 4 to 14. 2.4's losses are all at 112
and 127 LSB and 500 ppm, four never acquired at +500 ppm and two with 6
and 4 wrong symbols at -500 ppm. The model's log of a frame lost at
127 LSB, 0 kHz and +500 ppm shows the cause. The decided window at
position 38 and its late neighbour both sum 238 for three preamble
symbols, which cast no vote. The peak then falls through 211, 175 and
129 while the late window keeps 238, and after three votes the SFD is
decided at the old position with a peak of 66.

Whole-vote ties lose the frame at 112 LSB, -40 kHz, -500 ppm and sigma
2, first chip 0.303 sample after a sample. Four preamble ties at
position 47 (late neighbour 238, equal to the peak, early 28) move the
boundary to 48, against the drift, where the SFD symbols peak at 144
and 127, below ``TH_SFD``. Ties after the SFD only keep 2.4's four
losses at +500 ppm, which need the preamble's ties. Saving ``f`` as zero
whenever a visit ends in SEARCH lost a first frame at 112 LSB and
+40 kHz, confirmed at position 49, one sample early, whose next decision
was wrong. The retry then started from 0 Hz and failed the same way,
while 2.4's rule kept 32.9 kHz and received it. Half votes for ties and
a zero frequency at the end of a frame lose nothing.

The committed study, ``make errata-loop-range`` on 2.5's model and
``make errata-loop-range-bad`` on 2.4's, gave the following lines::

    1800 frames, 0 lost, 0 symbol errors; 400 pairs, 0 A and 0 B lost; 95 s, build/bintan_errata/loop_range
    1800 frames, 6 lost, 1034 symbol errors; 400 pairs, 0 A and 2 B lost; 125 s, build/bintan_errata/loop_range_2.4
    2.4's model lost frames in the loop range study, as it should

2.4's losses in the study are the following cells::

    Amplitude  Offset kHz  Drift ppm  Sigma  Lost  Symbol errors
    112        +20         +500       0      1/4   256
    127        -20         +500       2      1/4   256
    127        0           +500       0      1/4   256
    127        +20         +500       2      1/4   256
    112        -20         -500       2      1/4   6
    127        +40         -500       0      1/4   4

The case generator writes 2.5's cases with every frame inside the
bounds received, and its recovery counts changed only in ``offsets``,
which now recovers 27 frames against 24, three of them beyond the
bounds.

Bench
=====

The twelve runs of 2.5's bench copy passed on 2.5's RTL in the
simulator, 108 s in all when the four new cases still had runs of their
own, and each changed run passed again after they joined the existing
runs. The cases on 2.4's RTL (``make errata-on-2.4``) failed as they
should::

    registers failed on 2.4's RTL: ERROR 6274.7 ns registers: STATUS 00000001 in the first read after a write of 008, expected 00000003
    requeued_visit failed on 2.4's RTL: ERROR 1573913.7 ns requeued_visit: AHB read 018: got 00018000, expected 00017f40 (mask ffffffff)
    drift_full_scale failed on 2.4's RTL: ERROR 1088682.9 ns drift_full_scale: channel 5 beat 154: got symbol 8 metric 242, expected symbol 8 metric 239
    offset_flip failed on 2.4's RTL: ERROR 2086434.7 ns offset_flip: channel 9 beat 158 missing: symbol 6 metric 238 (half 46, position 61)
    scan_entry failed on 2.4's RTL: ERROR: build/bintan_mbist/src/rtl/cdc_status.v:244: [ProcAssertFail] concurrent assertion failed

Against 2.5's model, 2.4's RTL fails ``drift_full_scale`` on the first
beat whose metric differs, because the half votes move the boundary
sooner than 2.4's rule. The bench's later errors in that run were not
read. ``requeued_visit`` reads ``WINDOWS`` 192 higher on 2.4, 64 for
each of its three dropped visits.

The requeue bench gave the following lines on 2.5 and on 2.4::

    requeue_tb: 11 overruns, OVERRUN_MAP read, channels visited after the hold fffffffa
    ERROR 121853.7 ns requeue_tb: OVERRUN_MAP aaaaaaa8: a cancelled channel overran

On 2.5 the 11 overruns are pipe 1's other channels, whose queued visits
the hold delayed past their next half. On 2.4 the four toggled channels
overrun as well, 15 in all.

Not run
=======

The candidate rules were measured on the model alone, not on the RTL.
The study's grid has four frames a cell, so a loss rate below about
1 in 1,800 inside the bounds is not excluded by it.
