.. ----------------------------------------------------------------------
.. 051_signoff_errata.rst
.. Whole sign-off of release 2.5 and its own checks
.. ----------------------------------------------------------------------

======================================
Run 051: Whole Sign-off of Release 2.5
======================================

The whole sign-off of ``signoff/bintan_errata.toml`` ran on 2.5's final
layout of commit ``54138f7`` (the layout of run 050, whose sources are
those of ``ed5137e``), with ``--record``, by ``signoff`` 1.6d, after the
parasitics run and the views (``make errata-parasitics``, ``make
errata-views-commit``), which were committed afterwards in
``6933ce7``::

    PASS  slack        42 of 42 items passed, 189 s
    PASS  gatesim      24 of 24 items passed, 1322 s
    PASS  mutants      2 of 2 items passed, 1732 s
        note: all: 86.7% by the design's own bench alone, which is what binds at a release
        note: control: 85.0% by the design's own bench alone, which is what binds at a release
    SIGNOFF PASS bintan_errata: 31 passed; not applicable: levels, faults, record

Every check passed at the slow and fast corners in ``func`` and
``shift``, with the power goal, the ``frozen`` check of 2.4's outline,
pins and pin order, the committed views and the snapshot-hold bench
with 2.5's ``ID``. The bench's twelve runs took 93 s, against 111 s in
run 046. The 15 figures of the run were written to ``runs/signoff.csv``
under ``bintan_errata``.

Figures
=======

Every figure of this run beside 2.4's run 046 is given in the following
table, written by ``make errata-compare`` from the table of run 046's
record and 2.5's report. The ECO figures (cells added, moved and
resized, nets rerouted) count 2.5's fresh layout against 2.4's final
layout, as the frozen table's start.

.. include:: 051_figures.inc

The worst setup path at the slow corner in ``func`` runs from the
self-test sequencer to the clock gate of a collar's fail record::

    0.5698 Startpoint: u_mbist_ctrl.check_element[1]$_DFF_PP0_ Endpoint: g_collar[1].u_collar.u_gate_record.u_cell
    0.5808 Startpoint: s_axis_tdest[2] (input port clocked by clk) Endpoint: u_sample_writer.u_gate_overwritten.u_cell
    0.6046 Startpoint: g_lane[2].u_lane.read_slot[0]$_DFF_PP0_ Endpoint: g_lane[2].u_lane.current_word[19]$_DFF_PP0_

The register file's reads, 2.4's worst paths at +0.318 ns, now have
+0.605 ns, and the core reset's recovery has +2.81 ns. Power on the
workload run is 23.78 mW against 23.85 mW. The clock tree's skew is
0.709 ns against 0.688 ns and the port skew 0.484 ns against the limit
of 0.5 ns. The static drop rose from 1.36 to 2.00 mV on the same grid
and feed points, 0.17% of the rail against the 3% limit; its cause was
not traced.

Mutation survivors
==================

The survivors of the mutation check are given in the following lines
of its report::

    survivor 9 (all): cdc_status.v:205: '~acknowledge_h' stuck at 1 in 'request_h & ~acknowledge_h', in the logic of u_cdc_status.capture_load
    survivor 10 (all): correlator_lane.v:253: g_lane[3].u_lane.sums is never reset
    survivor 21 (all): context_scheduler.v:225: u_context_scheduler.g_queue[0].queue is never reset
    survivor 24 (all): decision_unit.v:319: u_decision_unit.pipe_unit[1].mode[2] stuck at 0 in 'PHR_LO: begin'
    survivor 90 (control): window_dispatch.v:141: u_window_dispatch.track[1].done_pulse inverted
    survivor 94 (control): context_scheduler.v:246: '!queue_push[g] && queue_pop[g]' stuck at 1 as the condition of 'queue_count <= queue_count - 5'd1;'
    survivor 104 (control): context_banks.v:45: u_context_banks.u_ctx_carrier.enable stuck at 1

They are 2.4's survivors in the same units, with 2.4's mutant 91 now
numbered 90. None lies in the logic that 2.5 adds. Mutant 94 lowers a
queue's count when a push and a pop meet; by reasoning, the last entry
then waits for the next half's first pushes and is still visited before
its half is overwritten, so the outputs change only where its own
channel completes its next half first. No bench case makes that, and it
was not proved.

Own checks
==========

``make errata-own-checks`` passed on the same layout, and every bad case
failed as it should::

    outline equal to errata/outline_2.4.json: 301 rows, 6 macros, 154 pins, 2 blockages, 11 settings
    spare plan check passed (placed and final layouts)
    mbist_scan_shift: SCAN SHIFT PASS: 8 chains, 4525 shift cycles, lengths 873 873 873 872 872 872 872 872
    mbist_reset_final: RESET STATE PASS: control outputs known for 200 cycles after release, 32 abort beats, unknown data outputs: none
    mbist_registers_final: RESET STATE PASS: self-test registers known and at their reset values after each reset
    mbist_latency: LATENCY PASS
    abstract equal to mbist/views/bintan.lef in outline and 154 pins (direction, use, layers and shapes); antenna figures differ on 136 pins
    12 runs, 12 passed, 133.8 s in all
    requeue_tb: 11 overruns, OVERRUN_MAP read, channels visited after the hold fffffffa
    1800 frames, 0 lost, 0 symbol errors; 400 pairs, 0 A and 0 B lost; 49 s, build/bintan_errata/loop_range

The three bench lines of 12 runs are the RTL, the synthesized netlist and
the final netlist (133.8, 167.7 and 243.7 s in the simulator). The
snapshot-hold bench passed its six cases on the RTL and both netlists.
The fault table, the cases on 2.4, the requeue bench on 2.4 and the loop
study on 2.4's model failed as they should. The plain SDC of every mode
and corner read back without error, and the views matched flat timing.

Not run
=======

The kit's extra DRC rules, the density rules, glitch power and dynamic
drop were not run.
