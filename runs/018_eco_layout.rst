.. ----------------------------------------------------------------------
.. 018_eco_layout.rst
.. Release 1.1 laid out as an ECO of the 1.0 database
.. ----------------------------------------------------------------------

================================================
Run 018: Release 1.1 as an ECO of the 1.0 Layout
================================================

The RTL change of 1.1 (patches ``eco/01`` to ``eco/03``, the loop of run
017) was laid out on a copy of 1.0's routed database
(``build/bintan/7_eco``) by ``make eco-all``, and the result was signed
off with its own configuration, ``signoff/bintan_eco.toml``, under the
unchanged locked limits. This record covers the ECO flow as it was
brought up, the faults found on the way and the whole sign-off of the
final layout (commit ````396f308````, with ``--record``).

Differing points
================

The equivalence run of 1.0's final netlist against the netlist of the
patched RTL (``make eco-diff``) listed 447 points, as the following
table shows. The carrier bank's address, enables and write data differ
because the carrier word is now written in step 4 of the save job, and
their cones are combinational from the scheduler's job counter.

==================================  =====
Point                               Count
==================================  =====
Register, next state differs        138
Register only in 1.1                214
Register only in 1.0                38
Macro input pin (carrier bank)      56
Output port                         1
==================================  =====

New flops take the clock of their RTL. The pipes and the scheduler have
no clock gates in either release, so none of the 214 new flops is
gated, and the register file's gated flops are not touched.

The patch brings in the fan-in cone of every point from the new netlist,
3,279 cells with the 214 new registers as scan flops, and removes what
no longer drives anything: 1,598 cells of the old cones, the 38
registers that synthesis no longer keeps (the low bits of the products'
real part and of the imaginary part, now carried as magnitudes) and one
clock buffer left without sinks.

Timing through the new logic
============================

The bar is 1.0's worst setup slack, +0.816 ns at the slow corner, on
every path through a new cell, and 1.0's worst hold margin, +0.072 ns.
The layout was brought to it in the steps of the following table
(router's timing on its own extraction, worst setup slack through new
cells and worst hold, ns).

===================================================  =======  =======  ======
Step                                                 Routed   Final    Hold
===================================================  =======  =======  ======
Normalization in one save step, cells placed at the  -1.970   -1.998   +0.103
centroid of their connections
Normalization over four save steps, terms            -1.474   -1.531   +0.102
registered before the sums
Global placement of the new cells among locked 1.0   +1.148   +0.911   +0.102
cells, pins of new flops hooked after placement,
synthesis 2 ns inside the period
Hold repair bounded by setup, SRAM hold margin       +1.158   +1.158   +0.102
Scan links kept (final)                              +1.144   +1.144   +0.102
===================================================  =======  =======  ======

The first placement legalized each new cell from the centroid of its
connections, which pushed 1,280 of them more than 12 rows away into
whatever space was free, so each adder ran about twice as slow as in
synthesis. With every 1.0 cell locked, global placement of the new cells
alone keeps each cone by its unit (``doc/bintan_eco_cells.png``), and
detailed routing of the patch fell from 6.5 minutes to 10 seconds.

A sign-off run of the slack and frozen checks on the layout before the
last two steps gave a worst hold of +0.0704 ns at the fast corner, on a
path from ``job_channel[3]`` through two new cells to the carrier bank's
``A_ADDR[7]``, which the router's timing had at +0.12 ns. The repairing
stages now add 60 ps of hold uncertainty at the SRAMs' clock pins.

Faults found by the own checks
==============================

The first complete ECO layout failed two of the project's own checks.
The abstract of 1.1 differed from 1.0's in the antenna figures of the
eight scan inputs, and the scan shift simulation found chain 1 broken::

    chain 1  listed  803  measured   -1  mismatches 3372  order errors 1376  FAILED

The sweep of dead logic did not count scan links as readers, so it had
removed the scan inputs' port buffers and, in chain 1, an inverter pair
and a buffer that 1.0's repair had left between a removed register and
the next flop's scan data pin. A scan link now keeps the cells on it,
and each chain is closed over a removed register and the buffers and
inverters that read it before liveness is found. Both checks then
passed::

    abstract equals views/bintan.lef
    eco_scan_shift: SCAN SHIFT PASS: 8 chains, 4175 shift cycles, lengths 803 803 803 803 803 802 803 803

Sign-off
========

The whole sign-off of the ECO configuration, with ``--record``, ended in
SIGNOFF PASS with nothing pending (1,526 s on the design files of commit
``396f308``)::

    PASS  slack        42 of 42 items passed, 255 s
    PASS  equiv        6 of 6 items passed, 358 s
    PASS  clocks       16 of 16 items passed, 464 s
    PASS  frozen       5 of 5 items passed, 817 s
    PASS  lvs          11 of 11 items passed, 1454 s
    PASS  drc          3 of 3 items passed, 1521 s
    PASS  rtl          7 of 7 items passed, 1526 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS bintan_eco: 31 passed; not applicable: levels, faults, record

The following table compares every main sign-off figure with 1.0's
release (runs 014 and 015 gave the same figures).

============================  ===================  =============
Figure                        1.0 (runs 014, 015)  1.1 (run 018)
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

The own checks passed on the same layout and RTL: scan shift through all
eight chains (802 and 803 flops) and its two faults caught, four-state
reset on the RTL and the netlist, decision latency, register-file metrics
(151,417 um2, longest read-port net 738 um, as in 1.0), the plain SDC of
both modes at three corners read back in a bare timer session, the views
against flat timing (1,665 arcs, none tighter, smallest margin 3.0 ps) and
the 1.0 model on the 1.1 cases (24 of 24 directed frames fail its frame
check, and the 1.0 RTL equals it on every run).

Setup at the slow corner is +0.819 ns, on 1.0's own path, and the worst
path through new cells has +1.14 ns in the router's timing. Hold is
+0.073 ns. The clock skew rose from 0.226 to 0.990 ns and the port skew in
``shift`` to 0.847 ns (limit 1.5 ns), because the clock pin of each new
flop was hooked to the leaf that best balanced its launch and capture
slack, and ``power_sum[9]`` of pipe 1 took a leaf 0.85 ns before the mean
arrival. In ``func`` the port registers stay within 0.143 ns of the mean
(limit 0.5 ns). The clock slew at a new flop's pin rose to 94.6 ps (limit
150 ps), from leaves up to 386 um away.


Extra DRC rules
===============

The kit's extra DRC rules were run once on the 1.0 layout, with a copy of
the configuration without ``extra_rules = false`` and ``--only drc``
(3,685 s). The main deck and all six extra decks, the latch-up rules LU.a
and LU.d among them, found nothing::

    PASS  drc          3 of 3 items passed

The same run on the 1.1 layout is recorded with the release run (run
019).

What was not run
================

The kit's density rules were not run, as for 1.0, and the SRAMs are
black boxes to the DRC deck.
