.. ----------------------------------------------------------------------
.. 056_freq_model_bench.rst
.. Model, bench and loop study of release 2.6
.. ----------------------------------------------------------------------

==================================================
Run 056: Model, Bench and Loop Study of Release 2.6
==================================================

This run took erratum 10 of 2.5, a frame lost after a preamble of the
opposite offset that started no frame, to the model and the bench,
chose the rule of the frequency saved in SEARCH by the loop range study,
and saw the new cases fail on 2.5 and pass on 2.6, on the sources of
commit ``2c9aad4`` and the study script of ``962daf1``.

Fault reproduced
================

The fault was first reproduced on 2.5's model (``make errata-src``)
before any change, by a probe script outside the repository that renders
channel 9's input as the cases below do. A preamble of 8 symbols at
-40 kHz, amplitude 66.6 and first chip 200.14 was confirmed in visit 5,
and the loop pulled ``f`` to -321,088 (-38.3 kHz). The zeros after it
were decided as symbol 0 with peak 0 until the count reached
``PRE_MAX``, and the channel returned to SEARCH in visit 20 with
-321,088 saved. Frame B at +40 kHz and +500 ppm, first chip 2300.32, was
confirmed in visit 37 from that frequency. Its preamble peaks fell
through 238, 238, 217, 185, 165 and 142, the first delimiter symbol
peaked at 105, below ``TH_SFD``, and B gave no beat. With the delimiter
symbols 7 and 3 and the PHR nibbles 6 and 0 after the preamble, the
channel returned to SEARCH from SFD2 in visit 13 with -338,080 saved,
and B's first delimiter symbol peaked at 103.

With 2.6's model the same probe saves -321,088 in visit 20, the visit
of the fallback, and zero in visit 21, which holds no candidate. B is
then confirmed from rest and received whole, 14 beats. The delimiter
form saves zero in visit 14 and receives B too.

Rule of the frequency in SEARCH
===============================

The loop range study (``errata/scripts/loop_range_study.py``) gained
``--bursts``: frames of 6 bytes that follow a transmission of the
opposite offset that starts no frame, either a preamble alone, a
preamble with a wrong first delimiter symbol and three symbols after it,
or a preamble with the first delimiter symbol, a wrong second one and
two symbols after it. Frame B starts 0 to 1,600 samples after the
transmission's last chip, and amplitude, drift and noise are drawn for
each as for the study's pairs. With ``--bursts 200`` each of the three
forms runs 200 times each way, 1,200 frames. The candidate rules were
tried on copies of the model, which were not kept; the rule of 2.6 is
the last row. The study ran with 6 to 7 workers here (``make
freq-loop-range`` runs it with ``THREADS``). The results are given in
the following table.

============================================  ===========  ============  ===========
Frequency rule in SEARCH                      Frames lost  Pairs, A, B   After a
                                                                         burst
============================================  ===========  ============  ===========
2.5: zero only at a frame's end               0 of 1,800   0, 0 of 400   5 of 1,200
Zero at every visit that ends in SEARCH       0            1, 0          1
Zero at a visit that ends in SEARCH, unless   0            0, 0          0
it returned the channel from SFD1 or SFD2 or
keeps a candidate (2.6)
============================================  ===========  ============  ===========

2.5's five losses all follow a transmission at -40 kHz: one after a
wrong first delimiter symbol and four after a wrong second one. The
random draws lose none after a preamble alone; the case of the fault,
with a weak preamble at 66.6 LSB ahead of a strong frame at 120 LSB, is
therefore held by the bench case rather than by the study. Zero at every
visit that ends in SEARCH loses the first frame of one pair at 112 LSB,
+40 kHz and +50 ppm, the loss that finding DR-E3 of the design review
describes: confirmed at position 49, one sample early, it falls back on
a wrong first decision, saves zero, is confirmed again from rest and
falls back again. It also loses one frame after a wrong first delimiter
symbol. 2.6's rule loses none.

Bench
=====

The bench copy of 2.6 (``build/bintan_freq/src/tb/bintan_tb.sv``)
changes only 2.5's expected ``ID`` and the two lines that name the
folder of its cases. Two cases were written by the patched generator
and appended to existing runs, since the sign-off bench has twelve runs
at most:

* ``lost_preamble``, in ``+test=config_latch,latch_window,lost_preamble``:
  channels 9 and 20 enabled, every other register at its reset value;
  on channel 9 the preamble alone and frame B, and on channel 20 frame B
  alone, as in the fault above, with zeros on the other channels;
* ``lost_delimiter``, in ``+test=collisions,scan_entry,lost_delimiter``:
  the same with the delimiter symbols 7 and 3 and the nibbles 6 and 0
  after channel 9's preamble.

``make freq-on-2.5`` runs both by 2.6's bench on 2.5's RTL, where each
fails at channel 9's first beat of B::

    lost_preamble failed on 2.5's RTL: ERROR 2086434.7 ns lost_preamble: channel 9 beat 144 missing: symbol 6 metric 238 (half 46, position 61)
    lost_delimiter failed on 2.5's RTL: ERROR 2086434.7 ns lost_delimiter: channel 9 beat 144 missing: symbol 6 metric 238 (half 46, position 61)

On 2.6's RTL both pass, and so do the twelve bench runs
(``make freq-bench-rtl``, 144.8 s in all with 4 jobs of 2 threads). The
existing cases are unchanged but for the ``ID`` read in ``smoke`` and
``registers``. The generator checks every frame against its transmitter
and recovered both frames of each new case.

Not run
=======

The study runs the model, not the RTL, and draws four frames a cell; a
gap of less than a visit between the transmission and frame B was not
swept on its own, beyond the study's uniform draw from 0 to 1,600
samples.
