.. ----------------------------------------------------------------------
.. 043_mutant_proofs_2_3.rst
.. Own proofs of 2.3's surviving mutants
.. ----------------------------------------------------------------------

==============================================
Run 043: Own Proofs of 2.3's Surviving Mutants
==============================================

``make spares-mutant-proofs`` ran on 2.3's RTL (commit ``4aa557f``, whose
RTL equals the release commit ``7b0fa35``'s), three proofs at a time,
from 11:58 to 13:01 on 2026-12-22, beside the clean-checkout run 044
(Yosys, yosys-abc and sby; no sign-off check runs here). The units of
the survivors are byte-identical to 2.2's, which the target checks
first. The summary it wrote::

    mutant  6  cdc_status         PROVED    5745.1 s  fault FAILED as it should    6.6 s  [under the Interface document's reset widths and clock rates, scan enable low]
    mutant  6  cdc_status         PROVED     418.2 s  fault FAILED as it should    6.4 s  [... no two clock edges closer than a clock-to-output delay, scan enable low]
    mutant  7  correlator_lane    PROVED      17.6 s  fault FAILED as it should    5.3 s
    mutant 17  context_scheduler  PROVED      75.5 s  fault FAILED as it should   14.6 s  [scan enable low]
    mutant 20  decision_unit      UNDECIDED  209.8 s  fault FAILED as it should   16.4 s  [unit proof holds only if loaded mode field within 0 to 5]
    mutant 28  context_scheduler  UNDECIDED  230.7 s  fault FAILED as it should    6.5 s  [unit proof holds only if bank read returns the last write; history reads answered once each]
    mutant 31  context_scheduler  PROVED      36.2 s  fault FAILED as it should    8.5 s

The target exits with an error, since it counts only proofs without
conditions: 20 and 28 hold only under the stated assumptions on their
neighbouring units, as for 2.1 and 2.2 (runs 036 and 037). Every fault
case failed as it should. An earlier run of the same target in the
previous session, on a loaded machine, gave the same verdicts except
that mutant 28 gave no answer within its time limit; its log went with
that machine.
