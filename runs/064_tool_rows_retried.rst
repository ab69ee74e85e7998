.. ----------------------------------------------------------------------
.. 064_tool_rows_retried.rst
.. The mutation rows of 2.1, 2.2 and 2.3 tried again
.. ----------------------------------------------------------------------

==================================================
Run 064: Mutation Rows of 2.1 to 2.3 Tried Again
==================================================

The three rows of ``signoff/pending`` whose reason starts with 'tool:'
were tried again with ``signoff`` 1.6d, on the sources that ``make
gated-src``, ``gated-eco-src`` and ``spares-src`` write at commit
``c4db799``, whose design files of those releases equal their release
commits' (CI checks their stage inputs). Each ran ``signoff run
signoff/<configuration>.toml --only mutants`` with its own output
folder: 2.1 and 2.2 at the same time as 2.7's sign-off (run 063) and
CI, in 491 s and 954 s, and 2.3 afterwards on an idle machine, in 376 s.

==========  ================  ====================  ================  ==========
Release     ``all`` caught    ``all`` by the own    'control' by the  Mutants
                              bench (release bar)   own bench
==========  ================  ====================  ================  ==========
2.1         25 of 30          24 of 30 (80.0%)      85.0%             OPEN
2.2         24 of 30          24 of 30 (80.0%)      90.0%             OPEN
2.3         25 of 30          25 of 30 (83.3%)      90.0%             OPEN
==========  ================  ====================  ================  ==========

Each run reported one mutant of 'all' proved equivalent by the check
(two for 2.3) and mutant 3 set aside by rule, and left the survivors of
the pending rows undecided: 2.1 7, 17, 20, 28 and 31, with 6 caught only
by the added status-hold bench; 2.2 6, 7, 17, 20, 28 and 31; 2.3 6, 17,
20, 28 and 31. Against run 054, 2.1 lost the redraw of mutant 7, which
that run had set aside, so its class stays open with the added bench
too. The reasons of the three rows hold as written, and the rows stay.

Not run
=======

The rest of each sign-off was not run here, and no release run was
made; the verdicts of the releases stay those of runs 052 and 053.
