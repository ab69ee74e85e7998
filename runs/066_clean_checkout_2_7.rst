.. ----------------------------------------------------------------------
.. 066_clean_checkout_2_7.rst
.. Release 2.7's layout rebuilt from a clean checkout
.. ----------------------------------------------------------------------

===================================================
Run 066: Release 2.7's Layout from a Clean Checkout
===================================================

A clean clone of the release commit ``86665c6`` ran ``make gap-all``
with 4 threads and an empty ``HOME``, in a build folder of its own,
beside the release run 065. From the patched sources through synthesis,
the layout stages, the GDS and the feed points it took 3 min 20 s.

The netlist, the placed, tree, routed, finished and final DEFs and the
final netlist came out byte-identical to those of run 062, which
sign-off judged in runs 063 and 065. The GDS has the same size and
6,937,929 records; read record by record, it differs only in the date
fields of its library record and of its 446 structure records. The feed-point file that the
build writes into ``signoff/`` equalled the committed one, and the work
tree stayed equal to its commit.

Not run
=======

The sign-off and the own checks were not run on this build, and no
other release's chain was run from this commit.
