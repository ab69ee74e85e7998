.. ----------------------------------------------------------------------
.. 029_mutants_tool_row_again.rst
.. The mutation check of 2.1 run again on the sign-off's newer version
.. ----------------------------------------------------------------------

=====================================================
Run 029: The Mutation Check of 2.1 on signoff 1.6d
=====================================================

The machine's sign-off command now reports version 1.6d. The item of
``signoff/pending`` whose reason starts with 'tool:' (the mutation
check's 'all' class of 2.1) was tried again with that version, on the
head of main (commit ``f4576c3``), whose 2.1 sources equal those of the
release commit ``b742158``, after ``make gated-src``::

    signoff run signoff/bintan_gated.toml --only mutants --out build/so-mut-retry

The run took 414 s on a machine shared with the clean-checkout run 028.
The version used by runs 026 and 027 was not written down.

Result
======

The item stays open, with the same six survivors as in runs 026 and
027::

    OPEN  mutants      1 of 2 items passed, 414 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
            note: all: 80.0% by the design's own bench alone, which is what binds at a release
            note: survivor 7 (all): correlator_lane.v:253: g_lane[3].u_lane.sums is never reset
            note: survivor 17 (all): context_scheduler.v:214: u_context_scheduler.g_queue[0].queue is never reset
            note: survivor 20 (all): decision_unit.v:314: u_decision_unit.pipe_unit[1].mode[2] stuck at 0 in 'PHR_LO: begin'
            note: survivor 28 (all): context_scheduler.v:622: bit 1 of a constant inverted in 'save_sync_history ? {1'b0, save_pair_index} : 3'd4'
            note: survivor 31 (all): context_scheduler.v:423: u_context_scheduler.job_kind is never reset
            note: control: 85.0% by the design's own bench alone, which is what binds at a release

(paths shortened). The control class passed. The check's command for
each proof of an unchanged output is still bounded at 20 s of CPU
(``prlimit --cpu=20`` in ``mutants/proofs/proof7.log.cmd`` and the four
others), and the five mutants that change no output of the block (7,
17, 20, 28, 31; specification section 15.9) again end undecided. The
added status-hold bench catches mutant 6, so 25 of 30 are caught with
it and 24 of 30 by the locked bench alone, which binds at a release.
The reason of the pending item still holds as written, and the
project's own proofs (``make gated-mutant-proofs``, run 027) stand in.

What was not run
================

Only the mutation check ran; the whole sign-off of 2.1 was not run
again with version 1.6d, and run 028 ran it on the clean checkout.
