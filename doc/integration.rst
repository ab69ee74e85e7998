.. ----------------------------------------------------------------------
.. integration.rst
.. Notes for the chip integration of bintan
.. ----------------------------------------------------------------------

=================
Integration Notes
=================

1. Hand-off Views
=================

The block is delivered as one hardened macro, ``bintan``. ``make all``
builds every view from a clean checkout into ``build/bintan/``.

=====================  =================================================
View                   File
=====================  =================================================
Layout                 ``7_eco.gds`` (after the scripted ECO round)
Abstract               ``views/bintan.lef``
Timing                 ``views/bintan_slow.lib``, ``_typ.lib``,
                       ``_fast.lib``, each written in a session with one
                       corner loaded and without the input driving cell
Placed design          ``views/bintan.def``
Netlist                ``views/bintan.v`` (``views/bintan_power.v`` with
                       supplies)
Parasitics             ``views/bintan_slow.spef``, ``_typ.spef``,
                       ``_fast.spef``
Constraints            ``views/bintan_func.sdc``,
                       ``views/bintan_shift.sdc`` (copies of the modes'
                       constraints)
=====================  =================================================

2. Placement in the Chip
========================

The block abuts the channelizer on its west edge and the MAC buffer
interface on its east edge. The AHB-Lite port and ``hclk`` enter on the
north edge, the scan port, ``clk`` and ``rst_n`` on the south edge. The
block uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for its
grid. TopMetal2 is free for the chip's straps over the whole block.

3. Power
========

The supply nets are ``VDD`` and ``VSS``. The chip feeds them from its
TopMetal2 straps through vias to the block's vertical TopMetal1 straps
(5 um wide, 75 um pitch). The block's own static drop is judged with feed
points at the crossings of 10 um chip straps on a 150 um pitch. The
drop limit of 3% per rail is shared between the chip's grid and the
block's, since the drops add.

4. Clocks and Resets
====================

``clk`` (120 MHz) and ``hclk`` (50 MHz) are asynchronous. The chip must
deliver ``hresetn`` released synchronously to ``hclk`` within the 9 ns
input budget. ``rst_n`` may be asserted and released at any time. The
block's timing views give the clock insertion delay of each clock; the
port budgets of the requirements are met from the mean clock arrival at
the port registers. In scan shift both clocks come from the tester at
50 ns, ``test_mode`` and ``scan_en`` are 1 and both resets are held
inactive.

5. Interfaces
=============

The ports and registers are given in the interface document. The sample
stream input delay of 3.3 ns and the output delays of 4.2 ns (symbol
stream and both ready signals) assume that the neighbours register their
side of each interface.
