.. ----------------------------------------------------------------------
.. 072_release_run_2_8.rst
.. Release run of 2.8, its own checks and hand-off, extra DRC rules
.. ----------------------------------------------------------------------

==========================================================
Run 072: Release Run of 2.8, Hand-off and Extra DRC Rules
==========================================================

``make release`` (``edge-release``, 4 threads) ran on the release commit
``ae01ef1`` with a clean work tree, on the layout of run 068. It ran the
parasitics run and the views again, which came out equal to the
committed ones, then ``signoff run signoff/bintan_edge.toml --release``,
the own checks and the hand-off, in 46 min 34 s, beside CI on a clean
clone and the extra DRC rules below. The sign-off ended::

    PASS  mutants      2 of 2 items passed, 1954 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bintan_edge: 32 passed; not applicable: levels, faults

Every check passed at the release bars, and the record check found the
15 figures of run 069 again, each equal to run 069's. The bench ran the
second form of ``edge_preamble``, with channels 14 and 16, and its
twelve runs took 83 s. The mutation check drew as in run 069 and set
mutant 6 of 'all' and 111 of 'control' aside by its own rule; the
survivors were 9, 21, 24 and 32 in 'all' (26 of 30) and 90, 95 and 105
in 'control' (17 of 20, 85%). Mutant 112, which survived run 069, was
caught by ``+test=overrun,requeued_visit,edge_preamble``, as it was in
CI's run of the same commit.

The own checks passed and every bad case failed as it should; the
twelve bench runs took 105.9, 121.0 and 190.0 s on the RTL, the
synthesized and the final netlist, the case failed on 2.7's RTL, and
the loop range study lost none of 2.8's frames and 9 of 2.7's 10,000 at
gaps under two samples.

Hand-off
========

The hand-off of the run wrote its 25 files to ``build/handoff_gap``, the
folder of 2.7's package, because ``edge/signoff.mk`` had kept that name,
and its manifest marked the tree dirty, since documents had been edited
after the release commit while the run went on. The folder was renamed
in ``b3652c7``, and ``make edge-handoff``, which runs no sign-off and
reads this run's report, wrote the package again from a clean tree at
``61a28cf``::

    hand-off written to build/handoff_edge: 25 files, commit 61a28cfd4fd8, sign-off PASS

2.7's package in this build was overwritten; 2.7's sign-off report does
not exist on this machine, so it was not written again.

Kit's extra DRC rules
=====================

The kit's extra DRC rules ran once on 2.8's final GDS, that of run 068,
whose layout the release run signed, with a copy of the configuration
that sets ``extra_rules = true`` (``build/tmp/bintan_edge_extra.toml``,
not committed), ``--only drc`` and an output folder of its own, at the
same time as the release run::

    PASS  drc          3 of 3 items passed, 1657 s

CI
==

``.ci/run`` on a clean clone of ``ae01ef1`` with an empty ``HOME``
passed its 46 steps in 15 min 50 s, at the same time as the release
run. Its mutation check caught mutant 112 with 'control' at 85%.

Not run
=======

The density rules, glitch power and dynamic drop were not run.
