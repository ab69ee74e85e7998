.. ----------------------------------------------------------------------
.. 017_frequency_loop_fix.rst
.. Erratum of 1.0 and the normalized loop of 1.1
.. ----------------------------------------------------------------------

================================================
Run 017: Frequency Loop, Erratum and Release 1.1
================================================

Run 013 found that release 1.0 loses frames at high amplitude, because
the correction per visit grows with the square of the amplitude, and
that it settles 33 to 35 kHz off with the samples a quarter chip from
the chip boundary. This run measured, with run 013's method
(``model/floop_gain_study.py``, 100-byte frames, 400 frames a point,
seeds of run 013 for every gain and model), a workaround for 1.0 and the
fix of 1.1. The 1.0 model is that of the frozen design; the 1.1 model is
the patched copy of ``eco/02_frequency_loop.patch`` as of commit
``687137f``. Every table below was written by the study into
``build/floop-*/summary.rst``.

Erratum of 1.0: gain exponent 11
================================

The whole sweep of run 013 was run on the 1.0 model with ``FREQ_GAIN``
at 11 (``--gain 11``, 78,000 frames in 3,961 s on eight workers). No
frame was lost from amplitude 40 to 127 at any offset up to 60 kHz of
either sign. The weak end lost about as many as at 12, and its pull-in
doubled. The gain-12 figures are run 013's on the same frames, and the
pull-in at 12 comes from the same method at 40 kHz of either sign (800
frames an amplitude, ``--amplitudes 34,37,40,50 --offsets=-40,40``).

=========  ========  ========  ===========  ===========  ===========  ===========
Amplitude  Lost, 12  Lost, 11  Settled, 12  Settled, 11  Pull-in, 12  Pull-in, 11
=========  ========  ========  ===========  ===========  ===========  ===========
34         1,727     1,798     0.4          0.3          12           24
37         12        11        0.3          0.2          10           21
40         0         0         0.3          0.2          9            18
50         --        0         --           0.2          5            11
124        49        0         39.7         1.1          --           1
127        325       0         40.7         1.1          --           2
=========  ========  ========  ===========  ===========  ===========  ===========

Losses count 3,600 frames within 40 kHz, settled errors are medians in
kHz, and pull-in is the median number of visits from 40 kHz to within
5 kHz. The quarter-chip bias stays: 12 to 17% of frames settle more than
20 kHz off at every amplitude, and 100 to 150 of the 800 frames at
40 kHz never come within 5 kHz (430 at amplitude 34). This is erratum 1 of 1.0 (integration
notes, section 9.1).

Release 1.1
===========

The loop of 1.1 divides the discriminator by the power of the same
products, floored at 2^14, and counts only products within 27 degrees of
a quarter turn (specification, sections 3.6 and 4.1). A first form
counted every such product fully. It lost no frame, but with the samples
near 0.15 chip from a chip boundary it settled 9 to 12 kHz off (median
of 16 frames at amplitude 64 and 100), because a chip change then turns
the product by 63 degrees, right at the limit, and the same mechanism as
1.0's quarter-chip bias moved there. The weight of a product now falls
to zero at the limit, and the factors were raised by 1.5 to keep the
pull-in. The tables below are of that final form.

Sweep at noise sigma 2
----------------------

78,000 frames in 2,286 s on seven workers. No frame was lost from
amplitude 40 to 127 at any offset up to 60 kHz of either sign. The frame
loss in percent at the weak end, against run 013 (1.0, gain 12), is
given in the following table.

=========  =======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
Amplitude  Release  -60    -50    -40    -30    -20    -10    0      +10    +20    +30    +40    +50    +60
=========  =======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
34         1.0      54.00  52.00  46.50  53.50  44.75  46.75  46.75  46.50  48.75  48.50  49.75  52.25  58.25
34         1.1      48.50  47.75  42.75  47.50  43.00  48.50  46.00  46.25  46.50  45.25  47.50  46.25  51.50
37         1.0      0.50   0      0.50   0.25   0      0      0      0      0.50   0.50   1.25   0.50   2.50
37         1.1      0      0      0      0      0      0      0      0      0.25   0      0      0      0.25
=========  =======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

Pooled over the nine offsets within 40 kHz, 3,600 frames an amplitude,
the two releases compare as follows (gain per visit noiseless at 5 kHz,
settled error median in kHz, share of frames settled more than 20 kHz
off, pull-in median in visits).

