.. ----------------------------------------------------------------------
.. 060_clean_checkout_2_6.rst
.. Release 2.6's chain of make signoff from a clean checkout
.. ----------------------------------------------------------------------

=====================================================
Run 060: Release 2.6's Chain from a Clean Checkout
=====================================================

A clean clone of ``d16a225``, 2.6's release commit, ran the sources step
of ``make signoff`` and then its chain of 2.6 with 8 threads (``make
signoff-sources``, then ``make -j2 signoff-chain-2.6``): 2.5's and 2.6's
layouts side by side, then ``make freq-signoff``, the parasitics run,
the views, the whole sign-off and 2.6's own checks. The other chains of
``make signoff`` were not run. The chain times were the following::

    chain_2.5_layout                174 s  exit 0
    chain_2.6_layout                179 s  exit 0
    chain_2.6                      3225 s  exit 0

The whole sign-off ended in ``SIGNOFF PASS bintan_freq: 32 passed``,
with the record check matching all 17 figures of ``runs/signoff.csv``,
and every own check passed, each bad case failing as it should. 2.5's
and 2.6's final DEFs are byte-identical to those of runs 057 to 059;
the GDS files differ only in the date of their header. After the run
the clone's work tree equalled its commit, so the feed points and views
that the build writes into the tree equal the committed ones. The whole
chain took 57 min 18 s.

Not run
=======

The chains of 1.0 to 2.5 and ``make handoff`` were not run from this
checkout.
