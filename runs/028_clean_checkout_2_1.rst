.. ----------------------------------------------------------------------
.. 028_clean_checkout_2_1.rst
.. Releases 1.0, 1.1, 2.0 and 2.1 rebuilt from a clean checkout
.. ----------------------------------------------------------------------

=================================================================
Run 028: Releases 1.0, 1.1, 2.0 and 2.1 from a Clean Checkout
=================================================================

A clean clone of the release commit ``b742158`` with an empty build
folder and an empty ``HOME`` ran ``make signoff THREADS=4`` and then
``make handoff THREADS=4``, in 144 minutes (14:52 to 17:16), on a new
machine of the same kind. The machine was shared with a rebuild of
2.1's layout from the head of main, the mutation check of run 029, the
benches of run 030 and a CI run. A first try of this run on the
machine before was cut off with it after 1.0 and 1.1 had passed, and
its results were lost with its build folder.

Sign-off
========

``make signoff`` rebuilt 1.0 from synthesis to its ECO stage, laid out
1.1 as the ECO of that database, built 2.0 and 2.1 each from a fresh
synthesis, and ran each whole sign-off with the project's own checks.
The verdicts are the expected ones, and each record check compared 17
of 17 figures with its rows of ``runs/signoff.csv``::

    SIGNOFF PASS bintan: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS bintan_eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS bintan_compact: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF OPEN bintan_gated (not signed off): 30 passed; open: mutants; not applicable: frozen, levels, faults

2.1's figures equal those of runs 026 and 027::

    figures: bench_windows_per_us=64 bench_overruns=0 synth_cells=39377
      die_area_um2=1.8805e+06 core_area_um2=1.8104e+06 cell_area_um2=8.1479e+05
      wire_length_um=2.7197e+06 power_mw=22.911 period_ns=8.333
      setup_slack_ns=0.62463 hold_slack_ns=0.042056

and so do 1.0's (setup +0.816 ns, hold +0.072 ns, 47.11 mW), 1.1's
(+0.819, +0.073 ns, 48.46 mW) and 2.0's (+0.727, +0.048 ns, 48.12 mW).
The only open item of 2.1 is the mutation check's 'all' class, 24 of 30
by the locked bench (80%, bar 85%), with the six survivors of run 026
(6, 7, 17, 20, 28, 31). The release commit's configuration has no added
bench, so mutant 6 is a survivor here; the item is on the release
commit's pending list with its 'tool:' reason. Each ``rebuilt`` check
passed (4 of 4 items in each configuration), so the committed abstract
and Liberty views of 2.0 and 2.1 equal the rebuilt ones. The kit's
extra DRC rules were not run here (``extra_rules = false``); run 026
ran them once on the same layout.

Own checks
==========

Every own check passed, and each of the 22 bad cases that they run
failed as it should, among them the moved pin in 2.1's outline check and
in its comparison with 2.0's abstract, the faulty scan chains of each
layout, the unknown gate enable of 2.1's four-state reset and 1.0's old
fast view against flat timing. On 2.1: starting utilization 68.18%,
chains of 803 flops and one of 802, scan shift through all eight chains
in 4,175 cycles, four-state reset of RTL and netlist, decision latency,
longest register-file read-port net 403.82 um, the six plain SDC files
read back with no finding, and the abstract against the layout and
equal to 2.0's in outline and 154 pins. The views of 1.1, 2.0 and 2.1
passed the check against flat timing, 1,665 arcs each with none
tighter.

2.1's final DEF, its ECO database written as DEF (``7_eco.def``), and
its ``6_finish.def`` and ``3_3_place_repair.def`` are byte-identical to
those built from the head of main (``f4576c3``, the same design files)
in the same hours; the GDS differs only in its header, from byte 18,
where the library's dates stand. The working build of runs 025 to 027
was lost with the earlier machine, so no other stage was compared.

Hand-off
========

``make handoff`` wrote the four packages, each of 25 files with a
manifest naming commit ``b7421583736c`` as clean:
``build/handoff/`` (sign-off PASS), ``build/handoff_eco/`` (PASS),
``build/handoff_compact/`` (PASS) and ``build/handoff_gated/`` (OPEN).

What failed or went unchecked
=============================

2.1 is not signed off: its mutation check stays open on the tool row
(runs 026, 027 and 029). The kit's density rules were not run for any
release. The hand-off packages of runs 023 and 027 were lost with the
earlier machine, so their SHA-256 could not be compared with these.
