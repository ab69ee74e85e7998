.. ----------------------------------------------------------------------
.. 035_clean_checkout_2_2.rst
.. Releases 1.0 to 2.2 rebuilt from a clean checkout
.. ----------------------------------------------------------------------

====================================================================
Run 035: Releases 1.0, 1.1, 2.0, 2.1 and 2.2 from a Clean Checkout
====================================================================

A clean clone of the release commit ``13d2b40`` with an empty build
folder and an empty ``HOME`` ran ``make signoff THREADS=4`` and then
``make handoff THREADS=4``, by ``signoff`` 1.6d, from 19:53 to
22:24 (2 h 30 min), on a machine shared with runs 033 and 034, a CI run and the
mutant proofs.

Sign-off
========

``make signoff`` rebuilt 1.0 from synthesis to its ECO stage, laid out
1.1 as the ECO of that database, built 2.0 and 2.1 each from a fresh
synthesis, laid out 2.2 as the ECO of 2.1's final database, and ran each
whole sign-off with the project's own checks (2 h 17 min). Each record
check compared 17 of 17 figures with its rows of ``runs/signoff.csv``::

    SIGNOFF PASS bintan: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS bintan_eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS bintan_compact: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS bintan_gated: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF OPEN bintan_gated_eco (not signed off): 31 passed; open: mutants; not applicable: levels, faults

2.2's verdict and figures equal run 033's, with the same six survivors
of the mutation check. 2.2's final DEF and 2.1's are byte-identical to
those of the working build that runs 031 to 034 used.

2.1's verdict differs from its record. Its configuration at this commit
has the added status-hold bench, which catches mutant 6, and the
check's own proof of mutant 7 ended within its limit of 20 s of CPU this
time and found it equivalent, so a new mutant was drawn in its place and
caught::

    PASS  mutants      2 of 2 items passed, 761 s
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
            note: nothing fails under the pending row bintan_gated:mutants:all in signoff 1.6d: remove the row if its fault is mended

In runs 026 to 029 the same proof of mutant 7 stopped at the limit, and
in 2.2's run here, on a byte-identical ``correlator_lane.v``, it stopped
again. The outcome of that proof therefore depends on the load of the
machine. At the release bars only the locked bench counts, 25 of 30 for
2.1, so 2.1 is still not signed off, and its pending row stays.

Own checks
==========

Every own check of each release passed, and each of their 29 bad cases
failed as it should, among them 2.2's moved pin in its drop-in and
abstract checks, its faulty scan chains, its unknown gate enable, and
the 1 ns core resets that its RTL assertion must catch. The snapshot-hold
bench passed all five cases on 2.2's RTL and final netlist, and the
four-state reset passed on its RTL, synthesized and final netlists.

Hand-off
========

``make handoff`` wrote the five packages in 13 minutes, each with its
manifest naming the release commit as clean::

    hand-off written to build/handoff: 25 files, commit 13d2b408de34, sign-off PASS
    hand-off written to build/handoff_eco: 25 files, commit 13d2b408de34, sign-off PASS
    hand-off written to build/handoff_compact: 25 files, commit 13d2b408de34, sign-off PASS
    hand-off written to build/handoff_gated: 25 files, commit 13d2b408de34, sign-off PASS
    hand-off written to build/handoff_gated_eco: 25 files, commit 13d2b408de34, sign-off OPEN

The SHA-256 of every file of 2.2's package equals that of run 034's
package but the GDS, whose date records differ, and the sign-off report,
which holds the verdict of its own run and its run times.

What was not checked
====================

The kit's extra DRC rules and density rules were not run here
(``extra_rules = false``); the extra rules ran once on 2.2's layout
beside run 032. The mutant proofs of the project (``make
gated-mutant-proofs``, ``make gated-eco-mutant-proofs``) are not part of
``make signoff`` and did not run here.
