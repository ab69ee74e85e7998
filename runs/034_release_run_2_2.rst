.. ----------------------------------------------------------------------
.. 034_release_run_2_2.rst
.. Release run of 2.2 on the release commit
.. ----------------------------------------------------------------------

==========================================
Run 034: Release Run of 2.2
==========================================

``make release`` ran on a work tree of the release commit ``13d2b40``
with the build folder of runs 031 to 033, by ``signoff`` 1.6d, with 4
threads and an empty ``HOME``, from 20:19 to 20:41, on a machine shared
with the clean-checkout run 035 and the mutant proofs. No stage of the
layout ran again, since every stage input was unchanged; the feed points
and the ECO's changes report were written again with the same content.
The parasitics run, the views and their check against flat timing came
first, then the whole sign-off with ``--release``.

Result
======

The release bars admit no open item, so the mutation check's tool row
fails the run, as it did 2.1's run 027. Every other check passed, and
the record check matched every figure of run 033::

    PASS  record       17 of 17 items passed, 0 s
    FAIL  mutants      1 of 2 items passed, 832 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
    SIGNOFF FAIL bintan_gated_eco (not signed off): 31 passed; failed: mutants; not applicable: levels, faults

The make target stops at a failing sign-off, so ``make
gated-eco-own-checks`` and ``make gated-eco-handoff`` ran after it on the
same work tree. Every own check passed, and each of its seven bad cases
failed as it should. The hand-off package was written with its
manifest::

    hand-off written to build/handoff_gated_eco: 25 files, commit 13d2b408de34, sign-off FAIL

The timing reports of the hand-off views agree with the sign-off::

    Mode   Corner  Setup (ns)  Setup TNS  Hold (ns)  Hold TNS  Failing
    func   slow    0.624       0.000      0.182      0.000     0
    func   fast    2.702       0.000      0.042      0.000     0
    shift  slow    23.966      0.000      0.182      0.000     0
    shift  fast    24.220      0.000      0.042      0.000     0

What was not checked
====================

The sign-off's release run leaves out the kit's extra DRC rules at this
size; they ran once on the same layout beside run 032 and found nothing.
The density rules were not run.
