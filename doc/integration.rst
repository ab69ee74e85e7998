.. ----------------------------------------------------------------------
.. integration.rst
.. Notes for the chip integration of bintan
.. ----------------------------------------------------------------------

=================
Integration Notes
=================

The block ``bintan`` is delivered as one hardened macro of
1,792.32 x 1,285.20 um in IHP SG13G2. It runs on the core clock ``clk``
(120 MHz) and the fabric clock ``hclk`` (50 MHz), which are asynchronous
to each other, and it has two sign-off modes, ``func`` and ``shift``.
Ports, registers and reset behaviour in full are given in the Interface
document.

Release 1.1 is an ECO of the 1.0 layout that keeps its outline, pins
and placement (section 8), so a chip that has integrated 1.0 takes 1.1
with the same floorplan. Release 2.0 is the function of 1.1 in a smaller
outline of 1,620.48 x 1,160.46 um, for the concentrator's cost-reduced
spin (section 10), and release 2.1 is 2.0 with clock gating, a drop-in
in 2.0's outline and pins (section 11). Release 2.2 is an ECO of 2.1
that fixes errata 3 and 4 (section 12), and release 2.3 is the function
of 2.2 laid out afresh in the same outline on a base with spare cells
(section 13). Release 2.4 adds a self-test of the SRAMs to 2.3
(section 14), release 2.5 is 2.4 with errata 5 to 9 fixed, laid out
afresh in the same outline (section 15), and release 2.6 is 2.5 with
erratum 10 fixed, laid out afresh in the same outline (section 16).
Sections 1 to 7 describe the views of 1.0 where they name ``views/`` and
``make handoff``. Section 8 gives what changed for 1.1, section 9 the
errata of 1.0, of which errata 3 and 4 hold up to 2.1, sections 10 to 14
what differs in 2.0 to 2.4, section 15 errata 5 to 9 and what differs in
2.5, and section 16 erratum 10 and what differs in 2.6.

1. Hand-off Views
=================

``make handoff`` builds every view from the final layout into
``build/handoff/``, together with a manifest that gives the SHA-256 of
each file. The abstract and the three Liberty views are also committed
in ``views/``, so that the chip can be assembled without running the
flow. The views are listed in the following table.

===============  ==============================================================
View             Contents
===============  ==============================================================
Layout           GDSII of the routed block, with the cells and SRAMs merged
Abstract         LEF macro with the signal pins, the supply straps and the
                 obstructions
Timing models    Liberty at slow (1.08 V, 125 C), typical (1.20 V, 25 C) and
                 fast (1.32 V, -40 C)
Netlist          Verilog, once without and once with supply pins
Parasitics       SPEF at the three corners
Constraints      Plain SDC of ``func`` and ``shift`` at each corner, with
                 figures in place of procedures and no inner pins
Placed design    DEF of the routed block
Timing reports   Setup and hold of every mode and corner
Sign-off report  Verdict and figures of the sign-off of the same layout
Manifest         SHA-256 of every file above
===============  ==============================================================

1.1 Abstract
------------

The size of the abstract is the die. Its obstructions cover the die on
Metal1 to TopMetal1 less the pin shapes, which are cut out, so that the
signal pins at the die edge and the ``VDD`` and ``VSS`` straps on
TopMetal1 stay open to the chip's router. The abstract holds nothing
above TopMetal1. ``make check-abstract`` holds it to the routed DEF: the
size, the edge and layer of every signal pin (section 2), the supply
pins against the straps, and the obstructions.

1.2 Timing reports
------------------

``make timing`` writes one report for each mode and corner from the
hand-off files themselves, the netlist, the SPEF of the corner and the
plain SDC of the mode and corner (section 4.4), in one timing session
each, so that no corner takes the delays of another. A report gives the
worst slack, the total negative slack and the failing endpoints of every
path group for setup and hold, the worst endpoints and the worst path of
each group, the worst slew, capacitance and fanout against their limits,
and the skew and insertion delay of each clock. ``timing/excerpt.rst``
sums up the six reports for a run record.

The kit's extraction rules are nominal. The SPEF of the typical corner
is that extraction, and those of the slow and fast corners have every
capacitance scaled by 1.12 and 0.88, the maximum and minimum RC that the
sign-off takes. The Liberty views are written from the same files. The
reports agree with the sign-off within 14 ps at the typical and fast
corners, and are up to 117 ps more pessimistic on setup at the slow
corner, because the sign-off extracts the wires with its own via
resistances (run 015).

2. Pins
=======

The sample stream enters on the west edge, between the two pairs of
sample buffers, and the symbol stream leaves on the east edge. The
AHB-Lite port with ``hclk`` and ``hresetn`` is on the north edge, and
``clk``, ``rst_n``, the test pins and the scan ports are on the south
edge. Signal pins are on Metal3 on the west and east edges and on Metal2
on the north and south edges, at the die boundary.

The pins of the routed layout are given in the following table,
generated from the routed DEF. A bus takes one row, with the position of
bit 0 first and that of its highest bit last, and the pitch where its
bits are evenly spaced. Positions are pin centres from the lower left
corner of the die: y on the west and east edges, x on the north and south
edges.

.. include:: bintan_pins.inc

3. Clocks
=========

``clk`` and ``hclk`` are asynchronous. Every crossing between them passes
a two-stage synchronizer or a word held stable under a four-phase
handshake, so the chip needs no phase relation between the two. Each
clock enters at one pin and drives its own tree. The six SRAMs hang on
leaves of the ``clk`` tree.

3.1 Insertion delay
-------------------

The insertion delay from each clock pin to the clock pins of the
edge-triggered registers it drives, macros aside, is given in the
following table at every corner. The figures come from the routed
netlist with its extracted parasitics, one corner a session, with the
clock pin driven by an ``sg13g2_buf_4`` as in the functional constraints
and without derating. The mean is the reference of the port budgets
(section 4). The Liberty columns give the minimum and maximum clock tree
path of the timing views at the same clock slew, which is what the
chip's timer reads.

The figures of this section and of section 4.3 come from the final
layout, of commit ``723a65f`` (run 014).

.. include:: bintan_clocks.inc

The Liberty's clock tree path lies 10 to 46 ps below the flat figures,
the most at the slow corner.

4. Port Budgets
===============

4.1 Budgets
-----------

The input and output delays of the functional mode are given in the
following table. Every minimum delay is 0 ns. The stream budgets assume
that the neighbours register their side of each interface.

=======================================  =====  ==========  ===========
Ports                                    Clock  Input (ns)  Output (ns)
=======================================  =====  ==========  ===========
Sample stream inputs                     clk    3.3
``s_axis_tready``                        clk                4.2
``m_sym_ready``                          clk    4.2
Symbol stream outputs                    clk                4.2
AHB-Lite inputs and ``hresetn``          hclk   9.0
AHB-Lite outputs                         hclk               9.0
``scan_en``, ``test_mode``, ``scan_in``  clk    4.2
``scan_out``                             clk                4.2
=======================================  =====  ==========  ===========

``rst_n`` is asynchronous. Its wire from the pin to the reset
synchronizer is bounded to one ``clk`` period (8.333 ns) and it has no
hold check. In ``shift`` every port has 20 ns in each direction.

4.2 Reference of the budgets
----------------------------

