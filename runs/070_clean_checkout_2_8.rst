.. ----------------------------------------------------------------------
.. 070_clean_checkout_2_8.rst
.. 2.8's layout rebuilt from a clean checkout at 4 threads
.. ----------------------------------------------------------------------

===========================================================
Run 070: Release 2.8's Layout Rebuilt from a Clean Checkout
===========================================================

A clean clone of commit ``ccf7753``, whose inputs of 2.8's stages equal
those of the sources and layout commits ``67de78f`` to ``64d2d07`` that
run 068 built, ran ``make edge-all`` at the Makefile's 4 threads in a
folder of its own, beside the sign-off of run 069, while run 068 had
used 8 threads. It wrote 2.7's and 2.8's sources and cases, synthesized
and laid out 2.8, wrote its GDS and feed points in 3 min 33 s of wall
time.

Every DEF from the floorplan to the ECO stage (twelve files) and the
synthesized netlist came out byte-identical to run 068's, and the feed
points written into the clone equal the committed
``signoff/bintan_edge_sources.toml``, so the clone's work tree stayed
clean. The GDS was not compared.

Not run
=======

The sign-off and the other chains were not run from the clone.
