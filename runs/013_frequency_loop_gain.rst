.. ----------------------------------------------------------------------
.. 013_frequency_loop_gain.rst
.. Frame loss from the frequency loop gain
.. ----------------------------------------------------------------------

=================================
Run 013: Frequency Loop Gain
=================================

After every visit in a tracking state the frequency loop adds
``(E * 2^FREQ_GAIN) >>> 8`` to the NCO frequency (specification section
4.1). The discriminator sum ``E`` grows with the square of the derotated
amplitude, so the share of the remaining offset that one visit corrects
grows with the signal power (run 005). This run measured with the
reference model of commit ``9616744``, with the stale-visit change of
run 012, which touches neither loop, whether frames are lost for it,
from the weakest accepted amplitude to full scale, at the default gain
exponent 12. ``make floop-study`` repeats it and writes its tables and
the figures of every point to ``build/floop-study/``.

Method
======

Each trial is one channel of the model receiving one 100-byte frame from
the case generator's transmitter (O-QPSK half-sine pulses, two samples a
chip), with noise of sigma 2 on each component, no sample clock drift,
random data, a random carrier phase and a start time random over one
half, so that every sample timing against the chip boundaries occurs.
The channel starts from the default context with the register defaults,
and the run ends two to three halves after the frame. Every point has 400
frames with seeds of its own. Channels are independent in the model, so
one channel stands for the block.

A frame is lost when the beats of the channel differ in any way from its
two PHR symbols and 200 PSDU symbols in order. A wrong symbol, a missing
or extra beat, an abort beat and a frame never acquired (no beat) all
count. The symbol error rate counts wrong and missing symbols over the
202 symbols sent. Rates are given with one-sided Clopper-Pearson bounds
at 95% confidence, so no loss in 400 frames stands for a rate below
0.75%, and no loss in 3,600 frames for a rate below 0.083%.

The specification covers carrier offsets up to 40 kHz of either sign
(section 4.1, the bounds within which the case generator fails a
missed frame), and 50 and 60 kHz of either sign were added for margin. The amplitude is the peak of the constant envelope in input
LSBs, so 127 is full scale, where I or Q reaches the 8-bit limit.

Weakest accepted amplitude
==========================

The delimiter threshold sets the weakest accepted amplitude ``A``. The
derotated magnitude is ``127 A / 256``, a quarter-turn product gives an
``Im(D)`` of about its square, and the soft chip is
``(Im(D) + 32) >>> 6``. A preamble window of 32 chips reaches
``TH_PRE`` = 96 with soft chips of 3, from amplitude 25.5. The first
delimiter symbol (7) is correlated as if its own last chip (1) came
before it, but the preamble ends with chip 0, so its first chip counts
against it and its peak is 30 soft chips. ``TH_SFD`` = 128 then needs
soft chips of 5, an ``Im(D)`` of 288 and amplitude 34.2.

On noiseless frames with 8 carrier phases the model accepts slightly
lower amplitudes at the best sample timing, because the derotator rounds
its products, as the following table shows (lowest amplitude at which
the frame is received).

==========  ======================  ============================
Offset      Samples on the          Samples a quarter chip
            chip boundary           from the boundary
==========  ======================  ============================
-40 kHz     33.8                    35.4 to 35.8
0           33.4 to 33.6            35.4 to 36.4
+40 kHz     33.8 to 34.0            36.0 to 36.2
==========  ======================  ============================

The sweep therefore starts at amplitude 34, where every phase is
accepted at the best sample timing, and includes 37, above the worst.

Results
=======

The following table gives the frame loss in percent against amplitude
(rows) and carrier offset in kHz (columns), 400 frames a point.

=========  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
Amplitude  -60    -50    -40    -30    -20    -10    0      +10    +20    +30    +40    +50    +60
=========  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
34         54.00  52.00  46.50  53.50  44.75  46.75  46.75  46.50  48.75  48.50  49.75  52.25  58.25
37         0.50   0      0.50   0.25   0      0      0      0      0.50   0.50   1.25   0.50   2.50
40 to 122  0      0      0      0      0      0      0      0      0      0      0      0      0
124        1.25   0.50   0.50   1.25   0.50   1.50   1.50   1.25   2.00   2.25   1.50   1.00   1.00
127        11.25  10.75  10.00  8.75   9.00   8.50   8.75   9.00   9.00   8.50   9.75   7.00   8.75
=========  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

The next table pools the nine offsets from -40 to +40 kHz (3,600 frames
an amplitude). The gain per visit is the share of a 5 kHz offset that
the first update removes on a noiseless frame. The settled error is the
median over the frames of the RMS frequency error over the second half
of the PSDU, and the last column the share of frames where that error
exceeds 20 kHz.

=========  ==========  =====  ========  ========  ===========  =========  ========
Amplitude  Gain/visit  Lost   Loss %    Upper %   SER          Settled    Over 20
                                                               (kHz)      kHz (%)
