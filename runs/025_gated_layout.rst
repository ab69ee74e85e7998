.. ----------------------------------------------------------------------
.. 025_gated_layout.rst
.. Release 2.1 laid out in 2.0's outline
.. ----------------------------------------------------------------------

=============================================
Run 025: Release 2.1 Laid Out in 2.0's Outline
=============================================

Release 2.1 takes the 1.1 sources with the clock-gating patch
(``gated/04_clock_gating.patch``) through a fresh synthesis with 1.0's
synthesis script and constraints, and then through every layout stage
of ``flow/`` with the settings and tree stage of ``gated/flow/`` read
after the flow's own (``make gated-eco``, build folder
``build/bintan_gated``, 4 threads). This record covers the floorplan,
the power estimate at placement, the trials judged at global route, the
clock tree, the congestion maps and the layout that went to sign-off
(run 026). The layout figures are the flow's own unless a sign-off run
is named.

Floorplan
=========

The gated netlist has 39,377 cells, 217 clock gates and 6,423
registers, 6,276 of them behind a gate. 2.1's settings hold 2.0's die
and core, and the flow's floorplan script gives 2.0's macro places and
pins. The floorplan check passed with the starting utilization recorded
(68.18%, against 70.07% for 2.0) and the eight chains at 803 flops and
one at 802; the drop-in check found 301 rows, 6 macros, 154 pins, 2
blockages and 11 settings equal to 2.0's final layout, and failed on
the copy with ``s_axis_tvalid`` moved by 4.2 um (``make
gated-check-floorplan gated-check-floorplan-bad``)::

    utilization            0.6818
    scan_chain_lengths     [803, 803, 803, 803, 803, 803, 803, 802]
    outline equal to gated/outline_2.0.json: 301 rows, 6 macros, 154 pins, 2 blockages, 11 settings
    FAIL pin s_axis_tvalid: '+ NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 (
    moved pin failed the outline check of 2.1, as it should

Trials
======

Each trial ran the flow to global route in about two minutes. The
first layout used 2.0's settings as they stand: placement density 0.67
and three sites of padding on the register file.

=====  ====================================  ========  =================================
Trial  Change                                Overflow  Where
=====  ====================================  ========  =================================
1      2.0's settings (density 0.67)         8, 7      die margin west of the upper
                                                       pin channel
2      region holding the sample writer in   146       the gap and both channel mouths
       the gap between the buffer pairs
3      region holding the sample writer      9         east edge of the buffer column
       east of the buffer column
4      die margin closed to signal routes    3 to 5    channel mouths
5      die margin widened (20 to 30 um)      20 to 30  the new margin's corners
6      gated clock nets marked as clock      8         unchanged
       nets for the router
7      one gate copy per pin channel for     10        die margin
       the writer's registers
8      density 0.62, scaled from the         3, 3      die margin west of the upper
       movable area (713,527 against                   pin channel
       768,609 um2)
=====  ====================================  ========  =================================

Overflow is in gcell edges over the adjusted capacity after the main
iterations and after the incremental route; trials 2 to 7 were read
after the main iterations only. Trials 2 to 7 ran on a machine that was
replaced since, and their figures are those read then; trials 1 and 8
were run again on this record's commit with the same results.

At 0.67 the gated cells, 7% smaller in area than 2.0's, drew together
towards the middle of the core, and the gap between the buffer pairs
filled with despreader pipe 1 as well as the sample writer. The nets
from the gap to the upper pin channel then ran past the buffer column
through the die margin, the only vertical path on the west side, since
Metal2 and Metal4 do not cross an SRAM. Regions for the writer (trials
2 and 3) pushed the same nets into the channel mouths or the column's
edge, and changing the margin moved the overflow with it. Scaling the
density with the movable area (trial 8) spreads the cells as in 2.0 and
leaves three edges in the die margin, one track each, at (7.2, 856.8)
to (14.4, 878.4) um, capacity 20 and usage 21. 2.0's margin there was
at capacity with the same number of nets. Detailed routing ends with no
violation on this layout, so trial 8 went on to sign-off, and the
overflow is listed as open.

Power at placement
==================

The workload run of the bench drove the placed netlist of trial 8 with
the cells' behavioural models (two states), and the activity of every
net was read with wires estimated from placement
(``make gated-power-estimate``, typical corner, ``func``)::

    placement (3_3_place_repair), no clock tree:
    Group                  Internal  Switching    Leakage      Total
                              Power      Power      Power      Power (Watts)
    ----------------------------------------------------------------
    Sequential             4.57e-03   7.08e-04   4.51e-06   5.28e-03  36.0%
    Combinational          1.22e-03   3.00e-03   4.65e-06   4.22e-03  28.8%
    Clock                  4.78e-04   4.11e-04   9.13e-08   8.89e-04   6.1%
    Macro                  4.29e-03   2.70e-06   1.19e-06   4.29e-03  29.2%
    Pad                    0.00e+00   0.00e+00   0.00e+00   0.00e+00   0.0%
    ----------------------------------------------------------------
    Total                  1.06e-02   4.12e-03   1.04e-05   1.47e-02 100.0%

    clock tree built (4_cts):
    Sequential             4.54e-03   7.21e-04   4.51e-06   5.26e-03  26.0%
    Combinational          1.27e-03   3.07e-03   4.61e-06   4.35e-03  21.5%
    Clock                  3.99e-03   2.37e-03   1.50e-06   6.36e-03  31.4%
    Macro                  4.29e-03   1.83e-06   1.19e-06   4.29e-03  21.2%
    Pad                    0.00e+00   0.00e+00   0.00e+00   0.00e+00   0.0%
    ----------------------------------------------------------------
    Total                  1.41e-02   6.17e-03   1.18e-05   2.03e-02 100.0%

