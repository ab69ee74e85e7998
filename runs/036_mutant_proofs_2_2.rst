.. ----------------------------------------------------------------------
.. 036_mutant_proofs_2_2.rst
.. Own proofs of 2.2's surviving mutants, and the status crossing's model
.. ----------------------------------------------------------------------

=====================================================================
Run 036: Own Proofs of 2.2's Surviving Mutants
=====================================================================

``make gated-eco-mutant-proofs`` ran on 2.2's RTL of commit ``bcd50c1``,
three proofs at a time, in 3 min 51 s (Yosys, yosys-abc and sby; no
sign-off check runs here). Five proofs use 2.1's miters, since
``correlator_lane.v``, ``context_scheduler.v`` and ``decision_unit.v``
are byte-identical in 2.1 and 2.2. Mutant 6 has a miter of 2.2's status
crossing with the unit's own assertion left out, under the Interface
document's reset widths and the fixed rates of the two clocks
(``gated_eco/formal/environment/interface_timing.sv``).

Result
======

::

    mutant  6  cdc_status         FAILED     115.8 s  fault FAILED as it should    3.3 s  [counterexample of 100 steps]
    mutant  7  correlator_lane    PROVED      14.1 s  fault FAILED as it should    3.3 s
    mutant 17  context_scheduler  PROVED      37.7 s  fault FAILED as it should    9.3 s  [scan enable low]
    mutant 20  decision_unit      UNDECIDED  137.5 s  fault FAILED as it should   12.3 s  [unit proof holds only if loaded mode field within 0 to 5]
    mutant 28  context_scheduler  UNDECIDED  174.3 s  fault FAILED as it should    6.5 s  [unit proof holds only if bank read returns the last write; history reads answered once each]
    mutant 31  context_scheduler  PROVED      27.5 s  fault FAILED as it should    6.6 s

The five results equal 2.1's (run 027), and 2.1's own ``prove.py`` gave
the same on 2.2's RTL when run with those five alone. The target fails,
as 2.1's does, since it counts only proofs without conditions.

Assumptions of the status crossing's model
==========================================

* Both copies start from one unknown snapshot, which has no reset.
* The unit's ``rst_n`` is the reset synchronizer's output, so two
  ``clk`` cycles at the pin keep it low over at least four rising
  ``clk`` edges, and it rises just after a ``clk`` edge.
* ``hresetn`` stays low over at least three rising ``hclk`` edges,
  counting the release edge, and rises just after an ``hclk`` edge
  (40 ns with a synchronous release).
* Any n consecutive half cycles of ``hclk`` hold the floor or the ceiling
  of 2.4 n toggles of ``clk``, and five hold exactly 12. A looser bound
  of two to three ``clk`` edges per ``hclk`` cycle let the clocks drift
  to a ratio of about 2.1 and gave counterexamples that cannot happen.
* Edges of both clocks in one step stand for edges closer than a flop's
  clock-to-output delay, where each side takes the other's old value; at
  fixed rates such a pair recurs at one place in every five ``hclk``
  half cycles.

Mutant 6
========

The counterexample is a legal sequence. With ``clk`` rising at
0.02 + k x 8.333 ns and ``hclk`` at 3.38 + m x 20 ns, ``hclk`` rises
30 ps after ``clk`` at 83, 183 and 283 ns. A core reset of 17 to 23 ns
at the pin released after the ``clk`` edge at 175.02 ns and a bus reset
of 57 ns leave the handshake one phase out of step. At 283.35 ns the
``clk`` side reloads the snapshot as the core reset falls again, 30 ps
later ``hclk`` captures the old snapshot in both copies, and at
303.38 ns the mutant captures again while ``request_h`` is still high,
so ``WINDOWS`` reads 9 against 6. In a model where no two edges of the
clocks come closer than a clock-to-output delay the mutant was proved in
318 s, and with the core reset width left out that model gives a
counterexample in 8 s; the width matters, and the near-coincident edges
are what make the mutant observable. No bench reproduces the sequence,
so mutant 6 is a miss.

The assertion ``snapshot_held``
===============================

The same model with the unit's assertion kept, and no two edges closer
than a clock-to-output delay, found a legal sequence in which the
assertion fails. With ``clk`` rising at 0.88 + k x 8.333 ns and
``hclk`` at 0.03 + m x 20 ns, a core reset of 17 to 20 ns at the pin is
asserted just after ``hclk`` samples a request at 80 ns. The capture at
120 ns takes the snapshot of before the reset, as it should, but the
acknowledge synchronizer has already passed the low acknowledge at
117.5 ns, so the next request is answered by that stale acknowledge
within one ``clk`` cycle. ``hclk`` samples that short request at 140 ns,
the snapshot reloads at 159.2 ns, and the capture at 180 ns follows, so
the snapshot changed between the first-stage sample and the capture.
The value captured was stable for 20.8 ns and whole. The specification's
derivation (section 16.4) covers only the first capture after a reset;
whether a capture can take a mix of bits after such a slip is not known.
No bench reproduces it.

Not checked
===========

Where edges nearly coincide the model lets each side take only the old
value; the other outcomes of a metastable flop, and clock jitter or
drift beyond the nominal rates, are not modelled. The traces were
checked by replaying the solver's witness and by a search of real clock
phases, not in the project's simulator.