=========  ==========  =====  ========  ========  ===========  =========  ========
34         0.16        1,727  47.97     49.36     4.8e-1       0.4        13.6
37         0.19        12     0.33      0.54      3.3e-3       0.3        12.8
40         0.22        0      0         0.08      0            0.3        13.6
48         0.34        0      0         0.08      0            0.4        13.6
64         0.60        0      0         0.08      0            0.6        13.8
80         0.93        0      0         0.08      0            0.8        12.8
96         1.33        0      0         0.08      0            1.5        12.3
104        1.59        0      0         0.08      0            2.0        10.3
112        1.84        0      0         0.08      0            3.2        10.2
116        1.96        0      0         0.08      0            4.5        10.4
120        2.12        0      0         0.08      0            14.4       39.8
122        2.19        0      0         0.08      0            41.5       75.8
124        2.24        49     1.36      1.72      8.3e-3       39.7       79.2
127        2.33        325    9.03      9.85      6.8e-2       40.7       82.3
=========  ==========  =====  ========  ========  ===========  =========  ========

Every frame lost at 34 and 37 but one was never acquired. At 37 all 12
had their samples within 0.02 chip of a quarter chip from the boundary,
and their first delimiter peak was 122 to 127 against ``TH_SFD`` = 128.
That is the edge of the threshold, not the loop, and the case generator
does not require frames below amplitude 50 to come through.

Cause of the loss at high amplitude
===================================

The gain per visit grows as the square of the amplitude. It is 1 near
amplitude 84 and passes 2 near 117, where a first-order loop corrects
by more than twice the error and each swing of the frequency is larger
than the last. Up to 122 the swings stay bounded (settled error up to
42 kHz) and the saturated soft chips still decide every symbol. From
124 a swing sometimes ends in a false lock at 250 kHz from the true
offset, a quarter turn per chip, where the discriminator also finds a
zero. Every frame lost at 124 and 127 within +/-40 kHz (374) was
acquired and sent whole, with wrong symbols from the lock on, and its
loop ended 250 kHz above or below the true offset. The trace of frame 10 at amplitude 127
and 0 kHz (NCO frequency after the visit, decided and sent symbol,
peak) shows it::

    visit 15   -1.8 kHz  symbol 10 sent 10  peak 227
    visit 25  -33.8 kHz  symbol 10 sent 10  peak 242
    visit 34 +126.1 kHz  symbol 12 sent 12  peak 242
    visit 47 -246.2 kHz  symbol  7 sent  7  peak 222
    visit 48 -249.5 kHz  symbol  6 sent  6  peak  78
    visit 49 -249.9 kHz  symbol  2 sent  0  peak  20

The frequency stays within 1.5 kHz of -250 kHz to the end of the frame.
All 374 lost frames had their samples within 0.035 chip of the chip
boundary.

The register was not changed for the study. For reference, the other
gain exponents were run at -40, 0 and +40 kHz with 200 frames a point,
as given in the following table (frames lost and settled error).

=========  ================  ================  ================
Amplitude  Exponent 10       Exponent 11       Exponent 12
=========  ================  ================  ================
34         359/600, 0.2 kHz  309/600, 0.2 kHz  572/1200, 0.3 kHz
64         0/600, 0.2 kHz    0/600, 0.3 kHz    0/1200, 0.5 kHz
120        0/600, 0.4 kHz    0/600, 1.0 kHz    0/1200, 14.5 kHz
127        0/600, 0.5 kHz    0/600, 1.2 kHz    114/1200, 40.0 kHz
=========  ================  ================  ================

Settled error and sample timing
===============================

The share of frames settled more than 20 kHz off, 10 to 14% at every
amplitude up to 116, has another cause. With the samples a quarter chip
from the chip boundary, a change of chip gives a product of an eighth
turn on both phases, right at the ``|Im(D)| > |Re(D)|`` limit of section
4.1. A residual offset of either sign admits the products turned
further, and all of them push the loop away from the true offset, so it
settles 33 to 35 kHz off. The following table gives the settled error at
zero offset (median and worst of 16 frames of 40 bytes) against the
sample time after the chip boundary.

========  ============  ============  =============
Timing    Amplitude 40  Amplitude 64  Amplitude 100
(chip)    (kHz)         (kHz)         (kHz)
========  ============  ============  =============
0         0.2 / 0.4     0.3 / 0.4     0.5 / 0.6
0.10      0.3 / 0.4     0.5 / 0.5     1.4 / 1.7
0.20      0.8 / 1.1     0.8 / 0.9     2.4 / 3.0
0.22      5.1 / 29.2    1.9 / 2.8     2.7 / 3.1
0.24      33.2 / 34.2   33.7 / 34.6   33.8 / 34.7
0.25      33.5 / 34.5   33.6 / 34.6   34.0 / 34.5
========  ============  ============  =============

No frame from amplitude 40 up to 122 was lost to it, because the soft
chips keep their sign at that residual.

Conclusion
==========

Frames are lost inside the covered range at high amplitude. At full
scale 9.0% of 100-byte frames are lost (325 of 3,600 over +/-40 kHz,
below 9.85% at 95%), with a symbol error rate of 6.8e-2 and the worst
point 10.0% at -40 kHz. At amplitude 124, 1.4% are lost. This is a
functional defect of the frequency loop at the default gain exponent,
and it stays open. From amplitude 40 to 122 no frame was lost at any
offset up to 60 kHz of either sign (none of 36,000 within +/-40 kHz).

The study was run with one noise level, no drift and one frame length.
The swings need about 20 visits to grow, so shorter frames are likely to
lose less and 127-byte frames more. The RTL was not simulated for it. The
77,600 frames took 2,688 s on eight workers while other jobs shared the
machine.
