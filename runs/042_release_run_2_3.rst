.. ----------------------------------------------------------------------
.. 042_release_run_2_3.rst
.. Release run of 2.3, its own checks and hand-off, and the kit's extra DRC rules
.. ----------------------------------------------------------------------

==========================================
Run 042: Release Run of 2.3
==========================================

``make release`` ran in the build folder of runs 040 and 041, by
``signoff`` 1.6d, with an empty ``HOME``, on a work tree whose design,
constraint, flow and sign-off files are those of the release commit
``7b0fa35``; only documents changed in it during the run (commits
``2ea4d04`` to ``4aa557f``). No stage of the layout ran again, since
every stage input was unchanged. The run took 32 min 54 s.

The logs of this run went with the machine that it ran on, which was
replaced before this record was written. The figures below are those
read from its logs while they existed; no log excerpt is quoted.

Result
======

The release bars admit no open item, so the mutation check's tool row
fails the run, as in runs 027, 034 and 038: SIGNOFF FAIL on the mutation
check alone, 31 checks passed. Class 'all' stood at 25 of 30 (83.3%,
against 85%), with the survivors of runs 040 and 041: 6, 17, 20, 28 and
31. The record check matched 17 of 17 figures of run 041.

Own checks and hand-off
=======================

The make target stops at a failing sign-off, so ``make
spares-own-checks`` and ``make spares-handoff`` ran after it on the same
work tree. The own checks ended with exit status 0, and each of their bad
cases failed as it should: the drop-in check against 2.0's, 2.1's and
2.2's layouts, scan shift through the eight chains (three of 804 flops
and five of 803, the settle flops on chain 7), the four-state reset on
the RTL and both netlists, decision latency, the register-file metrics,
the spare-plan check with its removed island, the plain SDC read back,
the abstract against the layout and against 2.2's, and the views against
flat timing. Their figures are those of run 040.

The hand-off package ``build/handoff_spares`` has 25 files and its
manifest. The manifest names commit ``4aa557f``, the head of the work
tree when the package was written; its design files are the release
commit's. Run 044 writes the package from a clean checkout of the
release commit.

Kit's extra DRC rules
=====================

The kit's extra DRC rules ran once on 2.3's final GDS, with a copy of
the configuration that sets ``extra_rules = true``
(``build/tmp/bintan_spares_extra.toml``, not committed), ``--only drc``
and its own output folder, beside the release run. The main deck and
the extra decks found nothing, as on 1.0 to 2.2: drc 3 of 3 items
passed, in 3,096 s. The note that density was not checked stands.

What was not checked
====================

The density rules were not run. The drop analysis is static, with the
chip's straps assumed, and the power run has no glitch power. The
global route leaves 42 gcell edges over their derated capacity at the
upper pin-channel mouth (run 040); detailed routing is clean.