The budgets count from the mean clock arrival at the block's registers,
not from the clock pin. The constraints give each port delay against the
clock pin of the register whose arrival is nearest the mean of its clock,
at every corner. An input delay of 3.3 ns therefore means that the data
arrive at the pin at most 3.3 ns after the clock edge reaches the average
register of the block, which is the edge at the ``clk`` pin plus the mean
insertion delay of section 3.1. An output delay of 4.2 ns means that the
outputs are valid 4.2 ns before the next edge at the same point.

A chip whose clock tree delivers the edge to the block's clock pin early
by the block's insertion delay, as a tree builder does from the Liberty's
clock tree path, clocks its own registers at the same time as the
block's average register, and then sees the budgets exactly as written.
The plain SDC of the hand-off gives the same budgets against the clock
pins, moved by the arrival at the reference register at each corner, so
the chip's timer needs no sourced procedure and no inner pin.

4.3 Liberty against flat timing
-------------------------------

The timing views are compared with flat timing of the routed netlist in
the following table, for a few ports of each interface at the slow and
fast corners, one corner a session (``make doc-tables``). Setup and hold
are requirements at the pin and clock to output is the arrival at the
pin, each counted from the clock edge at the clock pin, in ns. The
Liberty figures are read from the tables at the clock and data slews and
at the output loads of the functional constraints. The flat figures are
given once without clock uncertainty or derating and once with the
margins of the functional constraints (setup uncertainty 250 ps on
``clk`` and 600 ps on ``hclk``, hold uncertainty 50 ps, 5% derating).

.. include:: bintan_port_timing.inc

The setup and hold arcs of the Liberty views carry the block's 5%
derating but no clock uncertainty. With the uncertainty taken off the
flat figures with margins, the setup arcs are 13 to 40 ps larger and the
hold arcs 15 to 45 ps smaller, so the chip's hold margin at these inputs
must cover 45 ps. The clock-to-output arcs carry no derating, and the
chip's own derating applies to them as to any cell. The maximum arcs are
17 to 53 ps below the flat figures without margins, so the chip's setup
margin at these outputs must cover 53 ps. The minimum arcs are 18 to
54 ps below them, which is on the safe side for hold. The scan inputs
keep setup and hold arcs in ``func``, because the scan data pins of the
flops are timed whatever ``scan_en`` holds.

4.4 Plain constraints
---------------------

The plain SDC is written for each mode at each corner
(``bintan_func_slow.sdc`` and so on), because the insertion delay that
moves the budgets differs widely between the corners (section 3.1). Each
file holds the sign-off constraints of its mode with every variable and
procedure turned into a figure, the exceptions with their comments, and
propagated clocks. Every port delay counts from the clock pin and is
derived from the budget as given in the following table.

========  ===================================  ===================================
Delay     ``-max``                             ``-min``
========  ===================================  ===================================
Input     budget plus the late arrival         budget plus the early arrival
Output    budget less the late arrival         budget less the early arrival
========  ===================================  ===================================

The arrival is that of the rising clock edge at the reference register of
section 4.2, early or late with the 5% derating of the constraints, and
each file names the register and gives both arrivals in its header.
Every figure is rounded outwards to 1 ps. With the netlist and the SPEF
of the corner, every port path then has the slack that it has under the
sign-off constraints, to within 1 ps. Read at another corner, a file
would misplace every budget by the difference of the insertion delays,
so the chip's timer must read the file of the corner that it analyses.
``make check-sdc`` reads every file in a bare timing session with the
kit's Liberty and the netlist, and fails on any command outside SDC 2.1
and on any object that matches nothing.

5. Resets
=========

The two resets are independent and may be asserted and released in
either order. ``rst_n`` is asserted asynchronously and released through
a two-stage synchronizer on ``clk``. ``hresetn`` resets the AHB-Lite
slave directly and must be released synchronously to ``hclk``, within the
9 ns input budget. Both clocks must run while a reset is released.
``hclk`` is the fabric clock, 50 MHz, and no slower than 33.3 MHz
(period at most 30 ns): at a longer period a core reset can let the
status snapshot reload while ``hclk`` captures it (specification section
16.4). On 1.0 to 2.1, whose status snapshot a core reset clears,
erratum 3 makes the status registers unreliable after a core reset at
any rate.

Whichever reset is released last, the core ends with the register
values, because the fabric side sends a full configuration snapshot
after its own release and again when it sees the core leave reset. Until
the first snapshot arrives every channel is disabled. The effect of each
reset alone is given in the following table.

=================  ===========================================================
Event              Effect
=================  ===========================================================
``rst_n`` low      The core stops at once: ``s_axis_tready`` and
                   ``m_sym_valid`` go low, the output FIFO is emptied and the
                   queues, counters and context-valid flags clear. The
                   AHB-Lite slave keeps answering, the configuration
                   registers keep their values and ``STATUS.core_ready``
                   reads 0.
``rst_n`` high     ``s_axis_tready`` rises after the third ``clk`` edge that
                   follows the release (Interface document, section 1.1).
                   The first 32 beats are abort beats for channels 0 to 31,
                   and the core takes the next configuration snapshot.
``hresetn`` low    The registers return to their reset values. The core
                   keeps running on its last configuration.
``hresetn`` high   A transfer in the first cycle is served, and a snapshot of
                   the reset values disables every channel in the core, with
                   abort beats for the channels in a frame.
=================  ===========================================================

6. Scan
=======

Every flop is a scan flop, in eight chains from ``scan_in[n]`` to
``scan_out[n]``. Every chain starts and ends on ``clk``, and the scan
ports are timed to ``clk``. The flops of ``hclk`` form one segment in the
middle of the last chain, entered and left through a lockup latch
(``sg13g2_dllrq_1``, open while its launching clock is low), so that the
next flop captures half a period later at the least. The chains of the
routed layout are given in the following table, generated from the
listing of the scan stitch.

.. include:: bintan_scan.inc

In shift the chip must hold ``test_mode`` and ``scan_en`` at 1 and
``rst_n`` and ``hresetn`` high, and pulse ``clk`` and ``hclk`` from the
tester with a period of 50 ns, best from one source. ``test_mode`` makes
the reset synchronizer pass ``rst_n`` through, and ``scan_en``, the test
enable of the 40 clock gates of the register file, holds them open.
``scan_en`` has its own buffer tree inside the block. In function both
test pins must be held at 0.

7. Supplies and Layers
======================

7.1 Supply straps
-----------------

The supply pins ``VDD`` and ``VSS`` are the block's vertical TopMetal1
straps, 5 um wide on a 75 um pitch for each net, the two nets 37.5 um
apart (pin table, section 2). The chip must run its own TopMetal2 straps
horizontally across the block and drop vias onto every TopMetal1 strap
of the same net where they cross. The block's drop was analysed with
the chip's straps taken as 10 um wide on a 150 um pitch for each net,
``VDD`` at y = 40 + 150k um and ``VSS`` at y = 115 + 150k um from the
block's lower edge, fed at every crossing. A chip grid that is coarser
than this must be analysed again with the block.

7.2 Drop
--------

The static drop limit is 3% of the supply on each rail, shared by the
block and the chip because the drops add. The block's own static drop
from the crossings was 0.138% (1.66 mV) in the sign-off of run 014,
which leaves 2.862% of the supply for the chip's grid from its supply to
the crossings.

7.3 Layers
----------

Signals use Metal1 to Metal5, with pins on Metal2 and Metal3. The grid
uses Metal1 for the cell rails, Metal5 and TopMetal1 for straps, and no
signal is routed above Metal5. TopMetal2 is free for the chip over the
whole block.

