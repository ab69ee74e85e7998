.. ----------------------------------------------------------------------
.. 016_clean_checkout_release.rst
.. Release 1.0 reproduced from a clean checkout
.. ----------------------------------------------------------------------

==============================================
Run 016: Release 1.0 from a Clean Checkout
==============================================

``make signoff`` and then ``make handoff`` were run in a fresh clone of
commit ``e41f59d``, the release commit of 1.0, with an empty build
folder and an empty home folder. ``make signoff`` rebuilt synthesis,
layout, the ECO round, the GDS and the views, ran the whole sign-off and the project's
own checks in 26 minutes, and every figure matched runs 014 and 015 and
``runs/signoff.csv``::

    PASS  rtl          7 of 7 items passed, 1118 s
    PASS  lvs          11 of 11 items passed, 1125 s
    PASS  drc          3 of 3 items passed, 1187 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bintan: 31 passed; not applicable: frozen, levels, faults

The own checks passed as in run 015, with the same figures::

    floorplan check passed: 0 failure(s)
    scan_shift: SCAN SHIFT PASS: 8 chains, 4065 shift cycles, lengths 781 781 781 781 781 781 781 780
    u_softchip_rf: 7664 cells (1280 flops, 40 clock gates), cell area 151417.1 um2
    longest net: _3071_ 738.48 um, from u_softchip_rf._12232_/X to g_lane[3]
    latency: LATENCY PASS
    abstract check passed: 0 failure(s)

``make handoff`` then wrote the package in 4 minutes, with the manifest
naming the clean commit::

    # Hand-off of bintan
    commit   e41f59de716f3b6c516595d9da4d3dee271e8e7e clean
    signoff  PASS (signoff/report.json)

The SHA-256 of every file of the package equals that of run 015 but two.
The sign-off report differs in its run times, and the GDS in the dates
of its library and cell records alone; with those dates cleared the two
GDS files are equal.

The main figures are given in the following table.

===========================  ============  ============
Figure                       Run 015       Run 016
===========================  ============  ============
Setup slack, func slow       +0.816 ns     +0.816 ns
Hold slack, worst            +0.072 ns     +0.072 ns
Placed cell area             809,466 um2   809,466 um2
Power (workload)             47.1 mW       47.1 mW
Static drop, worst rail      0.138%        0.138%
===========================  ============  ============

Not run: the kit's extra DRC rules and the density rules, as in run 004.
