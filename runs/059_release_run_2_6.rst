.. ----------------------------------------------------------------------
.. 059_release_run_2_6.rst
.. Release run of 2.6, its own checks and hand-off, extra DRC rules
.. ----------------------------------------------------------------------

=========================================
Run 059: Release Run of Release 2.6
=========================================

``make release`` ran on the work tree of commit ``d16a225``, 2.6's
release commit, with 8 threads: the parasitics run and the views from
the sign-off's extraction, the whole sign-off with the release bars,
2.6's own checks and the hand-off package. It took 62 min 13 s::

    PASS  mutants      2 of 2 items passed, 2384 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bintan_freq: 32 passed; not applicable: levels, faults
    hand-off written to build/handoff_freq: 25 files, commit d16a2256cf87, sign-off PASS

The figures of the report equal run 058's (setup +0.568 ns, hold
+0.078 ns, 23.67 mW, 41,489 cells, 887,042 um2), and the record check
matched all 17 figures of ``runs/signoff.csv``. The rebuilt views equal
the committed ones. The mutation check gave run 058's survivors, with
the classes at 26 of 30 and 17 of 20 by the own bench. The own checks
passed, each bad case failing as it should; the bench's twelve runs
took 173.0, 269.7 and 478.9 s on the RTL, the synthesized and the final
netlist. The work tree was clean when the package was written, so the
manifest names the release commit alone.

Kit's extra DRC rules
=====================

The kit's extra DRC rules ran once on 2.6's final GDS, that of run 057,
whose layout the release run signed, with a copy of the configuration
that sets ``extra_rules = true`` (``build/tmp/bintan_freq_extra.toml``,
not committed), ``--only drc`` and an output folder of its own, at the
same time as CI's run on ``2a93596``::

    PASS  drc          3 of 3 items passed, 2514 s
        note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
        note: density was not checked

The rules found nothing. The SRAMs are the kit's and were not checked
inside, and the density rules were not run.

Not run
=======

The density rules, glitch power and dynamic drop were not run.
