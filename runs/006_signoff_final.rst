.. ----------------------------------------------------------------------
.. 006_signoff_final.rst
.. Whole sign-off of the frozen RTL
.. ----------------------------------------------------------------------

====================================
Run 006: Sign-off of the Frozen RTL
====================================

The RTL with the frequency discriminator fix of run 005 was taken through
the whole flow and the whole sign-off on the tree of commit ``85e1150``.
The first attempt stopped in the ECO stage::

    [ERROR ODB-1200] InsertBufferBeforeLoads: Load pin
    'u_reset_sync.stage2$_DFF_PN0_/RESET_B' is not connected to net 'net6862'.

Repair had split the ``rst_n`` net, so the two reset pins of the
synchronizer no longer shared one net. The ECO edit now places one delay
cell in front of each pin. The second attempt reached GDS and ended in
SIGNOFF PASS::

    PASS  slack        42 of 42 items passed, 192 s
    PASS  ir           2 of 2 items passed, 1094 s
    PASS  rtl          7 of 7 items passed, 1209 s
    PASS  drc          3 of 3 items passed, 1218 s
    PASS  mutants      2 of 2 items passed, 1268 s
    SIGNOFF PASS bintan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Global routing ended with 11 gcell edges above the adjusted capacity by
12 tracks, all with free tracks, around the register file's read
multiplexers at (864, 922) to (893, 950) um (107% of what detailed
routing can fill, 0.1% of the die above 100%). Detailed routing ended
with no violation.

The figures against run 004 are given in the following table.

==========================  ===========  ===========
Figure                      Run 004      Run 006
==========================  ===========  ===========
Setup slack, func slow      +0.558 ns    +0.827 ns
Hold slack, worst           +0.069 ns    +0.082 ns
Clock skew                  0.108 ns     0.114 ns
Synthesized cells           42,063       42,440
Placed cell area            807,308 um2  807,426 um2
Die                         1,790.88 x   1,793.28 x
                            1,281.42 um  1,281.42 um
Power (workload)            47.8 mW      47.7 mW
Static drop                 0.045%       0.048%
Lines, branches covered     99.7, 99.1%  99.7, 99.1%
Mutants (all, control)      93%, 85%     90%, 75%
==========================  ===========  ===========

The slack of every mode and corner is given in the following table.

======  ==================  ==========  ==========
Mode    Corner              Setup (ns)  Hold (ns)
======  ==================  ==========  ==========
func    slow_1p08V_125C         +0.827     +0.268
func    typ_1p20V_25C           +2.169     +0.155
func    fast_1p32V_m40C         +2.769     +0.084
shift   slow_1p08V_125C        +23.609     +0.268
shift   typ_1p20V_25C          +24.192     +0.155
shift   fast_1p32V_m40C        +24.252     +0.082
======  ==================  ==========  ==========

The own checks passed on this layout: starting utilization 56.00%, the
scan shift through eight chains of 777 and 778 flops, the four-state
reset simulation on the RTL and the synthesized netlist, and each shown
to fail on its bad input. The decision latency, measured on the RTL over
the 32,768 windows of one stream, was 11 cycles on all 96 windows that
met no contention (limit 12) and up to 53 cycles under contention. The
register file holds 7,746 cells and
151,486 um2 of cell area in a box of 724 x 499 um; its read ports drive
162 nets with a mean routed length of 202 um, and the longest, 710 um,
is a bit of the tracking port, which reaches both the decision unit and
the scheduler's history save.

Not run: the kit's extra DRC rules and the density rules, as in run 004.
The drop is static, with the feed points of the specification.
