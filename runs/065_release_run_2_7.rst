.. ----------------------------------------------------------------------
.. 065_release_run_2_7.rst
.. Release run of 2.7, its own checks and hand-off, extra DRC rules
.. ----------------------------------------------------------------------

==========================================================
Run 065: Release Run of 2.7, Hand-off and Extra DRC Rules
==========================================================

``make release`` (``gap-release``, 4 threads) ran on the release commit
``86665c6`` with a clean work tree, on the layout of run 062. It ran the
parasitics run and the views again, which came out equal to the
committed ones, then ``signoff run signoff/bintan_gap.toml --release``,
the own checks and the hand-off, in 62 min 40 s. The sign-off ended::

    PASS  mutants      2 of 2 items passed, 2728 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bintan_gap: 32 passed; not applicable: levels, faults

Every check passed at the release bars, and the record check found the
17 figures of run 063 again. Every figure equals run 063's to the
precision of run 063's table, but for the bench's time. The mutation
check drew again: it set mutant 6 of 'all' aside by its own rule, and
the survivors were 9, 10, 21 and 24 in 'all' (26 of 30) and 90, 95, 105
and 112 in 'control' (16 of 20), 2.6's survivors with 112, which run
063 describes. The bench's twelve runs took 158 s.

The own checks passed and every bad case failed as it should; the
twelve bench runs took 113.2, 157.1 and 198.1 s on the RTL, the
synthesized and the final netlist, both cases failed on 2.6's RTL, and
the loop range study lost none of 2.7's frames and 56 of 2.6's at short
gaps. The hand-off wrote 25 files to ``build/handoff_gap``. A document
edited after the release commit left the work tree dirty when the run's
hand-off was written, so ``make gap-handoff`` was run again with the
edit set aside, and its manifest names the release commit alone::

    hand-off written to build/handoff_gap: 25 files, commit 86665c65678c, sign-off PASS

Kit's extra DRC rules
=====================

The kit's extra DRC rules ran once on 2.7's final GDS, that of run 062,
whose layout the release run signed, with a copy of the configuration
that sets ``extra_rules = true`` (``build/tmp/bintan_gap_extra.toml``,
not committed), ``--only drc`` and an output folder of its own, at the
same time as the release run::

    PASS  drc          3 of 3 items passed, 2524 s
        note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
        note: density was not checked

The rules found nothing. The SRAMs are the kit's and were not checked
inside, and the density rules were not run.

Not run
=======

The density rules, glitch power and dynamic drop were not run.
