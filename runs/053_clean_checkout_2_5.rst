.. ----------------------------------------------------------------------
.. 053_clean_checkout_2_5.rst
.. All eight releases rebuilt from a clean checkout of 2.5's release
.. ----------------------------------------------------------------------

========================================================
Run 053: Clean Checkout of Release 2.5, All Releases
========================================================

A clean clone of the release commit ``8286471``, with ``build/`` a link
to an empty folder and an empty ``HOME``, ran ``make signoff
SIGNOFF_CHAINS=3 THREADS=4``, on a machine shared for its first 24
minutes with CI. The chains took the following times::

    chain_1.0     2971 s  exit 0      chain_2.2     2901 s  exit 0
    chain_1.1     3390 s  exit 0      chain_2.3     2865 s  exit 0
    chain_2.0     3278 s  exit 0      chain_2.4     2756 s  exit 2
    chain_2.1     2934 s  exit 0      chain_2.5     3505 s  exit 0

The verdicts are the following: 1.0, 1.1, 2.0, 2.4 and 2.5 SIGNOFF PASS;
2.1, 2.2 and 2.3 SIGNOFF OPEN on their mutation rows, as their pending
rows say. 2.4 and 2.5 matched their records, 17 of 17. 2.5's and 2.4's
final DEFs are byte-identical to those of the working build of runs 051
and 046's layout, and 2.5's committed views equal the rebuilt ones.

2.4's chain ended with exit 2 in its own checks. Its snapshot-hold bench
read ``ID`` 0x42530103 where 0x42530104 was expected::

    SNAPSHOT HOLD FAIL at 480.0 ns: ID reads 42530103, 42530104 expected

2.5's make include defined its snapshot-hold macro under 2.4's name, and
being read later it gave 2.4's target 2.5's ``ID``. The macro was renamed
in ``b177260``, after which ``make mbist-snapshot-hold`` passed its six
cases on 2.4's RTL. 2.4's sign-off itself was not affected.

Not run
=======

``make handoff`` had not run when this record was written, and the rest
of 2.4's own checks after the failing target did not run in this
checkout.
