.. ----------------------------------------------------------------------
.. 069_signoff_edge.rst
.. Whole sign-off of release 2.8 and its own checks
.. ----------------------------------------------------------------------

======================================
Run 069: Whole Sign-off of Release 2.8
======================================

The whole sign-off of ``signoff/bintan_edge.toml`` ran on 2.8's final
layout of run 068 (sources of commit ``67de78f``), with ``--record``, by
``signoff`` 1.6d, after the parasitics run and the views (``make
edge-parasitics``, ``make edge-views-commit``), which were committed in
``64d2d07``. A first ``make edge-signoff``, which does not record, had
passed every check it reached but the mutation, gate simulation, RTL
and drop checks, and was stopped so that the recording run could start
at once; the same stop also ended a CI run on a clean clone. The
recording run took 33 min 52 s on 15 cores, beside ``make
edge-own-checks`` and two runs of the mutation check of run 071. The
bench case ``edge_preamble`` was the first form of run 067, without
channels 14 and 16. The last lines of the run were::

    PASS  ir           2 of 2 items passed, 1736 s
    PASS  gatesim      24 of 24 items passed, 1803 s
    PASS  rtl          7 of 7 items passed, 1933 s
    PASS  mutants      2 of 2 items passed, 2023 s
        note: all: 86.7% by the design's own bench alone, which is what binds at a release
        note: control: 80.0% by the design's own bench alone, which is what binds at a release
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bintan_edge: 31 passed; not applicable: levels, faults, record

Every check passed at the slow and fast corners in ``func`` and
``shift``, with the power goal, the ``frozen`` check of 2.7's outline,
pins and pin order, the committed views and the snapshot-hold bench
with 2.8's ``ID``. The bench's twelve runs took 125 s, against 200 s in
run 063 on a more loaded machine. The 15 figures of the run were
written to ``runs/signoff.csv`` under ``bintan_edge``.

Figures
=======

Every figure of this run beside 2.7's run 063 is given in the following
table, written by ``make edge-compare`` from the table of run 063's
record and 2.8's report. The ECO figures (cells added, moved and
resized, nets rerouted) count 2.8's fresh layout against 2.7's final
layout, as the frozen table's start.

.. include:: 069_figures.inc

The worst setup path at the slow corner in ``func`` runs from the
self-test controller's element register to the record clock gate of
collar 1, +0.677 ns; the block's outputs have +0.933 ns, from the
decision FIFO's read pointer to ``m_sym_metric[1]``. The core reset's
recovery into the lanes has +3.87 ns. The worst hold slack, +0.064 ns
at the fast corner in both modes, runs from ``s_axis_tdata[3]`` to the
writer's data register. Power on the workload run is 23.91 mW against
23.80 mW. The clock tree's skew is 0.887 ns against 0.626 ns and its
insertion 2.731 ns against 2.029 ns; the port skew of ``clk`` is
0.484 ns in ``func`` against the limit of 0.5 ns, and 0.591 ns in
``shift`` against 1.5 ns. The static drop is 1.86 mV, 0.155% of the
rail.

Mutation survivors
==================

The survivors are the following lines of the run's log, cut to their
unit::

    survivor 9 (all): cdc_status.v:205: '~acknowledge_h' stuck at 1 in 'request_h & ~acknowledge_h'
    survivor 21 (all): context_scheduler.v:225: u_context_scheduler.g_queue[0].queue is never reset
    survivor 24 (all): decision_unit.v:334: u_decision_unit.pipe_unit[1].mode[2] stuck at 0 in 'PHR_LO: begin'
    survivor 32 (all): context_scheduler.v:639: bit 1 of a constant inverted in 'save_sync_history ? {1'b0, save_pair_index} : 3'd4'
    survivor 90 (control): window_dispatch.v:141: u_window_dispatch.track[1].done_pulse inverted
    survivor 95 (control): context_scheduler.v:246: '!queue_push[g] && queue_pop[g]' stuck at 1 as the condition of 'queue_count <= queue_count - 5'd1;'
    survivor 105 (control): context_banks.v:45: u_context_banks.u_ctx_carrier.enable stuck at 1
    survivor 112 (control): decision_unit.v:505: u_decision_unit.pipe_unit[0].confirm stuck at 0 as the condition of 'if (confirm) begin', in the logic of u_decision_unit.pipe_unit[0].off_grid

9, 21, 24, 32, 90, 95 and 105 are 2.7's survivors of run 063, which
that run and run 058 describe. The check set mutant 6 of 'all' and 111
of 'control' aside by its own rule and drew others. Mutant 112 is new:
it keeps pipe 0's ``off_grid`` flag from being set when a preamble is
confirmed off the kept grid, so an even channel's frame after another
sender's preamble would start from that sender's frequency. It lies in
2.7's grid rule, not in the logic that 2.8 changes, and no case put a
frame that needs the clear on pipe 0. ``edge_preamble`` gained channels
14 and 16 of pipe 0 for it after this run (run 067 gives the case and
its trial on a copy of the RTL); the release run 072 runs the check on
the new case.

Own checks
==========

``make edge-own-checks`` passed on the same layout (4 threads), and
every bad case failed as it should::

    outline equal to edge/outline_2.7.json: 301 rows, 6 macros, 154 pins, 2 blockages, 11 settings
    spare plan check passed (placed and final layouts)
    edge_scan_shift: SCAN SHIFT PASS: 8 chains, 4535 shift cycles, lengths 875 875 875 875 875 875 875 874
    edge_reset_final: RESET STATE PASS: control outputs known for 200 cycles after release, 32 abort beats, unknown data outputs: none
    edge_registers_final: RESET STATE PASS: self-test registers known and at their reset values after each reset
    edge_latency: LATENCY PASS
    abstract equal to gap/views/bintan.lef in outline and 154 pins (direction, use, layers and shapes); antenna figures differ on 141 pins
    12 runs, 12 passed, 168.5 s in all
    edge_preamble failed on 2.7's RTL: ERROR 2086434.7 ns edge_preamble: channel 12 beat 178 missing: symbol 6 metric 238 (half 17, position 11)
    requeue_tb: 11 overruns, OVERRUN_MAP read, channels visited after the hold fffffffa
    1800 frames, 0 lost, 0 symbol errors; 400 pairs, 0 A and 0 B lost; 1200 frames after a transmission that starts no frame, 0 lost; 2400 after a short gap, 0 lost; 10000 after a gap under two samples, 0 lost; 3000 alone, 0 lost

The three bench lines of 12 runs are the RTL, the synthesized netlist
and the final netlist (168.5, 211.4 and 316.5 s in the simulator). The
snapshot-hold bench passed its six cases on the RTL and both netlists,
and the rate bench held the status crossing at 20 and 30 ns and caught
it at 40 ns. The fault table's wrong entry, the case on 2.7's RTL and
the loop study on 2.7's model (9 of 10,000 frames 0 to 2 samples after
a transmission lost) failed as they should. The plain SDC of every mode
and corner read back without error, and the views matched flat timing.
The abstract check compared 2.8's abstract with the committed abstracts
of 2.7, 2.6, 2.5, 2.4, 2.3, 2.2, 2.1 and 2.0. These own checks ran on
the first form of ``edge_preamble``.

Not run
=======

The kit's extra DRC rules, the density rules, glitch power and dynamic
drop were not run here.