8. Release 1.1
==============

8.1 Views
---------

``make eco-handoff`` builds the views of 1.1 from the ECO's final layout
into ``build/handoff_eco/``, with the same manifest, and the abstract and
Liberty views are committed in ``eco/views/``. What changed in each view
is given in the following table.

===============  ==============================================================
View             Change in 1.1
===============  ==============================================================
Layout           new cells of the frequency loop, routed among 1.0's cells,
                 which keep their places
Abstract         none: equal to 1.0's ``views/bintan.lef`` but for its banner
Timing models    written from the sign-off's own extraction of each corner,
                 with a 10 ps model margin (section 8.2)
Netlist          the patched logic, new scan flops in the chains
Parasitics       the sign-off's own extraction of each corner, in place of
                 a scaled nominal extraction
Constraints      written from the 1.1 netlist and its parasitics, so the
                 port delays follow the 1.1 insertion delays
Placed design    DEF of the ECO layout
===============  ==============================================================

8.2 Timing models
-----------------

The Liberty views and SPEF files of 1.1 are written from the sign-off's
own extraction of each corner, the parasitics with which the sign-off
times the block. The chip's timer drives the model's clock pin as a
lumped load and so places the block's clock up to 6.5 ps later than
flat timing does. Every setup and hold arc and every late clock-to-output
arc is therefore 10 ps larger than the model as written, and every early
clock-to-output arc 10 ps smaller. The setup arc of ``rst_n`` is raised by
the largest clock insertion delay at the late derate, because its bound
leaves the clock latency out while a Liberty check counts from the clock
pin. Each model is compared port by port with flat timing of the netlist
on the sign-off's parasitics at every corner, with the drivers, loads,
derates and uncertainty of the functional constraints on both sides
(``make eco-views-check``), and the check fails on any arc tighter than
flat timing. It was seen to fail on 1.0's fast view (278 arcs).

9. Errata of Release 1.0
========================

9.1 Erratum 1: frequency loop gain
----------------------------------

Release 1.0 loses frames at high amplitude inside the specified range
(9.0% of 100-byte frames at full scale, run 013), because its loop gain
grows with the square of the amplitude. With ``FREQ_GAIN`` set to 11 in
the ``LOOP`` register (0x000F040B) it loses no frame from amplitude 40 to
127 within 60 kHz of either sign, 400 frames at each of 13 offsets and
15 amplitudes (run 017). The weak end pays for it, as the following
table shows for ``FREQ_GAIN`` of 12 and 11: frames lost of 3,600 within
40 kHz, the median settled error in kHz and the median pull-in from
40 kHz to within 5 kHz in visits. The losses and settled errors at 12
are those of run 013, on the same frames, and the pull-in at 12 comes
from a run of the same method at 40 kHz of either sign (run 017).

=========  ========  ========  ===========  ===========  ===========  ===========
Amplitude  Lost, 12  Lost, 11  Settled, 12  Settled, 11  Pull-in, 12  Pull-in, 11
=========  ========  ========  ===========  ===========  ===========  ===========
34         1,727     1,798     0.4          0.3          12           24
37         12        11        0.3          0.2          10           21
40         0         0         0.3          0.2          9            18
=========  ========  ========  ===========  ===========  ===========  ===========

At amplitude 50 the pull-in takes 11 visits in place of 5. The erratum
leaves the settled error of 33 to 35 kHz with the samples a quarter chip
from the chip boundary, which loses no frame. Release 1.1
(``ID`` 0x42530101) fixes both, and its ``FREQ_GAIN`` has another meaning
(Interface document, section 2).

9.2 Erratum 2: timing views
---------------------------

The Liberty views and SPEF files of 1.0 were written from the layout
tool's own extraction, which took the flow's estimate of 2 ohm a via cut
where the technology gives 20 ohm, and so a fifth of the net resistance
that the sign-off extracts. The clock trees came out about 45 ps early
at the slow and fast corners, which makes hold and clock-to-output arcs
optimistic. Against flat timing on the sign-off's parasitics, the 1.0
arcs are optimistic by the amounts in the following table, in ps (run
017).

====================  ===============================  =====  =======  ====
Arc                   Ports                            Slow   Typical  Fast
====================  ===============================  =====  =======  ====
Hold                  ``scan_in``                      52     57       58
Hold                  sample and symbol stream inputs  39     40       41
Hold                  AHB-Lite inputs, ``hresetn``     19     19       20
Clock to output, max  ``scan_out``                     63     66       73
Clock to output, max  stream outputs                   25     37       43
Clock to output, max  ``ahb_hrdata``                   21     24       26
Clock to output, min  ``ahb_hrdata[15]``, ``[20]``     4      0        0
Setup                 ``rst_n``                        2,297  1,413    933
====================  ===============================  =====  =======  ====

A chip that times with the 1.0 views must add 60 ps of hold margin at
every input of the block, 75 ps of setup margin on every path from an
output, 5 ps of hold margin on paths from ``ahb_hrdata`` at the slow
corner, and a ``rst_n`` bound tightened by 2.3 ns at slow, 1.5 ns at
typical and 1.0 ns at fast. Flat timing with the 1.0 netlist and SPEF
files is optimistic by the same amounts. The 45 and 53 ps of section 4.3
measured mostly the delay of the driving cell at the clock pin (about
50 ps at slow and 21 ps at fast), which the chip adds itself, and not
this error. The plain SDC of 1.0 shares the fault: its port delays were
moved by insertion delays taken on the same extraction, about 44 ps low
at slow and 50 ps low at fast for ``clk``.

9.3 Erratum 3: status registers after a core reset
---------------------------------------------------

The reset table of the Interface document says that with ``rst_n``
asserted alone the status registers hold the last snapshot. In every
release, 1.0 to 2.1, they can instead read zero: the core reset clears
the snapshot on the ``clk`` side, and a capture whose request has
already reached the first stage of its ``hclk`` synchronizer still
follows, about two ``hclk`` cycles later, with the cleared values. With
core resets placed 1 to 47 ns ahead of a capture edge, 18 of 24 left
``WINDOWS`` at zero on the RTL of 1.0, 1.1 (and so 2.0) and 2.1 (run
030). Firmware that needs the counts across a core reset reads the
status registers before it asserts ``rst_n``, and does not rely on them
from then until ``core_ready`` reads 1 again and a new snapshot has
been captured.

9.4 Erratum 4: core configuration after a bus reset
---------------------------------------------------

The reset table of the Interface document says that with ``hresetn``
asserted alone the core keeps running on its last configuration until
the next snapshot. In every release, 1.0 to 2.1, a bus reset that falls
while a configuration snapshot is in flight, between the ``clk``
synchronizer's first sample of the request and the capture about two
``clk`` cycles later, sets the snapshot to the reset configuration
before it is captured, so the core runs with all channels disabled until
the bus reset is released and the registers are written again. With bus
resets placed across the window after a write of ``CH_ENABLE``, 7 of 36
landed in it and each left the core on its reset configuration, on the
RTL of 1.0, 1.1 (and so 2.0) and 2.1 (run 031). Firmware that asserts
``hresetn`` alone waits until ``config_busy`` reads 0 after its last
configuration write.

10. Release 2.0
===============

Release 2.0 is the RTL of 1.1 (``ID`` 0x42530101) synthesized and laid
out afresh in the compact outline; its function, registers, resets,
clocks, modes, port budgets and scan protocol are those of 1.1, as given
in sections 3 to 6. ``make compact-handoff`` builds its views into
``build/handoff_compact/`` with the same manifest, and the abstract and
Liberty views are committed in ``compact/views/``.

