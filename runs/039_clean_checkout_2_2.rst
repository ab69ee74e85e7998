.. ----------------------------------------------------------------------
.. 039_clean_checkout_2_2.rst
.. Releases 1.0 to 2.2 rebuilt from a clean checkout of ce0ecb0
.. ----------------------------------------------------------------------

====================================================================
Run 039: Releases 1.0, 1.1, 2.0, 2.1 and 2.2 from a Clean Checkout
====================================================================

A clean clone of the release commit ``ce0ecb0`` with an empty build
folder and an empty ``HOME`` ran ``make signoff THREADS=4`` and then
``make handoff THREADS=4``, by ``signoff`` 1.6d, from 01:16 to
04:19 (3 h 3 min), on a machine shared with the release run 038, the kit's
extra DRC rules, a two-hour proof and a CI run.

Sign-off
========

``make signoff`` rebuilt 1.0 from synthesis to its ECO stage, laid out
1.1 as the ECO of that database, built 2.0 and 2.1 each from a fresh
synthesis, laid out 2.2 as the ECO of 2.1's final database, and ran each
whole sign-off with the project's own checks (01:16 to about 04:07).
Each record check compared 17 of 17 figures with its rows of
``runs/signoff.csv``::

    SIGNOFF PASS bintan: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS bintan_eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS bintan_compact: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF OPEN bintan_gated (not signed off): 30 passed; open: mutants; not applicable: frozen, levels, faults
    SIGNOFF OPEN bintan_gated_eco (not signed off): 31 passed; open: mutants; not applicable: levels, faults

2.2's verdict and figures equal run 037's, with the same six survivors
of the mutation check (24 of 30). 2.2's final DEF and 2.1's are
byte-identical to those of the working build of runs 037 and 038, and
2.2's rebuilt abstract and Liberty views equal the committed ones.

2.1 ended in SIGNOFF OPEN, as in its record run 026, with 25 of 30
caught with its added status-hold bench: the check's own proof of
mutant 7 stopped at its limit this time, where in run 035 it had
decided it and 2.1 had passed. Its outcome depends on the load of the
machine, as run 035 found.

Own checks
==========

Every own check of each release passed, and each of their 30 bad cases
failed as it should, among them 2.2's moved pin in its drop-in and
abstract checks, its faulty scan chains, its request without a reset in
the four-state reset, and the 1 ns core resets and the ``slip`` case that
``snapshot_held`` must catch on the RTL without the settle chain (24 and
9 failures). The snapshot-hold bench passed all six cases on 2.2's RTL
and final netlist, with run 037's counts, 2.2's RTL held through the
1 ns core resets (12 of 12), and the four-state reset passed on its RTL,
synthesized and final netlists.

Hand-off
========

``make handoff`` wrote the five packages, each with its manifest naming
the release commit as clean::

    hand-off written to build/handoff: 25 files, commit ce0ecb066360, sign-off PASS
    hand-off written to build/handoff_eco: 25 files, commit ce0ecb066360, sign-off PASS
    hand-off written to build/handoff_compact: 25 files, commit ce0ecb066360, sign-off PASS
    hand-off written to build/handoff_gated: 25 files, commit ce0ecb066360, sign-off OPEN
    hand-off written to build/handoff_gated_eco: 25 files, commit ce0ecb066360, sign-off OPEN

The SHA-256 of every file of 2.2's package equals that of run 038's
package but the GDS, whose date records differ, and the sign-off report,
which holds the verdict of its own run and its run times.

What was not checked
====================

The kit's extra DRC rules and density rules were not run here
(``extra_rules = false``); the extra rules ran once on 2.2's layout
beside run 038. The project's proofs (``make gated-mutant-proofs``,
``make gated-eco-mutant-proofs``, ``make gated-eco-handshake-proof``)
are not part of ``make signoff`` and did not run here.
