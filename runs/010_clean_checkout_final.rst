.. ----------------------------------------------------------------------
.. 010_clean_checkout_final.rst
.. Sign-off of the final commit from a clean checkout
.. ----------------------------------------------------------------------

=============================================
Run 010: Final Sign-off from a Clean Checkout
=============================================

``make signoff`` was run in a fresh clone of commit ``3b97a1e``, with an
empty build folder and an empty home folder. It rebuilt synthesis,
layout, the ECO round, the GDS and the views, ran the whole sign-off and
then the project's own checks, in about 24 minutes. Every figure matched
run 009 and ``runs/signoff.csv``::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bintan: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks that followed all passed, and each bad input failed as it
should::

    floorplan check passed: 0 failure(s)
    scan_shift: SCAN SHIFT PASS: 8 chains, 4065 shift cycles, lengths 781 781 781 781 781 781 781 780
    reset_rtl: RESET STATE PASS: control outputs known for 200 cycles after release, 32 abort beats
    reset_netlist: RESET STATE PASS: control outputs known for 200 cycles after release, 32 abort beats
    u_softchip_rf: 7684 cells (1280 flops, 40 clock gates), cell area 151616.7 um2
    longest net: _3431_ 1174.9 um, from u_softchip_rf._13183_/X to u_context_scheduler, u_decision_unit
    latency: LATENCY PASS

The kit's extra DRC rules and the density rules were not run, as in run
004.