10.1 Outline and pins
---------------------

The die is 1,620.48 x 1,160.46 um (1,880,502 um2), against
1,792.32 x 1,285.20 um for 1.0 and 1.1. Every pin keeps its name, edge,
layer and order, and the groups are spread over the new edges by the
rules of section 2: the sample stream between the two pairs of sample
buffers on the west edge, the symbol stream over the middle half of the
east edge, the AHB-Lite port with ``hclk`` and ``hresetn`` on the north
edge and the clock, reset, test and scan pins on the south edge, both
east of the context banks. The pins of 2.0's routed layout are given in
the following table, generated from its DEF as the table of section 2.

.. include:: bintan_compact_pins.inc

The supply pins are 21 TopMetal1 straps of each net, 5 um wide on a
75 um pitch as in 1.0, at the x positions of the table. The chip's
TopMetal2 straps are taken as in section 7.1, on 2.0's outline.

10.2 What differs from 1.1
--------------------------

What the chip owner meets differently in 2.0 is given in the following
table.

===============  ==============================================================
Item             2.0 against 1.1
===============  ==============================================================
Outline          1,620.48 x 1,160.46 um, 18.4% less die; new abstract
Pins             same names, edges, layers and order; new positions
                 (section 10.1); AHB-Lite pins on about 3.8 um in place of
                 5.8 um
Supply straps    21 straps of each net in place of 23 of ``VDD`` and 24 of
                 ``VSS``, same width and pitch
Clock            mean insertion delay of ``clk`` 2.424, 1.507 and 1.005 ns at
                 slow, typical and fast (1.1: 2.582, 1.608, 1.076); ``hclk``
                 0.682, 0.436 and 0.302 ns (1.1: 0.672, 0.430, 0.297)
Timing models    written as 1.1's (section 8.2), from 2.0's sign-off
                 extraction, with the 10 ps margin, and checked against flat
                 timing (1,665 arcs, none tighter)
Constraints      the plain SDC of each mode and corner is written from 2.0's
                 netlist and parasitics, so its port delays follow 2.0's
                 insertion delays
Scan chains      eight chains of 803 flops, stitched afresh by location: the
                 order of the flops in each chain differs from 1.1's, and the
                 ``hclk`` segment stays in the middle of chain 7
Drop             0.192% (2.30 mV) static drop of the block, against 0.138%;
                 2.808% of the supply is left for the chip's grid
Power            48.1 mW on the workload run, against 48.5 mW
===============  ==============================================================

The scan chains of 2.0's routed layout are given in the following table.

.. include:: bintan_compact_scan.inc

10.3 Errata
-----------

2.0 has the function of 1.1 and shares its errata status: errata 1
and 2 of section 9 do not apply, and errata 3 and 4 do. Erratum 1 is fixed
by 1.1's frequency loop, which 2.0 carries unchanged, and 2.0's views
are written from the sign-off's own extraction as 1.1's are, so erratum
2 does not apply.
The open items of 1.1 that concern its function (release notes) hold
for 2.0 as well.

11. Release 2.1
===============

Release 2.1 is release 2.0 with clock gating by register group, for the
same cost-reduced spin. It is a drop-in for 2.0: the same function
(``ID`` 0x42530101), registers, resets, clocks, modes, port budgets and
scan protocol as 1.1 and 2.0, and the same die, pins and supply straps
as 2.0, so the chip's floorplan does not change. It takes 22.9 mW on the
workload run against 48.1 mW for 2.0 (run 026). ``make gated-handoff``
builds its views into ``build/handoff_gated/`` with the same manifest,
and the abstract and Liberty views are committed in ``gated/views/``.

11.1 Drop-in for 2.0
--------------------

2.1's abstract has 2.0's outline, 1,620.48 x 1,160.46 um, and every pin
with 2.0's name, direction, use, layer and shapes, which ``make
gated-check-abstract`` holds against 2.0's committed abstract. The pin
table of section 10.1 therefore holds for 2.1, and ``make
gated-doc-tables`` writes the same table from 2.1's routed DEF
(``bintan_gated_pins.inc``). Each pin's antenna figures follow the
block's own routing, so they differ from 2.0's on 109 of the 154 pins,
and the chip's antenna check must read 2.1's abstract.

11.2 Power
----------

The power of 2.1 on the workload run at the typical corner in ``func``,
by kind, is given in the following table beside 2.0's (runs 022 and
026). The clock network counts the clock gates and every clock buffer.

=======================  ========  ========
Kind (mW)                2.0       2.1
=======================  ========  ========
Flops                    26.08     7.73
Clock network            11.29     6.35
Combinational logic      5.63      4.54
SRAMs                    5.12      4.29
Total                    48.12     22.91
=======================  ========  ========

The split by kind and by unit is in the specification, section 15.

11.3 What differs from 2.0
--------------------------

What the chip owner meets differently in 2.1 is given in the following
table.

===============  ==============================================================
Item             2.1 against 2.0
===============  ==============================================================
Outline, pins    unchanged; antenna figures of the pins follow 2.1's routing
Supply straps    unchanged
Clock            217 clock gates (``sg13g2_slgcp_1``) with 6,276 of the 6,423
                 registers behind them, every gate open in ``shift``
                 through ``scan_en``; mean insertion delay of ``clk``
                 2.379, 1.499 and 1.013 ns at slow, typical and fast (2.0:
                 2.424, 1.507, 1.005); ``hclk`` 1.160, 0.736 and 0.499 ns
                 (2.0: 0.682, 0.436, 0.302), since the bus registers now
                 stand behind gates and the tree balances them
Timing models    written as 2.0's, from 2.1's sign-off extraction, with the
                 10 ps margin, and checked against flat timing (1,665 arcs,
                 none tighter)
Constraints      the plain SDC of each mode and corner is written from 2.1's
                 netlist and parasitics, so its port delays follow 2.1's
                 insertion delays
Scan chains      seven chains of 803 flops and one of 802, stitched afresh
                 by location; the ``hclk`` segment stays in the middle of
                 chain 7
Drop             0.096% (1.15 mV) static drop of the block, against 0.192%
Power            22.9 mW on the workload run, against 48.1 mW
===============  ==============================================================

The scan chains of 2.1's routed layout are given in the following table.

.. include:: bintan_gated_scan.inc

11.4 Errata
-----------

2.1 has the function of 1.1 and 2.0 and shares their errata status:
errata 1 and 2 of section 9 do not apply, errata 3 and 4 do, and the open
items of 1.1 that concern its function (release notes) hold for 2.1 as
well.

12. Release 2.2
===============

Release 2.2 is release 2.1 with errata 3 and 4 fixed, as an ECO of 2.1's
routed layout, for the same cost-reduced spin. It is a drop-in for 2.0
and 2.1: the same registers, clocks, modes, port budgets, scan protocol,
die, pins and supply straps, with ``ID`` 0x42530102. ``make
gated-eco-handoff`` builds its views into ``build/handoff_gated_eco/``
with the same manifest, and the abstract and Liberty views are committed
in ``gated_eco/views/``.

12.1 Drop-in for 2.0 and 2.1
----------------------------

2.2's abstract has the outline of 2.0 and 2.1, 1,620.48 x 1,160.46 um,
and every pin with their name, direction, use, layer and shapes, which
``make gated-eco-check-abstract`` holds against both committed
abstracts. The pin table of section 10.1 and the scan chains of section
11.3 hold for 2.2 unchanged, since the ECO moved no cell and no pin.

