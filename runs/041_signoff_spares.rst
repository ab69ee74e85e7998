.. ----------------------------------------------------------------------
.. 041_signoff_spares.rst
.. Whole sign-off of release 2.3 with its pending row
.. ----------------------------------------------------------------------

=============================================
Run 041: Whole Sign-off of Release 2.3
=============================================

The whole sign-off of ``signoff/bintan_spares.toml`` ran again on commit
``1004e16``, with the pending row of the mutation check's class 'all',
with ``--record``, by ``signoff`` 1.6d, on a machine shared with CI and
the project's mutant proofs::

    OPEN  mutants      1 of 2 items passed, 1387 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)
    SIGNOFF OPEN bintan_spares (not signed off): 30 passed; open: mutants; not applicable: levels, faults, record

Every check passed at the slow and fast corners in ``func`` and
``shift``, the ``frozen`` check of 2.2's outline, pins and pin order
included. The survivors of class 'all' are those of run 040, 6, 17, 20,
28 and 31, and class 'control' holds at 90%. The 15 figures of the run
were written to ``runs/signoff.csv`` under ``bintan_spares``.

Every figure of this run beside 2.2's run 037 is given in the following
table, written by ``make spares-compare``. The ECO figures (cells added,
moved and resized, nets rerouted) count 2.3's fresh layout against 2.2's
final layout, as the frozen table's start.

.. include:: 041_figures.inc

The main changes are the following. Power rose by 1.11 mW, of which
0.73 mW is clock power: the 96 spare flops are sinks of the ``clk`` tree.
The worst setup slack fell from 0.625 to 0.508 ns, on the core reset's
recovery path into the register file through the reset buffers of timing
repair, and the worst hold margin rose from 0.042 to 0.079 ns. The clock
skew fell from 0.354 to 0.300 ns. The static drop rose from 1.15 to
1.56 mV, 0.13% of the supply, with the placed utilization 1.19 points
higher.

The kit's extra DRC rules and density rules were not run here.
