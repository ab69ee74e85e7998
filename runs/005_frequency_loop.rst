.. ----------------------------------------------------------------------
.. 005_frequency_loop.rst
.. Frequency discriminator bias and its fix
.. ----------------------------------------------------------------------

=================================
Run 005: Frequency Loop Bias
=================================

Reasoning on the model's results showed that the frequency loop could
settle on an offset of the wrong sign. In the workload, channels 0, 3 and
12 ended with a frequency opposite to the transmitter's. The
discriminator summed ``-Re(D) sgn(Im(D))`` over both sample phases. On
the phase that samples between chip boundaries, a change of chip gives a
differential product with no turn: ``Im(D)`` is only the small residual
rotation, and ``sgn(Im)`` then adds ``-A^2 sgn(offset)``, a term as large
as the useful one and of the opposite sign.

The fix counts only the samples whose product is nearer a quarter turn
than a half turn or none (``|Im(D)| > |Re(D)|``), which leaves those
samples out. It is one magnitude comparison in the pipe, the model and
the specification (section 4.1) follow it, and the cases were
regenerated. Interfaces and the register defaults are unchanged.

The model was run on one channel with a 50-byte frame, noise 2, gain
exponent 10 and 12, and the loop's frequency after the given number of
visits was read. The values are NCO units, against the true offset.

=========================  ==========  ======================  ======================
Offset, amplitude, gain    True        Before, after 40 / end  After, after 40 / end
=========================  ==========  ======================  ======================
+20 kHz, 50, 12            167,772     162,032 / 162,512       168,320 / 170,592
+20 kHz, 100, 12           167,772     125,024 / 136,144       184,496 / 187,920
-20 kHz, 100, 12           -167,772    -213,584 / -210,480     -153,488 / -151,552
+5 kHz, 100, 10            41,943      35,552 / 39,920         44,876 / 43,192
+5 kHz, 100, 12            41,943      -528 / 2,672            56,016 / 57,072
=========================  ==========  ======================  ======================

The old discriminator lost a 5 kHz offset at the higher gain, while the
new one keeps the right sign everywhere. At amplitude 100 and gain
exponent 12 the loop gain is high enough that the estimate still stands
10 to 35% off; the gain exponent is a register (``LOOP.FREQ_GAIN``)
because the loop gain grows with the signal power. The bench with the
new cases passed, with coverage at 99.7% of lines and 99.1% of branches
and the mutant bars met. The whole sign-off of the changed design is run
006.
