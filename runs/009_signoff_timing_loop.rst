.. ----------------------------------------------------------------------
.. 009_signoff_timing_loop.rst
.. Whole sign-off after the timing loop fix
.. ----------------------------------------------------------------------

===========================================
Run 009: Sign-off after the Timing Loop Fix
===========================================

The decision unit with the timing-loop rule of run 008 was taken through
the whole flow and the whole sign-off on the tree of commit ``f0f1e3b``,
with eight to ten cores. The run ended in SIGNOFF PASS and wrote
``runs/signoff.csv``::

    PASS  mutants      2 of 2 items passed, 955 s
    PASS  lvs          11 of 11 items passed, 1077 s
    PASS  rtl          7 of 7 items passed, 1113 s
    PASS  drc          3 of 3 items passed, 1178 s
    SIGNOFF PASS bintan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The decision state gained the ten-bit peak of a carried-over tracking
read, 30 flops in all, and the floorplan grew with the netlist by the
rule of section 9.1 of the specification.

The slack of every mode and corner is given in the following table.

======  ==================  ==========  ==========
Mode    Corner              Setup (ns)  Hold (ns)
======  ==================  ==========  ==========
func    slow_1p08V_125C         +0.814     +0.305
func    typ_1p20V_25C           +2.173     +0.179
func    fast_1p32V_m40C         +2.779     +0.092
shift   slow_1p08V_125C        +23.555     +0.253
shift   typ_1p20V_25C          +24.169     +0.126
shift   fast_1p32V_m40C        +24.239     +0.061
======  ==================  ==========  ==========

The figures against run 006 are given in the following table.

==========================  ===========  ===========
Figure                      Run 006      Run 009
==========================  ===========  ===========
Setup slack, func slow      +0.827 ns    +0.814 ns
Hold slack, worst           +0.082 ns    +0.061 ns
Clock skew                  0.114 ns     0.136 ns
Synthesized cells           42,440       42,431
Registers                   6,217        6,247
Placed cell area            807,426 um2  811,507 um2
Die                         1,793.28 x   1,792.32 x
                            1,281.42 um  1,285.20 um
Power (workload)            47.7 mW      47.8 mW
Static drop                 0.048%       0.055%
Lines, branches covered     99.7, 99.1%  99.9, 99.3%
Mutants (all, control)      90%, 75%     90%, 85%
==========================  ===========  ===========

Global routing ended with 69 gcell edges above the adjusted capacity by
79 tracks, all with free tracks, around the register file at (936, 950)
to (965, 979) um (110% of what detailed routing can fill, 0.1% of the
die above 100%). Detailed routing ended with no violation.

The own checks passed on this layout: starting utilization 56.01%, the
scan shift through eight chains of 780 and 781 flops, the four-state
reset simulation on the RTL and the synthesized netlist, and the decision
latency of 11 cycles on all 96 contention-free windows, each also shown
to fail on its bad input. The register file holds 7,684 cells and
151,617 um2 of cell area; its read ports drive 163 nets with a mean
routed length of 282 um, and the longest, 1,175 um, is a bit of the
tracking port, which reaches both the decision unit and the scheduler.

Not run: the kit's extra DRC rules and the density rules, as in run 004.
