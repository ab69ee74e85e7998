.. ----------------------------------------------------------------------
.. 011_register_file_congestion.rst
.. Register-file routing hot spot at global route
.. ----------------------------------------------------------------------

=========================================
Run 011: Register-File Routing Hot Spot
=========================================

Global routing of run 009 ended with 69 gcell edges over the adjusted
capacity, by 79 tracks, most of them inside the register file between
x 550 and 1,080 um and y 750 and 980 um. Detailed routing was clean,
but a metal-only ECO there would have found no free track. Run 011 took
the netlist of run 009 (commit ``f0f1e3b``) through the layout with two
changes, one for each cause found, and judged them at global route.

Causes
======

The congestion report gives the capacity of every overflowing edge.
Most of them had a vertical capacity of 4 to 14 tracks where a free
gcell has 20, and they lay in columns 37.5 um apart. These are the
TopMetal1 straps. The grid joined every Metal1 rail to the strap above
it with a via stack twelve cuts wide (``via1_2_5000_440_1_12``, 6,027
stacks), so each 5 um strap closed Metal2 and Metal4 beneath it to
vertical routes over the whole height of the core. That took 13% of the
vertical capacity of every layer that crosses the rows.

The worst window, (936, 950) to (965, 979) um, lay between two such
columns and had a cell density of 0.87 against the placement target of
0.62. It held 39 register-file cells (inverters, ``a22oi`` and ``nand4``
of the read multiplexers) and 49 buffers from the timing and fan-out
repair. Every stored bit of the register file drives its five read
ports, the write hold path and the scan chain, seven inputs in all.

Changes
=======

* The rail-to-strap stacks have two cuts (``add_pdn_connect
  -max_columns 2``). The stack then blocks about two tracks of Metal2 and
  Metal4 in place of ten.
* Every combinational cell of the register file keeps one free site on
  its right (``set_placement_padding``, set in every stage, since the
  database does not keep it). That adds 14,166 um2 of room, 9% of the
  register file, and spreads its read logic.

Results
=======

The following table compares run 009 with the two steps, on the same
netlist, at the router's own global-route report and, for the full
change, at sign-off (``--only slack,clocks,electrical,ir,routing,antenna``).

============================  ===============  ================  ================
Figure                        Run 009          Rail vias only    Vias and padding
============================  ===============  ================  ================
Routing resource (tracks)     1,361,409        1,446,275         1,446,275
Overflowing edges             69 (79 tracks)   4 (4 tracks)      0
Setup slack, flow estimate    +0.90 ns         +0.85 ns          +0.93 ns
Sign-off setup slack, slow    +0.814 ns        not run           +0.816 ns
Sign-off hold slack, fast     +0.061 ns        not run           +0.072 ns
Static drop, worst rail       0.055%           not run           0.138%
Detailed-route violations     0                not run           0
============================  ===============  ================  ================

The rail vias alone removed 94% of the overflow, and the padding the
rest, without a loss of setup slack. The narrower stacks raise the
static drop from 0.055% to 0.138% of the supply, against a limit of 3%.
The pictures below show demand over capacity in the register file at
global route, before and after, from ``scripts/congestion_map.py`` (the
make target ``build/bintan/pictures/congestion.png``). White boxes are
the edges that the router reported. The map estimates capacity from the
tracks clear of the grid's shapes, and reproduces the router's usage and
capacity on all 54 reported edges inside the window.

.. image:: 011_congestion_before.png

.. image:: 011_congestion_after.png

The changes were kept. With the RTL of the following runs (visit-queue
entries without reset), the same flow ends global routing with a single
edge one track over the adjusted capacity, outside the register file,
in the 14 um die margin west of sample buffer 2, where the sample
writer's bus to the upper buffer pair runs. The router reports free
tracks there, and detailed routing is clean. It is left as it is.
