.. ----------------------------------------------------------------------
.. 020_clean_checkout_1_1.rst
.. Release 1.1 reproduced from a clean checkout
.. ----------------------------------------------------------------------

==========================================
Run 020: Release 1.1 from a Clean Checkout
==========================================

``make signoff`` and then ``make handoff`` were run in a fresh clone of
commit ``9f1bb04``, the release commit of 1.1, with an empty build
folder and an empty home folder, while the release run 019 used the
other cores. ``make signoff`` rebuilt release 1.0 (synthesis, layout,
views), ran its whole sign-off and its own checks, then rebuilt the ECO
of 1.1 on that database, ran the sign-off's extraction alone, wrote the
views, ran the whole sign-off of 1.1 and its own checks, in 81 minutes.
Both sign-offs ended in SIGNOFF PASS with every main figure within the
bounds of ``runs/signoff.csv``::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bintan: 31 passed; not applicable: frozen, levels, faults
    PASS  rebuilt      4 of 4 items passed, 4 s
    PASS  frozen       5 of 5 items passed, 905 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bintan_eco: 32 passed; not applicable: levels, faults

The ECO layout of the clean build equals that of runs 018 and 019 (the
DEF is identical but for its date), and the rebuilt views equal the
committed ones. The own checks of both releases passed with the same
figures as runs 015 and 019, among them::

    scan_shift: SCAN SHIFT PASS: 8 chains, 4065 shift cycles, lengths 781 781 781 781 781 781 781 780
    eco_scan_shift: SCAN SHIFT PASS: 8 chains, 4175 shift cycles, lengths 803 803 803 803 803 802 803 803
    view check passed: 1665 arcs, none tighter than flat timing
    frequency_loop: 24 of 24 directed frames FAILED on 1.0

``make handoff`` then wrote both packages in 9 minutes::

    hand-off written to build/handoff: 25 files, commit 9f1bb0494165, sign-off PASS
    hand-off written to build/handoff_eco: 25 files, commit 9f1bb0494165, sign-off PASS

The SHA-256 of every file of the 1.1 package equal those of run 019 but
for the GDS, whose records carry the date, and the sign-off report,
which carries the run times.

CI (``.ci/run``, which calls ``make test``) passed from a clean clone of
the same commit with an empty home folder, 12 steps in about 17 minutes
while this run and run 019 shared the machine; the 1.1 configuration's
lock, design, bench, coverage and mutants checks took 455 s of that.
