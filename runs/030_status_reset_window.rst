.. ----------------------------------------------------------------------
.. 030_status_reset_window.rst
.. Status registers through a core reset ahead of a capture edge
.. ----------------------------------------------------------------------

====================================================================
Run 030: Status Registers Through a Core Reset Ahead of a Capture
====================================================================

Run 027 found by reasoning that the status capture as written (1.0 to
2.1) loads the cleared snapshot when the core reset falls shortly
before a capture edge. This run shows it at the ports. The status-hold
bench (``gated/tb/status_hold_tb.sv``) got a second case, ``+window``
(``make gated-status-window``): after two captures seen at the ports,
each core reset falls 1 to 47 ns, in steps of 2 ns, ahead of the next
capture edge predicted from their spacing, and ``WINDOWS`` must then
read no less than before the reset. The default case, a reset just
after a capture, is unchanged and still passes (12 of 12). Both ran on
the 2.1 RTL of the head of main (``f4576c3`` with this bench), in the
simulator, in 2 s each.

Result
======

The bench fails on the RTL: 18 of the 24 core resets left ``WINDOWS`` at
zero, where the Interface document's reset table says that the status
registers hold the last snapshot::

    core reset 2 at 13565.0 ns, 5.0 ns ahead of the predicted capture edge, WINDOWS 00000072 before: read 00000000
    core reset 5 at 26499.0 ns, 11.0 ns ahead of the predicted capture edge, WINDOWS 000000b7 before: read 000000c4
    core reset 23 at 104803.0 ns, 47.0 ns ahead of the predicted capture edge, WINDOWS 000000c0 before: read 00000000
    18 of 24 core resets ahead of a capture edge left WINDOWS at zero
    STATUS HOLD FAIL: 18 failures in 24 core resets

The six that passed read a newer count, since the prediction missed
the capture edge by a cycle of either clock. On a copy of the RTL whose
snapshot register has no core reset (``make gated-status-window-held``)
the same bench passes, 0 of 24 at zero, so the failures come from that
reset and not from the bench.

Cause
=====

The snapshot register on ``clk`` is cleared by ``rst_n``. Once the
request synchronizer's first stage on ``hclk`` has taken the request,
the capture follows two ``hclk`` edges later whatever the core reset
does, and it loads the cleared snapshot. The window is therefore about
two ``hclk`` cycles (40 ns at 50 MHz) before each capture edge, and not
the one cycle that run 027 gave. Captures follow each other every few
hundred ns, so a core reset at a random time hits it in a share of the
cases that this run does not measure.

Consequence
===========

A status read after a core reset can return zero in every release, 1.0
to 2.1. The defect is listed as an erratum of every release
(integration notes, section 9.3), and ``make gated-status-window``
stays in as a failing bench, a listed miss, run by hand and not in CI.
Releases 1.0 to 2.1 are not changed, since 2.1 keeps 1.1's function; a
snapshot that keeps its value through the core reset is a candidate fix
for a later release, and this bench is the only run that has been made
of it.

Earlier releases
================

The same bench, called directly in the simulator with the kit's models,
ran with ``+window`` on 1.1's sources (``build/bintan_eco/src/rtl``,
which 2.0 also uses) and on 1.0's (``rtl/``). Each left ``WINDOWS`` at
zero in 18 of 24 core resets; on 1.0 the bench also failed its ``ID``
check, as it should, since 1.0 reads 0x42530100.

What was not run
================

The case was not run on any netlist, and the share of core resets at
random times that hit the window was not measured.
