.. ----------------------------------------------------------------------
.. 052_release_run_2_5.rst
.. Release run of 2.5, its own checks and hand-off, extra DRC rules
.. ----------------------------------------------------------------------

=========================================
Run 052: Release Run of Release 2.5
=========================================

``make release`` ran on the work tree of commit ``8286471``, 2.5's
release commit, with 8 threads: the parasitics run and the views from
the sign-off's extraction, the whole sign-off with the release bars,
2.5's own checks and the hand-off package::

    PASS  mutants      2 of 2 items passed, 2141 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bintan_errata: 32 passed; not applicable: levels, faults
    hand-off written to build/handoff_errata: 25 files, commit 4acf69fbd7d2 (dirty), sign-off PASS

Every figure of the report equals run 051's, and the record check
matched all 17 figures of ``runs/signoff.csv``. The rebuilt views equal
the committed ones. The mutation check gave run 051's survivors, with
the classes at 26 of 30 and 17 of 20 by the own bench. The own checks
passed, each bad case failing as it should; the bench's twelve runs
took 167.2, 203.7 and 349.7 s on the RTL, the synthesized and the final
netlist, beside the extra DRC run below. The package names commit
``4acf69f`` and dirty: run 049's record and a README line were
committed while the run went on, and a README edit was not yet
committed when the package was written. No design file differed from
the release commit.

Kit's extra DRC rules
=====================

The kit's extra DRC rules ran once on 2.5's final GDS, the release
commit's, with a copy of the configuration that sets ``extra_rules =
true`` (``build/tmp/bintan_errata_extra.toml``, not committed), ``--only
drc`` and an output folder of its own, at the same time as the release
run::

    PASS  drc          3 of 3 items passed, 3423 s
        note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
        note: density was not checked

The rules found nothing. The SRAMs are the kit's and were not checked
inside, and the density rules were not run.
