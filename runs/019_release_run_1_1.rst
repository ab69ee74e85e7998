.. ----------------------------------------------------------------------
.. 019_release_run_1_1.rst
.. Release run of 1.1
.. ----------------------------------------------------------------------

=============================
Run 019: Release Run of 1.1
=============================

``make release`` was run on the release commit ``9f1bb04`` in the
working build of run 018. It ran the sign-off's extraction alone and
wrote the views from it (equal to the committed ones), then the whole
sign-off of the ECO configuration with the release bars, the project's
own checks of 1.1 and the hand-off of 1.1. The sign-off ended in SIGNOFF
PASS with nothing pending, and its main figures equal run 018's, as the
record check shows::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  slack        42 of 42 items passed, 315 s
    PASS  frozen       5 of 5 items passed, 1044 s
    PASS  lvs          11 of 11 items passed, 1779 s
    PASS  drc          3 of 3 items passed, 1814 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bintan_eco: 32 passed; not applicable: levels, faults

Figures before and after
========================

The following table gives every main sign-off figure of 1.1 beside
1.0's release (runs 014 and 015, equal to each other), with the ECO's own
figures.

============================  ===================  =============
Figure                        1.0 (runs 014, 015)  1.1 (runs 018, 019)
============================  ===================  =============
Setup slack, func slow (ns)   +0.816               +0.819
Setup slack, shift slow (ns)  +23.582              +23.162
Hold slack, worst (ns)        +0.072               +0.073
Clock insertion, slow (ns)    2.558                2.582
Clock skew (ns)               0.226                0.990
Port skew, func / shift (ns)  0.148 / 0.148        0.143 / 0.847
Clock slew, typical (ps)      53.7                 94.6
Synthesized cells             42,431               44,773
Placed cells                  49,709               51,707
Registers                     6,247                6,423
Cell area (um2)               809,466              837,841
Utilization (%)               59.02                60.29
Die area (um2)                2,303,490            2,303,490
Power, workload (mW)          47.1                 48.5
Static drop (%)               0.138                0.138
DRC violations                0                    0
Router violations             0                    0
Lines covered (%)             99.9                 99.3
Branches covered (%)          99.3                 98.8
Mutants, all and control (%)  90, 90               90, 90
Windows per us, overruns      64, 0                64, 0
Vias                          392,266              411,406
Cells added, removed          --                   3,632, 1,634
Cells moved, resized          --                   0, 0
Nets rerouted                 --                   6,730
============================  ===================  =============

The loop figures of the model (run 017, run 013's method, 3,600 frames
an amplitude within 40 kHz, sigma 2 unless stated) are given in the
following table.

======================================  ===================  ===================
Loop figure                             1.0, run 013         1.1, run 017
======================================  ===================  ===================
Frames lost, amplitude 40 to 127        374 at 124 and 127   none
Frames lost at sigma 6, 50 to 127       not run              none
Gain per visit, amplitude 40 to 127     0.22 to 2.33         0.40 to 0.48
Settled error, median                   up to 40.7 kHz       at most 0.9 kHz
Frames settled over 20 kHz off          10 to 82%            none
Pull-in from 40 kHz at amplitude 50     5 visits             3 visits
Frames lost at amplitude 34 and 37      1,727 and 12         1,653 and 1
Drift over a dead frame, largest        3.2 kHz              4.0 kHz
======================================  ===================  ===================

Own checks and hand-off
=======================

The own checks of 1.1 passed on the released layout and RTL::

    eco_scan_shift: SCAN SHIFT PASS: 8 chains, 4175 shift cycles, lengths 803 803 803 803 803 802 803 803
    eco_scan_bypass failed the bench, as it should
    eco_scan_swap failed the bench, as it should
    eco_reset_rtl: RESET STATE PASS: control outputs known for 200 cycles after release, 32 abort beats, unknown data outputs: none
    eco_reset_netlist: RESET STATE PASS: control outputs known for 200 cycles after release, 32 abort beats, unknown data outputs: none
    eco_latency: LATENCY PASS
    u_softchip_rf: 7664 cells (1280 flops, 40 clock gates), cell area 151417.1 um2
    longest net: _3071_ 738.48 um, from u_softchip_rf._12232_/X to g_lane[3]
    constraint check passed: build/bintan_eco/views/bintan_func_slow.sdc, 0 finding(s)
    view check passed: 1665 arcs, none tighter than flat timing
    views/bintan_fast.lib failed the check, as it should
    frequency_loop: 24 of 24 directed frames FAILED on 1.0

``make eco-handoff`` wrote 25 files and the manifest into
``build/handoff_eco/``. The manifest names commit ``9f1bb04`` as dirty,
because this record was being written in the same working tree while
the run went on; the clean package is that of run 020. The timing
reports of the hand-off views, timed from the netlist, the sign-off's
parasitics and the plain SDC in one session a corner, agree with the
sign-off within 1 ps (1.0's were up to 117 ps off at slow)::

    func   slow  setup   0.819  clk: g_pipe[1].u_pipe.s1_qc_low[3]$_DFFE_PP0P_/Q -> g_pipe[1].u_pipe.s2_q[5]$_DFFE_PP0P_/D
    func   fast  hold    0.072  clk: scan_in[0] -> u_context_scheduler.freq_new[14]$_DFFE_PP0P_/SCD
    shift  fast  hold    0.072  clk: scan_in[0] -> u_context_scheduler.freq_new[14]$_DFFE_PP0P_/SCD

Extra DRC rules
===============

The kit's extra DRC rules were run once on the 1.1 layout, with a copy of
the configuration without ``extra_rules = false`` and ``--only drc``, in
the background (3,933 s). The main deck and all six extra decks found
nothing, as on 1.0::

    PASS  drc          3 of 3 items passed, 3933 s

The density rules were not run, and the SRAMs are black boxes to the
deck.
