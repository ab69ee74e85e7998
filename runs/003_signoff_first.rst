.. ----------------------------------------------------------------------
.. 003_signoff_first.rst
.. First whole sign-off run on the routed block
.. ----------------------------------------------------------------------

================================
Run 003: First Whole Sign-off
================================

The whole sign-off ran on the routed layout of run 002 in 23 minutes with
eight cores, with the kit's extra DRC rules left out (allowed over 10,000
cells; a release leaves them out too). It ended in SIGNOFF FAIL with 26
checks passed and four failed::

    FAIL  structure  constant_output: ahb_hreadyout, ahb_hresp
                     unread_input: ahb_haddr[0], ahb_haddr[1], ahb_hsize[0..2], ahb_htrans[0]
    FAIL  slack      removal/shift/fast_1p32V_m40C: -0.009215 ns, rst_n to
                     u_reset_sync.stage1/RESET_B; 2 of 6217 endpoints miss
    FAIL  rtl        sync/hresetn: the design's JSON says "sync": true, but
                     hresetn resets registers only asynchronously
    ERROR record     runs/signoff.csv has no row for bintan

Diagnosis and fixes:

* The AHB slave has no wait states and answers OKAY, and every access is
  a word, as the interface document specifies. The constant outputs and
  the unread address, size and transfer-type bits are listed under
  ``[[allow]]`` with that reason.
* In shift, ``rst_n`` is timed as a clocked input. Its short wire into the
  reset synchronizer's own reset pins missed removal by 9 ps at the fast
  corner. The layout constraints treat ``rst_n`` as asynchronous, so
  hold repair never saw it. The scripted ECO stage (``flow/eco.tcl`` with
  ``flow/eco_edits.tcl``) now inserts one delay cell in front of both
  stages on the routed database, and sign-off reads the ECO's layout.
* ``hresetn`` is released synchronously by the SoC but is applied
  asynchronously in the flops, so the design description now says
  ``"sync": false``.
* The record is written by the next whole run.

The main figures of this run are given in the following table.

======================  =====================
Figure                  Value
======================  =====================
Setup slack, func slow  +0.673 ns
Hold slack, func fast   +0.071 ns
Hold slack, shift fast  -0.009 ns
Clock skew              0.281 ns
Power (workload)        46.8 mW
Static drop             0.05% (0.59 mV)
DRC, LVS, antenna       clean
Coverage                99.1% lines, 98.2% branches
Mutants                 93% (control 80%)
Utilization, placed     58.8%
======================  =====================

The read multiplexers of the register file had been merged into the
lanes by synthesis, so its read-port nets could not be measured as such.
Synthesis now keeps the border of ``softchip_rf``.
