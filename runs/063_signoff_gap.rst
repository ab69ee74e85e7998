.. ----------------------------------------------------------------------
.. 063_signoff_gap.rst
.. Whole sign-off of release 2.7 and its own checks
.. ----------------------------------------------------------------------

======================================
Run 063: Whole Sign-off of Release 2.7
======================================

The whole sign-off of ``signoff/bintan_gap.toml`` ran on 2.7's final
layout of run 062 (sources of commit ``e4507fc``), with ``--record``, by
``signoff`` 1.6d, after the parasitics run and the views (``make
gap-parasitics``, ``make gap-views-commit``), which were committed in
``5eadc2b``. A first ``make gap-signoff``, which does not record, was
stopped in its parasitics run, and the parasitics run, the views, the
sign-off with ``--record`` and ``make gap-own-checks`` then ran one
after the other; the views came out equal to the committed ones. The
machine also ran CI on a clean clone and two runs of the mutation check
(run 064) for most of the time, with a load of up to 43 on 15 cores.
The last lines of the run were::

    PASS  ir           2 of 2 items passed, 2507 s
    PASS  gatesim      24 of 24 items passed, 2790 s
    PASS  rtl          7 of 7 items passed, 2894 s
    PASS  mutants      2 of 2 items passed, 3166 s
        note: all: 86.7% by the design's own bench alone, which is what binds at a release
        note: control: 80.0% by the design's own bench alone, which is what binds at a release
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS bintan_gap: 31 passed; not applicable: levels, faults, record

Every check passed at the slow and fast corners in ``func`` and
``shift``, with the power goal, the ``frozen`` check of 2.6's outline,
pins and pin order, the committed views and the snapshot-hold bench
with 2.7's ``ID``. The bench's twelve runs took 200 s, against 140 s in
run 058, on the loaded machine; the two new cases lengthen two runs.
The sign-off took 52 min 59 s, and the parasitics run and views before
it 6 min 45 s. The 15 figures of the run were written to
``runs/signoff.csv`` under ``bintan_gap``.

Figures
=======

Every figure of this run beside 2.6's run 058 is given in the following
table, written by ``make gap-compare`` from the table of run 058's
record and 2.7's report. The ECO figures (cells added, moved and
resized, nets rerouted) count 2.7's fresh layout against 2.6's final
layout, as the frozen table's start.

.. include:: 063_figures.inc

The worst setup path at the slow corner in ``func`` runs from the sample
stream's channel input to the writer's clock gate, followed by
correlator lane 0's sums::

    0.726520 s_axis_tdest[3] -> u_sample_writer.u_gate_overwritten.u_cell/GATE
    0.747256 g_lane[0].u_lane.sum_offset[2]$_DFF_PP0_/Q -> g_lane[0].u_lane.sums[59]$_DFF_PP0_/D

The core reset's recovery into the sample writer has +3.06 ns. The
worst hold slack, +0.064 ns at the fast corner, is on a scan path
between two of the scheduler's saved state registers
(``g_saved[0].state[23]`` to ``g_saved[1].state[20]``, pin ``SCD``).
Power on the workload run is 23.80 mW against 23.67 mW. The clock
tree's skew is 0.626 ns against 0.712 ns, its insertion 2.029 ns
against 2.668 ns, and the port skew 0.403 ns against the limit of
0.5 ns. The static drop is 1.44 mV, 0.12% of the rail.

Mutation survivors
==================

