.. ----------------------------------------------------------------------
.. 045_mbist_layout_2_4.rst
.. Release 2.4 synthesized and laid out with its regions
.. ----------------------------------------------------------------------

=======================================================
Run 045: Release 2.4 Laid Out with the Memory Self-Test
=======================================================

Release 2.4 takes 2.3's sources with ``mbist/07_mbist.patch`` through
2.3's synthesis script and 2.3's stage scripts, with 2.4's own global
placement and tree stages (``make mbist-all``, build folder
``build/bintan_mbist``, 4 threads). The trials of this record ran on
work copies of 2.4's placement stage in build folders of their own, from
the same synthesized netlist and island stage; each trial's settings are
given below. The committed plan is trial 9, rebuilt in
``build/bintan_mbist`` from commit ``bc69b0b`` with the same figures,
and then with 2.4's scripted ECO stage from commit ``713c993`` (run
046).

Synthesis
=========

The netlist has 40,963 cells against 2.3's 39,263 in the same count by
module (``synth/cells_by_module.rpt``), and 6,940 flops against 6,427.
The sequencer has 271 cells and 108 flops, the four buffer collars 69 to
74 cells and the two bank collars 121, with 15 flops each. The crossings,
AHB registers and sample writer grow by 429 cells and 300 flops, and the
top level by 294 cells. The 513 new flops compare with the 499 of the
specification's list.
The synthesized area rose by 36,609 um2, 2.0 points of the core, before
the scan swap. The path with the least slack at synthesis met the
8.333 ns period with 0.09 ns to spare.

Global placement trials
=======================

Every trial was judged at global route, after the incremental route, on
the congestion map, the paths and the placement by unit. Overflow is in
gcell edges over the derated capacity (adjustment 0.3). Setup slack is
the flow's at global route, slow corner.

=====  =====================================================  ========  ==========
Trial  Plan                                                   Overflow  Setup (ns)
=====  =====================================================  ========  ==========
1      register file in a region at density 0.68 a pipe band  56        +0.38
       of 220 um east of the buffer column; sequencer fenced
       in a band of 120 um beside the column
2      pipe band 300 um, density 0.72; sequencer in a box of  11        +0.62
       60 x 250 um; reset root at the centre of its loads
3      buffer collars fenced with the sequencer beside the    188       -0.02
       column, bank collars beside their banks
4      collars left to the placer; density 0.68               2         +0.70
5      sequencer left to the placer                           3         +0.49
6      sequencer north of the register file, east of the      1         +0.08
       upper mouth
7      two-level tree of the core reset                       2         +0.62
8      pin channels at 40% density in global placement        4         +0.38
9      pin channels at 55% density (committed plan)           2         +0.67
10     trial 9 with the die margin's capacity cut to 0.4      167       +0.64
=====  =====================================================  ========  ==========

Trial 1 kept the register file out of the upper mouth, but its band of
220 um and the sequencer's fence left the despreader pipes too little
room between the buffers and the region: pipe 0 filled the lower pin
channel, and 56 edges overflowed at its mouth (``045_congestion_first.png``).
The region boxes for the banks' collars in this trial matched no cells
and stood empty. Trial 2 widened the band to 300 um. Trial 3 showed that
a region for the collars pulls the capture registers out of the
channels, with 32 or 64 wires a macro between them; left to the placer
(trial 4), each collar's comparator stands beside its capture registers
in the channel, west of the mouth, and the banks' comparators along
their pin edges, while most fail-record flops go to the status crossing
in the north-east. The sequencer's box beside the column then held pipe 0's wires
south of it, and the configuration crossing's wires to the sequencer
ran through the upper mouth. Left free (trial 5), the placer put it at
(660, 998) um, partly inside the upper mouth's box, so trial 6 gave it
a region there, east of the mouth.

The worst path of trials 1 and 6 was the core reset from ``rst_n``
through chains of up to 25 buffers that repair had grown on the reset
net. Trial 7 removed them and built the planned tree of two levels of
``sg13g2_buf_16`` (specification section 18.6); the reset's worst
recovery slack at global route rose to +1.35 ns. The two remaining edges
lay at the lower mouth, on pipe 0's clock and signal nets. Trials 8 and
9 spread each pin channel and its mouth during global placement. At 40%
the mouths were clear and four edges moved to the die margin west of
the upper buffers (``045_congestion_channels.png``); at 55% two edges
remained, in the die margin west of ``u_sbuf1``'s upper corner. Their
nets are pipe 1's and the writer's, from the gap between the buffer
pairs to the channels. Trial 10 cut the margin's capacity so that the
router would take them east of the column: 167 edges then overflowed in
the margin itself (``045_congestion_margin.png``, drawn at the derated
capacity of 0.3), so the wires have no other way of similar length, and
trial 10 was not taken further.

The committed plan is trial 9 (``045_congestion_final.png``). Its two
edges are one track over each, with free tracks, and detailed routing
ended with no violation and no antenna fault. The target of no overflow
at the derated capacity is missed by these two edges, and the miss is
listed in the release notes. The map boxes the entries of the
incremental route's congestion report; for 2.4 each entry is one edge.

Final layout
============

The figures of the final layout after the ECO stage (``make mbist-area``,
``mbist-rf-metrics``, ``mbist-check-plan-final`` and
``mbist-check-floorplan``) are given in the following table, beside 2.3's
(run 040).

=================================  ===================  ===================
Figure                             2.3 (run 040)        2.4
=================================  ===================  ===================
Starting utilization               68.21%               70.64%
Placed cells, final                49,048               51,018
Cell area, final                   836,957 um2          885,855 um2
Placed utilization, final          74.14%               76.84%
Self-test cells, final             n/a                  1,308 (18,933 um2),
                                                        sequencer and collars
Register file, cells and area      7,625, 150,980 um2   7,587, 150,641 um2
Register file, median              (767, 790) um        (1,036, 578) um
Register file, longest read net    703 um               642 um
Scan chains                        3 x 804, 5 x 803     4 x 868, 4 x 867
Farthest register from a spare     207.8 um             207.8 um
Farthest ``ID`` tie from its load  5.7 um               6.7 um
Setup, hold (flow, final)          n/a                  +0.71, +0.09 ns
=================================  ===================  ===================

The sequencer and collars take 1,308 cells and 18,933 um2 of the final
layout. With the crossings, registers and writer, and the hold and fanout
buffers of the BIST pins, the final cell area rose by 48,898 um2, 2.7
points of the core, against the specification's estimate of 2.4 points.
The register file lies inside its region (732 to 1,342 um in x, 333 to
824 um in y). The tree stage put both clock pins of every SRAM on one
leaf (``reports/4_cts_srams.rpt``). The placement stage moved the reset
synchronizer and its multiplexer to (954.3, 573.0) um and removed 1,027
buffers of the placer from the reset net, whose 6,322 sinks hang on 4
quadrant and 24 tile buffers.

The spare-plan check passed on the placed and final layouts. The floorplan
check passed with the chains within one flop, and the outline equals
2.0's and 2.3's.

What was not checked here
=========================

The whole sign-off, the own checks on the final layout and the kit's
extra DRC rules are recorded in run 046. The trials' databases were not
kept.