The gating table of the specification (section 15.3) estimated
23.3 mW; the estimate at placement, before the clock tree, is
14.7 mW, and 20.3 mW once the tree is built, both
well under the goal of 40.0 mW, so the flow went on without a change.

Clock tree
==========

2.1's tree stage (``gated/flow/cts.tcl``) moved each of the 217 gates to
the centre of its registers, a mean move of 162.7 um, before the build.
Every gate has at least one tree buffer under it, so the stage did not
stop. The SRAMs hang on leaves 82 to 208 um away. Eight tree sinks
stand across an SRAM from their driver, 216 to 247 um away, all in the
gated branches of the sample writer and despreader pipe 1, whose
registers lie in the gap and the channels; no buffer was moved. 2.0's
stage moved two buffers whose drivers were 704 and 450 um away. Hold
repair after the tree added 472 cells. The gate report gives each
gate's arrival and its registers' spread, for example::

    gate                                               flops  gate_ns   min_ns   max_ns  buffers
    g_lane\[0\].u_lane.u_gate_sums.u_cell                 80    1.528    2.359    2.396        1
    g_pipe\[0\].u_pipe.u_gate_stage1.u_cell              106    1.396    2.409    2.433        1
    clock gates                     210    1.279    1.782    2.034
    all registers                  6161    2.298    2.389    2.474
    gates 217, registers behind gates 6276
    hold repair cells added: 472

The sign-off figures of the tree are in run 026.

Congestion maps
===============

The maps of the first global route (trial 1) and the final one
(trial 8) are ``025_congestion_first.png`` and
``025_congestion_final.png`` (``scripts/congestion_map.py``, demand over
capacity per gcell, worse direction). Both reproduce the router's
capacity and usage exactly on every edge it reported (7 of 7 and 3 of
3)::

    first:  gcells with ratio > 1: 19, max ratio 1.12, reported usage/capacity reproduced: 7 of 7
    final:  gcells with ratio > 1: 6,  max ratio 1.06, reported usage/capacity reproduced: 3 of 3

.. figure:: 025_congestion_final.png

   Final global route of 2.1

The map also shows gcells over 1.0 that the router did not report: 12
in the first route, 3 in the final one, and the 2 of 2.0's final map
(run 021, maximum 1.11, rebuilt here with the same result). The map now
lists each with every layer's demand, capacity and tracks under supply
shapes. In every one of them the excess is on Metal5 alone, by one or
two tracks, where 2 to 9 of the gcell's 17 Metal5 tracks lie under
supply shapes (the Metal5 stripes of the SRAMs' grid, which end at the
pin channels)::

    2.0 final:
      (410.4, 266.4): Metal2 4/9, Metal4 2/9, Metal3 11/11, Metal5 9/7 (6 tracks under supply shapes)
      (410.4, 892.8): Metal2 1/9, Metal4 3/9, Metal3 11/11, Metal5 10/9 (3 tracks under supply shapes)
    2.1 final:
      (410.4, 259.2): Metal2 2/9, Metal4 2/9, Metal3 11/11, Metal5 8/7 (6 tracks under supply shapes)
      (410.4, 266.4): Metal2 2/9, Metal4 2/9, Metal3 11/11, Metal5 8/7 (6 tracks under supply shapes)
      (410.4, 273.6): Metal2 3/9, Metal4 0/9, Metal3 10/11, Metal5 11/9 (3 tracks under supply shapes)

The map counts a track as lost wherever a supply shape comes within a
minimum wire's spacing of it anywhere along the gcell, and derates the
tracks that remain. The router's capacity on those edges is at least
the usage that it routed without overflow, one or two Metal5 tracks
above the map's, so the map counts as lost Metal5 tracks beside or
partly under the stripes that the router still counts. Where no supply
shape lies, the two agree exactly. The map is left as it is, and its
gcells above 1.0 that the router did not report are read as this
difference, not as overflow.

Area
====

The placed and final utilization and the register file's local density
are given in the following table beside 2.0's (``make gated-area``,
``scripts/area_figures.py``; 2.0 rebuilt from its design files with
run 022's figures).

===============================  ===========  ===========  ===========  ===========
Figure                           2.0 placed   2.0 final    2.1 placed   2.1 final
===============================  ===========  ===========  ===========  ===========
Cells                            48,066       50,529       44,288       47,456
Cell area (um2)                  790,324      827,907      760,974      814,785
Placed utilization (%)           71.56        73.64        69.94        72.91
Cell density, free core (%)      61.93        64.87        59.63        63.85
Register file local density      0.555        0.614        0.524        0.574
===============================  ===========  ===========  ===========  ===========

The register file's placed area, longest read-port net and the hold
margin at the fast corner are in run 026.
