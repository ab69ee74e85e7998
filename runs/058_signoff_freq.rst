.. ----------------------------------------------------------------------
.. 058_signoff_freq.rst
.. Whole sign-off of release 2.6 and its own checks
.. ----------------------------------------------------------------------

======================================
Run 058: Whole Sign-off of Release 2.6
======================================

The whole sign-off of ``signoff/bintan_freq.toml`` ran on 2.6's final
layout of run 057 (sources of commit ``2c9aad4``), with ``--record``, by
``signoff`` 1.6d, after the parasitics run and the views (``make
freq-parasitics``, ``make freq-views-commit``), which were committed in
``2c9aad4``. A first run without ``--record`` was stopped after its
``lvs`` check had passed, so that the figures would be recorded, and
the run was started again from the beginning::

    PASS  slack        42 of 42 items passed, 181 s
    PASS  frozen       3 of 3 items passed, 346 s
    PASS  gatesim      24 of 24 items passed, 1945 s
    PASS  mutants      2 of 2 items passed, 2285 s
        note: all: 86.7% by the design's own bench alone, which is what binds at a release
        note: control: 85.0% by the design's own bench alone, which is what binds at a release
    SIGNOFF PASS bintan_freq: 31 passed; not applicable: levels, faults, record

Every check passed at the slow and fast corners in ``func`` and
``shift``, with the power goal, the ``frozen`` check of 2.5's outline,
pins and pin order, the committed views and the snapshot-hold bench
with 2.6's ``ID``. The bench's twelve runs took 140 s, against 93 s in
run 051; the two new cases lengthen two runs. The run took 38 min 22 s.
The 15 figures of the run were written to ``runs/signoff.csv`` under
``bintan_freq``.

Figures
=======

Every figure of this run beside 2.5's run 051 is given in the following
table, written by ``make freq-compare`` from the table of run 051's
record and 2.6's report. The ECO figures (cells added, moved and
resized, nets rerouted) count 2.6's fresh layout against 2.5's final
layout, as the frozen table's start.

.. include:: 058_figures.inc

The worst setup path at the slow corner in ``func`` runs from the sample
stream's channel input to the writer's clock gate, followed by sample
buffer 2's reads into the capture registers::

    0.5678 s_axis_tdest[1] -> u_sample_writer.u_gate_overwritten.u_cell
    0.7198 u_sample_buffers.u_sbuf2.u_macro -> u_sample_buffers.g_capture[2].value[5]$_DFF_PP0_

The core reset's recovery into the register file has +3.06 ns. The
worst hold slack, +0.078 ns at the fast corner, is from the
configuration crossing into the scheduler's configuration latch. Power
on the workload run is 23.67 mW against 23.78 mW. The clock tree's
skew is 0.712 ns against 0.709 ns, its insertion 2.668 ns against
2.575 ns, and the port skew 0.439 ns against the limit of 0.5 ns. The
static drop is 1.72 mV, 0.14% of the rail.

Mutation survivors
==================

The survivors of the mutation check are 2.5's, in the same units and
with the same numbers: 9, 10, 21 and 24 in 'all', 90, 94 and 104 in
'control' (run 051 describes each). The check set mutant 6 of 'all' and
110 and 112 of 'control' aside by its own rule and drew others. None of
the survivors lies in the logic that 2.6 changes.

Own checks
==========

``make freq-own-checks`` passed on the same layout (4 threads, at the
same time as the first sign-off run), and every bad case failed as it
should::

    outline equal to freq/outline_2.5.json: 301 rows, 6 macros, 154 pins, 2 blockages, 11 settings
    spare plan check passed (placed and final layouts)
    freq_scan_shift: SCAN SHIFT PASS: 8 chains, 4525 shift cycles, lengths 873 873 873 873 873 872 872 872
    freq_reset_final: RESET STATE PASS: control outputs known for 200 cycles after release, 32 abort beats, unknown data outputs: none
    freq_registers_final: RESET STATE PASS: self-test registers known and at their reset values after each reset
    freq_latency: LATENCY PASS
    abstract equal to errata/views/bintan.lef in outline and 154 pins (direction, use, layers and shapes); antenna figures differ on 137 pins
    12 runs, 12 passed, 167.4 s in all
    lost_preamble failed on 2.5's RTL: ERROR 2086434.7 ns lost_preamble: channel 9 beat 144 missing: symbol 6 metric 238 (half 46, position 61)
    requeue_tb: 11 overruns, OVERRUN_MAP read, channels visited after the hold fffffffa
    1800 frames, 0 lost, 0 symbol errors; 400 pairs, 0 A and 0 B lost; 1200 frames after a transmission that starts no frame, 0 lost; 85 s, build/bintan_freq/loop_range

The three bench lines of 12 runs are the RTL, the synthesized netlist and
the final netlist (167.4, 217.4 and 342.3 s in the simulator). The
snapshot-hold bench passed its six cases on the RTL and both netlists,
and the rate bench held the status crossing at 20 and 30 ns and caught
it at 40 ns. The fault table's wrong entry, both cases on 2.5's RTL and
the loop study on 2.5's model (5 of 1,200 frames after a transmission
lost) failed as they should. The plain SDC of every mode and corner
read back without error, and the views matched flat timing.

Not run
=======

The kit's extra DRC rules, the density rules, glitch power and dynamic
drop were not run.
