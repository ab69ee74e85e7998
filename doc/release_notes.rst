.. ----------------------------------------------------------------------
.. release_notes.rst
.. Release notes of bintan 1.0
.. ----------------------------------------------------------------------

=========================
Release Notes, bintan 1.0
=========================

Release 1.0 of ``bintan`` is the 32-channel O-QPSK DSSS despreader and
correlator pool as one flat IHP SG13G2 block of 1,792.32 x 1,285.20 um,
closed at 120 MHz on ``clk`` and 50 MHz on ``hclk`` in the modes ``func``
and ``shift``. The release is the commit tagged ``v1.0``. Its design
files are those of commit ``ad978a9``, with the RTL frozen at commit
``f0f1e3b``, and its figures come from the whole sign-off of run 014 and
the release run 015 on the same layout, both ending in SIGNOFF PASS with
nothing pending. The reproduction of both from a clean checkout of the
release commit, by ``make signoff`` and ``make handoff``, is recorded in
run 016.

1. Contents
===========

The release holds the RTL, the reference model and the testbench, the
constraints of both modes, the synthesis and layout scripts, the
sign-off configuration and the documents. ``make handoff`` builds the
hand-off package from a checkout, as listed in the following table.

=======================  ===================================================
Item                     Where
=======================  ===================================================
GDS, DEF                 ``build/handoff/``, from the routed ECO database
Abstract LEF             ``views/bintan.lef``, also in the package
Liberty, three corners   ``views/bintan_{slow,typ,fast}.lib``, also in the
                         package
Netlists                 with and without supply pins, in the package
SPEF, three corners      in the package
Plain SDC                ``func`` and ``shift`` at each corner, in the
                         package
Timing reports           each mode and corner, in the package
Sign-off report          ``report.json`` of the release run, in the package
Manifest                 SHA-256, make target and commit of every file
Integration notes        ``doc/integration.rst``
=======================  ===================================================

2. Figures
==========

The main figures of the release are given in the following table, from
run 014, repeated within the recorded bounds by run 015.

==========================  ==========================  ========================
Figure                      Target                      Release 1.0
==========================  ==========================  ========================
Setup slack, ``func`` slow  not negative at 120 MHz     +0.816 ns
Hold slack, worst           not negative                +0.072 ns (fast)
Throughput                  64 windows/us, no overrun   64.0 windows/us, none
Decision latency            at most 12 cycles           11 cycles
Die                         frozen outline              1,792.32 x 1,285.20 um
Starting utilization        56%, within 1 point         56.01%
Synthesized cells           planned 42,000              42,431
Power, workload run         recorded                    47.1 mW
Static drop, worst rail     3%                          0.138%
Lines, branches covered     90%                         99.9%, 99.3%
Mutants, all and control    85% and 70%                 90% and 90%
DRC, LVS, antennas          clean                       clean
Global-route overflow       none                        none
Clock insertion, slow       recorded                    2.56 ns
==========================  ==========================  ========================

3. Changes since the Last Sign-off
==================================

The changes against run 009 are the following.

* The outline is fixed in the floorplan settings, and the floorplan check
  fails when a netlist's starting utilization leaves 56% by more than one
  percentage point (specification section 9.1).
* The rail vias under the TopMetal1 straps have two cuts, and the
  register file's read logic keeps a free site beside each cell. Global
  routing ends without overflow, where run 009 had 69 gcell edges over
  the adjusted capacity (run 011).
* Three directed bench cases reach the configuration latch window of
  pipe 1 and enable changes inside and around a channel's own visit
  (run 012).
* The hand-off views: plain SDC of each mode and corner, the abstract
  with its pins open to the chip, Liberty and SPEF at the sign-off
  corners' capacitance, timing reports and the package with its manifest.

4. Open and Weak Items
======================

The following items are open or weak in this release, each with its
figure and run.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Item
     - Figure
     - Source
   * - Frequency loop overshoot at high amplitude, a functional defect
       inside the specified range
     - 9.0% of 100-byte frames lost at full scale (amplitude 127) within
       40 kHz, 1.4% at amplitude 124, none from 40 to 122
     - run 013
   * - Frequency loop bias with the samples a quarter chip from the chip
       boundaries
     - settles 33 to 35 kHz off the true offset in 10 to 14% of frames;
       no frame lost to it from amplitude 40 to 122
     - run 013
   * - Mutants with no port-visible effect
     - 18, 19 and 26 of the full set and 92 of the control set survive;
       the queue write mutant (101) cannot be reached, as a queue never
       holds 16 entries
     - specification 12.2, run 014
   * - Rise-only enable change inside a visit (DR-16)
     - cannot occur; the nearest reachable case, a dropped queued visit,
       has a run
     - run 012
   * - Kit's extra DRC rules and density rules
     - not run (``decks.extra_rules = false``, allowed over 10,000 cells)
     - run 015
   * - Static drop only, with assumed chip straps
     - 0.138% on the block; the chip's share of the 3% adds
     - run 014
   * - Hand-off parasitics
     - one nominal extraction, scaled by 1.12 and 0.88 for the slow and
       fast corners; Liberty hold arcs up to 45 ps optimistic against
       flat timing
     - integration notes 1.2, 4.3
   * - Cells above the requirements' estimate
     - 42,431 against about 32,000; three lanes overran
     - run 001
   * - Flow's view of the 256x64 SRAM
     - the platform's Liberty, which the flow reads, gives its outputs a
       load limit of 6.4e-14 pF where the kit's view, which sign-off
       reads, gives 0.064 pF
     - the two views
