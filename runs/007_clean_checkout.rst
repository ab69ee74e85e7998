.. ----------------------------------------------------------------------
.. 007_clean_checkout.rst
.. Sign-off from a clean checkout
.. ----------------------------------------------------------------------

=======================================
Run 007: Sign-off from a Clean Checkout
=======================================

``make signoff`` was run in a fresh clone of commit ``8a55a21``, with an
empty build folder and an empty home folder. It rebuilt synthesis,
layout, the ECO round, the GDS and the views, ran the whole sign-off and
then the project's own checks. The layout came out the same as in run
006, every figure matched ``runs/signoff.csv``, and the run ended::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bintan: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks that followed all passed, and each bad input failed as it
should::

    floorplan check passed: 0 failure(s)
    scan_shift: SCAN SHIFT PASS: 8 chains, 4050 shift cycles, lengths 778 777 777 777 777 777 777 777
    reset_rtl: RESET STATE PASS: control outputs known for 200 cycles after release, 32 abort beats
    reset_netlist: RESET STATE PASS: control outputs known for 200 cycles after release, 32 abort beats
    u_softchip_rf: 7746 cells (1280 flops, 40 clock gates), cell area 151486.1 um2
    longest net: _3543_ 710.49 um, from u_softchip_rf._13444_/Y to u_context_scheduler, u_decision_unit
    latency: LATENCY PASS

The whole command took about 24 minutes on this machine, most of it in
the sign-off's drop, LVS and DRC steps. The kit's extra DRC rules and
the density rules were not run, as in run 004.
