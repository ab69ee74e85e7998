.. ----------------------------------------------------------------------
.. 047_release_run_2_4.rst
.. Release run of 2.4, its own checks and hand-off, extra DRC rules
.. ----------------------------------------------------------------------

=============================================================
Run 047: Release Run of 2.4 and the Kit's Extra DRC Rules
=============================================================

``make release`` ran on commit ``bc95cba``, the release commit of 2.4,
in the working build of run 046 (4 threads), by ``signoff`` 1.6d, on a
machine shared with the clean-checkout rebuild of run 048. It ran the
sign-off's extraction, the whole sign-off with the release bars, 2.4's
own checks and the hand-off::

    PASS  mutants      2 of 2 items passed, 1697 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bintan_mbist: 32 passed; not applicable: levels, faults
    hand-off written to build/handoff_mbist: 25 files, commit bc95cbac4e14 (dirty), sign-off PASS

Every check passed at the release bars, at both corners in ``func`` and
``shift``, with the power goal, and the record check matched all 17
recorded figures of run 046. The mutation check's class 'all' held 26 of
30 and class 'control' 17 of 20 by 2.4's own bench, as in run 046, with
the same survivors (9, 10, 21 and 24; 91, 94 and 104). Release 2.4 is
therefore signed off.

The own checks passed, and every bad case failed as it should: the
floorplan and drop-in checks against the outlines of 2.0 to 2.3 with
the moved-pin cases, the spare-plan check with island ``spare_3_2``
removed, the scan shift through all eight chains with the bypassed and
swapped flops, the four-state reset and the self-test register benches
on the RTL and both netlists with their two faults, the decision
latency, the register file's metrics, the plain SDC of both modes at
three corners, the abstract against the layout and the abstracts of 2.0
to 2.3, the snapshot-hold bench, the fault table with its wrong entry,
2.4's bench copy on the RTL, the synthesized and the final netlists,
and the enable rule without the block of the buffers' enables::

    mbist_scan_shift: SCAN SHIFT PASS: 8 chains, 4500 shift cycles, lengths 868 868 868 868 867 867 867 867
    every planted fault reported where the table expects it
    12 runs, 12 passed, 124.5 s in all

The package is marked dirty because the work tree held one uncommitted
paragraph of the release notes at the time; no design file differed
from the release commit. Run 048 writes the package of a clean
checkout.

Kit's extra DRC rules
=====================

The kit's extra DRC rules ran once on 2.4's final GDS of commit
``713c993`` (the same layout as the release commit's), with a copy of
the configuration that sets ``extra_rules = true``
(``build/tmp/bintan_mbist_extra.toml``, not committed), ``--only drc``
and an output folder of its own::

    PASS  drc          3 of 3 items passed, 2111 s
        note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
        note: density was not checked

The 862 rules found nothing. The SRAMs are the kit's and were not
checked inside, and the density rules were not run.
