.. ----------------------------------------------------------------------
.. 068_edge_layout_2_8.rst
.. Release 2.8 synthesized and laid out by 2.7's stages
.. ----------------------------------------------------------------------

=================================================
Run 068: Release 2.8 Laid Out by 2.7's Stages
=================================================

Release 2.8 takes 2.7's sources with ``edge/11_edge_fade.patch``
through 2.3's synthesis script and 2.7's layout stages, settings and ECO
edits, which are 2.4's, unchanged (``make edge-eco``, build folder
``build/bintan_edge``, sources of commit ``67de78f``). The machine was
new, so 2.6's and 2.7's layouts were first rebuilt from the committed
files (``make freq-all gap-all``): 2.8's frozen table and outline check
start from 2.7's final layout. 2.7's rebuilt final layout has the
51,240 cells, 887,808 um2 and 76.95% placed utilization of run 062. The
change adds no flop and about thirty cells, so a fresh run of 2.7's
plan was judged at global route before any trial, and it was kept.
Synthesis to GDS took 71 s of stage time with 8 threads on an idle
machine.

Synthesis
=========

The netlist has 41,611 cells against 41,748 for 2.7 in the same count
by module, and 6,999 flops, as 2.7. The decision unit has 8,254 cells
against 8,222, with the same 1,156 flops; the other modules differ by a
few to about 70 cells as synthesis maps them afresh, the correlator
lanes 33 to 76 cells fewer each.

Global route
============

The first global route ended its congestion iterations with no
overflow: its last figures were two tracks on two gcell edges at the
third extra iteration, and none after the fourth. The incremental route
after the repairs left one gcell edge one track over the adjusted
capacity, with free tracks (GRT-9010), which it wrote to its congestion
report: vertical capacity 20 and usage 18 in the gcell at (468.0,
367.2) to (475.2, 374.4) um, among wires of despreader pipe 0, repair
buffers and the sample buffers. The project's congestion map (``make
build/bintan_edge/pictures/congestion.png``, ``068_congestion_2_8.png``)
counts 10 gcells over capacity, all on Metal5 in the horizontal
direction by one or two tracks, at x 410 to 1,310 um and y 842 to
936 um, with a largest ratio of 1.10 at (972, 842) um, where run 062
counted 4 for 2.7. The ECO stage's incremental route, of 1,296 nets,
logged GRT-1279: it stored no congestion markers of its own. The
target of no overflow is therefore not met for 2.8, by one edge of one
track. Detailed routing ended with no violation and no antenna fault.

Final layout
============

The figures of the final layout after the ECO stage (``make
edge-area``, ``edge-rf-metrics``, ``edge-check-plan-final``) are given
in the following table, beside 2.7's layout as rebuilt here.

=================================  ===================  ===================
Figure                             2.7                  2.8
=================================  ===================  ===================
Placed cells, final                51,240               52,467
Cell area, final                   887,808 um2          903,083 um2
Placed utilization, final          76.95%               77.79%
Register file, cells and area      7,646, 151,013 um2   7,571, 150,820 um2
Register file, longest read net    537 um (run 062)     697 um
Setup, hold (flow, routed)         +0.79, +0.09 ns      +0.33, +0.08 ns
ECO stage, cells added or resized  2                    703
Setup, hold (flow, final)          +0.79, +0.09 ns      +0.76, +0.08 ns
=================================  ===================  ===================

The routed layout's worst setup endpoints were the sample writer's
clock gate of the overwritten flags (+0.33 ns) and its ``half_done``
flop (+0.37 ns), which the change does not touch. The ECO stage, which
repairs setup to its margin of 0.7 ns on the routed database, added or
resized 703 cells and left +0.76 ns by its own timing, the worst
endpoint then correlator lane 1's sums. On 2.7's rebuilt layout the
stage's report lists two cells, the core reset's delay cells. The spare
plan check passed on the placed and final layouts, with 48 islands and
1,200 spare cells. The register file lies in its region. The floorplan
check recorded 71.12% starting utilization and chains of 874 and 875
flops, and the outline equals those of 2.0, 2.4, 2.5, 2.6 and 2.7
(``make edge-check-floorplan``).

Not run
=======

No placement trial was run, and nothing was tried against the
overflowing edge, whose wires detailed routing completed without a
violation. The DEFs were not compared with a second run at another
thread count.
