.. ----------------------------------------------------------------------
.. 038_release_run_2_2.rst
.. Release run of 2.2 with the settle chain, and the kit's extra DRC rules
.. ----------------------------------------------------------------------

==========================================
Run 038: Release Run of 2.2
==========================================

``make release`` ran on the release commit ``ce0ecb0`` in the build
folder of run 037, by ``signoff`` 1.6d, with 8 threads and an empty
``HOME``, from 01:17 to 01:51, on a machine shared with the
clean-checkout run 039, the kit's extra DRC rules and a proof. No stage
of the layout ran again, since every stage input was unchanged; the
parasitics run, the views and their check against flat timing came
first, then the whole sign-off with ``--release``.

A first release run on ``3d8c844`` gave the same sign-off verdict and
figures, but its own checks stopped at ``make
gated-eco-snapshot-assert-bad``: with the settle chain, 1 ns core resets
no longer let the status snapshot reload ahead of its capture, so the
assertion did not fire on them. That check's bad input moved to the RTL
without the chain (``ce0ecb0``), and the clean-checkout run of
``3d8c844``, already started, was stopped.

Result
======

The release bars admit no open item, so the mutation check's tool row
fails the run, as in runs 027 and 034. Every other check passed, and the
record check matched every figure of run 037::

    PASS  record       17 of 17 items passed, 0 s
    FAIL  mutants      1 of 2 items passed, 1418 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
    SIGNOFF FAIL bintan_gated_eco (not signed off): 31 passed; failed: mutants; not applicable: levels, faults

The six survivors are run 037's: 6, 7, 17, 20, 28 and 31.

Own checks and hand-off
=======================

The make target stops at a failing sign-off, so ``make
gated-eco-own-checks`` and ``make gated-eco-handoff`` ran after it on the
same work tree, with 4 threads and an empty ``HOME`` (8 min 16 s). Every
own check passed, and each of its bad cases failed as it should:

* drop-in check: outline equal to 2.0's and 2.1's (301 rows, 6 macros,
  154 pins, 2 blockages, 11 settings); a moved pin fails it;
* scan shift through all eight chains (seven of 803 flops, one of 802),
  and the bypassed and swapped chains fail; the settle chain's three
  flops are on no chain;
* four-state reset on the RTL, the synthesized netlist and the final
  netlist, control outputs known for 200 cycles after release; the
  request without its reset fails with two gates unknown;
* decision latency 11 cycles without contention;
* register-file metrics: 150,760 um2, longest read-port net 404 um;
* the plain SDC of each mode and corner read back with no finding;
* the abstract against the layout, equal to 2.1's in outline and 154
  pins with equal antenna figures, and to 2.0's in outline and pins; a
  moved pin fails both;
* the snapshot-hold bench on the RTL and the final netlist, six cases
  each; 1 ns core resets fail ``snapshot_held`` 24 times on the RTL
  without the settle chain and hold on 2.2's RTL (12 of 12); the
  ``slip`` case fails 9 times without the chain.

The hand-off package was written with its manifest::

    hand-off written to build/handoff_gated_eco: 25 files, commit ce0ecb066360 (dirty), sign-off FAIL

The work tree held uncommitted edits of the README and the run records,
which the manifest marks as dirty; run 039 writes the package from a
clean checkout. The timing reports of the hand-off views agree with the
sign-off::

    Mode   Corner  Setup (ns)  Setup TNS  Hold (ns)  Hold TNS  Failing
    func   slow    0.624       0.000      0.182      0.000     0
    func   fast    2.702       0.000      0.042      0.000     0
    func   typ     2.042       0.000      0.096      0.000     0
    shift  slow    23.966      0.000      0.182      0.000     0
    shift  fast    24.220      0.000      0.042      0.000     0
    shift  typ     24.132      0.000      0.096      0.000     0

Listed misses on 2.1 with the bench of the release commit
=========================================================

``make gated-eco-on-2.1`` ran the six cases on 2.1's RTL with its own
``ID`` after the release run (a listed miss, by hand, not in CI). The
four failing cases of run 031 gave the same counts, and the ``slip``
case fails there too, the status registers reading zero after the reset
(erratum 3)::

    after: ... status and configuration held in 12 of 12                      pass
    window: ... 15 with a capture within 40 ns; WINDOWS held or rose in 9 of 24   fail
    width: ... status held in 15 of 40; ... core kept its configuration in 0 of 16   fail
    long: ... status held in 1 of 3; ... core kept its configuration through it: no   fail
    config: 7 of 36 bus resets landed in the capture window; core kept its configuration in 29 of 36   fail
    slip: 40 core resets ..., 18 with a capture within 40 ns; status held in 22 of 40   fail

1.0 and 1.1 were not run again.

Kit's extra DRC rules
=====================

The kit's extra DRC rules ran once on 2.2's final GDS, with a copy of
the configuration that sets ``extra_rules = true``
(``build/tmp/bintan_gated_eco_extra.toml``, not committed), ``--only drc``
and its own output folder, from 01:10 to 02:03 beside the release run.
The main deck and the extra decks found nothing, as on 1.0 to 2.1::

    PASS  drc          3 of 3 items passed, 3208 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

What was not checked
====================

The density rules were not run. The drop analysis is static, with the
chip's straps assumed, and the power run has no glitch power.
