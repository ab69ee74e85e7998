.. ----------------------------------------------------------------------
.. 037_settle_chain_2_2.rst
.. Release 2.2 with the settle chain: ECO, benches, proofs, sign-off
.. ----------------------------------------------------------------------

====================================================================
Run 037: Release 2.2 with the Settle Chain of the Status Request
====================================================================

Run 036 found a legal sequence on 2.2's first release commit
``13d2b40`` in which the status handshake slips by one phase after a
core reset of 17 to 20 ns and ``snapshot_held`` fails (design review
DR-S4). The 2.2 patch now holds the first status request after a core
reset until a settle chain behind ``core_ready`` is high (specification
sections 16.3 and 16.4). This run rebuilt 2.2 from that patch on commits
``49f95a2`` to ``6519872``, ran its benches, the project's proofs and
the whole sign-off with ``--record``, by ``signoff`` 1.6d, with 8
threads, on a machine shared with the proofs.

Slip shown in simulation first
==============================

The snapshot-hold bench's new ``slip`` case places each core reset by the
``clk`` phase at the capture: asserted 0.2 to 2.0 ns after the far
side's first-stage sample, and released on the pin 0.5 ns ahead of the
``clk`` edge that makes the reset synchronizer release two ``clk`` edges
before the capture, where that edge lies under 4 ns ahead of the
capture. A first form with fixed widths and positions (75 trials) missed
the slip on ``13d2b40``'s RTL: a debug trace of its trials showed that
the next capture edge, predicted from the spacing of the last two, came
one ``hclk`` cycle earlier than predicted, since the handshake's length
follows the phase of the two clocks. The case now aims every other
trial at the edge before the predicted one. On ``13d2b40``'s RTL::

    slip: 40 core resets just after a request's sample, released two clk edges before its capture,
      18 with a capture within 40 ns; status held in 40 of 40
    snapshot_held failed 9 times without the settle chain, as it should

The status registers held in every trial, as run 036 found (the reload
came long enough before the capture), and only the assertion fails; the
simulator's exit status fails the case. ``make gated-eco-slip-bad``
takes a copy of the 2.2 RTL with the chain's output tied high, which is
``13d2b40``'s logic, and passes only if the case fails so.

ECO
===

``gated_eco/scripts/eco_edits.py`` finds the three settle registers in
the 2.2 netlist, checks that they form one chain behind ``core_ready``
and that 2.1's request takes the complemented acknowledge and its
snapshot gate NOR(request, acknowledge), and the patch stage adds::

    registers tied high:   176
    reset tie cells:       49
    complemented, turned:  10
    ID pins tied low:      1
    ID terms ORed in:      1
    settle registers:      3
    settle gates:          3
    cells added:           77
    cells removed:         2
    nets changed:          154

The first route left the six nets of the new flops with partial
parasitics in the sign-off's extraction: the flops had been created with
their brackets unescaped, where the netlist reader stores the start's
registers escaped, so the netlist and the parasitics named them apart.
Named so, they route and extract like the rest. The incremental route
took 152 nets, with no new overflow and no violation, and no antenna
violation. The changes against 2.1's final DEF (``make
gated-eco-finish``)::

    cells added                                77
    cells removed                               2
    cells resized                               0
    cells moved                                 0
    nets rerouted or new                      166
    nets removed                                2

The three flops sit at 1,304 to 1,328 um east and 1,066 to 1,100 um
north, beside ``core_ready``, on its clock tree leaf (four sinks before,
seven after) and its reset net; the three gates sit beside the request
and the snapshot gate.

Benches
=======

Every case of the snapshot-hold bench passes on the 2.2 RTL and on the
ECO's final netlist, with the same figures on both::

    after: 12 core resets 1 to 15 ns after a capture; status and configuration held in 12 of 12
    window: 24 core resets 1 to 47 ns ahead of a predicted capture edge, 9 with a capture within 40 ns;
      WINDOWS held or rose in 24 of 24
    width: 40 core resets of 16.7 to 100.0 ns, 27 with a capture within 40 ns; status held in 40 of 40;
      16 bus resets of 40.0 to 400.0 ns, 16 in the capture window; core kept its configuration in 16 of 16
    long: 3 core resets of 2000.0 ns ahead of a capture, 2 with a capture within 40 ns; status held in 3 of 3;
      bus reset of 1999.9 ns in the capture window; core kept its configuration through it: yes
    config: 10 of 36 bus resets landed in the capture window; core kept its configuration in 36 of 36
    slip: 40 core resets just after a request's sample, released two clk edges before its capture,
      14 with a capture within 40 ns; status held in 40 of 40

No ``snapshot_held`` failure was reported. The ``window`` case saw a
capture within 40 ns in 9 of 24 trials, against 15 in run 031, since the
chain changes the handshake's length after each reset and with it the
predicted edges. The earlier releases were not run with the ``slip``
case.

