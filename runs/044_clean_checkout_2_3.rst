.. ----------------------------------------------------------------------
.. 044_clean_checkout_2_3.rst
.. make signoff and make handoff from a clean checkout of 2.3's release commit
.. ----------------------------------------------------------------------

====================================================
Run 044: Clean Checkout of Release 2.3
====================================================

A clean clone of the release commit ``7b0fa35``, with ``build`` linked to
an empty folder and an empty ``HOME``, ran ``make signoff THREADS=4``
and then ``make handoff THREADS=4`` by ``signoff`` 1.6d, from 09:17 to
13:09 on 2026-12-22 (3 h 52 min), on a new machine shared with run 043
for its last hour. It rebuilt all six releases from committed files.

Result
======

Each release ended at its verdict, and each record check matched 17 of
17 figures::

    SIGNOFF PASS bintan: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS bintan_eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS bintan_compact: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF OPEN bintan_gated (not signed off): 30 passed; open: mutants; not applicable: frozen, levels, faults
    SIGNOFF OPEN bintan_gated_eco (not signed off): 31 passed; open: mutants; not applicable: levels, faults
    SIGNOFF OPEN bintan_spares (not signed off): 31 passed; open: mutants; not applicable: levels, faults

The mutation check's 'all' class gave 25 of 30 for 2.1 (mutant 7
undecided again), 24 of 30 for 2.2 and 25 of 30 for 2.3, each open on
its tool row only; this is the tool row tried again on ``signoff`` 1.6d,
with the same outcome. 2.3's record figures equal run 041's (synthesized
cells 39,257, power 24.05 mW).

Both make targets ended with status 0; the own checks of every release
ran inside them with their bad cases. Six hand-off packages of 25 files
each were written, every manifest naming commit ``7b0fa3523b1d``::

    hand-off written to build/handoff_spares: 25 files, commit 7b0fa3523b1d, sign-off OPEN

Not compared
============

The packages and final DEFs of this run were not compared byte by byte
with those of the working build, since the working build went with the
machine that was replaced before this run.
