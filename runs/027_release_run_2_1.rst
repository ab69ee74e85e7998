.. ----------------------------------------------------------------------
.. 027_release_run_2_1.rst
.. Release run of release 2.1
.. ----------------------------------------------------------------------

====================================
Run 027: Release Run of Release 2.1
====================================

``make release THREADS=4`` ran on the release commit ``b742158`` (design
files of commit ``fcc28af``, with the project's mutant proofs and the
documents of the release), in the working build of runs 025 and 026, on
a machine shared with the clean-checkout run 028 and a CI run. It ran
the sign-off's extraction alone, wrote the views from it and checked
them against flat timing, then the whole sign-off with the release bars
(``--release``), in 40 minutes.

Sign-off
========

The whole run ended in SIGNOFF FAIL: the release bars admit no open item,
so the tool row of the mutation check does not apply, and the 'all'
class failed as in run 026. Every other check passed, and the figures
equal the record of run 026 (record check 17 of 17)::

    FAIL  mutants      1 of 2 items passed, 1635 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_windows_per_us=64 bench_overruns=0 synth_cells=39377
      die_area_um2=1.8805e+06 core_area_um2=1.8104e+06 cell_area_um2=8.1479e+05
      wire_length_um=2.7197e+06 power_mw=22.911 period_ns=8.333
      setup_slack_ns=0.62463 hold_slack_ns=0.042056
    SIGNOFF FAIL bintan_gated (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

The views written from the sign-off's extraction passed the check
against flat timing, 1,665 arcs with none tighter. ``make release``
stops at the failed sign-off, so the project's own checks and the
hand-off were run after it by hand on the same build.

Own checks and hand-off
=======================

``make gated-own-checks gated-handoff THREADS=4`` then passed on the
same build: the floorplan check (68.18% recorded, chains of 803 and
802 flops), the drop-in check against 2.0's layout and the moved pin
failing it, scan shift through the eight chains with both faulty copies
failing, four-state reset of the gated RTL and netlist with the watch on
every gate and the status request fault failing, decision latency, the
register-file metrics (longest read-port net 403.8 um), the plain SDC of
each mode and corner read back, and the abstract against the layout and
against 2.0's abstract, with the moved pin failing both. The hand-off
package in ``build/handoff_gated/`` has 25 files; its manifest names
the working tree's commit with the documents of this record not yet
committed, and the sign-off report of this run (FAIL). Run 028 wrote
the package of the clean release commit.

Mutant proofs
=============

``make gated-mutant-proofs`` ran the project's own proofs of the six
survivors (specification section 15.9) on the design files of the
release, first on a quiet machine just before the release commit, and
failed, as the results stand; every fault case gave its
counterexample::

    mutant  6  cdc_status         FAILED       6.5 s  fault FAILED as it should    1.6 s  [counterexample of 14 steps]
    mutant  7  correlator_lane    PROVED      18.6 s  fault FAILED as it should    4.0 s
    mutant 17  context_scheduler  PROVED      72.5 s  fault FAILED as it should   17.2 s  [scan enable low]
    mutant 20  decision_unit      UNDECIDED  251.5 s  fault FAILED as it should   17.6 s  [unit proof holds only if loaded mode field within 0 to 5]
    mutant 28  context_scheduler  UNDECIDED  318.9 s  fault FAILED as it should    9.7 s  [unit proof holds only if bank read returns the last write; history reads answered once each]
    mutant 31  context_scheduler  PROVED      57.8 s  fault FAILED as it should   14.1 s

Run again on the release commit after the release run, on a machine
loaded with run 028 and a CI run, it gave the same verdicts but for
mutant 20, whose conditional proof found no answer within its 300 s
limit (333 s), so that verdict depends on the machine's load::

    mutant 20  decision_unit      UNDECIDED  333.3 s  fault FAILED as it should   32.5 s  [no answer in 300 s]

The counterexample of mutant 6 is reachable from the pins: ``rst_n``
and ``hresetn`` are independent, and a core reset alone during a status
handshake clears the snapshot while the crossing's request is still
seen high on the ``hclk`` side, so the mutant loads zeros into the
status registers where the RTL keeps the last values. The Interface
document's reset table says that the status registers hold the last
snapshot, so mutant 6 is a miss of the locked bench, not a masked
mutant. A bench of the project's own, added after the release commit
(``gated/tb/status_hold_tb.sv``, ``make gated-status-hold``), polls
``WINDOWS`` until a capture has just happened, asserts ``rst_n`` alone
1 to 15 ns later, and requires every status register to hold its value
through the reset; it passes on the RTL in 12 resets and fails on
mutant 6 in all 12 (``make gated-status-hold-bad``). It runs in CI and
as an added bench of 2.1's configuration, which counts for the mutation
check but not at a release.

Writing that bench showed one more case by reasoning: the capture as
written (1.0 to 2.1) also loads the cleared snapshot when the core reset
falls in the one ``hclk`` cycle between the request being seen and the
capture edge, so a status read after a core reset can return zero. The
bench keeps its resets out of that cycle, and no run has shown the case.

What was not run
================

The kit's density rules were not run. Its extra DRC rules ran once on
the same GDS during run 026 and found nothing.