The RTL change shifts the numbers of the draw. The survivors are the
following lines of the run's log, cut to their unit::

    survivor 9 (all): cdc_status.v:205: '~acknowledge_h' stuck at 1 in 'request_h & ~acknowledge_h'
    survivor 21 (all): context_scheduler.v:225: u_context_scheduler.g_queue[0].queue is never reset
    survivor 24 (all): decision_unit.v:330: u_decision_unit.pipe_unit[1].mode[2] stuck at 0 in 'PHR_LO: begin'
    survivor 32 (all): context_scheduler.v:639: bit 1 of a constant inverted in 'save_sync_history ? {1'b0, save_pair_index} : 3'd4'
    survivor 90 (control): window_dispatch.v:141: u_window_dispatch.track[1].done_pulse inverted
    survivor 95 (control): context_scheduler.v:246: '!queue_push[g] && queue_pop[g]' stuck at 1 as the condition of 'queue_count <= queue_count - 5'd1;'
    survivor 105 (control): context_banks.v:45: u_context_banks.u_ctx_carrier.enable stuck at 1
    survivor 112 (control): despread_pipe.v:151: g_pipe[1].u_pipe.history_high_pending stuck at 0 in '~history_high_pending'

9, 21, 24, 90, 95 and 105 are 2.6's survivors 9, 21, 24, 90, 94 and
104 (run 058; run 051 describes them). 24, 32 and 90 are the mutants of
specification section 12.2, which change no port. The check set 6 and
10 of 'all' aside by its own rule and drew others; 10 was a survivor of
2.6. Mutant 112 is new to the survivors: it holds pipe 1's
``history_ready`` at ``history_count[2]`` alone. The count rises when
a history word's pending high half is written, so it reaches four in
the cycle that the fourth pending flag clears, and no fifth history
word comes before the next visit's start clears both; by that
reasoning the term is redundant and the mutant changes no output. It
was not proved, and no bench was written for it. None of the survivors
lies in the logic that 2.7 changes.

Own checks
==========

``make gap-own-checks`` passed on the same layout (4 threads), and
every bad case failed as it should::

    outline equal to gap/outline_2.6.json: 301 rows, 6 macros, 154 pins, 2 blockages, 11 settings
    spare plan check passed (placed and final layouts)
    gap_scan_shift: SCAN SHIFT PASS: 8 chains, 4535 shift cycles, lengths 875 875 875 875 875 875 875 874
    gap_reset_final: RESET STATE PASS: control outputs known for 200 cycles after release, 32 abort beats, unknown data outputs: none
    gap_registers_final: RESET STATE PASS: self-test registers known and at their reset values after each reset
    gap_latency: LATENCY PASS
    abstract equal to freq/views/bintan.lef in outline and 154 pins (direction, use, layers and shapes); antenna figures differ on 132 pins
    12 runs, 12 passed, 173.8 s in all
    gap_frequency failed on 2.6's RTL: ERROR 2086434.7 ns gap_frequency: channel 9 beat 144 missing: symbol 6 metric 238 (half 22, position 50)
    gap_count failed on 2.6's RTL: ERROR 2086434.7 ns gap_count: channel 9 beat 144 missing: symbol 6 metric 238 (half 23, position 8)
    requeue_tb: 11 overruns, OVERRUN_MAP read, channels visited after the hold fffffffa
    1800 frames, 0 lost, 0 symbol errors; 400 pairs, 0 A and 0 B lost; 1200 frames after a transmission that starts no frame, 0 lost; 2400 after a short gap, 0 lost; 75 s, build/bintan_gap/loop_range

The three bench lines of 12 runs are the RTL, the synthesized netlist and
the final netlist (173.8, 198.7 and 230.1 s in the simulator). The
snapshot-hold bench passed its six cases on the RTL and both netlists,
and the rate bench held the status crossing at 20 and 30 ns and caught
it at 40 ns. The fault table's wrong entry, both cases on 2.6's RTL and
the loop study on 2.6's model (56 of 2,400 frames at short gaps lost)
failed as they should. The plain SDC of every mode and corner read back
without error, and the views matched flat timing. The abstract check
compared 2.7's abstract with 2.6's, 2.5's, 2.3's, 2.2's, 2.1's and
2.0's in this run; the comparison with 2.4's committed abstract was
added to ``make gap-check-abstract`` after it and passed on its own
(antenna figures differ on 128 pins).

Not run
=======

The kit's extra DRC rules, the density rules, glitch power and dynamic
drop were not run.
