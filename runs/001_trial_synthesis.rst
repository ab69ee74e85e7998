.. ----------------------------------------------------------------------
.. 001_trial_synthesis.rst
.. Trial synthesis and the lane count
.. ----------------------------------------------------------------------

=====================================
Run 001: Trial Synthesis, Lane Count
=====================================

The first synthesis of the full RTL (commit ``080c579``, slow corner,
flow constraints at 8.333 ns) counted the cells of every unit with four
lanes. The same RTL with ``NUM_LANES`` = 3 was synthesized from a scratch
copy with the same script.

The totals are given in the following table.

=========  ======  =====  ============  ==========================
Lanes      Cells   Flops  Area (um2)    Bench with frames
=========  ======  =====  ============  ==========================
3          38,853  6,036  1,113,370     overruns in ``boundaries``
4          42,084  6,217  1,152,063     no overrun in any run
=========  ======  =====  ============  ==========================

Three lanes come nearest the planned 32,000 cells. With three lanes the
``workload`` run still gave 64 windows per microsecond, but the
``boundaries`` run, where many channels track frames and every decision
adds a tracking read that holds the pipe's write limit, overran channels
30 and 31 (the last in their pipes' queues) six times::

    ERROR boundaries: AHB read 01c: got 00000006, expected 00000000
    ERROR boundaries: channel 30 beat 318 missing: symbol 1 metric 223

Three lanes offer 0.6 windows a cycle against the 0.533 that continuous
search needs, which leaves no room for the tracking reads. ``NUM_LANES``
is therefore set to 4, the smallest count that meets the throughput
target in every run. The unit counts with four lanes are below
(``build/bintan/synth/cells_by_module.rpt``).

=======================  ======  =====
Unit                     Cells   Flops
=======================  ======  =====
decision_unit            7,886   1,102
despread_pipe (each)     4,595   493
context_scheduler        4,250   941
softchip_rf              3,284   1,280
correlator_lane (each)   2,760   179
top-level buffers        2,527   0
cdc_status               1,111   345
sample_writer            1,052   307
context_banks            538     116
cdc_config               384     136
sample_buffers           300     136
window_dispatch          271     73
ahb_regs                 249     77
=======================  ======  =====

The register file's read multiplexers were pulled into the lanes by
cross-boundary optimization in this run, so ``softchip_rf`` shows only
its storage. Later runs keep its border (run 003).
