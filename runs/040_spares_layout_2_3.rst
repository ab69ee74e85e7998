.. ----------------------------------------------------------------------
.. 040_spares_layout_2_3.rst
.. Release 2.3 laid out afresh with spare islands
.. ----------------------------------------------------------------------

=====================================================
Run 040: Release 2.3 Laid Out Afresh with Spare Cells
=====================================================

Release 2.3 takes 2.2's sources with the patch ``spares/06_id_tie.patch``
through a fresh synthesis with ``tools/synth_spares.tcl`` and then through
2.1's stage scripts with 2.3's settings, island stage and global placement
stage (``make spares-eco``, build folder ``build/bintan_spares``, 4
threads), on commits ``454d02a`` to ``692834b``. This record covers the
synthesis, the islands, the placement trials, the own checks and the
first whole sign-off with ``--record``, by ``signoff`` 1.6d.

Synthesis and islands
=====================

The netlist has 39,257 cells. The 16 tie cells of ``ID[15:0]`` stayed
cells, each driving one gate of the ``ID`` read; a first form of the
script that marked them through ``trace`` stopped, since the synthesis
Tcl has no such command, and the script now wraps the build command.

The island stage placed 48 islands of 25 cells each after the power
grid. A first form with a single ``sg13g2_tielo`` an island gave its net
34 loads, and timing repair buffered it (``rebuffer864`` and others on
the tie nets), which the spare-plan check failed 336 times. Each island
now has five low and one high tie cell of at most eight loads, and the
tie nets are held against repair. A second fault let two moved islands
overlap, which detailed placement refused (DPL-0033); each placed island
is now an obstacle for the next. The stage's report::

    islands                            48
    spare cells                      1200
    spare area                    16199.0 um2
    island size                     46.56 x 7.56 um
    pitch                           198.9 x 189.6 um
    ID tie cells kept                  16
    cell density without spares     55.90 %
    cell density with spares        57.14 %

Sixteen islands moved more than 20 um: eight of columns 0 and 1, whose
grid points lie on the sample buffers, into the pin channels or east of
the buffers (up to 187.2 um), and rows 0 and 5 of columns 2 to 5, off the
context banks (about 38 um).

Placement and global route
==========================

The placed design met every check of the plan at once: the chains hold
6,427 flops, three of 804 and five of 803, with the three settle flops on
chain 7 and no spare. The first global route, with every trial judged
there, left edges over the derated capacity (adjustment 0.3), all with
free tracks, at the east mouth of the pin channel between the upper
sample buffers (x 396 to 432 um, y 850 to 958 um), against 2.1's three
in the die margin.

=====  ===========================================  ========
Trial  Change                                       Overflow
=====  ===========================================  ========
1      2.3's plan as committed                      42
2      no island in the pin channels                90
3      no island at all                             33
4      routability target 0.9 in global placement   30
5      placement density 0.60                       84
=====  ===========================================  ========

Overflow is in gcell edges after the incremental route. Earlier trials of
this run ran without the router's extraction hook, so their figures do
not compare, and they are left out. The arrangement of 2.3's netlist
differs from 2.1's with or without islands: the register file's median
moved from (959, 488) to (767, 790) um, and 213 to 294 of its cells
stand in the upper pin channel, whose mouth then holds the overflow. The
islands add about nine edges there. No trial removed it, and trials 2 to
5 were not taken further. Detailed routing of trial 1 ended with no
violation and no antenna fault, so the plan went on unchanged, and the
overflow is listed as open. The congestion map of the final global route,
whole die, is ``040_congestion_final.png`` (``make spares-pictures``).

Timing at global route was +0.93 ns of setup slack, against 2.1's +0.81.

Views
=====

With 1.1's model margin of 10 ps the view check failed on 9 early
clock-to-output arcs, the worst::

    FAIL slow: ahb_hrdata[1] clock to output, min fall: model 2.340 ns, flat 2.328 ns, 12.5 ps optimistic

The path starts at the configuration crossing's ``pending`` flag. 2.3's
view script takes 25 ps at the slow and typical corners, and the check
then passed with every early clock-to-output arc 1.7 to 19.7 ps on the
safe side.

Own checks
==========

``make spares-own-checks`` passed, and every bad case failed as it
should. The scan map first stopped on the 96 spare flops, which are scan
cells off the chains, and is now checked against a copy of the netlist
without the spare cells::

    spare plan check passed (placed and final layouts)
    FAIL island spare_3_2: missing, 0 of 25 cells
    removed island failed the spare plan check, as it should
    spares_scan_shift: SCAN SHIFT PASS: 8 chains, 4180 shift cycles, lengths 804 804 804 803 803 803 803 803
    spares_reset_final: RESET STATE PASS: control outputs known for 200 cycles after release
    outline equal to spares/outline_2.2.json: 301 rows, 6 macros, 154 pins, 2 blockages, 11 settings
    abstract equal to gated_eco/views/bintan.lef in outline and 154 pins

The farthest register from a spare of each kind in the final layout lies
207.8 um away (``sg13g2_or2_1``), and the farthest ``ID`` tie cell 5.7 um
from its load. The register file has 7,625 cells and 150,980 um2, and its
longest read-port net runs 703 um to ``g_lane[1]``. The snapshot-hold
bench passed all six cases on the RTL, the synthesized and the final
netlists. ``make spares-equiv`` proved the placed netlist equivalent to
the RTL, and ``make spares-early`` passed.

Whole sign-off
==============

The whole sign-off with ``--record`` passed 30 checks at both corners in
``func`` and ``shift`` and failed the mutation check, since the pending
row of 2.3 did not exist yet::

    FAIL  mutants      1 of 2 items passed, 1141 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
    SIGNOFF FAIL bintan_spares (not signed off): 30 passed; failed: mutants; not applicable: levels, faults, record

The survivors are 6, 17, 20, 28 and 31, 2.2's draw less 7, all in units
that 2.3 leaves byte-identical to 2.2's and none changing an output. The
pending row was added and the whole sign-off ran again as run 041.

What was not checked
====================

The kit's extra DRC rules and density rules were not run here.
