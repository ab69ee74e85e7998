.. ----------------------------------------------------------------------
.. 014_signoff_fixed_outline.rst
.. Whole sign-off with the fixed outline and the new lock
.. ----------------------------------------------------------------------

===================================================
Run 014: Sign-off with the Fixed Outline and Lock
===================================================

The locked limits now plan 42,000 cells and hold the die area of the
RTL freeze as a goal. The floorplan takes the frozen die and core from
its settings, the grid and the register file's placement carry the
fixes of run 011, the bench holds the directed cases of run 012, and
the views take the sign-off corners' capacitance. The RTL is that of
commit ``f0f1e3b``. The whole flow and the whole sign-off were run on
the tree of commit ``ad978a9`` with eight cores, and the run ended in
SIGNOFF PASS with ``signoff/pending`` empty and wrote
``runs/signoff.csv``::

    PASS  lvs          11 of 11 items passed, 1222 s
    PASS  drc          3 of 3 items passed, 1285 s
    PASS  rtl          7 of 7 items passed, 1358 s
    PASS  mutants      2 of 2 items passed, 1460 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bintan: 30 passed; not applicable: frozen, levels, faults, record

A first attempt of this run, on the RTL without the reset of the
visit-queue entries, was stopped after 35 minutes in the RTL-to-netlist
proof, and the reset was restored (run 012, section 1). On that netlist
the tree of ``clk`` also came out at 3.3 ns of insertion delay at the
slow corner. A trial without the buffer distance limit of the tree
builder brought it to 1.3 ns but cost 0.3 ns of setup slack on the
sample-stream input paths (``--only slack,clocks,power``: +0.514 ns),
so the limit stays. On the restored netlist the tree is 2.56 ns again.

The slack of every mode and corner is given in the following table.

======  ==================  ==========  ==========
Mode    Corner              Setup (ns)  Hold (ns)
======  ==================  ==========  ==========
func    slow_1p08V_125C         +0.816     +0.248
func    typ_1p20V_25C           +2.158     +0.148
func    fast_1p32V_m40C         +2.764     +0.072
shift   slow_1p08V_125C        +23.582     +0.248
shift   typ_1p20V_25C          +24.163     +0.148
shift   fast_1p32V_m40C        +24.240     +0.072
======  ==================  ==========  ==========

The figures against run 009 are given in the following table.

==========================  ===============  ===============
Figure                      Run 009          Run 014
==========================  ===============  ===============
Setup slack, func slow      +0.814 ns        +0.816 ns
Hold slack, worst           +0.061 ns        +0.072 ns
Clock insertion, slow       2.529 ns         2.558 ns
Clock skew                  0.136 ns         0.226 ns
Port skew, worst            0.069 ns         0.148 ns
Synthesized cells           42,431           42,431
Placed cell area            811,507 um2      809,466 um2
Utilization after placing   59.1%            59.0%
Die                         1,792.32 x       1,792.32 x
                            1,285.20 um      1,285.20 um
Global-route overflow       69 edges         0
Wire length                 2,604,350 um     2,599,933 um
Power (workload)            47.8 mW          47.1 mW
Static drop, worst rail     0.055%           0.138%
Lines, branches covered     99.9, 99.3%      99.9, 99.3%
Mutants (all, control)      90%, 85%         90%, 90%
Bench runs (cases)          12 (12)          12 (15)
==========================  ===============  ===============

The drop rose with the narrower rail vias of run 011 and stays far
below the 3% limit. The port skew rose within its limit of 0.5 ns.
Mutant 95 is now caught by the ``latch_window`` case. Five mutants
survive, 18, 19 and 26 of the full set and 92 and 101 of the control
set, each with no effect at the ports (specification section 12.2).

Global routing ended with no gcell edge over the adjusted capacity, and
detailed routing with no violation. The project's own checks passed on
the same layout in run 015.

Not run: the kit's extra DRC rules and the density rules, as in run 004.