Proofs
======

``gated_eco/formal/handshake.py`` proves ``snapshot_held`` of the status
crossing in the model of run 036 (the Interface document's reset widths
and the fixed rates of the two clocks, near-coincident edges allowed),
with both copies of the miter made from the 2.2 RTL, and must find a
counterexample on a copy whose request does not wait for the chain. Its
first form stopped on that bad input in the miter writer, since only the
mutant side lacked the settle registers; both copies of the bad input
are now made from the faulty RTL. Run of the corrected script, beside
the release run of run 038::

    snapshot_held  cdc_status  PROVED    1783.8 s  without settle chain FAILED as it should  433.4 s  [counterexample of 77 steps]

An earlier run of the first form had proved the same property in
1,323.5 s on a less loaded machine.

Mutant 6 on the new RTL, in the same miter as run 036 with the unit's
assertion left out, run by hand through ``gated_eco/formal/prove.py``'s
status proof, once with the Interface timing as it stands and once with
its near-coincident pair left out, as ``make gated-eco-mutant-proofs``
now runs both::

    no two clock edges closer than a clock-to-output delay   PROVED     410 s
    near-coincident edges allowed, limit 30 minutes           UNDECIDED  1,804 s
    near-coincident edges allowed, limit two hours            PROVED     5,870 s

With the settle chain mutant 6 therefore changes no output of the block
under the Interface document's reset widths and clock rates, with or
without near-coincident edges, and ``make gated-eco-mutant-proofs`` now
gives it two hours. The five other survivors lie in units that 2.2 does
not change, and their proofs are run 036's; that target was not run
again whole here.

Whole sign-off
==============

The whole sign-off of ``signoff/bintan_gated_eco.toml`` with
``--record`` (21 min)::

    PASS  frozen       6 of 6 items passed
            note: placement: frozen.except allows 2 changes
            note: clock_tree: frozen.except allows 3 changes
    PASS  equiv        6 of 6 items passed, 778 s
    PASS  goals        13 of 13 items passed, 0 s
    OPEN  mutants      1 of 2 items passed, 877 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
    SIGNOFF OPEN bintan_gated_eco (not signed off): 30 passed; open: mutants; not applicable: levels, faults, record
    figures: bench_windows_per_us=64 bench_overruns=0 synth_cells=39261 die_area_um2=1.8805e+06
      core_area_um2=1.8104e+06 cell_area_um2=8.1542e+05 wire_length_um=2.7211e+06 power_mw=22.937
      period_ns=8.333 setup_slack_ns=0.62455 hold_slack_ns=0.042056 timed_endpoints=39525

Every check passed at both corners in ``func`` and ``shift`` under 2.1's
locked limits, the power goal included. ``frozen`` held the outline,
pins, pin order, placement and clock tree to 2.1's final layout with the
two removed buffers and the three added sinks listed. ``equiv`` proved
6,426 registers' next states, clocks and resets against the synthesized
2.2 RTL, and ``rtl`` 6,132 of 6,425 against the RTL, the rest resting on
64 random runs of 20,000 cycles, as in run 033. Skew stays 0.354 ns and
port skew 0.276 ns; hold at the fast corner stays +0.042 ns. The slack
figure moved from 0.624595 to 0.624553 ns on the same path, within the
goal. No timing exception was added (14, as 2.1).

The mutation check drew 2.1's thirty mutants, and the same six survive:
6, 7, 17, 20, 28 and 31. Control: 18 of 20. The synthesized netlist has
39,261 cells against 39,362 for ``13d2b40``: synthesis of the changed
RTL differs by 101 cells away from the crossing.

The 2.2 synthesis also holds one register that 2.1's final netlist lacks,
``u_context_scheduler.error_weighted[2]``, which 2.1's synthesis found
constant; the edit finder leaves it to the equivalence check, which
matches it (run 033 did the same).

Figures against 2.1
===================

Every figure of the two reports (``make gated-eco-compare``, which reads
run 037's report and the rebuilt report of 2.1, whose figures equal run
026's):

.. include:: 037_figures.inc

Against run 033 (``13d2b40``), from ``runs/signoff.csv``: cell area
815,250 to 815,424 um2, wire length 2,720,555 to 2,721,140 um, power
22.912 to 22.937 mW, setup 0.624595 to 0.624553 ns, synthesized cells
39,362 to 39,261, timed endpoints 39,513 to 39,525; every other figure
equal.

What was not checked here
=========================

* The kit's extra DRC rules, the release run and the clean checkout
  follow in runs 038 and 039.
* The earlier releases were not run with the ``slip`` case.
* The settle flops are not on a scan chain, so their faults are not
  tested by scan.
* ``make gated-eco-mutant-proofs`` was not run whole on the new RTL;
  its mutant 6 runs were made one by one as above.
