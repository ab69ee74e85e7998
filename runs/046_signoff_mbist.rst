.. ----------------------------------------------------------------------
.. 046_signoff_mbist.rst
.. Whole sign-off of release 2.4 and its own checks
.. ----------------------------------------------------------------------

============================================
Run 046: Whole Sign-off of Release 2.4
============================================

The whole sign-off of ``signoff/bintan_mbist.toml`` ran on 2.4's final
layout of commit ``713c993``, with ``--record``, by ``signoff`` 1.6d, on
a machine shared with CI and the project's own checks::

    PASS  slack        42 of 42 items passed, 257 s
    PASS  mutants      2 of 2 items passed, 1202 s
        note: all: 86.7% by the design's own bench alone, which is what binds at a release
        note: control: 85.0% by the design's own bench alone, which is what binds at a release
    SIGNOFF PASS bintan_mbist: 31 passed; not applicable: levels, faults, record

Every check passed at the slow and fast corners in ``func`` and
``shift``, with the power goal, the ``frozen`` check of 2.3's outline,
pins and pin order, the committed views and the snapshot-hold bench
with 2.4's ``ID``. The 15 figures of the run were written to
``runs/signoff.csv`` under ``bintan_mbist``.

First run and the ECO margin
============================

A first whole run on the layout of commit ``b848b5b``, whose ECO stage
repaired only negative slack, failed the slack check on one endpoint::

    FAIL  slack        41 of 42 items passed, 298 s
        fail setup/func/slow_1p08V_125C: -0.059107 ns (at least 0), g_lane[1].u_lane.read_slot[2]$_DFF_PP0_/Q to g_lane[1].u_lane.current_word[5]$_DFF_PP0_/D; 1 of 15076 endpoints miss, by 0.05911 ns in all

The path is a read of the register file into lane 1, through a
``sg13g2_nand4_1`` and a ``sg13g2_nand2b_1`` that drive 113 and 101 fF of
wire with slews of 2.0 and 1.0 ns. The flow's own timing of the same
routed database gave it +0.546 ns, so sign-off's 5% OCV and maximum RC
cost 0.6 ns on it. That run was stopped. 2.4's ECO stage
(``mbist/flow/eco_edits.tcl``) now repairs setup with a margin of
0.7 ns. It resized eight cells, the flow's worst setup slack rose from
+0.55 to +0.71 ns, detailed routing stayed clean, and the run above
passed with +0.318 ns.

Figures
=======

Every figure of this run beside 2.3's run 041 is given in the following
table, written by ``make mbist-compare`` from the table of run 041's
record and 2.4's report. The ECO figures (cells added, moved and
resized, nets rerouted) count 2.4's fresh layout against 2.3's final
layout, as the frozen table's start.

.. include:: 046_figures.inc

The main changes are the following. The worst setup slack fell from
0.508 to 0.318 ns and now lies on a read of the register file into a
lane. The core reset's recovery, 2.3's worst path, has +3.12 ns. Power
on the workload run fell by 0.21 mW to 23.85 mW, with 0.43 mW less clock
power. The clock tree's insertion delay rose from 2.140 to 2.575 ns and
its skew from 0.300 to 0.688 ns, and the port skew of ``clk`` in
``func`` is 0.365 ns against a limit of 0.5 ns. The static drop fell
from 1.56 to 1.36 mV. The crossings rose from 183 to 303 with the
self-test's configuration and status bits.

Own checks
==========

``make mbist-own-checks`` passed on the same layout, and every bad case
failed as it should::

    outline equal to mbist/outline_2.3.json: 301 rows, 6 macros, 154 pins, 2 blockages, 11 settings
    spare plan check passed (placed and final layouts)
    mbist_scan_shift: SCAN SHIFT PASS: 8 chains, 4500 shift cycles, lengths 868 868 868 868 867 867 867 867
    mbist_registers_final: RESET STATE PASS: self-test registers known and at their reset values after each reset
    mbist_latency: LATENCY PASS
    abstract equal to spares/views/bintan.lef in outline and 154 pins (direction, use, layers and shapes); antenna figures differ on 131 pins
    mbist_fault_tb: 2 sets of faults and a clean run, 0 errors
    FAULT TABLE FAIL coupling u_sbuf2: record 8002019f (element 2, address 19f), the table expects element 2 address 1a0
    12 runs, 12 passed, 92.1 s in all

The drop-in check passed against the outlines of 2.0 to 2.3, the
abstract against the layout and the abstracts of 2.0 to 2.3, the plain
SDC of both modes at three corners read back with no finding, and the
four-state reset bench and the self-test register bench on the RTL, the
synthesized and the final netlists. The snapshot-hold bench passed all
six cases on the RTL and both netlists, and 2.4's bench copy all twelve
runs on the RTL, the synthesized and the final netlists. The fault table
reported every planted fault with its macro, element and address, the
stuck bits in elements 1 and 2 and the couplings in elements 1, 2, 4
and 5. The views passed the check against flat timing on 1,665 arcs.

Power of one self-test run
==========================

``make mbist-run-power`` took the activity of the final netlist during
one run of all six macros, 179.5 us from the start's write to BUSY low,
with the sample stream idle, and the final layout's wires at the
typical corner::

    Macro                  2.27e-02   2.77e-05   1.19e-06   2.27e-02  74.8%
    Total                  2.75e-02   2.82e-03   1.25e-05   3.04e-02 100.0%

A run takes 30.4 mW, of which 22.7 mW are the six SRAMs, each accessed
in every cycle of the run, and 4.75 mW the clock tree. This figure is
not part of the workload goal.

What was not checked here
=========================

The kit's extra DRC rules, the density rules, glitch power and dynamic
drop were not run in this run. 2.4 has no release commit, so the release
run and the rebuild of 1.0 to 2.4 from a clean checkout of it have not
run.
