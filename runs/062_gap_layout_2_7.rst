.. ----------------------------------------------------------------------
.. 062_gap_layout_2_7.rst
.. Release 2.7 synthesized and laid out by 2.6's stages
.. ----------------------------------------------------------------------

=================================================
Run 062: Release 2.7 Laid Out by 2.6's Stages
=================================================

Release 2.7 takes 2.6's sources with ``gap/10_gap_quiet_grid.patch``
through 2.3's synthesis script and 2.6's layout stages, settings and ECO
edits, which are 2.4's, unchanged (``make gap-eco``, build folder
``build/bintan_gap``, sources of commit ``e4507fc``). 2.6's final layout
of the same machine was kept from run 060's build, since 2.7's frozen
table and outline check start from it; ``make freq-eco`` found it up to
date. The change is eighteen flops and about 170 cells, so a fresh run
of 2.6's plan was judged at global route before any trial, and it was
kept. Synthesis to GDS took 2 min 45 s of stage time and 2 min 49 s of
wall time with 8 threads. A second run at the Makefile's 4 threads, in
a folder of its own, wrote byte-identical DEFs at every stage from the
placement to the ECO stage, in 3 min 58 s.

Synthesis
=========

The netlist has 41,748 cells against 41,495 for 2.6 in the same count
by module, and 6,999 flops against 6,981. The decision unit gains 170
cells and the 18 flops of the quiet and grid flags and the grid, nine a
pipe; the scheduler has 107 cells fewer, and the rest differ by a few
cells a module as synthesis maps them afresh.

Global route
============

The first global route ended its congestion iterations with three gcell
edges one track over, which it wrote to its congestion report: vertical
capacity 18 and usage 19 in the column of gcells on the west die edge,
x 0 to 7.2 um, from y 856.8 to 878.4 um. The incremental route after the
repairs wrote the same three edges. They lie at the west end of the pin
channel between sample buffers 2 and 3, and the nets that the report
names there include repair buffers' wires to the data inputs of sample
buffers 0 and 1 and wires of despreader pipe 1. The project's congestion map (``make
build/bintan_gap/pictures/congestion.png``) counts 4 gcells over
capacity, with a largest ratio of 1.10 at (598, 785) um, where run 057
counted 7 for 2.6; the map (``062_congestion_2_7.png``) shows the same
band of demand south of the sync bank and along the east edges of
sample buffers 1 and 2 as 2.6's. The target of no overflow is therefore
not met for 2.7, by three edges of one track. Detailed routing ended
with no violation and no antenna fault.

Final layout
============

The figures of the final layout after the ECO stage (``make
gap-area``, ``gap-rf-metrics``, ``gap-check-plan-final``) are given in
the following table, beside 2.6's layout of run 057.

=================================  ===================  ===================
Figure                             2.6                  2.7
=================================  ===================  ===================
Placed cells, final                51,315               51,240
Cell area, final                   887,042 um2          887,808 um2
Placed utilization, final          76.90%               76.95%
Register file, cells and area      7,632, 151,080 um2   7,646, 151,013 um2
Register file, longest read net    661 um               537 um
Setup, hold (flow, final)          +0.70, +0.09 ns      +0.79, +0.09 ns
ECO stage, cells added or resized  403                  0
=================================  ===================  ===================

The ECO stage, which repairs setup to its margin of 0.7 ns on the
routed database, found no endpoint under the margin (+0.79 ns by its own
timing) and changed no cell. The spare plan check passed on the placed
and final layouts, with 48 islands and 1,200 spare cells. The register
file lies in its region.

Not run
=======

No placement trial was run, and nothing was tried against the three
overflowing edges, whose wires detailed routing completed without a
violation.