12.2 Resets
-----------

Each reset is asserted for at least two cycles of its own clock: 16.7 ns
for ``rst_n`` and 40 ns for ``hresetn``. With these widths a reset of
one side alone never changes a snapshot that the other side may still
capture (specification section 16.4). After a core reset the block
raises its first status request at the fifth ``clk`` edge after its reset
synchronizer's release, two edges later than 2.1, so the first status
update after a core reset comes about 17 ns later. This holds the status
handshake in step when a reset of minimum width ends before the
acknowledge of a request that ``hclk`` sampled just before it; 2.2's
first release commit ``13d2b40`` lacked it and could slip by one phase
(specification section 16.4). The errata status of each release is given
in the following table.

==========  ========  ========  ========  ========
Release     Erratum   Erratum   Erratum   Erratum
            1         2         3         4
==========  ========  ========  ========  ========
1.0         open      open      open      open
1.1         fixed     fixed     open      open
2.0, 2.1    fixed     fixed     open      open
2.2         fixed     fixed     fixed     fixed
==========  ========  ========  ========  ========

Firmware tells the release by the low byte of ``ID``. On 2.2 it may drop
the workarounds of errata 3 and 4: it need not read the status registers
before a core reset to keep their counts, and it need not wait for
``config_busy`` to read 0 before it asserts ``hresetn`` alone. It keeps
those workarounds where ``ID`` reads 0x42530100 or 0x42530101.

12.3 What differs from 2.1
--------------------------

What the chip owner meets differently in 2.2 is given in the following
table.

===============  ==============================================================
Item             2.2 against 2.1
===============  ==============================================================
Outline, pins    unchanged, and the antenna figures of the pins too
Placement        every cell of 2.1 in its place; 77 cells added in free
                 sites, two reset buffers removed
Clock            unchanged tree and clock gates; one tree leaf gains the
                 three flops of the status request's settle chain
Function         ``ID`` 0x42530102; snapshots held through a reset of
                 either side (errata 3 and 4 fixed); first status
                 request after a core reset two ``clk`` edges later
Timing models    written as 2.1's, from 2.2's sign-off extraction, and
                 checked against flat timing
Power            22.9 mW on the workload run, as 2.1 (run 037)
===============  ==============================================================

13. Release 2.3
===============

Release 2.3 is the function of 2.2 (``ID`` 0x42530102) on a base with
spare cells, synthesized and laid out afresh in 2.0's outline for the
same cost-reduced spin, so that a later fix or a new ``ID`` needs new
metal and via masks only. It is a drop-in for 2.0 to 2.2: the same
registers, resets, clocks, modes, port budgets and scan protocol as
2.2, and the same die, pins, pin order, macro places and supply straps.
``make spares-handoff`` builds its views into ``build/handoff_spares/``
with the same manifest, and the abstract and Liberty views go to
``spares/views/``.

13.1 Drop-in for 2.0 to 2.2
---------------------------

2.3's abstract has the outline of 2.0 to 2.2, 1,620.48 x 1,160.46 um,
and every pin with their name, direction, use, layer and shapes, which
``make spares-check-abstract`` holds against the committed abstracts of
2.2, 2.1 and 2.0. The pin table of section 10.1 therefore holds for 2.3,
and the macros and supply straps stand where they do in 2.0 to 2.2.
Each pin's antenna figures follow the block's own routing, which is new,
so the chip's antenna check must read 2.3's abstract.

13.2 Spare cells
----------------

The block carries 48 islands of spare cells for later fixes in metal.
They are summarized in the following table and given in full in the
specification, section 17.2.

=================  ===========================================================
Item               Value
=================  ===========================================================
Island spares      two scan flops with reset (``sg13g2_sdfrbp_1``), two NAND2,
                   two NOR2, AND2, OR2, two inverters of drive 1 and one of
                   drive 4, buffers of drive 1 and 4, MUX2, XOR2, A21OI,
                   O21AI, and one tie cell of each value, 19 in all
Input ties         five ``sg13g2_tielo`` and one ``sg13g2_tiehi`` an island,
                   at most eight loads each
Places             an 8 by 6 grid over the core at a pitch of
                   198.9 x 189.6 um, 16 islands moved more than 20 um off
                   the SRAMs
Cells              912 spares and 288 input ties, 16,199 um2
Names              ``spare_<column>_<row>_<cell>_<n>``, for example
                   ``spare_3_2_nand2_1_0``
Pins               inputs tied (the flops' ``RESET_B`` high, every other
                   input low), outputs open
=================  ===========================================================

Islands away from the SRAMs stand on or near their grid points. Those
of columns 0 and 1 in rows 0, 1, 4 and 5 stand between the sample
buffers or east of their column, and those of rows 0 and 5 in columns 2
to 5 stand about 38 um off the context banks, as the following figure
shows. The spare cells are found in the DEF and the netlist by name
(``spare_*``). Their flops are sinks of the ``clk`` tree, so they add
0.73 mW of clock power on the workload run (run 041).

.. figure:: bintan_spares_islands.png
   :width: 100%

   Spare islands of release 2.3 over the design's cells, final layout
   (``make spares-pictures``).

13.3 Changes in metal
---------------------

The low half of ``ID`` comes from one tie cell a bit, and a bit is
changed by moving its net to a tie cell of the other value nearby
(specification section 17.3). The high half, 0x4253, names the design
and stays. A later fix of the function takes spares from the nearest
island and changes only the metal and via layers (specification section
17.4). The chip then takes the new release with the block's base layers
unchanged. No such change of 2.3 has been made yet.

13.4 Scan
---------

The scan protocol is that of section 6. The chains are stitched afresh
by location, three of 804 flops and five of 803. The three flops of the
status request's settle chain, which 2.2 left off the chains, are on
chain 7. The 96 spare flops are on no chain. Their clock pins are on the
``clk`` tree, their data and scan inputs are tied low and their resets
high, so each holds 0 in function and in shift. The chains are given
in the following table, generated from 2.3's stitch.

.. include:: bintan_spares_scan.inc

13.5 Resets and errata
----------------------

The resets and their minimum widths are those of 2.2 (section 12.2).
After a core reset the block raises its first status request at the
fifth ``clk`` edge after the reset synchronizer's release, as 2.2 does.
2.3 has the function of 2.2 and shares its errata status, so firmware
that reads 0x42530102 in ``ID`` may drop the workarounds of errata 3 and
4 on 2.3 as well. ``ID`` does not tell 2.3 from 2.2, since their
function is the same.

13.6 What differs from 2.2
--------------------------

What the chip owner meets differently in 2.3 is given in the following
table.

===============  ==============================================================
Item             2.3 against 2.2
===============  ==============================================================
Outline, pins    unchanged; antenna figures of the pins follow 2.3's routing
Placement        new, around 48 fixed islands of spare cells
Clock            new tree, which also balances the 96 spare flops on ``clk``
Function         unchanged, ``ID`` 0x42530102; the low half of ``ID`` comes
                 from tie cells that a metal edit can rewire
Scan chains      three chains of 804 flops and five of 803, stitched afresh;
                 the settle chain's flops on chain 7, the spare flops on no
                 chain
Timing models    written as 2.2's, from 2.3's sign-off extraction
===============  ==============================================================

14. Release 2.4
===============

