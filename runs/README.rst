.. ----------------------------------------------------------------------
.. README.rst
.. Table of the runs of bintan
.. ----------------------------------------------------------------------

====
Runs
====

Every run that decided something has a record in this folder. The
table gives the stage each run reached and its main figures, at the
slow corner for setup and at the worst corner and mode for hold. Area
is the placed standard-cell area; overflow is global-route overflow
after the router's iterations, in gcell edges; the global-route log of
run 004 was overwritten before its overflow was read.

.. list-table::
   :header-rows: 1
   :widths: 8 14 14 8 6 8 9 6 10 17

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Outcome
   * - 001
     - ``080c579``
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 646,823 (synthesis)
     - four lanes chosen
   * - 002
     - ``ce63572``
     - GDS
     - +0.69
     - 0
     - +0.10
     - 8
     - 0
     - 799,392
     - flow complete
   * - 003
     - ``ce63572``
     - whole sign-off
     - +0.673
     - 0
     - -0.009
     - 8
     - 0
     - 799,392
     - SIGNOFF FAIL, 4 checks
   * - 004
     - ``5574480``
     - whole sign-off
     - +0.558
     - 0
     - +0.069
     - not kept
     - 0
     - 807,308
     - SIGNOFF PASS
   * - 005
     - model only
     - bench, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - loop bias fixed
   * - 006
     - ``85e1150``
     - whole sign-off
     - +0.827
     - 0
     - +0.082
     - 11 (free tracks)
     - 0
     - 807,426
     - SIGNOFF PASS
   * - 007
     - ``8a55a21``
     - clean ``make signoff``
     - +0.827
     - 0
     - +0.082
     - 11 (free tracks)
     - 0
     - 807,426
     - SIGNOFF PASS, own checks pass
   * - 008
     - model only
     - model study
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - timing loop fixed
   * - 009
     - ``f0f1e3b``
     - whole sign-off
     - +0.814
     - 0
     - +0.061
     - 69 (free tracks)
     - 0
     - 811,507
     - SIGNOFF PASS
   * - 010
     - ``3b97a1e``
     - clean ``make signoff``
     - +0.814
     - 0
     - +0.061
     - 69 (free tracks)
     - 0
     - 811,507
     - SIGNOFF PASS, own checks pass
   * - 011
     - ``f0f1e3b``
     - global route, partial sign-off
     - +0.816
     - 0
     - +0.072
     - 0
     - 0
     - not read
     - congestion fixed
   * - 012
     - working tree
     - bench, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutant 95 caught
   * - 013
     - model only
     - model study
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - loss at full scale
   * - 014
     - ``ad978a9``
     - whole sign-off
     - +0.816
     - 0
     - +0.072
     - 0
     - 0
     - 809,466
     - SIGNOFF PASS
   * - 015
     - ``ad978a9``
     - release run
     - +0.816
     - 0
     - +0.072
     - 0
     - 0
     - 809,466
     - SIGNOFF PASS, release bars, own checks pass
   * - 016
     - ``e41f59d``
     - clean ``make signoff``, ``make handoff``
     - +0.816
     - 0
     - +0.072
     - 0
     - 0
     - 809,466
     - SIGNOFF PASS, same figures and package
   * - 017
     - ``687137f``
     - model study
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - erratum 1 of 1.0 holds; 1.1 loop loses no frame from amplitude 40
   * - 018
     - ``396f308``
     - ECO of 1.0, sign-off with ``--record``
     - +0.819
     - 0
     - +0.073
     - 0
     - 0
     - 837,841
     - SIGNOFF PASS (1.1), own checks pass
   * - 019
     - ``9f1bb04``
     - release run of 1.1, ``make release``
     - +0.819
     - 0
     - +0.073
     - 0
     - 0
     - 837,841
     - SIGNOFF PASS, release bars, own checks pass; extra DRC clean
   * - 020
     - ``9f1bb04``
     - clean ``make signoff``, ``make handoff``
     - +0.819
     - 0
     - +0.073
     - 0
     - 0
     - 837,841
     - SIGNOFF PASS for 1.0 and 1.1, same figures and package
   * - 021
     - ``41a3f33``
     - 2.0 flow trials, global route and GDS
     - +0.85 (flow)
     - 0
     - +0.10 (flow)
     - 1, then 0
     - 0
     - 827,907
     - compact outline at 70.07%; buffer column on the router's grid; tree buffers across SRAMs moved
   * - 022
     - ``41a3f33``
     - 2.0 sign-off with ``--record``
     - +0.727
     - 0
     - +0.048
     - 0
     - 0
     - 827,907
     - SIGNOFF PASS (2.0), die 1,880,502 um2, own checks pass
   * - 023
     - ``c9ad4b6``
     - release run of 2.0, ``make release``
     - +0.727
     - 0
     - +0.048
     - 0
     - 0
     - 827,907
     - SIGNOFF PASS, release bars, own checks pass, hand-off written; extra DRC clean
   * - 024
     - ``c9ad4b6``
     - clean ``make signoff``, ``make handoff``
     - +0.727
     - 0
     - +0.048
     - 0
     - 0
     - 827,907
     - SIGNOFF PASS for 1.0, 1.1 and 2.0, same figures and package
   * - 025
     - ``fcc28af``
     - 2.1 to GDS; trials at global route
     - +0.83
     - 0
     - +0.07
     - 3
     - 0
     - 814,785
     - density 0.62 from the movable area; power 20.3 mW estimated after the tree
   * - 026
     - ``fcc28af``
     - 2.1 sign-off with ``--record``
     - +0.625
     - 0
     - +0.042
     - 3
     - 0
     - 814,785
     - SIGNOFF OPEN (2.1), mutants open on a tool row; 22.91 mW; own checks pass
   * - 027
     - ``b742158``
     - release run of 2.1, ``make release``
     - +0.625
     - 0
     - +0.042
     - 3
     - 0
     - 814,785
     - SIGNOFF FAIL at the release bars on the mutation check alone, record 17 of 17; own checks pass, hand-off written
   * - 028
     - ``b742158``
     - clean checkout, ``make signoff`` and ``make handoff``
     - +0.625
     - 0
     - +0.042
     - 3
     - 0
     - 814,785
     - 1.0, 1.1, 2.0 SIGNOFF PASS, 2.1 SIGNOFF OPEN on the tool row, records 17 of 17 each; own checks pass, four packages written
   * - 029
     - ``f4576c3``
     - 2.1 mutation check alone, signoff 1.6d
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - tool row still open: the same five mutants undecided in the check's 20 s proofs, 24 of 30 by the locked bench
   * - 030
     - ``f4576c3``
     - status-hold bench with ``+window``, RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - fails on the RTL of 1.0, 1.1 and 2.1 (18 of 24 resets read zero): erratum 3, a listed miss
   * - 031
     - ``b6975ae``
     - 2.2 ECO of 2.1's final database; snapshot-hold bench
     - +0.83 (router)
     - 0
     - +0.07 (router)
     - 3, as 2.1
     - 0
     - n/a
     - equiv, rtl and frozen pass; 71 cells added, 2 removed, none moved; bench passes on 2.2, fails on 1.0 to 2.1 (erratum 4 shown)
   * - 032
     - ``e8ddd31``
     - 2.2 sign-off with ``--record``
     - +0.625
     - 0
     - +0.042
     - 3, as 2.1
     - 0
     - 815,250
     - SIGNOFF FAIL on one goal (setup bar written above 2.1's own figure), mutants open on the tool row; figures recorded
   * - 033
     - ``13d2b40``
     - 2.2 sign-off with ``--record``, goal corrected
     - +0.625
     - 0
     - +0.042
     - 3, as 2.1
     - 0
     - 815,250
     - SIGNOFF OPEN (2.2), mutants open on the tool row; 22.91 mW; own checks pass
   * - 034
     - ``13d2b40``
     - release run of 2.2, ``make release``
     - +0.625
     - 0
     - +0.042
     - 3, as 2.1
     - 0
     - 815,250
     - SIGNOFF FAIL at the release bars on the mutation check alone, record 17 of 17; own checks pass, hand-off written
   * - 035
     - ``13d2b40``
     - clean checkout, ``make signoff`` and ``make handoff``
     - +0.625
     - 0
     - +0.042
     - 3, as 2.1
     - 0
     - 815,250
     - 1.0, 1.1, 2.0 and 2.1 SIGNOFF PASS, 2.2 SIGNOFF OPEN on the tool row, records 17 of 17 each; own checks pass, five packages written
   * - 036
     - ``bcd50c1``
     - own proofs of 2.2's surviving mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 7, 31 proved, 17 with scan_en low, 20 and 28 conditional; mutant 6 observable in a legal sequence; snapshot_held fails after a core reset at one phase (open)
   * - 037
     - ``6519872``
     - settle chain: ECO, benches, proofs, whole sign-off
     - +0.625
     - 0
     - +0.042
     - 3, as 2.1
     - 0
     - 815,424
     - SIGNOFF OPEN on the tool row; 77 cells added, 168 nets rerouted; slip case passes, fails without the chain; snapshot_held proved; mutant 6 proved under the Interface timing
   * - 038
     - ``ce0ecb0``
     - release run of 2.2 (``make release``)
     - +0.625
     - 0
     - +0.042
     - 3, as 2.1
     - 0
     - 815,424
     - SIGNOFF FAIL at the release bars on the mutation row alone; record 17 of 17; own checks pass, package of 25 files written
   * - 039
     - ``ce0ecb0``
     - clean checkout, ``make signoff`` and ``make handoff``
     - +0.625
     - 0
     - +0.042
     - 3, as 2.1
     - 0
     - 815,424
     - 1.0, 1.1 and 2.0 SIGNOFF PASS, 2.1 and 2.2 SIGNOFF OPEN on their tool rows, records 17 of 17 each; own checks pass with 30 bad cases failing; five packages written
   * - 040
     - ``454d02a`` to ``692834b``
     - 2.3 fresh layout with spare islands, own checks, whole sign-off
     - +0.508
     - 0
     - +0.079
     - 42 (free tracks)
     - 0
     - 836,957
     - SIGNOFF FAIL on the mutation check alone, before its pending row; spare-plan check passes, fails with an island removed; own checks pass
   * - 041
     - ``1004e16``
     - 2.3 whole sign-off with ``--record``
     - +0.508
     - 0
     - +0.079
     - 42 (free tracks)
     - 0
     - 836,957
     - SIGNOFF OPEN on the tool row of the mutation check (25 of 30)
   * - 042
     - ``7b0fa35``
     - release run of 2.3, own checks, hand-off, kit's extra DRC rules
     - +0.508
     - 0
     - +0.079
     - 42 (free tracks)
     - 0
     - 836,957
     - SIGNOFF FAIL at the release bars on the mutation check alone, record 17 of 17; own checks pass; package of 25 files; extra DRC rules clean
   * - 043
     - ``4aa557f``
     - own proofs of 2.3's surviving mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 6, 7, 17 (scan_en low) and 31 proved; 20 and 28 only under assumptions
   * - 044
     - ``7b0fa35``
     - clean checkout, ``make signoff`` and ``make handoff``
     - +0.508
     - 0
     - +0.079
     - 42 (free tracks)
     - 0
     - 836,957
     - 1.0, 1.1 and 2.0 SIGNOFF PASS; 2.1, 2.2 and 2.3 SIGNOFF OPEN on their tool rows; records 17 of 17 each; six packages written
   * - 045
     - ``bc69b0b`` to ``713c993``
     - 2.4 synthesis to ECO; ten placement trials at global route
     - +0.71 (flow)
     - 0
     - +0.09 (flow)
     - 2 (free tracks)
     - 0
     - 885,855
     - register-file region, sequencer region, planned reset tree, spread pin channels; two edges left in the die margin
   * - 046
     - ``713c993``
     - 2.4 whole sign-off with ``--record``, own checks
     - +0.318
     - 0
     - +0.079
     - 2 (free tracks)
     - 0
     - 885,855
     - SIGNOFF PASS; a first run on ``b848b5b`` failed slack by 0.059 ns and led to the ECO margin; own checks, fault table and run power (30.4 mW) pass
   * - 047
     - ``bc95cba``
     - 2.4 release run, own checks, hand-off; extra DRC rules
     - +0.318
     - 0
     - +0.079
     - 2 (free tracks)
     - 0
     - 885,855
     - SIGNOFF PASS at the release bars, record 17 of 17; package of 25 files; kit's extra DRC rules clean (2,111 s)
   * - 048
     - ``bc95cba``
     - clean checkout, ``make signoff`` in two chains and ``make handoff``
     - +0.318
     - 0
     - +0.079
     - 2 (free tracks)
     - 0
     - 885,855
     - 2 h 10 min for seven releases; 1.0, 1.1, 2.0, 2.1 and 2.4 SIGNOFF PASS, 2.2 and 2.3 SIGNOFF OPEN on their tool rows; records 17 of 17 each; 2.4's DEF byte-identical
   * - 049
     - ``ed5137e``
     - 2.5 model, bench and loop range study; new cases on 2.4
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - loop rules chosen: half votes for ties and frequency zero at a frame's end lose none of 1,800 frames and 400 pairs (2.4's rules 6 and 2, five other forms 1 to 5); every new case and the requeue bench fail on 2.4
   * - 050
     - ``ed5137e``
     - 2.5 synthesis to GDS by 2.4's stages
     - +0.69 (flow)
     - 0
     - +0.09 (flow)
     - 1 (free tracks)
     - 0
     - 885,522
     - 2.4's plan kept without trials; one gcell edge one track over beside sample buffer 2 at the upper mouth
   * - 051
     - ``54138f7``
     - 2.5 whole sign-off with ``--record``, own checks
     - +0.570
     - 0
     - +0.088
     - 1 (free tracks)
     - 0
     - 885,522
     - SIGNOFF PASS; own checks pass, the cases on 2.4, the requeue bench on 2.4 and the loop study on 2.4's model fail as they should
   * - 052
     - ``8286471``
     - 2.5 release run, own checks, hand-off; extra DRC rules
     - +0.570
     - 0
     - +0.088
     - 1 (free tracks)
     - 0
     - 885,522
     - SIGNOFF PASS at the release bars, record 17 of 17; package of 25 files; kit's extra DRC rules clean (3,423 s)
   * - 053
     - ``8286471``
     - clean checkout, ``make signoff`` in three chains
     - +0.570
     - 0
     - +0.088
     - 1 (free tracks)
     - 0
     - 885,522
     - 1.0, 1.1, 2.0, 2.4 and 2.5 SIGNOFF PASS, 2.1 to 2.3 SIGNOFF OPEN on their tool rows; DEFs byte-identical; 2.4's own snapshot-hold check got 2.5's ID from a shared macro name, fixed in ``b177260``; hand-off not run
   * - 054
     - ``bf5f3a6``
     - mutation rows of 2.1 to 2.3 tried again
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - same survivors for 2.2 (24 of 30) and 2.3 (25 of 30), OPEN; 2.1's class passed with the added bench after mutant 7 was set aside by rule, own bench 25 of 30 (83.3%), so its row stays
   * - 055
     - ``aa4813e``
     - rate bench of the status crossing, ``hclk`` 20 to 40 ns
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - no changing capture at 20 to 34 ns; 3 of 280 offsets at 35 ns to 22 of 320 at 40 ns, the same on 2.4; the bad case at 40 ns fails as it should
   * - 056
     - ``2c9aad4``
     - 2.6 model, cases and loop study
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - frame after a preamble that started no frame lost on 2.5 and received on 2.6; study: 2.5's model loses 5 of 1,200 frames after such a transmission, zero at every visit in SEARCH loses 2, 2.6's rule none
   * - 057
     - ``2c9aad4``
     - 2.6 synthesis to GDS by 2.5's stages
     - +0.70 (flow)
     - 0
     - +0.09 (flow)
     - none reported; own map 7 gcells
     - 0
     - 887,042
     - 2.5's plan kept without trials; router's overflow after the incremental route not shown, own map counts 7 gcells over by 1 or 2 tracks
   * - 058
     - ``2c9aad4``
     - 2.6 whole sign-off with ``--record``, own checks
     - +0.568
     - 0
     - +0.078
     - as run 057
     - 0
     - 887,042
     - SIGNOFF PASS; own checks pass, the cases on 2.5 and the loop study on 2.5's model fail as they should
   * - 059
     - ``d16a225``
     - 2.6 release run, own checks, hand-off; extra DRC rules
     - +0.568
     - 0
     - +0.078
     - as run 057
     - 0
     - 887,042
     - SIGNOFF PASS at the release bars, record 17 of 17; package of 25 files; kit's extra DRC rules clean (2,514 s)
   * - 060
     - ``d16a225``
     - clean checkout, 2.5's and 2.6's layouts and 2.6's chain of ``make signoff``
     - +0.568
     - 0
     - +0.078
     - as run 057
     - 0
     - 887,042
     - SIGNOFF PASS, record 17 of 17, own checks pass; DEFs byte-identical, tree equal to its commit; other chains not run
   * - 061
     - ``e4507fc``
     - 2.7 model, cases and loop study; cases on 2.6's RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - both faults reproduced on 2.6's model; 2.6 loses 56 of 2,400 frames at short gaps, 2.7 none, nor 36,000 in a wider draw; probes lose 14 of 72,000 at the stated limit; both cases fail on 2.6's RTL and pass on 2.7's
   * - 062
     - ``e4507fc``
     - 2.7 synthesis to GDS by 2.6's stages
     - +0.79 (flow)
     - 0
     - +0.09 (flow)
     - 3 edges, one track each
     - 0
     - 887,808
     - 2.6's plan kept without trials; ECO stage changed nothing; 4 and 8 threads give byte-identical DEFs
   * - 063
     - ``5eadc2b``
     - 2.7 whole sign-off with ``--record``, own checks
     - +0.727
     - 0
     - +0.064
     - as run 062
     - 0
     - 887,808
     - SIGNOFF PASS; own checks pass, the cases on 2.6 and the loop study on 2.6's model fail as they should
   * - 064
     - ``c4db799``
     - mutation check of 2.1, 2.2 and 2.3 tried again
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - open on all three rows, with their survivors; 2.1 24 of 30 by its own bench, 25 with the added one
   * - 065
     - ``86665c6``
     - 2.7 release run, own checks, hand-off; extra DRC rules
     - +0.727
     - 0
     - +0.064
     - as run 062
     - 0
     - 887,808
     - SIGNOFF PASS at the release bars, record 17 of 17; package of 25 files; kit's extra DRC rules clean (2,524 s)
   * - 066
     - ``86665c6``
     - clean checkout, 2.7's layout (``make gap-all``)
     - +0.79 (flow)
     - 0
     - +0.09 (flow)
     - as run 062
     - 0
     - 887,808
     - DEFs and netlists byte-identical to run 062's, GDS but for its dates; tree equal to its commit; sign-off not run
   * - 067
     - ``67de78f``
     - 2.8 model, case and loop study; case on 2.7's RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - fault reproduced on 2.7's model; 2.7 loses 9 of 10,000 frames 0 to 2 samples after a transmission, 2.8 none of the study's draws; rule chosen among six by model draws; the case fails on 2.7's RTL and passes on 2.8's
   * - 068
     - ``67de78f``
     - 2.8 synthesis to GDS by 2.7's stages
     - +0.76 (flow)
     - 0
     - +0.08 (flow)
     - 1 edge, one track, after the incremental route
     - 0
     - 903,083
     - 2.7's plan kept without trials; ECO stage repaired setup from +0.33 ns, 703 cells; 2.6 and 2.7 rebuilt first on the new machine
   * - 069
     - ``64d2d07``
     - 2.8 whole sign-off with ``--record``, own checks
     - +0.677
     - 0
     - +0.064
     - as run 068
     - 0
     - 903,083
     - SIGNOFF PASS; own checks pass, the case on 2.7 and the loop study on 2.7's model fail as they should; mutant 112 of 'control' survives, a case for it added after the run
   * - 070
     - ``ccf7753``
     - clean checkout, 2.8's layout at 4 threads (``make edge-all``)
     - +0.76 (flow)
     - 0
     - +0.08 (flow)
     - as run 068
     - 0
     - 903,083
     - DEFs and netlist byte-identical to run 068's at 8 threads; tree equal to its commit; sign-off not run
   * - 071
     - ``42d8fee``
     - mutation check of 2.1, 2.2 and 2.3 tried again
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2.1 passes with the added bench (26 of 30), its own bench 25 of 30; 2.2 and 2.3 open with their rows' survivors; the rows stay
   * - 072
     - ``ae01ef1``
     - 2.8 release run, own checks, hand-off; extra DRC rules; CI
     - +0.677
     - 0
     - +0.064
     - as run 068
     - 0
     - 903,083
     - SIGNOFF PASS at the release bars, record 17 of 17, mutants 26 of 30 and 17 of 20; package of 25 files written again at ``61a28cf``; kit's extra DRC rules clean (1,657 s); CI's 46 steps passed in 15.8 min
