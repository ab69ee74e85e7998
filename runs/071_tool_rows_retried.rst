.. ----------------------------------------------------------------------
.. 071_tool_rows_retried.rst
.. The mutation rows of 2.1, 2.2 and 2.3 tried again
.. ----------------------------------------------------------------------

==================================================
Run 071: Mutation Rows of 2.1 to 2.3 Tried Again
==================================================

The three rows of ``signoff/pending`` whose reason starts with 'tool:'
were tried again with ``signoff`` 1.6d, on the sources of 2.1 to 2.3
that ``make freq-all`` wrote on the new machine at commit ``42d8fee``,
whose design files of those releases equal their release commits' (CI
checks their stage inputs). Each ran ``signoff run
signoff/<configuration>.toml --only mutants`` with its own output
folder (``build/signoff/retry_*``), beside 2.8's sign-off of run 069:
2.1 in 409 s, 2.2 in 516 s and 2.3 in 457 s. A first run of 2.3 was
stopped after a few minutes to lower the machine's load, and run again
from an empty folder.

==========  ================  ====================  ================  ==========
Release     ``all`` caught    ``all`` by the own    'control' by the  Mutants
                              bench (release bar)   own bench
==========  ================  ====================  ================  ==========
2.1         26 of 30          25 of 30 (83.3%)      85.0%             PASS
2.2         24 of 30          24 of 30 (80.0%)      90.0%             OPEN
2.3         25 of 30          25 of 30 (83.3%)      90.0%             OPEN
==========  ================  ====================  ================  ==========

2.1's check proved mutants 0 and 7 equivalent, set mutant 3 aside by
rule, and counted mutant 6, which only the added status-hold bench
catches, so it passed with 26 of 30, as it did in runs 035 and 048 and
not in runs 039, 053 and 064; the survivors were 17, 20, 28 and 31, and
the check noted that nothing failed under the pending row. 2.1's own
bench stays at 25 of 30, below the 26 that binds at a release, so the
row's reason holds for the release bars, and it stays. 2.2's survivors
were 6, 7, 17, 20, 28 and 31 and 2.3's 6, 17, 20, 28 and 31, each the
set that its row names; those two rows stay as they are.

Not run
=======

The rest of each sign-off was not run here, and no release run was
made; the verdicts of the releases stay those of runs 052 and 053.