Release 2.4 is release 2.3 with a built-in self-test of the six SRAMs,
which the chip's test program runs over AHB at the core clock. It
replaces 2.3 as the base for the spin's tape-out. It is a drop-in for
2.0 to 2.3: the same ports, clocks, modes, resets, port budgets, scan
protocol and spare plan, the same die, pins, pin order, macro places and
supply straps, and a register map that grows by the self-test registers.
``ID`` reads 0x42530103. ``make mbist-handoff`` builds its views into
``build/handoff_mbist/`` with the same manifest, and the abstract and
Liberty views are committed in ``mbist/views/``.

14.1 Drop-in for 2.0 to 2.3
---------------------------

2.4's abstract has the outline of 2.0 to 2.3, 1,620.48 x 1,160.46 um,
and every pin with their name, direction, use, layer and shapes, which
``make mbist-check-abstract`` holds against the committed abstracts of
2.3, 2.2, 2.1 and 2.0. The pin table of section 10.1 holds for 2.4. The
layout is new, so the chip's antenna check must read 2.4's abstract.

14.2 Self-test registers and sequence
-------------------------------------

The registers from offset 0x040 are given in the interface document,
section 2.1, with their fields, reset values and the order of the
steps. A run tests all six macros at once unless ``MBIST_CTRL.SELECT``
says otherwise, and takes 21,509 ``clk`` cycles, 179.2 us at 120 MHz.
The chip's test program uses the following sequence:

1. Write ``CH_ENABLE`` with 0, and wait until ``STATUS.config_busy``
   reads 0 and the block has sent its last symbol beat.
2. Write ``MBIST_CTRL`` with 0x00003F01.
3. Poll ``MBIST_STATUS`` until BUSY has been seen high and then low, or
   REFUSED reads 1. A refused start has left every earlier result as it
   was.
4. Read PASS. Where it reads 0, each macro whose FAIL bit is set has its
   fail record at 0x04C plus four times its index. Bit 31 is the fail
   bit, bits 20:16 the March element and bits 8:0 the word of the first
   failing read. Sample buffers 0 to 3 are indices 0 to 3, the carrier
   bank 4 and the sync bank 5.
5. Write ``CH_ENABLE`` with the channels to run. Every channel starts
   from the defaults, and its first half after the run is not searched.

The element gives the failing operation (specification section 18.2):
elements 6b+1 and 6b+3 read the background ``D`` of group ``b``,
elements 6b+2 and 6b+4 its inverse, element 6b+5 reads ``D`` once more,
and element 24 checks the bit mask. A word that fails in element 1 of
group 0 holds a bit that does not read back 0. To check the read-out
without a faulty array, the test program may set ``MBIST_CTRL.INJECT``
and ``MBIST_INJECT``: each injected macro then reports the chosen word
in the first element at or after the chosen one that reads.

14.3 Mode rules
---------------

The rules that the system must keep are given in the following table.
Their full outcomes are those of the interface document, sections 3 and
4.

=============================  ===============================================
Case                           Rule or outcome
=============================  ===============================================
Start with a channel enabled   refused; disable the channels first, in an
or the datapath busy           earlier write
Stream during a run            keeps flowing at the usual rate; its samples
                               are dropped and no symbol beat is sent
``CH_ENABLE`` during a run     held until the run ends
Core reset during a run        aborts the run and clears its results; the
                               SRAM contents are undefined, as after any core
                               reset; no run follows the reset by itself
Start written during a core    refused after the release
reset
Fabric reset during a run      the run goes on; read the results after the
                               reset has ended
``test_mode`` high             the self-test is held off
=============================  ===============================================

14.4 Power
----------

One run of all six macros, with the sample stream idle, takes
30.4 mW at the typical corner, of which 22.7 mW are the SRAMs, each
accessed in every cycle of the run (``make mbist-run-power``, run 046).
A run lasts 179.2 us, so it takes about 5.4 uJ. In function the
self-test is idle, and its registers are behind clock gates.

14.5 Scan
---------

The scan protocol is that of section 6. The chains are stitched afresh
by location, four of 868 flops and four of 867, with the self-test's
flops on them. The spare flops are on no chain, as in 2.3. In ``shift``
the self-test's enables of the SRAMs are held low. The chains are given
in the following table, generated from 2.4's stitch.

.. include:: bintan_mbist_scan.inc

14.6 What differs from 2.3
--------------------------

What the chip owner meets differently in 2.4 is given in the following
table.

===============  ==============================================================
Item             2.4 against 2.3
===============  ==============================================================
Outline, pins    unchanged; antenna figures of the pins follow 2.4's routing
Placement        new, with the register file and the self-test's sequencer in
                 regions, around 2.3's spare islands
Clock            new tree; both clock pins of each SRAM on one leaf
Function         2.3's, and the memory self-test; ``ID`` 0x42530103, its low
                 half on 2.3's tie cells
Registers        ``MBIST_CTRL``, ``MBIST_INJECT``, ``MBIST_STATUS`` and six
                 fail records from offset 0x040
Scan chains      four chains of 868 flops and four of 867, stitched afresh
Timing models    written as 2.3's, from 2.4's sign-off extraction
===============  ==============================================================

15. Release 2.5
===============

Release 2.5 is release 2.4 with errata 5 to 9 fixed, synthesized and
laid out afresh for the same spin. It is a drop-in for 2.0 to 2.4: the
same ports, clocks, modes, resets, port budgets, scan protocol, spare
plan and register map, the same die, pins, pin order, macro places and
supply straps. ``ID`` reads 0x42530104. ``make errata-handoff`` builds
its views into ``build/handoff_errata/`` with the same manifest, and the
abstract and Liberty views are committed in ``errata/views/``.

15.1 Drop-in for 2.0 to 2.4
---------------------------

2.5's abstract has the outline of 2.0 to 2.4, 1,620.48 x 1,160.46 um,
and every pin with their name, direction, use, layer and shapes, which
``make errata-check-abstract`` holds against the committed abstracts of
2.4, 2.3, 2.2, 2.1 and 2.0. The pin table of section 10.1 holds for
2.5. The layout is new, so the chip's antenna check must read 2.5's
abstract. The self-test sequence of section 14.2 and the mode rules of
section 14.3 hold unchanged.

15.2 Errata 5 to 9
------------------

Errata 5 to 8 hold in every release from 1.0 to 2.4, and erratum 9 in
the RTL of 2.2 to 2.4. Each is fixed in 2.5. The figures come from the
cases that fail on 2.4's RTL and the loop range study on 2.4's model
(run 049).

**Erratum 5: config_busy after a write.** ``STATUS.config_busy`` reads
0 in the transfer right after a write of a configuration or self-test
register, although the write has made a snapshot due, and reads 1 from
the second transfer on until the core has taken it. Firmware that waits
for ``config_busy`` to read 0 after a write, as the sequence of section
14.2 and the workaround of erratum 4 do, makes one other transfer
before its first read of ``STATUS``.

**Erratum 6: a queued visit kept across a disable.** A channel whose
enable is cleared and set again while its visit is queued still gets
that visit: the half is searched and counted in ``WINDOWS``, and the
channel's next visit continues from that visit's context instead of the
defaults. Firmware keeps a channel's enable cleared for at least 32 us,
one half period, before it sets it again, so that the queue has passed
the channel's entry; this holds while the MAC takes the symbol stream
without long stops, which would hold the queues.

