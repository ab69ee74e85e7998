.. ----------------------------------------------------------------------
.. 004_signoff_pass.rst
.. Second whole sign-off run, first pass
.. ----------------------------------------------------------------------

==================================
Run 004: Second Whole Sign-off
==================================

The fixes of run 003 (the allowed constant outputs and unread inputs,
the ECO delay cell in front of the reset synchronizer, ``hresetn``
declared asynchronous) and a synthesis that keeps the register file's
border were taken through the whole flow and the whole sign-off, on the
tree of commit ``5574480``. The run ended in SIGNOFF PASS with 29 checks
passed, and wrote ``runs/signoff.csv``::

    PASS  slack        42 of 42 items passed, 247 s
    PASS  lvs          11 of 11 items passed, 1173 s
    PASS  ir           2 of 2 items passed, 1212 s
    PASS  rtl          7 of 7 items passed, 1219 s
    PASS  drc          3 of 3 items passed, 1272 s
    SIGNOFF PASS bintan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures before and after the fixes are given in the following table.

========================  ===========  ===========
Figure                    Run 003      Run 004
========================  ===========  ===========
Setup slack, func slow    +0.673 ns    +0.558 ns
Hold slack, shift fast    -0.009 ns    +0.069 ns
Hold slack, func fast     +0.071 ns    +0.083 ns
Clock skew                0.281 ns     0.108 ns
Synthesized cells         42,078       42,063
Placed utilization        58.8%        59.1%
Power                     46.8 mW      47.8 mW
Static drop               0.049%       0.045%
Mutants (all, control)    93%, 80%     93%, 85%
========================  ===========  ===========

With its border kept, the register file holds 7,681 cells and
151,448 um2 of cell area in the ECO layout, and its read ports drive 165
nets with a mean routed length of 284 um. The longest, 1,124 um, is a
bit of the tracking port, which reaches both the decision unit and the
scheduler's history save (``make rf-metrics``). The own checks passed on
the same layout: the floorplan check (55.99% starting utilization), the
scan shift through eight chains of 777 and 778 flops, and the four-state
reset simulation on the RTL and the synthesized netlist, each also shown
to fail on its bad input.

The kit's extra DRC rules were not run (``decks.extra_rules = false``,
allowed over 10,000 cells and left out at a release too), and the
density rules were not checked.
