.. ----------------------------------------------------------------------
.. 048_clean_checkout_2_4.rst
.. Seven releases rebuilt from a clean checkout of 2.4's release commit
.. ----------------------------------------------------------------------

==============================================================
Run 048: Seven Releases from a Clean Checkout of 2.4's Release
==============================================================

A clean clone of the release commit ``bc95cba`` ran ``make signoff
SIGNOFF_CHAINS=2 THREADS=4`` and then ``make handoff THREADS=4`` with an
empty ``HOME``, from 18:14 to 20:48 on 2026-12-22 (2 h 34 min with the hand-off), by ``signoff``
1.6d, on a machine shared with the release run 047 and a CI run. It
rebuilt all seven releases from committed files, two chains at a time.
``make signoff`` took 7,830 s, 2 h 10 min, against 3 h 52 min for six
releases one after the other in run 044. The chains' times
(``build/signoff/chains/times.txt``) are given in the following table.

==================  ======  ======================================================
Step                Time    Verdict
==================  ======  ======================================================
2.1 and 2.2 layout  199 s   built
2.3 layout          153 s   built
2.4 layout          361 s   built
1.0                 2074 s  SIGNOFF PASS, record 17 of 17, own checks pass
2.0                 2444 s  SIGNOFF PASS, record 17 of 17, own checks pass
1.1                 2028 s  SIGNOFF PASS, record 17 of 17, own checks pass
2.1                 1434 s  SIGNOFF PASS, record 17 of 17, own checks pass
2.3                 2055 s  SIGNOFF OPEN on its tool row, record 17 of 17
2.2                 1976 s  SIGNOFF OPEN on its tool row, record 17 of 17
2.4                 1660 s  SIGNOFF PASS, record 17 of 17, own checks pass
==================  ======  ======================================================

1.0, 1.1, 2.0 and 2.4 ended in SIGNOFF PASS, and 2.2 and 2.3 in SIGNOFF
OPEN on their pending rows of the mutation check's class 'all', as in
run 044. 2.1 ended in SIGNOFF PASS this time: the mutation check decided
a mutant that it left undecided in runs 026 to 029 and 039, so class
'all' reached its bar with the added status-hold bench, while it stays
at 83.3% by 2.1's own bench, which binds at a release, as the note of
the run says::

    note: all: 83.3% by the design's own bench alone, which is what binds at a release

2.1's pending row therefore stays. Every record check matched 17 of 17
figures, and every own check passed with every bad case failing as it
should. 2.4's final DEF is byte-identical to the one of the working
build that runs 046 and 047 signed off.

``make handoff`` then wrote seven packages of 25 files each, every
manifest naming commit ``bc95cbac4e14`` with no local change::

    hand-off written to build/handoff_gated_eco: 25 files, commit bc95cbac4e14, sign-off OPEN
    hand-off written to build/handoff_spares: 25 files, commit bc95cbac4e14, sign-off OPEN
    hand-off written to build/handoff_mbist: 25 files, commit bc95cbac4e14, sign-off PASS

The packages of 1.0, 1.1, 2.0 and 2.1 name SIGNOFF PASS as well. The
kit's extra DRC rules and the density rules were not run here.
