.. ----------------------------------------------------------------------
.. 031_eco_snapshot_hold.rst
.. Release 2.2 laid out as an ECO of 2.1, and its benches
.. ----------------------------------------------------------------------

==================================================================
Run 031: Release 2.2 as an ECO of 2.1, and the Snapshot-Hold Bench
==================================================================

Release 2.2 takes the reset off both snapshot registers (specification
section 16). The patch was applied to a copy of 2.1's sources, the copy
was synthesized with 2.1's script, and the ECO stages of
``gated_eco/flow/`` ran on a copy of 2.1's final routed database, on
commits ``9382d09`` to ``b6975ae`` of this session, with 8 threads.
The snapshot-hold bench (``gated_eco/tb/snapshot_hold_tb.sv``) ran on
2.2's RTL and netlists and on the RTL of 1.0, 1.1 and 2.1.

ECO
===

The first patch tied the reset pins of the 176 snapshot registers to 49
tie cells and changed the ID read by one pin tied low and one OR gate.
The sign-off's equivalence check then failed on 20 registers::

    fail registers: 20 of 6423 registers' next states differ from the
      synthesised netlist: u_cdc_config.config_c[37], ... and 15 more

Ten configuration bits have a reset value of 1, which 2.1 holds
complemented on the kit's reset-to-0 flop. Without a reset the check has
nothing to pair the complemented register with the true one of the 2.2
netlist, and the ten ``config_c`` registers that they feed differ with
them. The ECO now turns those ten registers true with an inverter at
``D`` and one ahead of ``config_c``, and the check passes. A second try
stopped the netlist reader, since a new cell and its net had one name;
they are named apart now. The final patch report and the changes
against 2.1's final DEF (``make gated-eco-finish``)::

    registers tied high:   176
    reset tie cells:       49
    complemented, turned:  10
    ID pins tied low:      1
    ID terms ORed in:      1
    cells added                                71
    cells removed                               2
    cells resized                               0
    cells moved                                 0
    nets rerouted or new                      153

The incremental route took 140 nets through the global router, with no
new overflow, and the detailed router ended with no violation after one
iteration (9 violations after the first pass). No antenna violation was
found, and the router's timing stayed at +0.83 ns setup and +0.07 ns
hold, as on 2.1's final layout. The whole ECO, from the copy of the
database to the extracted netlist, took under a minute.

Sign-off checks of the ECO alone
================================

``equiv`` (against the synthesized 2.2 RTL), ``rtl``, ``frozen`` and the
ECO's figures, run with ``--only`` on the final layout by ``signoff``
1.6d::

    PASS  equiv        6 of 6 items passed, 180 s
    PASS  frozen       6 of 6 items passed, 198 s
    figures: cells_added=71 cells_removed=2 cells_resized=0 cells_moved=0 nets_rerouted=155

The ``frozen`` check held the outline, pins, pin order, placement and
clock tree to 2.1's final layout, with the two removed reset buffers
listed.

Snapshot-hold bench
===================

Every case passes on the 2.2 RTL, its synthesized netlist and the ECO's
final netlist, in the simulator and in the sign-off's Verilator build::

    after: 12 core resets 1 to 15 ns after a capture; status and configuration held in 12 of 12
    window: 24 core resets 1 to 47 ns ahead of a predicted capture edge, 15 with a capture within 40 ns;
      WINDOWS held or rose in 24 of 24
    width: 40 core resets of 16.7 to 100.0 ns, 25 with a capture within 40 ns; status held in 40 of 40;
      16 bus resets of 40.0 to 400.0 ns, 16 in the capture window; core kept its configuration in 16 of 16
    long: 3 core resets of 2000.0 ns ahead of a capture, 2 with a capture within 40 ns; status held in 3 of 3;
      bus reset of 1999.9 ns in the capture window; core kept its configuration through it: yes
    config: 10 of 36 bus resets landed in the capture window; core kept its configuration in 36 of 36

On the RTL of 2.1, 1.1 and 1.0, with their own ``ID``, four cases fail
with the same counts (``make gated-eco-on-2.1``, ``-1.1``, ``-1.0``)::

    window: ... WINDOWS held or rose in 9 of 24
    width: ... status held in 15 of 40; ... core kept its configuration in 0 of 16
    long: ... status held in 1 of 3; ... core kept its configuration through it: no
    config: 7 of 36 bus resets landed in the capture window; core kept its configuration in 29 of 36

Every core reset with a capture within 40 ns fails, and every bus reset
in the configuration capture window leaves the core on its reset
configuration: with two channels completing a half after the capture
edge, ``WINDOWS`` grows by 0 where a core that kept its configuration
counts 128. The configuration case therefore shows at the ports in every
earlier release, and it is erratum 4 of the integration notes (section
9.4). These runs are listed misses, run by hand and not in CI.

With core resets of 1 ns, below the minimum width, the RTL assertion
``snapshot_held`` fails in every trial, 24 times (``make
gated-eco-snapshot-assert-bad``)::

    width: 12 core resets of 1.0 ns, 11 with a capture within 40 ns; status held in 11 of 12
    snapshot_held failed 24 times on short core resets, as it should

The bench itself flagged one of those twelve trials: after the earliest
capture of a snapshot taken after the release it stops checking, so a
bad reload captured later is caught only by the assertion.

Each of the five runs takes 0.1 to 1.3 s in Verilator (2.9 s in all,
after a build of 26 s), and 0.6 to 1.9 s in the simulator.

Own checks
==========

``make gated-eco-own-checks`` passed on the same layout: the drop-in
check against 2.0's and 2.1's final layouts (301 rows, 6 macros, 154
pins, 2 blockages, 11 settings equal; a moved pin fails it), scan shift
through all eight chains (803 flops in seven, 802 in one) and its two
faulty chains, four-state reset of the RTL, the synthesized netlist and
the final netlist with the watch on every gate (and the unknown gate
enable caught), decision latency, register-file metrics, the plain SDC
of each mode and corner read back, and the abstract against the layout
and against 2.1's and 2.0's abstracts (equal in outline and 154 pins;
the pins' antenna figures equal 2.1's). The views matched flat timing at
every corner with a margin of 2.4 ps or more.

Not run here
============

The whole sign-off, the power run, the drop analysis and the decks ran
in run 032. The mutation check left six mutants undecided, the same draw
as 2.1's (run 032).
