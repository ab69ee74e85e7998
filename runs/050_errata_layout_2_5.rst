.. ----------------------------------------------------------------------
.. 050_errata_layout_2_5.rst
.. Release 2.5 synthesized and laid out by 2.4's stages
.. ----------------------------------------------------------------------

==================================================
Run 050: Release 2.5 Laid Out by 2.4's Stages
==================================================

Release 2.5 takes 2.4's sources with ``errata/08_errata.patch`` through
2.3's synthesis script and 2.4's layout stages, settings and ECO edits,
unchanged (``make errata-eco``, build folder ``build/bintan_errata``,
8 threads, commit ``ed5137e``). The RTL change is small and leaves the
floorplan, the regions and the trees as they are, so a fresh run of
2.4's plan was judged at global route before any trial, and it was kept.
Synthesis to GDS took 2 min 0 s of stage time.

Synthesis
=========

The netlist has 41,484 cells against 2.4's 40,963 in the same count by
module, and 6,979 flops against 6,940. The scheduler grows by 437 cells
and 35 flops (the 32 cancelled flags, the two flags of a frame's end and
a clock gate's latch), and the decision unit by 77 cells and 4 flops
(the two half votes and the two frame-end flags). The path with the
least slack at synthesis met the 8.333 ns period with 0.15 ns to spare.

Global route
============

The incremental global route left one gcell edge over the derated
capacity by one track, 21 tracks used of 20, with free tracks around
it, against 2.4's two::

    [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
    violation type: Vertical congestion
        comment: capacity:20 usage:21 congestion:1
        bbox = (439.2000, 842.4000) - (446.4000, 849.6000) on Layer -

The edge lies 7 um east of sample buffer 2's east edge and 8 um south of
the upper pin channel's mouth box (432 to 632 um in x, 857.8 to 977.8 um
in y). The congestion map (``050_congestion_2_5.png``, ``make
errata-pictures``) shows the same strips of high vertical demand along
the east edges of buffers 1 and 2 as 2.4's, where the wires from the
pin channels turn towards the middle of the column. 2.4's ten trials
(run 045) moved such edges between the mouths and the die margin without
removing the last ones, so no trial was made here, and the miss is
listed. Detailed routing ended with no violation and no antenna fault.

Final layout
============

The figures of the final layout after the ECO stage (``make
errata-area``, ``errata-rf-metrics``, ``errata-check-plan-final``) are
given in the following table, beside 2.4's (run 045).

=================================  ===================  ===================
Figure                             2.4 (run 045)        2.5
=================================  ===================  ===================
Placed cells, final                51,018               51,190
Cell area, final                   885,855 um2          885,522 um2
Placed utilization, final          76.84%               76.82%
Register file, cells and area      7,587, 150,641 um2   7,590, 150,906 um2
Register file, longest read net    642 um               628 um
Core reset tree                    4 + 24 buffers       4 + 24 buffers
Setup, hold (flow, final)          +0.71, +0.09 ns      +0.69, +0.09 ns
ECO stage, cells added or resized  8                    9
=================================  ===================  ===================

The core reset's synchronizer stands at (958.0, 575.8) um, the centroid
of its 6,361 registers, after 1,092 of the placer's buffers were removed.
The register file lies in its region (732 to 1,343 um in x, 333 to 824
um in y).

Not run
=======

No placement trial was run for the last overflow edge. The kit's extra
DRC rules ran on this layout in run 052.
