.. ----------------------------------------------------------------------
.. 057_freq_layout_2_6.rst
.. Release 2.6 synthesized and laid out by 2.5's stages
.. ----------------------------------------------------------------------

=================================================
Run 057: Release 2.6 Laid Out by 2.5's Stages
=================================================

Release 2.6 takes 2.5's sources with ``freq/09_freq_clear.patch``
through 2.3's synthesis script and 2.5's layout stages, settings and ECO
edits, which are 2.4's, unchanged (``make freq-all``, build folder
``build/bintan_freq``, 4 threads, commit ``2c9aad4``). 2.5's final
layout was rebuilt first on the same machine (``make errata-all``, 4
threads), since 2.6's frozen table and outline check start from it. That
rebuild gave run 050's 51,190 cells and 885,522 um2 of cell area. The
change is two flops and about ten cells, so a fresh run of 2.5's plan
was judged at global route before any trial, and it was kept. Synthesis
to GDS took 3 min 9 s of stage time and 3 min 11 s of wall time.

Synthesis
=========

The netlist has 41,495 cells against 41,484 for 2.5 in the same count
by module, and 6,981 flops against 6,979. The decision unit gains the
two flops of a fallback in the visit, one a pipe; the scheduler gains 37
cells, and the rest differ by a few cells a module as synthesis maps
them afresh.

Global route
============

The first global route ended its congestion iterations without
overflow and wrote no congestion report, which the router writes only
when overflow remains; 2.5's rebuild wrote one with one edge. The
incremental route after the repairs wrote no report either, but one
line of its log names an overflow of 417 left by the incremental
routing of 0 nets, before a reroute of up to three passes, and no later
line gives a figure (the line is quoted in the tool notes,
``tools/README.rst``, section 4). A probe that loaded the stage's
database and ran an empty incremental route printed nothing. The
router's own figure for the stored route is therefore not shown. The project's congestion map
(``make build/bintan_freq/pictures/congestion.png``), which counts the
guides against the derated capacity by its own rule, counts 7 gcells
over capacity, each by one or two tracks on Metal3 or Metal5, with free
tracks on the other layers of the same gcell, near (972, 756), (598,
781) and (972 to 1,015, 1,008 to 1,029) um. For 2.5's rebuild the same
map counts 3, where the router reported one edge. The map
(``057_congestion_2_6.png``) shows the highest demand in the band south
of the sync bank and along the east edges of sample buffers 1 and 2,
where the wires from the pin channels turn towards the middle of the
column, as in 2.5's map of run 050. The target of no overflow is
therefore not shown met for 2.6. Detailed routing ended
with no violation and no antenna fault.

Final layout
============

The figures of the final layout after the ECO stage (``make
freq-area``, ``freq-rf-metrics``, ``freq-check-plan-final``) are given
in the following table, beside 2.5's rebuild of this run.

=================================  ===================  ===================
Figure                             2.5                  2.6
=================================  ===================  ===================
Placed cells, final                51,190               51,315
Cell area, final                   885,522 um2          887,042 um2
Placed utilization, final          76.82%               76.90%
Register file, cells and area      7,590, 150,906 um2   7,632, 151,080 um2
Register file, longest read net    628 um               661 um
Setup, hold (flow, final)          +0.69, +0.09 ns      +0.70, +0.09 ns
ECO stage, cells added or resized  9                    403
=================================  ===================  ===================

The ECO stage, which repairs setup to its margin of 0.7 ns on the
routed database, found five endpoints under the margin at +0.637 ns,
resized 230 cells and inserted 190 buffers, and ended at +0.747 ns by
its own timing; 2.5's needed 9 cells. The spare plan check passed on the
placed and final layouts. The register file lies in its region (732 to
1,342 um in x, 333 to 824 um in y).

Not run
=======

No placement trial was run. The router's overflow figure after the
incremental route could not be read, as above.