=========  ===========  ===========  ========  ========  =========  =========  ========  ========  ===========  ===========
Amplitude  Gain, 1.0    Gain, 1.1    Lost 1.0  Lost 1.1  Error 1.0  Error 1.1  >20 1.0   >20 1.1   Pull-in 1.0  Pull-in 1.1
=========  ===========  ===========  ========  ========  =========  =========  ========  ========  ===========  ===========
34         0.16         0.33         1,727     1,653     0.4        0.9        13.6%     0.0%      12           5
37         0.19         0.39         12        1         0.3        0.9        12.8%     0.0%      10           4
40         0.22         0.41         0         0         0.3        0.9        13.6%     0.0%      9            4
50         0.36         0.46         --        0         0.4        0.9        12.6%     0.0%      5            3
64         0.60         0.41         0         0         0.6        0.7        13.8%     0.0%      --           3
96         1.33         0.47         0         0         1.5        0.5        12.3%     0.0%      --           3
120        2.12         0.44         0         0         14.4       0.4        39.8%     0.0%      --           3
124        2.24         0.47         49        0         39.7       0.4        79.2%     0.0%      --           3
127        2.33         0.43         325       0         40.7       0.4        82.3%     0.0%      --           3
=========  ===========  ===========  ========  ========  =========  =========  ========  ========  ===========  ===========

The gain per visit of 1.1 lies between 0.40 and 0.48 from amplitude 40 to
127 (at most 1.0, and within a factor of 1.2), against 0.22 to 2.33 for
1.0. The figures of 1.0 at amplitude 50 come from the 800 frames at
40 kHz of either sign; run 013 had no row at 50. The settled error of
1.1 is slightly larger at low amplitude, where its gain is higher, and
stays under 1 kHz everywhere.

Sample timing
-------------

The settled error at zero offset against the sample time after a chip
boundary, median and worst of 16 frames of 40 bytes in kHz, is given in
the following table for 1.1. Run 013's table for 1.0 reached 33.5 kHz at
0.24 and 0.25 chip.

======  ============  ============  =============
Timing  Amplitude 40  Amplitude 64  Amplitude 100
======  ============  ============  =============
0.000   0.5 / 0.7     0.3 / 0.4     0.2 / 0.3
0.050   0.7 / 0.8     0.4 / 0.5     0.3 / 0.4
0.100   1.4 / 1.8     1.0 / 1.3     0.6 / 1.0
0.150   1.2 / 1.5     0.8 / 1.2     0.5 / 0.7
0.200   0.8 / 1.1     0.6 / 0.8     0.4 / 0.5
0.220   0.9 / 1.0     0.6 / 0.8     0.4 / 0.5
0.240   0.8 / 1.0     0.6 / 0.8     0.4 / 0.5
0.250   0.9 / 1.0     0.7 / 0.8     0.4 / 0.5
======  ============  ============  =============

Sweep at noise sigma 6
----------------------

The specification's noise bound, sigma 6, was run on 1.1 from amplitude
50, its weakest specified amplitude, to 127 at the nine offsets within
40 kHz (39,600 frames in 1,430 s on five workers). No frame was lost, as
the following table shows (3,600 frames an amplitude, settled error
median in kHz, pull-in median in visits).

=========  ====  =======  ===========  =======
Amplitude  Lost  Settled  Over 20 kHz  Pull-in
=========  ====  =======  ===========  =======
50         0     2.4      0.0%         5
64         0     1.9      0.0%         4
80         0     1.6      0.0%         3
96         0     1.3      0.0%         3
104        0     1.2      0.0%         3
112        0     1.1      0.0%         3
116        0     1.1      0.0%         3
120        0     1.0      0.0%         3
122        0     1.0      0.0%         3
124        0     1.0      0.0%         3
127        0     1.0      0.0%         3
=========  ====  =======  ===========  =======

The settled error at amplitude 50 is 2.4 kHz at this noise. The 2 kHz
bound on the settled error applies at run 013's noise of sigma 2, where
it is 0.9 kHz.

Dead frame
----------

A frame whose PHR announces 127 bytes while its sender stops after 10
holds the channel in PSDU for about 234 visits of noise at sigma 6. The
next 100-byte frame of the same sender, at amplitude 50 and 40 kHz of
either sign, was received in every trial by both releases. The drift of
the frequency over the dead part, in kHz, is given in the following
table (400 trials each).

=======  ======  =========  ======  ===========  =======
Release  Trials  Next lost  Median  95th pctile  Largest
=======  ======  =========  ======  ===========  =======
1.0      400     0          0.8     2.4          3.2
1.1      400     0          0.7     2.1          4.0
=======  ======  =========  ======  ===========  =======

The floor of the power keeps a visit of noise from correcting at full
gain, so 1.1 drifts no more than 1.0.

What was not run
================

The study runs one channel of the model, with no sample clock drift and
one frame length. The RTL follows the model bit for bit on the bench's
cases, including the directed ``frequency_loop`` case (run 018), but was
not run on the study's frames.
