.. ----------------------------------------------------------------------
.. 054_tool_rows_retried.rst
.. The mutation rows of 2.1, 2.2 and 2.3 tried again
.. ----------------------------------------------------------------------

==================================================
Run 054: Mutation Rows of 2.1 to 2.3 Tried Again
==================================================

The three rows of ``signoff/pending`` whose reason starts with 'tool:'
were tried again with ``signoff`` 1.6d, at commit ``bf5f3a6``, whose
design files equal those of the release commits. Each ran ``signoff run
signoff/<configuration>.toml --only lock,design,bench,coverage,mutants``
with its own output folder, the three side by side on the working
build's sources, about 12.5 minutes each for the mutation check.

==========  =========  =========  ================  ====================  ============
Release     Bench      Coverage   ``all`` caught    ``all`` by the own    Verdict of
                                                    bench (release bar)   the run
==========  =========  =========  ================  ====================  ============
2.1         16 of 16   3 of 3     26 of 30          25 of 30 (83.3%)      PARTIAL,
                                                                          mutants PASS
2.2         16 of 16   3 of 3     24 of 30          24 of 30 (80.0%)      PARTIAL,
                                                                          mutants OPEN
2.3         16 of 16   3 of 3     25 of 30          25 of 30 (83.3%)      PARTIAL,
                                                                          mutants OPEN
==========  =========  =========  ================  ====================  ============

The check gave the same outcome as in run 053 for 2.2 and 2.3, with the
same survivors (2.2: 6, 7, 17, 20, 28 and 31; 2.3: 6, 17, 20, 28 and
31). For 2.1 it set mutant 7 aside by rule this time, "without proof,
and redrawn", as it did mutant 3, and caught 26 of 30 with the added
status-hold bench (mutant 6 by ``status_hold_tb``), so the class passed
in this run, and the check noted that nothing fails under the row. The
design's own bench stays at 25 of 30, 83.3% against 85%, which is what
binds at a release, so 2.1's row stays, as after runs 035 and 048. The
bench runs took 49 to 51 s against the check's advice of 40 s.

Not run
=======

The rest of each sign-off (gate-level simulation and every layout
check) was not run here, and no release run was made; the verdicts of
the releases stay those of runs 052 and 053.