**Erratum 7: timing loop at full scale with drift.** Frames of 112 LSB
and more with about 400 to 500 ppm of sample clock drift of either sign
can lose symbols or fail acquisition, because saturated soft chips give
neighbouring windows equal sums and a tie casts no vote. The study lost
6 of 1,800 frames of 127 bytes on 2.4's model, all at 112 and 127 LSB
and at 500 ppm, and none at 96 LSB or below. The channelizer's gain is
kept so that samples stay below about 100 LSB.

**Erratum 8: a frame after a frame of the opposite offset.** A channel
keeps the frequency of its last frame, so a frame from a sender 80 kHz
away on the same channel can be lost. The study lost 2 of 200 frames at
+40 kHz that followed one at -40 kHz on 2.4's model. Firmware clears
and sets the channel's enable after the last beat of each frame, which
makes its next visit start from the defaults, at the cost of erratum 6's
32 us.

**Erratum 9: assertions in scan shift.** The ``snapshot_held``
assertions of ``cdc_status.v`` and ``cdc_config.v`` fail in the first
cycles of scan shift in an RTL simulation, since the open clock gates
reload the snapshots. The netlists have no assertions, so the chip is
not affected. A chip simulation that enters shift turns both assertions
off while ``test_mode`` is high and for two cycles after.

The errata status of each release is given in the following table.

=========  =======  =======  =======  =======  =======  =======  =======
Release    1 and 2  3 and 4  5        6        7        8        9
=========  =======  =======  =======  =======  =======  =======  =======
1.0        open     open     open     open     open     open     none
1.1 to     fixed    open     open     open     open     open     none
2.1
2.2 to     fixed    fixed    open     open     open     open     open
2.4
2.5        fixed    fixed    fixed    fixed    fixed    fixed    fixed
=========  =======  =======  =======  =======  =======  =======  =======

Firmware tells 2.5 by the low byte of ``ID``, 0x04, and drops the
workarounds of errata 5 to 8 there. From 2.5 ``TL_LIMIT`` counts a tie
of a neighbouring window as half a vote (Interface document, section 2).

15.3 Scan
---------

The scan protocol is that of section 6. The chains are stitched afresh
by location, with the self-test's flops on them and the spare flops on
none. The chains are given in the following table, generated from 2.5's
stitch.

.. include:: bintan_errata_scan.inc

15.4 What differs from 2.4
--------------------------

What the chip owner meets differently in 2.5 is given in the following
table.

===============  ==============================================================
Item             2.5 against 2.4
===============  ==============================================================
Outline, pins    unchanged; antenna figures of the pins follow 2.5's routing
Placement        new, with 2.4's regions, reset tree and spare islands
Clock            new tree, built as 2.4's
Function         2.4's with errata 5 to 9 fixed; ``ID`` 0x42530104, its low
                 half on 2.3's tie cells
Registers        unchanged map; ``TL_LIMIT`` counts a tie as half a vote
Scan chains      stitched afresh
Timing models    written as 2.4's, from 2.5's sign-off extraction
===============  ==============================================================

16. Release 2.6
===============

Release 2.6 is release 2.5 with erratum 10 fixed, synthesized and laid
out afresh for the same spin. It is a drop-in for 2.0 to 2.5: the same
ports, clocks, modes, resets, port budgets, scan protocol, spare plan
and register map, the same die, pins, pin order, macro places and
supply straps. ``ID`` reads 0x42530105. ``make freq-handoff`` builds its
views into ``build/handoff_freq/`` with the same manifest, and the
abstract and Liberty views are committed in ``freq/views/``.

16.1 Drop-in for 2.0 to 2.5
---------------------------

2.6's abstract has the outline of 2.0 to 2.5, 1,620.48 x 1,160.46 um,
and every pin with their name, direction, use, layer and shapes, which
``make freq-check-abstract`` holds against the committed abstracts of
2.5, 2.3, 2.2, 2.1 and 2.0. The pin table of section 10.1 holds for
2.6. The layout is new, so the chip's antenna check must read 2.6's
abstract, and the chip takes 2.6's base layers as well as its metal.
The self-test sequence of section 14.2 and the mode rules of section
14.3 hold unchanged.

16.2 Erratum 10
---------------

**Erratum 10: a frame after a preamble of the opposite offset that
started no frame.** A channel that confirms a preamble and then returns
to SEARCH without a frame, because no delimiter follows or a wrong one
does, keeps the frequency that the preamble pulled its loop to. A
frame from another sender 80 kHz away on the same channel can then be
lost. On 2.5's RTL, a preamble at -40 kHz that started no frame left the
channel at -38.3 kHz, and a frame at +40 kHz and +500 ppm that started
about 1,590 samples after its last chip gave no beat (cases
``lost_preamble`` and ``lost_delimiter``). The loop range study lost 5 of 1,200 frames that
followed such a transmission on 2.5's model (run 056). Erratum 10 holds
in every release from 1.0 to 2.5; in 1.0 to 2.4 it is part of erratum 8,
since those releases keep the frequency after a frame too. No firmware
workaround is known that loses no frame: the channel gives no beat for a
preamble that starts no frame, so firmware cannot tell when to clear and
set the enable, and doing so at intervals drops any frame then in
progress.

The errata status of each release is given in the following table.

=========  =======  =======  =======  =======  =======  =======  =======  =======
Release    1 and 2  3 and 4  5 and 6  7        8        9        10
=========  =======  =======  =======  =======  =======  =======  =======  =======
1.0        open     open     open     open     open     none     open
1.1 to     fixed    open     open     open     open     none     open
2.1
2.2 to     fixed    fixed    open     open     open     open     open
2.4
2.5        fixed    fixed    fixed    fixed    fixed    fixed    open
2.6        fixed    fixed    fixed    fixed    fixed    fixed    fixed
=========  =======  =======  =======  =======  =======  =======  =======  =======

Firmware tells 2.6 by the low byte of ``ID``, 0x05.

16.3 Scan
---------

The scan protocol is that of section 6. The chains are stitched afresh
by location, with the self-test's flops on them and the spare flops on
none. The chains are given in the following table, generated from 2.6's
stitch.

.. include:: bintan_freq_scan.inc

16.4 What differs from 2.5
--------------------------

What the chip owner meets differently in 2.6 is given in the following
table.

===============  ==============================================================
Item             2.6 against 2.5
===============  ==============================================================
Outline, pins    unchanged; antenna figures of the pins follow 2.6's routing
Placement        new, with 2.5's regions, reset tree and spare islands
Clock            new tree, built as 2.5's
Function         2.5's with erratum 10 fixed; ``ID`` 0x42530105, its low half
                 on 2.3's tie cells
Registers        unchanged map
Scan chains      stitched afresh
Timing models    written as 2.5's, from 2.6's sign-off extraction
===============  ==============================================================

17. Release 2.7
===============

Release 2.7 is release 2.6 with erratum 11 fixed, synthesized and laid
out afresh for the same spin. It is a drop-in for 2.0 to 2.6: the same
ports, clocks, modes, resets, port budgets, scan protocol, spare plan
and register map, the same die, pins, pin order, macro places and
supply straps. ``ID`` reads 0x42530106. ``make gap-handoff`` builds its
views into ``build/handoff_gap/`` with the same manifest, and the
abstract and Liberty views are committed in ``gap/views/``.

17.1 Drop-in for 2.0 to 2.6
---------------------------

