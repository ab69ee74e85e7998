.. ----------------------------------------------------------------------
.. 024_clean_checkout_2_0.rst
.. Releases 1.0, 1.1 and 2.0 rebuilt from a clean checkout
.. ----------------------------------------------------------------------

===========================================================
Run 024: Releases 1.0, 1.1 and 2.0 from a Clean Checkout
===========================================================

A clean clone of the release commit ``c9ad4b6`` with an empty build
folder and an empty ``HOME`` ran ``make signoff THREADS=4`` and then
``make handoff THREADS=4``, in 114 minutes on a machine shared with the
release run 023 for its first half hour and with a CI run later.

Sign-off
========

``make signoff`` rebuilt 1.0 from synthesis to its ECO stage, ran its
whole sign-off and its own checks, then laid out 1.1 as the ECO of that
database with its sign-off and own checks, then built 2.0 from a fresh
synthesis with its sign-off and own checks. Each configuration ended in
SIGNOFF PASS, and each record check compared 17 of 17 figures with its
rows of ``runs/signoff.csv``::

    SIGNOFF PASS bintan: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS bintan_eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS bintan_compact: 31 passed; not applicable: frozen, levels, faults

The final DEF of each release is byte-identical to that of the working
build (1.0's ``7_eco.def``, 1.1's ``4_finish.def``, 2.0's ``7_eco.def``),
and 2.0's abstract and Liberty views equal the committed ones in
``compact/views/``. Every own check passed, and each of the 16 bad
cases that the own checks run failed as it should, among them the
grown netlist against 2.0's outline check, the faulty scan chains of
2.0's netlist and the moved pin in 2.0's abstract.

Hand-off
========

``make handoff`` wrote the packages of 1.0, 1.1 and 2.0 in
``build/handoff/``, ``build/handoff_eco/`` and
``build/handoff_compact/``. The 25 files of 2.0's manifest have the
SHA-256 of run 023's package but for two: the GDS, whose only differing
records are the dates of the library and its structures (6,606,915
records, equal with those dates left out), and the sign-off report,
which holds its run's times.

CI
==

``.ci/run`` (``make test``, 15 steps) passed on a clean clone of commit
``99f7236``, which differs from the release commit only in the README
and release notes, with an empty ``HOME``, in 8 minutes 4 seconds while
this run went on. 2.0's lock, design, bench, coverage and mutants took
323 s, its flow to placement 48 s, the equivalence proof 19 s and the
early sign-off 79 s; the 1.0 input check and its bad case took a second.
