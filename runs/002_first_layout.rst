.. ----------------------------------------------------------------------
.. 002_first_layout.rst
.. First layout of the four-lane RTL
.. ----------------------------------------------------------------------

==========================
Run 002: First Layout
==========================

The flow took the four-lane RTL (commits ``080c579`` and ``ce63572``)
from synthesis to GDS with four threads in about 2.5 minutes.

The floorplan script sized the core from the netlist: 646,823 um2 of
cells, 90,241 um2 of scan allowance and 505,241 um2 of macros at 56%
give a core of 1,762.56 x 1,258.74 um (55.99%).

The first global route overflowed on about 6,900 gcell edges, most of
them vertical in the lane area. After the router's own iterations 8
edges remained, all vertical on Metal2 and Metal4 around
(936, 950)-(965, 979) um at 106%. Detailed routing ended with no
violation. Usage was Metal2 22%, Metal3 26%, Metal4 36%, Metal5 19%.

The timing by stage at the slow corner is given in the following table.

================  =========  ===  =================================
Stage             Setup WNS  TNS  Hold
================  =========  ===  =================================
Placed            +0.83 ns   0    -0.52 ns (ideal clocks)
Clock tree        +0.86 ns   0    +0.10 ns
Global route      +0.70 ns   0    +0.10 ns
Final, extracted  +0.69 ns   0    +0.10 ns
================  =========  ===  =================================

The worst placed paths were the decision unit's tracking read select into
the scheduler's history save register (+0.82 ns) and the lanes' offset
and word registers into their sums (+0.84 ns). The SRAM capture flops,
which the plan expected to bind, had +0.91 ns after routing.

Not checked in this run: sign-off timing at the fast corner in shift
mode, the drop analysis and the decks, which run 003 covers.