2.7's abstract has the outline of 2.0 to 2.6, 1,620.48 x 1,160.46 um,
and every pin with their name, direction, use, layer and shapes, which
``make gap-check-abstract`` holds against the committed abstracts of
2.6, 2.5, 2.4, 2.3, 2.2, 2.1 and 2.0. The pin table of section 10.1
holds for 2.7. The layout is new, so the chip's antenna check must read
2.7's abstract, and the chip takes 2.7's base layers as well as its
metal. The self-test sequence of section 14.2 and the mode rules of
section 14.3 hold unchanged.

17.2 Erratum 11
---------------

**Erratum 11: a frame shortly after a transmission that started no
frame.** Two faults remain in 2.6 for a frame whose preamble starts
shortly after another sender's preamble that started no frame. Where
the frame's first preamble peak comes less than a visit after the
fallback, the channel confirms it from the frequency that the earlier
preamble pulled the loop to, and at opposite offsets of 40 kHz the loop
cannot pull in. Where the frame starts about one or two symbols after
the earlier preamble, on its symbol grid, the silence between them
decides symbol 0 and counts as preamble, and the preamble count reaches
``PRE_MAX`` before the frame's delimiter. On 2.6's RTL the cases
``gap_frequency`` and ``gap_count`` give no beat for channel 9's frame.
In the loop range study 2.6's model lost 56 of 2,400 frames that
followed such a transmission at short gaps, 48 of them in the count
case (run 061). Erratum 11 holds in every release from 1.0 to 2.6; in
1.0 to 2.5 its first fault is part of erratum 10.
Raising ``PRE_MAX`` to 15 or above does not help, since it is 15 at
reset and four bits wide. No firmware workaround is known that loses no
frame, for the reason that erratum 10 gives.

The errata status of each release is given in the following table.

=========  =======  =======  =======  =======  =======  =======  =======  =======
Release    1 and 2  3 and 4  5 and 6  7        8        9        10       11
=========  =======  =======  =======  =======  =======  =======  =======  =======
1.0        open     open     open     open     open     none     open     open
1.1 to     fixed    open     open     open     open     none     open     open
2.1
2.2 to     fixed    fixed    open     open     open     open     open     open
2.4
2.5        fixed    fixed    fixed    fixed    fixed    fixed    open     open
2.6        fixed    fixed    fixed    fixed    fixed    fixed    fixed    open
2.7        fixed    fixed    fixed    fixed    fixed    fixed    fixed    fixed
=========  =======  =======  =======  =======  =======  =======  =======  =======

Firmware tells 2.7 by the low byte of ``ID``, 0x06. Erratum 12
(section 18.2) holds in 2.7.

17.3 Scan
---------

The scan protocol is that of section 6. The chains are stitched afresh
by location, with the self-test's flops on them and the spare flops on
none. The chains are given in the following table, generated from 2.7's
stitch.

.. include:: bintan_gap_scan.inc

17.4 What differs from 2.6
--------------------------

What the chip owner meets differently in 2.7 is given in the following
table.

===============  ==============================================================
Item             2.7 against 2.6
===============  ==============================================================
Outline, pins    unchanged; antenna figures of the pins follow 2.7's routing
Placement        new, with 2.6's regions, reset tree and spare islands
Clock            new tree, built as 2.6's
Function         2.6's with erratum 11 fixed; ``ID`` 0x42530106, its low half
                 on 2.3's tie cells
Registers        unchanged map
Scan chains      stitched afresh
Timing models    written as 2.6's, from 2.7's sign-off extraction
===============  ==============================================================

18. Release 2.8
===============

Release 2.8 is release 2.7 with erratum 12 fixed, synthesized and laid
out afresh for the same spin. It is a drop-in for 2.0 to 2.7: the same
ports, clocks, modes, resets, port budgets, scan protocol, spare plan
and register map, the same die, pins, pin order, macro places and
supply straps. ``ID`` reads 0x42530107. ``make edge-handoff`` builds its
views into ``build/handoff_edge/`` with the same manifest, and the
abstract and Liberty views are committed in ``edge/views/``.

18.1 Drop-in for 2.0 to 2.7
---------------------------

2.8's abstract has the outline of 2.0 to 2.7, 1,620.48 x 1,160.46 um,
and every pin with their name, direction, use, layer and shapes, which
``make edge-check-abstract`` holds against the committed abstracts of
2.7, 2.6, 2.5, 2.4, 2.3, 2.2, 2.1 and 2.0. The pin table of section
10.1 holds for 2.8. The layout is new, so the chip's antenna check must
read 2.8's abstract, and the chip takes 2.8's base layers as well as its
metal. The self-test sequence of section 14.2 and the mode rules of
section 14.3 hold unchanged.

18.2 Erratum 12
---------------

**Erratum 12: a frame that starts at the end of another sender's
preamble.** Where a frame's first chip comes less than about two
samples after the last pulse of another sender's preamble that started
no frame ends, no decision window of the earlier acquisition lies in
the silence between them, and its decisions take the frame's first
preamble symbols, one chip off its grid, as symbol 0 with low peaks.
The acquisition then goes on into the frame's preamble with the earlier
sender's frequency, or falls back too late for the loop to pull in
before the delimiter, and at opposite offsets of 40 kHz the frame is
lost. On 2.7's RTL the case ``edge_preamble`` gives no beat for the
frames of channels 9, 12 and 14. In the loop range study 2.7's model lost
9 of 10,000 frames at the opposite offset 0 to 2 samples after
such a transmission (run 067). Erratum 12 holds in every release from
1.0 to 2.7; in 1.0 to 2.6 it is part of errata 10 and 11. No firmware
workaround is known that loses no frame, for the reason that erratum 10
gives.

The errata status of each release is given in the following table.

=========  =======  =======  =======  =======  =======  =======  =======  =======  =======
Release    1 and 2  3 and 4  5 and 6  7        8        9        10       11       12
=========  =======  =======  =======  =======  =======  =======  =======  =======  =======
1.0        open     open     open     open     open     none     open     open     open
1.1 to     fixed    open     open     open     open     none     open     open     open
2.1
2.2 to     fixed    fixed    open     open     open     open     open     open     open
2.4
2.5        fixed    fixed    fixed    fixed    fixed    fixed    open     open     open
2.6        fixed    fixed    fixed    fixed    fixed    fixed    fixed    open     open
2.7        fixed    fixed    fixed    fixed    fixed    fixed    fixed    fixed    open
2.8        fixed    fixed    fixed    fixed    fixed    fixed    fixed    fixed    fixed
=========  =======  =======  =======  =======  =======  =======  =======  =======  =======

Firmware tells 2.8 by the low byte of ``ID``, 0x07.

18.3 Scan
---------

The scan protocol is that of section 6. The chains are stitched afresh
by location, with the self-test's flops on them and the spare flops on
none. The chains are given in the following table, generated from 2.8's
stitch.

.. include:: bintan_edge_scan.inc

18.4 What differs from 2.7
--------------------------

What the chip owner meets differently in 2.8 is given in the following
table.

===============  ==============================================================
Item             2.8 against 2.7
===============  ==============================================================
Outline, pins    unchanged; antenna figures of the pins follow 2.8's routing
Placement        new, with 2.7's regions, reset tree and spare islands
Clock            new tree, built as 2.7's
Function         2.7's with erratum 12 fixed; ``ID`` 0x42530107, its low half
                 on 2.3's tie cells
Registers        unchanged map
Scan chains      stitched afresh
Timing models    written as 2.7's, from 2.8's sign-off extraction
===============  ==============================================================
