.. ----------------------------------------------------------------------
.. 021_compact_outline.rst
.. Release 2.0 brought up in the compact outline
.. ----------------------------------------------------------------------

=================================================
Run 021: Release 2.0 in the Compact Outline
=================================================

Release 2.0 takes the RTL of 1.1 (the 1.0 sources with the patches in
``eco/``) through a fresh synthesis with 1.0's synthesis script and
constraints, and then through every layout stage of ``flow/`` with the
settings of ``compact/flow/settings.tcl`` read after the flow's own
(``make compact-eco``, build folder ``build/bintan_compact``). This
record covers the outline, the trials judged at placement and global
route, the clock tree, and the layout that went to sign-off (run 022).
Each trial ran the whole flow to global route, 8 threads, in under a
minute; the layout figures are the flow's own, from its placement or
global-route estimate or its extraction of the routed layout.

Outline
=======

The first synthesis of the 1.1 sources gave 43,718 cells and 670,121 um2
of standard cells, 6,424 flops (93,246 um2 more as scan flops) and the
six SRAMs (505,241 um2), 1,268,608 um2 in all. At 70% and 1.4:1 the
core is 1,812,300 um2, 1,592.9 x 1,137.8 um. On the row and site grid
the core was set at 301 rows and 3,318 sites, 1,592.64 x 1,137.78 um,
in a die of 1,620.48 x 1,160.46 um with 1.0's margins, 1,880,502 um2
and 70.01% starting utilization. Trial 5 widened the west margin by one
gcell fraction (below), which gave the final core of 1,591.20 um and
70.07%; the die stayed.

Trials
======

The trials changed one thing each, from what the previous one showed.
Overflow is in gcell edges over the adjusted capacity: after the
router's main iterations and after the incremental route that follows
the repairs at global route; n/k where the main route's report was
overwritten before it was read.

=====  ====================================  ============  ===========  ===============================
Trial  Change                                Overflow      Setup at GR  Tightest area
=====  ====================================  ============  ===========  ===============================
1      first layout: density 0.67, two       3, then 1     +0.78 ns     register file (864, 518), 106%
       sites of padding on the register
       file, 1.0's margins
2      three sites of padding                n/k, then 1   +0.36 ns     upper channel mouth, 99%
3      ``rst_n`` launched at the mean        3, then 1     +0.92 ns     upper channel mouth, 99%
       clock arrival in the layout
       constraints
4      region holding the sample writer      17, then 10   +0.72 ns     east strip, 98%
       between the buffer pairs
5      region dropped; west core margin      0, then 0     +0.71 ns     east strip, 99%
       15.36 um, buffer column on the
       router's grid
=====  ====================================  ============  ===========  ===============================

Trial 1, the first global route of 2.0, overflowed by one track on one
edge inside the register file, where its density was 4% above 1.0's
(the congestion map below). Three sites of padding in place of two
brought its local density to 0.556 after placement, against 1.0's 0.573
(``scripts/area_figures.py``), and the register file was no longer the
tightest area.

The setup slack of trials 1 and 2 at the clock tree and global route
was that of ``rst_n``'s recovery bound, not of a register path. The
first form of 2.0's layout constraints removed the hold exception on
``rst_n`` but kept its input delay on the ideal clock edge, so every
reset pin saw ``rst_n`` arrive a whole clock insertion (about 2.4 ns at
slow) before its clock, and hold repair delayed the reset tree by as
much: 7.97 ns of the 8.33 ns bound were spent in trial 2. Launching
``rst_n`` at the mean clock arrival of the registers, as the ``shift``
constraints do, left only the real removal margins to repair (trial 3).

The one edge left in trial 3 was vertical, at (424.8, 871.2) to
(432.0, 878.4) um, capacity 4 and usage 5, on the five nets of the
sample buffers' write data and their repair buffers. The sample writer
drives one write-data bus into all four buffers, whose pins face the
two pin channels, and the bus reaches them only along the east edge of
the buffer column, since Metal2 and Metal4 do not cross an SRAM. The
column's east edge stood at 430.56 um, 5.76 um into that 7.2 um gcell,
which so kept four vertical tracks beside the bus.

Trial 4 tried to shorten the bus instead, with a region that held the
sample writer between the buffer pairs. The router's region kept all
other cells out of it: the writer took its east part, the west part
stayed empty, and the bus was then routed round the west end of the
upper channel, through the die margin, where ten edges overflowed.
Trial 5 dropped the region and set the west core margin to 15.36 um,
1.44 um more than 1.0's, so that the column's east edge lies on the
router's grid at 432.00 um and the gcell beside it keeps its full
capacity. The main route then ended without overflow after three
iterations, and the incremental route after repair left none. The
placer put the writer between the pairs by itself.

.. figure:: 021_congestion_first.png

   First global route of 2.0 (trial 1): demand over adjusted capacity,
   one overflowing edge boxed in the register file

Clock tree
==========

Trial 5 went through the whole flow and a whole sign-off without
committed views (``build/signoff/bintan_compact_try1``): every check
passed but ``rebuilt`` and ``record``, with setup +0.598 ns, hold
+0.060 ns, clock skew 0.414 ns and port skew 0.335 ns (1.0: +0.816,
+0.072, 0.226 and 0.148 ns). The worst setup path was the read of
``u_sbuf1`` into its capture flops, whose SRAM clock arrived 0.5 ns after
theirs, and the latest registers were the sample writer's, 0.335 ns
after the mean.

The tree builder groups cells by distance. One tree net
(``clknet_14_53__f_clk``) ran from a buffer inside the upper pin channel
to a leaf buffer in the gap between the pairs; the route leaves the
channel at its mouth and comes back along the SRAM, 1,136 um against at
most 700 um for any other tree net, and its leaf drove the writer's
flops. Of all tree nets, four had a driver across an SRAM from a
buffer they drive (1.0's tree had three such nets). The stage script
``compact/flow/cts.tcl`` runs the flow's tree stage and then moves each
such buffer to the nearest driver of the same level, whose wire to it
crosses no SRAM, and repairs timing again. Two leaf buffers moved 36
and 117 um, and buffers of levels 10 and 12 moved to drivers 704 and
450 um away on their side of the SRAMs. The flow's setup slack after
routing rose from +0.67 to +0.85 ns. With the moves limited to the
tree's buffer distance of 150 um, only the two leaves moved and the
slack stayed at +0.66 ns, so the rule stands without the limit.

The final global route of this layout ended without overflow after the
main iterations and after the incremental route.

.. figure:: 021_congestion_final.png

   Global route of the layout signed off in run 022: no overflow

Outcome
=======

The layout of trial 5 with the moved tree buffers went to the sign-off
of run 022. The die is 1,880,502 um2, 18.4% less than 1.0's, within the
goal of 1,900,000 um2 at the first outline tried, so no other outline
was needed.
