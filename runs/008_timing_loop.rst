.. ----------------------------------------------------------------------
.. 008_timing_loop.rst
.. Timing loop stepping and its fix
.. ----------------------------------------------------------------------

================================
Run 008: Timing Loop Stepping
================================

Design review DR-18 noted that the early-late sign averaged zero at the
right alignment. A model study measured its effect: 100-byte frames at
amplitude 60 and noise 5, twelve seeds for each drift, counting boundary
steps and wrong or missing symbols against the transmitted frames.

A trace of a lost frame at +200 ppm showed the cause. The frame started
at sample 79.16, so the decided window at position 15 (peak 238) was
0.16 samples from the true boundary, the early window 1.16 and the late
window 0.84. The late window beat the early one (172 against 94) in every
symbol, so the loop stepped to position 16, where the peak fell to 140,
and the delimiter then missed its threshold (125 against 128)::

    4 decide 15 SFD1 symbol 0 peak 238   early 94  late 172
    8 decide 16 SFD1 symbol 0 peak 140   early 238 late 28
   10 decide 16 SFD1 symbol 7 peak 125   -> SEARCH

The fix counts a step only when the late or early window correlates
better than the decided window itself (specification 4.2). The results
before and after are given in the following table (steps, symbol errors,
of 2,424 symbols).

==========  ===============  ===============
Drift       Before           After
==========  ===============  ===============
0 ppm       620, 0           6, 0
+40 ppm     604, 0           19, 0
+200 ppm    556, 202         37, 0
+300 ppm    558, 202         55, 0
-300 ppm    596, 0           53, 0
+1000 ppm   433, 405         160, 0
-1000 ppm   494, 288         166, 0
+2000 ppm   118, 2,045       311, 0
-2000 ppm   325, 1,857       268, 404
==========  ===============  ===============

The RTL of the decision unit, the model and the specification were
changed together, the peak of a carried-over tracking read is saved in
the decision state, and the cases were regenerated. The bench passed
with coverage and the mutant bars met; the whole sign-off of the change
is run 009.
