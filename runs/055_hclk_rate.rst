.. ----------------------------------------------------------------------
.. 055_hclk_rate.rst
.. The status crossing at hclk periods from 20 to 40 ns
.. ----------------------------------------------------------------------

=======================================================
Run 055: Status Crossing at hclk Periods of 20 to 40 ns
=======================================================

The rate bench (``errata/tb/hclk_rate_tb.sv``) ran at commit
``aa4813e`` by ``make errata-hclk-rate-sweep``, on 2.5's RTL and, with
``ERR_RATE_SRC=build/bintan_mbist/src``, on 2.4's. It runs the reset
synchronizer and the status crossing alone, with ``clk`` at 8.333 ns
and the window count rising on every ``clk`` cycle. Each trial waits for
``hclk``'s first-stage sample of a status request, asserts the reset
pin after an offset for 16.666 ns, two ``clk`` cycles, and lets the
crossing run for 40 ``hclk`` cycles; the offsets step by 0.25 ns over
two ``hclk`` periods. A trial fails when a capture in it takes a
snapshot that changed within the two ``hclk`` edges before it. The
figures of 2.5's RTL are the following, and 2.4's were the same line
for line::

    hclk_rate_tb: hclk period 20.00 ns, 0 of 160 reset offsets failed, 0 of 1126 captures changing
    hclk_rate_tb: hclk period 30.00 ns, 0 of 240 reset offsets failed, 0 of 1818 captures changing
    hclk_rate_tb: hclk period 32.00 ns, 0 of 256 reset offsets failed, 0 of 1930 captures changing
    hclk_rate_tb: hclk period 33.00 ns, 0 of 264 reset offsets failed, 0 of 1986 captures changing
    hclk_rate_tb: hclk period 34.00 ns, 0 of 272 reset offsets failed, 0 of 2042 captures changing
    hclk_rate_tb: hclk period 35.00 ns, 3 of 280 reset offsets failed, 60 of 2137 captures changing
    hclk_rate_tb: hclk period 36.00 ns, 8 of 288 reset offsets failed, 160 of 2258 captures changing
    hclk_rate_tb: hclk period 38.00 ns, 21 of 304 reset offsets failed, 420 of 2539 captures changing
    hclk_rate_tb: hclk period 40.00 ns, 22 of 320 reset offsets failed, 440 of 2664 captures changing

No offset failed up to 34 ns, where specification section 16.4 derives
the bound at 33.3 ns. At 34 ns a reload can meet the capture only when
it comes within 1.3 ns of its earliest time, 66.7 ns after the sample,
which no trial of the 0.25 ns steps with free-running clocks met. Each failing trial had 20 changing captures in its 40 ``hclk``
cycles, so the handshake stayed out of step until the next reset. The
crossing's own ``snapshot_held`` assertion fired on the same captures:
440 times in the run at 40 ns, which exits non-zero.

``make errata-hclk-rate`` passed at 20 and 30 ns and ``make
errata-hclk-rate-bad`` found 22 failing offsets at 40 ns, as it should.

A copy of 2.5's status crossing with mutant 6's change (the capture
enable without its acknowledge term, so every ``hclk`` cycle of a
request captures) gave the same failing offsets at 35 to 40 ns and no
changing capture at 20 to 34 ns, with about 2.9 times as many captures.
This is a simulation, not a proof that the mutant changes no output at
those rates; the project's proof of it stays at 120 and 50 MHz.

Not run
=======

The bench was not run on the synthesized or final netlists, nor with
bus resets, whose minimum width grows with the ``hclk`` period. The
sign-off and the proofs were not run at any ``hclk`` period but 20 ns.
